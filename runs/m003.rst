m003: the two clock trees of release 2.1 by branch, measured before any fix
=========================================================================

Both footprints were rebuilt from release 2.1's commit b381d8b in a clean
clone by ``make release-layout RELEASE=2.1`` (3 min 38 s, 8 threads). The
standard DEF is run r024's byte for byte (md5 aa28b2d2...) and the compact DEF
run r026's (505402ce...). Every figure below comes from that clone.

Scripts and stages
------------------

- The project's clock report, ``scripts/clock_report.tcl`` (``make
  clock-report``, ``make compact-clock-report``): late rising arrival at every
  ``core_clk`` register clock pin, memory clock pins left out, on the tree
  step's database (``4_cts.odb``, after the tree and its repair) with the
  placement estimate of the wires, at SS, TT and FF.
- The tree by branch, ``scripts/clock_branches.tcl`` (new, ``make
  clock-branches``), one corner a session, at SS and FF. It traces the tree from
  each clock port through repeaters to the clock gates and leaves, and writes
  each branch (gate arrival, leaves' least, mean and most latency, cells and
  half-perimeter wire above the gate and below it, gate against the leaves'
  centre), each ungated register, each memory clock pin against the mean of
  the registers that launch into the memory, into its write data and into its
  address, the arrival at the last cell that the memory's clock path shares
  with its write-data registers' paths, and the registers behind each port
  group against the reference of the SDC's port delays (``mean_clock_arrival``).
  It ran on the tree step's database with the placement estimate (called
  *tree stage* below) and on the final database with the flow's extraction
  (``final/gmp.spef``, *routed*).
- Hold buffers: the census of each layout (``make hold-census``), set side by
  side by ``scripts/hold_compare.py`` (new).
- Power: ``make idle-power`` on each final netlist with its extraction at the
  standard grade's 943 ps, split by ``scripts/tree_power.py`` (new) into the
  tree above the gates, the gates, the tree below them, registers, hold
  buffers by census class and the rest.

Skew
----

.. list-table::
   :header-rows: 1

   * - every ``core_clk`` register, clock report, tree stage
     - r024 (standard)
     - r026 (compact)
   * - SS: least, mean, most, skew
     - 257.4, 273.9, 290.6; 33.3 ps
     - 258.0, 278.9, 303.0; 45.0 ps
   * - TT
     - 25.8 ps
     - 45.5 ps
   * - FF
     - 24.3 ps
     - 45.1 ps
   * - the tree builder's own figure (tree step log, SS)
     - 31.9 ps
     - 42.8 ps

The 22.9 ps that the README and run r026 had set against 45.0 ps is release
1.4's sign-off clock skew, a different measure; both texts now give 33.3 ps by
this report.

The tree by branch (FF, tree stage)
-----------------------------------

Both trees have the same 69 gates. The compact tree has one level fewer above
the gates (2 to 5 cells from the port against 3 to 6), 657 buffers below the
gates against 702 and 64 above against 83. Its gates are clocked from 61.1 to
144.0 ps (standard 67.6 to 135.8) and its branch means lie from 142.6 to
180.4 ps (standard 149.3 to 167.6). Branches against the standard tree, by the
change of their leaves' mean:

.. code-block:: text

   branch                                   leaves | r024: gate  mean spread above | r026: gate  mean spread above | change
   u_regs.u_control_gate                        3  |      135.8 163.8   0.9   6    |      118.2 142.6   0.0   5    | -21.2
   bank[2] memory gate / bank[3] memory gate  1/1  |      118.7 158.5    -    5    |      105.0 145.3    -    4    | -13.2
   bank[2], bank[3] write gates              72/72 |      119.5 167.5   1.5   5    |      105.8 156.2   2.5   4    | -11.3
   u_scale_table groups 0..7               8x232  |       ~89  154-156 5-9   4    |      79-83 145-150 6-10  3    | -4 to -10
   bank[5].u_bank.u_write_gate                 72  |       98.6 155.5   9.5   4    |       85.7 150.5   5.5   3    |  -5.0
   u_requant.u_gate                          1313  |       67.6 155.4  11.5   3    |       61.1 151.3  13.4   2    |  -4.1
   bank[5] memory gate                          1  |      115.8 155.9    -    5    |      123.5 164.0    -    4    |  +8.1
   tree[0..2].u_gate                        3x583  |       77.8 153-154 3-4   3    |       87.2 163-164 3-4   2    |  +9.6 to +9.9
   u_list_buffer.u_input_gate                  71  |      116.4 162.8   1.3   5    |      131.4 176.7   0.7   4    | +13.9
   u_feat_loader.u_load_gate                   75  |       95.1 157.0   5.0   4    |      113.5 171.8  12.8   3    | +14.8
   bank[0], bank[1] write gates              72/72 |      112.0 160.9   2-3   5    |      129.5 176-177 2-3  4    | +15.4, +16.5
   u_scheduler.u_busy_gate                    127  |       94.3 154.5   6.2   4    |      110.5 172.6   7.1   3    | +18.1
   u_scheduler.slot[0..2] gates            3x465  |      72-78 152-156 10-14  3    |      93-94 172-176 8-16  2    | +17.6 to +24.5
   u_scheduler.u_token_gate                   119  |       84.6 156.8  18.1   4    |       96.5 180.4  11.5   2    | +23.6
   core_clk, ungated                           21  |          - 156.1   9.1   0    |          - 165.2  26.9   0    |  +9.1

