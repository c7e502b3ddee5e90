r027: the compact tree planned for its floorplan, judged at global route
======================================================================

The fixes that run m003 named were tried on the compact footprint, each in a
clone of its own with the released synthesis, outline, pins, macros, grid and
spare grid, built to global route on 8 threads (1 min 10 s to 1 min 20 s) and,
where power had to be seen, to GDS and through ``make idle-power`` on the
final netlist and extraction. Each was judged with the scripts of run m003:
the clock report at SS on the tree step's database, the branch report at FF
(memory offsets and port groups), the hold census after global route by class
(``make grt-census``) and the setup classes at global route. The trials are
named t1 to t24; t15 was not run. The last one, t23, is the layout that was
released; ``make compact-final`` on the committed files rebuilds its DEF byte
for byte (md5 a0c8ecd70d4781f783f1951d39eec418), and ``make final`` still
rebuilds run r024's standard DEF byte for byte (aa28b2d2...).

Targets: skew at most 33.3 ps at SS; each memory at FF within -11 to +1.6 ps
of its write-data registers; each write port's spread at FF at most 11.7 ps;
hold buffers at most 569 functional, 1,287 memory-input, 409 scan-input and
2,278 in all; full load at most 16.94 mW at TT; setup at least 0.

.. code-block:: text

   trial  tree settings                                 skew SS  memories FF      hold: func  mem  scan   all  setup  full mW  idle mW  ports FF
   r026   release 2.1: buffer list only                    45.0  -10.7..+12.9          742  1442   449  2646   30.8   16.822    0.881  28.9 32.0
   t1     skew limit 25 ps                                 12.5   +0.1..+6.2           574  1775   440  2812   20.8
   t2     limit 25 ps, timing-blind build                  19.9   -2.3..+5.0           573  1878   416  2878   22.7
   t3     t1, write gate onto the memory gate's net,       70.6  -24.2..-11.7          722   635   466  1842   21.8
          delay to -16 ps at SS
   t4     the same, -10 ps at SS                           70.8  -24.2..-8.3           651   741   449  1860   21.3
   t5     t1, memory gate onto the write gate's net,       17.1   -8.3..+3.1           581  1245   415  2262   16.0
          window -17..-5 ps at SS
   t6     t5 with leaves of 32 sinks, moved only            18.4   -7.2..+1.8           501  1395   371  2276   19.7
          where out of the window
   t7     t6, always moved                                 19.3  -12.2..-3.0           508  1144   395  2056   21.0  17.347    1.122   9.5  6.7
   t8     t7 with leaves of 40                             24.5  -11.5..+2.2           497  1255   401  2161   23.3
   t9     t7, window -18..+2 ps at SS, a buffer            19.3   -8.9..+3.2           497  1315   369  2190   20.6
          taken back if it overshoots further
   t10    t7, window -10..+0.5 ps measured at FF           19.3   -8.9..+0.0           505  1236   379  2129   25.6
   t13    t10 with limit 30 ps                                -          -               -     -     -     -      -  17.298    1.116
   t16    t10 with leaves of 40                               -          -               -     -     -     -      -  17.020    0.900
   t17    t10 with leaves unbounded                           -          -               -     -     -     -      -  17.051    1.107
   t11    t10 with limit 40 ps                             46.9   -8.3..-1.6           600  1210   356  2177    0.8  16.832    0.829  10.5 12.8
   t12    limit 60 ps; t14 limit 34 ps                     (the same tree as t11)                                     16.832    0.829
   t18    t11, evening, ungated registers over 12 ps        36.6   -8.1..-1.6           564  1227   344  2145    8.7  16.764    0.849
          early get a buffer
   t19    t18, the tree kept through the repairs        36.6   -8.1..-1.6           545  1206   346  2108    3.8  16.754    0.849
   t20    t18, any register over 12 ps early               36.6   -8.1..-1.6           558  1220   349  2135   26.4  16.766    0.850  17.2 15.2
   t21    t20, buffers kept and a second pass after        26.7   -8.1..-1.6           566  1211   348  2134   21.6  16.767    0.853  17.2 15.2
          the repairs
   t22    t21 at 13 ps, the port input gates one            27.9   -8.1..-1.6           657  1195   354  2219   16.0  16.758    0.857  16.2 19.6
          repeater higher
   t24    t21 at 14 ps, faster delay cell, no evening      27.7   -8.1..-1.6           595  1241   353  2201   22.9  16.867    0.859  10.1 13.0
   t23    t24 with the evening (released)                  27.7   -8.1..-1.6           577  1214   340  2141   19.5  16.763    0.848  10.7 13.8

