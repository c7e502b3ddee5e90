m001: scan links and hold buffers of releases 1.2 and 1.3, measured
=====================================================================

This run measured, before any change to the flow, where the hold buffers of
release 1.4's base sit and why. The layouts were rebuilt from their commits
with ``make release-layout``: release 1.4's commit builds release 1.3's routed
layout (5,481 hold buffers) and release 1.2's builds release 1.1's layout with
its metal fix (4,396). The rebuilt release 1.3 DEF and netlist equal those of
the release byte for byte. ``scripts/scan_links.tcl`` read each layout one
mode and one corner at a time, with the chain report of its stitch, and wrote a
row for every chain link, every hold buffer and every scan input.
``scripts/hold_margin.py`` set the scan inputs' slack at each repair step
against the sign-off view. The sign-off view is the routed database with the
flow's extraction at FF in shift, whose worst hold (+9.3 ps, at a D pin) equals
the sign-off command's (run s018).

A link is ``same_leaf`` when both flip-flops hang on one clock net,
``same_gate`` when their leaves come from one clock gate, and ``other_gate``
otherwise. The skew is the capture clock's early arrival less the launch
clock's, after the reconvergence credit.

Links
-----

Release 1.3, FF, shift, extracted:

.. code-block:: text

   class        links buffered   hold per_link abs_skew hold_skew     crpr     data  wire_um    slack    worst
   same_leaf     3982       14     14     0.00     0.13      0.38   -21.41     42.7     1.45    29.14    15.79
   same_gate     1233       54     54     0.04     0.83      4.39   -17.31    44.45     3.18    27.25    15.25
   other_gate    4853     3092   3431     0.71     1.89      14.6    -7.22    56.11     2.73    26.62    12.63
   latch            2        0      0     0.00     1.32     11.23    -9.12  2556.66    59.78  2536.13    31.45
   scan_in         16       16     71     4.44        -         -      0.0        -    26.67    24.75    17.28
   hold buffers: 5481 in the layout, 3570 on scan links, 0 on more than one link
   hold buffers by endpoint class: functional 562 memory_input 1329 mixed 169 scan_input 3421
   SI hold slack over 10085 chained pins (ps): worst 12.63, 0.1% 14.89, 1% 16.44, 5% 18.65, 10% 20.60, median 27.39
   scan wire: 23513.9 um on the links, 21244.0 um pin to pin

Release 1.2, the same view:

.. code-block:: text

   class        links buffered   hold per_link abs_skew hold_skew     crpr     data  wire_um    slack    worst
   same_leaf     4238       22     22     0.01     0.13       0.4   -19.98    42.67     1.49    29.06    15.31
   same_gate     1060       20     21     0.02     0.79      4.26   -16.19    44.08     2.96    26.81    13.85
   other_gate    4770     1994   2153     0.45     1.79     12.86    -7.65     51.2     2.75    24.14     11.9
   scan_in         16       16     71     4.44        -         -      0.0        -    27.55    26.84    21.57
   hold buffers: 4396 in the layout, 2267 on scan links, 0 on more than one link
   hold buffers by endpoint class: functional 473 memory_input 1634 mixed 62 scan_input 2227

Cause
-----

Almost every hold buffer on a scan input sits on a link between flip-flops of
two clock gates. Such links carry 0.71 buffers each in release 1.3 and 0.45 in
release 1.2, against 0.0035 on links within one leaf and 0.044 between leaves
of one gate. In shift every gate is open, and the capture clock of a link
between two gated branches arrives 14.6 ps after the launch clock on average at
FF (12.9 ps in release 1.2), where a link within a leaf sees 0.4 ps. The stitch
orders each strip by place alone, so about half of all links cross a gate. The
number of such links barely changed between the releases (4,770 and 4,853), and
the extra buffers of release 1.3 come from the tree, whose gated branches
ended up further apart (1.7 ps more skew on the mean crossing link, 0.26 more
buffers a link). A layout of the rolled-in RTL with the flow unchanged (run
r020) shows the same spread: 4,421 crossing links at 0.47 buffers each, 3,808
hold buffers in all.

Scan inputs take 3,571 of the 5,481 buffers (65%). The others serve the memory
inputs (1,329), which need 50 ps at every corner, and functional paths (562,
among them the register copies and the ports), and 169 of the 3,571 also drive
a functional load. Against release 1.1, the number of crossing links is the same
(4,769), but the tree is about 10 ps longer at FF (mean early launch arrival
128.5 ps against 118.6 ps), and the crossing links with 16 ps of hold skew or
more rose from 610 to 1,634, nearly all of them buffered.

The scan flip-flop's view gives ``SI`` and ``D`` hold checks with no condition,
so the functional SDC checks every scan input even with ``scan_en`` held at 0,
and shift checks every ``D``. The worst hold of the shift view (+9.27 ps) is at
a ``D`` pin, not at a scan input. At the slow corner no scan input has less
than 30.7 ps, so the fast corner sets all of the buffering.

