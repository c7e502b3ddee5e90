r021: release 1.5, the clock-aware scan order
=============================================

Release 1.5 carries the saturation flag in its RTL (d7d3536) and orders each
scan chain by clock gate within windows of 128 flip-flops (e72ace6), as run
m001 chose. The flow ran from synthesis to GDS in 1 min 35 s on 8 threads, on
the outline, pins, macro placement, grid, clock gating and settings of release
1.3, with the hold margin unchanged at 15 ps. Run r020 had laid out the same
RTL with the serpentine order, so the two runs differ in the order alone, up
to the placer's and tree builder's own choices.

.. code-block:: text

   scan stitch: 10090 flip-flops in 16 chains of 630 to 631, 1 lockup latches, 3 first synchronizer stages kept off the ends, 28023 um between cells
   scan stitch: 531 of 10075 links join different clock gates (4422 in serpentine order), 28023 um between cells (23462 um in serpentine order), 4561 um added, about 456 hold buffers at 10 um each

The repairs inserted 1,780 hold buffers after the tree and 82 more in the
scan-input and reset repair that follows, then 346 after global routing and 29
in the second scan-input and reset repair (5,481 in all in release 1.3).

Hold buffers
------------

``make hold-census`` on the routed layout, FF, shift:

.. code-block:: text

   class        links buffered   hold per_link abs_skew hold_skew     crpr     data  wire_um    slack    worst
   same_leaf     7411       16     16     0.00     0.14      0.36    -20.8     43.1     1.76    29.76    15.32
   same_gate     2132       43     46     0.02     0.84      4.26   -16.87    44.03     3.54    26.98     14.7
   other_gate     530      175    204     0.38     2.24     13.58    -7.41    54.16     10.8    27.65    13.59
   scan_in         16       15     72     4.50        -         -      0.0        -    24.96    26.76    21.02
   hold buffers: 2237 in the layout, 338 on scan links, 0 on more than one link
   hold buffers by endpoint class: functional 406 memory_input 1466 mixed 36 scan_input 329
   SI hold slack over 10090 chained pins (ps): worst 13.59, 0.1% 15.03, 1% 17.19, 5% 20.87, 10% 21.83, median 28.70
   scan wire: 26872.1 um on the links, 26485.0 um pin to pin

The crossing links fell from 4,853 to 530, and the scan-input hold buffers
from 3,421 to 329, under the target of 592 that m001 derived. The links that
still cross took 0.38 buffers each, against 0.71 in release 1.3, and the links
within one gate as few as m001 measured. The order added 3.4 mm of routed scan
wire on the links (26.9 mm against 23.5 mm).

Power
-----

``make idle-power`` and ``make power-classes`` at TT:

.. list-table::
   :header-rows: 1

   * - Class (mW at TT)
     - Release 1.3 (m001)
     - r021
     - Change
   * - hold buffers on scan inputs (cells)
     - 0.192 (3,421)
     - 0.024 (329)
     - -0.168
   * - hold buffers on memory inputs (cells)
     - 0.064 (1,329)
     - 0.074 (1,466)
     - +0.010
   * - hold buffers on functional paths, and mixed (cells)
     - 0.105 (731)
     - 0.064 (442)
     - -0.041
   * - scan-input wire
     - 0.177
     - 0.188
     - +0.011
   * - clock tree above the gates (cells)
     - 0.561 (113)
     - 0.384 (60)
     - -0.177
   * - clock gates
     - 0.087
     - 0.088
     - +0.001
   * - clock tree below the gates (cells)
     - 3.734 (579)
     - 3.781 (604)
     - +0.047
   * - spares and ties
     - 0.000
     - 0.000
     - 0
   * - flip-flops
     - 8.549
     - 8.582
     - +0.033
   * - the rest
     - 3.682
     - 3.754
     - +0.072
   * - total, full load
     - 17.152
     - 16.939
     - -0.213
   * - idle, TT
     - 0.963 (5.6%)
     - 0.734 (4.3%)
     - -0.229
   * - full load and idle, SS
     - 13.900, 1.095 (7.9%)
     - 13.715, 0.891 (6.5%)
     - -0.185, -0.204

Full load is 0.224 mW under release 1.4's 17.163 mW (release 1.4's flag adds
0.011 mW to release 1.3's layout). The order's own share is the 0.168 mW of
scan-input buffers less the 0.011 mW of added wire. The tree builder, given the
new placement, built the tree above the gates from 60 buffers instead of 113,
which takes 0.177 mW off at full load and about as much at idle, and is not a
result of the order. The tree below the gates and the rest rose by 0.119 mW,
within the spread between layouts of one RTL (r020 and r021 differ in the
order alone).

Timing and other checks
-----------------------

``signoff run --only slack,electrical,clocks`` on this layout passed every item:
setup +33.2 ps at SS (a requantizer multiplier path, as before; release 1.3
+48.0 ps), hold +9.2 ps at FF (release 1.3 +9.3 ps). The project's checks
passed: SLVT 3.6% (1,848 of 51,155 cells), the spare check at the base bounds
(worst 25.97 um to a module and 25.11 um to a spare flip-flop outside the bank
row, 44.17 um and 44.82 um inside it, none used), the shift simulation through
all 16 chains, the chain check, the four-state reset run and slice latency 12
in all 12 runs. ``make footprint-check`` found the LEF and both SDC files equal
to release 1.4's byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r018)
     - r020 (serpentine)
     - r021
   * - cells, cell area (um2)
     - 54,922, 8,065.5
     - 53,139, 7,926.5
     - 51,155, 7,762.2
   * - hold buffers, of them on scan inputs
     - 5,481, 3,421
     - 3,808, 2,065
     - 2,237, 329
   * - links across clock gates
     - 4,853
     - 4,421
     - 530
   * - scan wire on the links (um)
     - 23,514
     - 22,251
     - 26,872
   * - worst scan-input hold at FF, shift (ps)
     - 12.63
     - 9.78
     - 13.59
   * - flow's final report, setup at SS, hold at FF (ps)
     - +34.1, +9.0
     - +27.8, +9.8
     - +24.2, +9.2

Not checked here
----------------

The full sign-off, with the bench, gate-level runs, mutants, coverage, the
drop, DRC and LVS, is run s026. The power split was taken at TT only.