(skew: every ``core_clk`` register at SS by the clock report on the tree
step's database; memories: the offsets of banks 0 to 7 at FF from the branch
report on the same database; setup: worst class at SS at global route; ports:
the spread of the feature and list ports at FF; t1 to t10 had the later
memory steps of their own time, described below.)

What each group showed
----------------------

A limit on skew (t1, t2). The builder's tree came to 12.5 ps, so skew as such
was cured, but the memories now arrived after their write-data registers
(+0.1 to +6.2 ps) with paths that part near the root, and memory-input hold
buffers rose to 1,775. The timing-blind build was 30 ps later everywhere and
no better.

Memory clocks, first form (t3, t4). Moving the write gate onto the memory
gate's net put the memories 8 to 24 ps ahead and cut memory-input buffers to
635, but it took the write-data registers 20 to 40 ps later than the rest:
skew 70.6 ps and 722 functional buffers. Registers must keep their clocks.

Memory clocks, second form (t5 to t10). The memory gate is moved onto the
write gate's clock net instead, so the two paths part there, and delay
cells go ahead of the memory gate where it is then too early. Always moving
it (t7) gave the most shared path; a window measured at SS missed the FF
offsets by up to 6 ps (t5, t9), so the window is measured at FF (t10), which
brought every bank within -8.9 to 0.0 ps and took memory-input buffers to
1,236. Leaves of at most 32 sinks (t6) cut the scan-input buffers from 415
to 371, against up to 47 sinks a leaf without a size (the standard tree has
up to 36).

Power (t7, t13, t16, t17). Every limit of 30 ps or less gave a deep tree:
152 cells above the gates against 64, and 871 below against 657. Full load
came to 17.02 to 17.35 mW, over the bound of 16.94 mW, and idle to 0.90 to
1.12 mW (tree split of t7 against r026: +0.296 mW above the gates, +0.215 mW
below, -0.052 mW of hold buffers). From a limit of 34 ps up (t11, t12, t14)
the builder keeps its own tree: 33.3 ps by its report, 67 cells above the
gates, 16.832 mW. No limit between 30 and 34 ps gives another tree.

The builder's own tree (t11) read 46.9 ps by the clock report. Its extremes
are small: the registers that no gate clocks (cycle stamps, the register
port's request synchronizer, the scheduler's beaten-by flags) at 243 to
260 ps, the register file's control gate (three registers) at 254 ps, against
a mean of 275 ps and a top of 290 ps at the banks' write gates.

Keeping the tree through the repairs (t19) changed no clock figure, took
setup at global route to +3.8 ps and was not carried on.

Evening (t18 to t24). The router's evening of the standing tree left its own
skew figure at 47.0 ps but changed cells, and with it the hold census took
18 functional and 27 memory-input buffers fewer (t23 against t24). Buffers
ahead of the early registers did the rest: on each clock net, the registers
more than a set margin ahead of the mean at SS get a buffer. Buffers put in by
hand were taken out by the later repairs until they were kept (t20 against
t21), and the registers that the repairs made early are looked at again after
them. At 12 ps with the slower delay cell the core reset synchronizer took a
buffer and became the feature port's latest register (+7 ps, spread 17.2 ps);
at 14 ps with the faster cell it took none (t23, 10.7 ps).

Port gates (t22). Clocking the list buffer's input gate one repeater higher
set its registers 6.7 ps before the mean in the flow's own measure, but after
the repairs they stood later than before (+21.7 ps from the reference, list
port spread 19.6 ps) and ``list_data`` took 100 more hold buffers. The change
was dropped.

The released settings (t23)
---------------------------

A limit of 40 ps and leaves of at most 32 sinks; the router's evening aimed at
25 ps; a buffer ahead of registers more than 14 ps early at SS, in two passes;
each bank's memory gate on its write gate's clock net, with delay cells to
bring it within -10 to +0.5 ps of its write-data registers at FF. The settings
stand in the compact flow configuration, each with the trial that set it.
Global route: first routes 2,183 tracks over on 1,918 edges, none after the
router's iterations; setup +19.5 ps at SS (requantizer), bank 5's address
path +51.1 ps (r026: +45.4 ps).

Missed at global route
----------------------