Margin
------

The flow repairs hold to 15 ps in the functional SDC, where ``scan_en`` is free
and the scan inputs are checked. At sign-off no scan input is below 12.6 ps.
Against the sign-off view, the repair steps read each scan input within a few
ps:

.. code-block:: text

   repair-step slack less sign-off slack at the scan inputs (ps), after the tree
   class         pins    mean  median     90%     95%     99%   99.9%     max
   other_gate    4853   -4.30   -1.47    0.93    1.56    3.45    6.78    9.70
   same_gate     1233   -0.43   -0.23    1.23    2.02    4.61    7.59    8.09
   same_leaf     3982   -0.21   -0.07    0.79    1.29    3.45    8.34   11.44
   all          10117   -2.19   -0.41    0.92    1.56    3.82    8.64   14.92
   after global routing
   all          10117   -0.24   -0.12    1.54    2.35    4.21    6.33   11.93

The repair step's view matches sign-off closely, and the buffers are spent on
the margin rather than on violations: with the median unbuffered data delay,
2,797 register-to-register links would fall below 15 ps without buffers, and
only 4 below 0. A margin of about 5 ps on the scan inputs alone (the 99th
percentile) would leave their repair with about 10 ps less to make up. The order below reaches the
target without it, so the margin stays 15 ps for every endpoint, and hold at FF
keeps that reserve.

Order and target
----------------

Grouping every strip's flip-flops by gate, in serpentine order within a group,
would leave 265 crossing links but add about 12.6 mm of scan wire (from
22.4 mm), the power of about 1,260 buffers at 10 um each. A gate's flip-flops
spread over the whole strip, so each group adds a jump of up to the strip's
length. Grouping within windows of 128 flip-flops along the serpentine bounds
those jumps. On release 1.3's leaves and gates the windows give:

.. code-block:: text

   order            same_leaf same_gate other_gate  wire (um)  scan-input buffers expected
   serpentine            3982      1233       4854     22,437   3,571
   windows of 64         7298      1979        792     28,847     743
   windows of 128        7463      2032        574     29,827     592
   whole strip           7643      2161        265     35,013     380

The expected buffers are the links of each class times release 1.3's buffers
per link of that class, with the 16 first links from the ports at 4.44 each.
Buffers and wire taken together (10 um as one buffer), windows of 128 give the
least (592 plus 739), so the stitch takes them. The release target for
scan-input hold buffers is therefore 592, well under the bound of 2,518.

Power by class
--------------

``make power-classes-releases`` ran the power check's workload on both
layouts and split full-load standard-cell power at TT by class
(``scripts/power_classes.py``). A scan input's wire is its branch's share of
the launching net's load, moved out of the flip-flops' figure, and the classes
add up to the check's total.

.. list-table::
   :header-rows: 1

   * - Class (mW at TT)
     - Release 1.2
     - Release 1.3
     - Change
   * - hold buffers on scan inputs (cells)
     - 0.137 (2,227)
     - 0.192 (3,421)
     - +0.055
   * - hold buffers on memory inputs
     - 0.091
     - 0.064
     - -0.027
   * - hold buffers on functional paths, and mixed
     - 0.073
     - 0.105
     - +0.032
   * - scan-input wire
     - 0.176
     - 0.177
     - +0.001
   * - clock tree above the gates, gates
     - 0.635
     - 0.648
     - +0.013
   * - clock tree below the gates
     - 3.620
     - 3.734
     - +0.114
   * - spares and ties
     - 0.000
     - 0.000
     - 0
   * - flip-flops
     - 8.513
     - 8.549
     - +0.037
   * - the rest
     - 3.663
     - 3.682
     - +0.019
   * - total
     - 16.908
     - 17.152
     - +0.244

Of the 0.244 mW by which release 1.3 rose over release 1.2, the hold buffers
carry 0.060 mW and the tree below the gates 0.114 mW, so the buffers are not
most of it. A scan-input buffer switches exactly as its launching register, and
1,059 of release 1.3's 3,421 have a launching register that never switched in
the full-load window (the scale table's, loaded before it). The 567 whose
register toggles more than 0.2 times a cycle take 0.134 mW. A BUFx2 hold
buffer on a scan input takes 0.633 fJ a transition at its median load, and
routed wire 0.043 fJ per um, so one buffer weighs as much as about 15 um of
wire, not the 10 um that the order above was priced with. At release 1.3's
mean launch toggle rate of 0.076 a cycle, scan wire costs about 3.5 uW per mm.

Not measured here
-----------------

The split was made at TT only. The leaves of a new tree will differ from
release 1.3's, so the expected count holds only as far as the tree clusters the
flip-flops of one gate by place as it does today.