Cause. The tree builder was run with its buffer list alone and no limit on
skew (the tree step's log), and this router's tree builder spends skew on
timing unless a limit on skew bounds it.
On the compact floorplan it did so along the floorplan's west-east axis: the
west end (the scheduler's slots and token gate, banks 0 and 1, the list
buffer, the feature loader) is 14 to 25 ps later than on the standard tree,
the requantizer, the scale table and banks 2, 3 and 5's write branches 4 to
13 ps earlier. The branches 13.9 ps or more later hold 2,398 registers, those
4 ps or more earlier 3,528, so the SS figure runs from the scale table
(258.0 ps) to the token gate (303.0 ps). The ungated registers spread over 26.9 ps at FF
against 9.1 ps: the core reset synchronizer and the register port's request
synchronizer sit at 145 ps, the scheduler's cycle stamp at 168.6 ps.

Memories (FF)
-------------

Offset of each memory clock pin from the mean of its write-data registers,
and the arrival at the last cell that the two clock paths share:

.. code-block:: text

   memory       r024 tree stage  routed  shared | r026 tree stage  routed  shared | wd hold buffers r024 -> r026
   bank[0]            -9.4        -8.9   110.0  |        -8.0       -8.1   127.9  |  64 -> 126  (+62)
   bank[1]            -9.4        -8.6   110.0  |        -5.7       -5.6   111.7  |  73 -> 130  (+57)
   bank[2]            -8.9        -8.4   115.5  |       -10.7      -10.5   102.8  |  93 -> 125  (+32)
   bank[3]            -9.4        -8.9   115.5  |       -10.2       -9.9   102.8  | 108 -> 126  (+18)
   bank[4]            +3.5        +1.7    37.1  |        -5.7       -5.2    82.9  | 253 -> 142 (-111)
   bank[5]            +0.9        +1.0    75.5  |       +12.9       +7.4    25.1  | 190 -> 342 (+152)
   bank[6]            -5.3        -3.0    75.5  |        +1.7       +3.1   101.0  | 172 -> 139  (-33)
   bank[7]            -6.1        -3.7    75.5  |        +0.0       +0.3   101.0  | 128 -> 129   (+1)
   list buffer        +2.0        +1.0   109.3  |        +1.8       +0.9   129.0  | 127 -> 128   (+1)

By this script r024's banks lie from -9.4 to +3.5 ps at the tree stage and from
-8.9 to +1.7 ps routed; the range that run r026 gave, -11 to +1.6 ps, and its
+13.5 ps for bank 5 were read on another view and are not reproduced here
(bank 5: +12.9 ps at the tree stage, +7.4 ps routed).

Cause. A memory input's hold is set by two things that the tree fixes: the
clock pin's offset from the write-data registers, and the part of both clock
paths that they do not share, on which the derates of 5% either way count
against hold in full. Bank 5 in r026 has both: its write gate is fed from a
branch that leaves the memory gate's path 25.1 ps after the port, so about
139 ps of each path is its own, and its write-data registers are clocked
12.9 ps ahead of the memory. Bank 4 shows the second alone: in r024 its paths
part at 37.1 ps (253 buffers); in r026 at 82.9 ps with the clock 5.7 ps ahead
(142). Bank 6 improved the same way (75.5 to 101.0 ps shared). Banks 0 to 3
keep their offsets within 3.7 ps and their shared part within 18 ps, yet took
169 more buffers between them: the clock does not explain them, and their
cause is open (candidates are the write-data registers' way to the pins, 7.1
to 7.3 um against 7.3 to 8.3 um, and the hold repair's order). Together with
the list buffer's read address (+15) these are the 32 buffers at the other
memories.

Ports (FF)
----------

.. code-block:: text

   group                         r024 tree stage: spread  mean from ref | r026 tree stage: spread  mean from ref
   feat port (data, valid, ready)                  6.9      +11.8       |                 28.9      +21.3
     feat_data/valid registers                     5.0      +11.9       |                  3.5      +22.2
   list port                                      12.0      +15.6       |                 32.0      +25.6
     list_data/valid registers                    12.0      +16.4       |                  7.2      +26.4
   out port (out_ready, out_*)                    5.4, 8.1  +15.0,+12.4 |                 24.8,23.6 +18.1,+15.2
   register port (cfg_clk)                         3.3      +9.9        |                  3.2      +9.9
   reference (mean_clock_arrival core_clk)       145.1 ps               |                149.5 ps

The data and valid inputs of both write ports are captured by registers that
stand together (3.5 and 7.2 ps) but 22 and 26 ps after the reference, against
12 and 16 ps in r024. The SDC's minimum input delay is 0 from that reference,
so every 10 ps of lateness must be made up by delay on each input: that is the
+106 buffers on ``feat_data`` and +67 on ``list_data``. The spread of the
whole port is set by the ready outputs, whose registers include the core reset
synchronizer (145.1 ps, ungated) and the scheduler's tile-busy flags (event
gate, 145.1 ps), 25 to 29 ps ahead of the loaders' registers.

Hold buffers (census, FF, r024 against r026)
--------------------------------------------

``python3 scripts/hold_compare.py`` on the two census tables:

.. code-block:: text

   class          where                              r024   r026  change
   functional     all                                 545    742   +197
                  port feat_data                      178    284   +106
                  port list_data                      252    319    +67
                  from bank[4].u_bank                  15      0    -15
                  from logic                           63     73    +10
                  from bank[3], [5], [1], [2]           4     28    +24
                  from u_scheduler                     14     21     +7
                  from u_feat_loader, u_list_buffer    12      3     -9
                  ports cfg_*, feat_valid, list_valid  1      9     +8
   memory_input   all                                1255   1442   +187
                  (by memory: see above)
   scan_input     all                                 409    449    +40
                  links between gates                 227    258    +31
                  scan input ports                     63     86    +23
                  links within a leaf or gate         119    105    -14
   mixed          all                                  24     13    -11
   all                                               2233   2646   +413

The 24 other functional buffers are launched by bank registers and the
scheduler, whose branches moved by 10 to 25 ps in both directions against the
branches that capture from them (banks 2, 3 and 5 earlier, the max trees and
the scheduler later); this is an association by branch, not a path-by-path
proof. The scan-input growth is on links between gates (+31) and at the scan
input ports (+23), which follow the wider spread of the gated branches. The
share of the growth that no clock figure explains is at banks 0 to 3 (+169,
against -144 at banks 4 and 6).

Power (TT, 943 ps)
------------------

.. code-block:: text

   part                           r024 cells  full mW  idle mW | r026 cells  full mW  idle mW
   clock tree above the gates          83      0.434    0.434  |      64      0.390    0.390
   clock gates                         69      0.088    0.027  |      69      0.086    0.027
   clock tree below the gates         702      3.869    0.004  |     657      3.703    0.003
   registers                        10335      9.005    0.077  |   10184      8.747    0.074
   hold buffers, functional           545      0.081    0.204  |     742      0.134    0.291
   hold buffers, memory inputs       1255      0.055    0.000  |    1442      0.062    0.000
   hold buffers, mixed                 24      0.001    0.000  |      13      0.002    0.001
   hold buffers, scan inputs          409      0.025    0.000  |     449      0.028    0.002
   rest                             39393      3.540    0.122  |   38213      3.671    0.092
   standard cells                   52815     17.099    0.868  |   51833     16.822    0.881

The functional hold buffers are the dearest at idle: the workload drives the
write ports' data at idle, so the 603 buffers on ``feat_data`` and
``list_data`` take 0.29 mW of r026's 0.881 mW. Each clock buffer above the
gates costs 5 to 6 uW at both (0.434 mW for 83, 0.390 mW for 64).

Fixes that follow
-----------------

1. Bound the compact tree's skew. The measurement shows skew spent along the
   floorplan's axis by a builder without a limit, and that spent skew is what
   moved bank 5's memory clock, the port registers and the scheduler. The
   compact configuration gives the tree builder a limit on skew (with the
   same buffer list), aimed under the standard tree's builder figure so that
   the clock report, which adds the repair's changes, stays at most 33.3 ps.
2. Memories: once the tree is bounded, any memory whose clock pin at FF lies
   outside -11 to +1.6 ps of its write-data registers is brought into that
   range after the tree by a delay cell ahead of the gate that is early, the
   remainder left to hold buffers. Bank 5's address path (+45.4 ps at SS at
   global route in r026) is judged by the setup classes at global route.
3. Ports: a bounded tree takes the loaders' registers towards the reference;
   the port groups are read again at FF at the tree stage, and if their inputs
   still stand over 16.4 ps (r024's) after the reference, their branches are
   the next fix.
4. Judged at global route: clock report at SS (tree stage), branches at FF,
   the hold census after global route by class (new ``make grt-census``), the
   setup classes at global route, and the power split of the final run.