- The list buffer's clock pin reads +1.7 ps from its write-data registers at
  FF on the tree database, 0.1 ps over the +1.6 ps bound; routed it reads
  +0.6 ps, and the banks -8.0 to +1.5 ps (``make compact-clock-branches`` on
  the final database with the flow's extraction). The memory step adjusts the
  banks only; release 2.1 had +1.8 and +0.9 ps there.

- The list port's spread at FF is 13.8 ps against 11.7 ps: its data and valid
  registers (the list buffer's input gate, one repeater deeper than its
  control gate) stand 14 ps after its pointer registers, and 16.9 ps after the
  reference. By the same script release 2.1's standard layout (r024) reads
  12.0 ps for this port at the tree stage and 13.3 ps routed, so the 11.7 ps
  bound is not reproduced by this measure either. The one fix tried (t22) made
  it worse.
- Functional hold buffers are 577 against 569. Against r024 the excess is on
  the write ports: ``feat_data`` 192 against 178, ``list_data`` 256 against
  252, and paths from the feature loader's and list buffer's own registers 28
  against 12; the list port's input registers stand as late against the
  reference as r024's (+16.9 ps against +16.4 ps). The other classes and the
  total are under their bounds.

Routed layout
-------------

The flow ran to GDS in 2 min 0 s on 8 threads: 51,366 cells, 7,766.5 um2,
62.9% of the core. ``make compact-own-checks`` passed in 9 min 11 s: full load
16.763 mW at TT, idle 5.1% at TT and 7.0% at SS, SLVT 2.8% (1,416 cells, 17 of
them the tree steps' delay cells), spares 23.89 and 23.92 um to a module and a
spare flip-flop and 42.52 and 43.15 um in the bank row, none used, chains,
scan shift, four-state reset run and slice latency as before. The hold census
of the routed layout equals the one after global route. ``make
compact-equivalence`` proved the placed netlist equal to the RTL.

.. code-block:: text

   tree power: part                                 cells   full_mW   idle_mW
   tree power: clock tree above the gates              77     0.424     0.424
   tree power: clock gates                             69     0.085     0.027
   tree power: clock tree below the gates             664     3.668     0.003
   tree power: registers                            10184     8.735     0.075
   tree power: hold buffers, functional               577     0.091     0.221
   tree power: hold buffers, memory_input            1214     0.045     0.000
   tree power: hold buffers, mixed                     10     0.001     0.000
   tree power: hold buffers, scan_input               340     0.023     0.002
   tree power: rest                                 38231     3.691     0.096
   tree power: standard cells                       51366    16.763     0.848

``make compact-hold-census``, FF, shift (release 2.1's in run r026):

.. code-block:: text

   class        links buffered   hold per_link abs_skew hold_skew     crpr     data  wire_um    slack    worst
   same_leaf     7436       21     21     0.00     0.14      0.34   -20.96    43.13     1.87    29.76     13.7
   same_gate     2084       60     60     0.03     0.83      4.35   -16.83    43.88     3.38    26.59    13.43
   other_gate     553      168    194     0.35     2.18     13.46    -7.74    54.51    12.76    28.27    14.79
   scan_in         16       16     68     4.25        -         -      0.0        -    20.65    24.33    18.25
   hold buffers: 2141 in the layout, 343 on scan links, 0 on more than one link
   hold buffers by endpoint class: functional 577 memory_input 1214 mixed 10 scan_input 340

Against release 2.1 (``scripts/hold_compare.py``): bank 5's write data took
216 buffers fewer (342 to 126) and every bank now takes 124 to 144; the
feature and list ports' data took 92 and 63 fewer; on scan links, those
between gates took 67 fewer, those within a gate or leaf 24 fewer and the scan
input ports 18 fewer.

``signoff run`` on ``gmp-compact`` (run s040) passed 28 checks and failed
``record`` alone, since the layout's figures left release 2.1's row (timed
endpoints 29,932 against 30,002). The figures of that run:

.. code-block:: text

   setup/func/SS | 0.039782 ns (at least 0), u_requant.difference_q[37] to u_requant.g_lane[4].u_lane.product_high_q[16]
   hold/func/FF  | 0.010301 ns (at least 0), cfg_wdata[1] to u_cfg_port.access_wdata[1]
   port_skew/func/SS/core_clk | 0.0083644 ns (at most 0.04715), 0 of 308 port registers over
   drop/VDD: 1.2477 % (at most 2), 8.73 mV at clkbuf_2_0__f__010699_ (32.616, 60.75)
   drop/VSS: 1.0991 % (at most 2), 7.69 mV at clkbuf_2_0__f__010699_ (32.616, 60.48)

Hold is +27.2, +16.2 and +10.3 ps at SS, TT and FF in both modes; the worst at
FF is still the register port's ``cfg_wdata`` input (review Y-5). The list
buffer drops 0.65% on VDD and 0.64% on VSS (``make compact-macro-drop``).
