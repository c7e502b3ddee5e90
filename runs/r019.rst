r019: release 1.4, the saturation flag in metal on release 1.3
=============================================================

``make eco`` took release 1.3's routed database (run r018) and added the
saturation flag with 17 of its spare cells, in scripted stages: the plan
(``scripts/eco_plan.py``), the budget at SS (``eco/budget.tcl``), the spare
connections (``eco/connect.tcl``), the incremental routing of the touched nets
(``eco/route.tcl``) and the flow's own final report and GDS merge. The stages
from the plan to the GDS took 19 s on 8 threads. No cell was added, removed,
moved or resized.

Taps
----

The plan found every tap by its function. For each lane, the cone of the eight
result registers reaches back to 19 registers (the ten bits of ``clamped_q``,
the eight of ``offset_10_q`` and ``relu``). Over all 524,288 values of those
registers the netlist's result bits equal the requantizer's function, and the
tables of the cone's nets give, in every lane, the AND of ``relu`` and the sign
of q and the select that passes the sum to the seven low result bits, whose OR
is the negated clip condition. No lane has a net for the clip condition alone,
and only lanes 0 and 6 have one for the overflow. The control taps were proved
over at most 14 registers: the reset-or-clear net of the latency monitors
(``net1915``), the negated ``access_valid`` (``net1487``) and two decodes of the
read multiplexer whose zero sets meet only at 0x41 (``net1889`` and ``net376``).

Lanes are paired into the spares as ``eco/spares.txt`` gives: 0 and 1 into
spare_5_2, 2 and 5 into spare_6_2, 3 and 4 into spare_6_3, 6 and 7 into
spare_7_2. Only three modules lie within 29 um of more than one lane, so the
longest leg is 31.9 um (lane 6 into spare_7_2), 2.9 um over the bound.

Budget
------

Read from release 1.3's routed layout at SS before any connection
(``make eco-budget``). ``slack`` is the worst slack through the tapped net,
``loaded`` the same with the OAI22 input and the leg's wire (0.173 fF/um) set as
load on the net, ``leg_gate`` the leg at 1.33 ps/um, the gate's 16.6 ps and the
load's cost, and ``d_slack`` the slack left at the new flip-flop's ``D`` on the
result registers' clock. All in ps.

.. code-block:: text

   function                     net        driver                 fanout reach_um  arrival    slack   loaded leg_gate  d_slack
   lane0_relu_negative          _023509_   _059087_/Y                 10   21.5    633.2    351.3    332.0     64.6    419.1
   lane0_not_clipped_or_relu    _023544_   _059114_/Y                  7   22.3    872.7    221.6    195.8     72.2    194.0
   lane1_relu_negative          _023563_   _059133_/Y                  8   16.5    629.0    343.6    324.8     57.4    430.2
   lane1_not_clipped_or_relu    _023597_   _059159_/Y                  7   16.5    860.3    219.2    193.7     64.1    207.2
   lane2_relu_negative          _023616_   _059178_/Y                 10    9.9    633.4    342.9    333.2     39.6    446.5
   lane2_not_clipped_or_relu    _023651_   _059205_/Y                  7    9.9    864.9    231.0    214.9     46.0    231.4
   lane5_relu_negative          _023779_   _059317_/Y                  9    9.9    631.1    335.9    324.4     41.3    445.0
   lane5_not_clipped_or_relu    _023814_   _059344_/Y                  7    9.9    861.2    218.1    201.3     46.7    218.6
   lane3_relu_negative          _023672_   _059226_/Y                  9   27.2    630.8    366.4    338.6     80.7    407.5
   lane3_not_clipped_or_relu    _023706_   _059252_/Y                  7   27.2    787.5    316.5    286.5     82.9    271.3
   lane4_relu_negative          _023725_   _059271_/Y                  9    8.0    624.5    348.1    340.0     35.4    458.6
   lane4_not_clipped_or_relu    _023761_   _059299_/Y                  7    9.9    853.1    241.1    225.1     45.9    242.3
   lane6_relu_negative          _023833_   _059363_/Y                  9   31.6    630.5    357.6    329.3     87.0    400.1
   lane6_not_clipped_or_relu    _023868_   _059390_/Y                  7   31.9    811.8    276.5    241.4     94.3    226.9
   lane7_relu_negative          _023886_   _059408_/Y                 10   30.9    629.4    345.5    313.6     89.8    398.4
   lane7_not_clipped_or_relu    _023921_   _059435_/Y                  7   31.5    860.6    231.8    188.3    102.1    177.9

Every tap is within its slack, the least at the flip-flop being lane 7's
177.9 ps. The routed fix measured 219.0 to 243.6 ps at the ``D`` of the four
``clip_q`` flip-flops and 192.3 to 332.9 ps through the tapped nets at SS
(``make eco-slack``), so the budget was conservative.

Connections, scan and clocks
----------------------------

.. code-block:: text

   eco plan: 20 taps, 77 pin connections
   eco connect: 77 pins connected, 61 nets touched
   eco route: 61 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   chain lengths 630 631

The spares are do-not-touch against repair, and the database refuses a new
connection to such a cell or to its tie net (ODB-0370, ODB-0372), so the
connect stage lifts the mark for the one connection and sets it again. The
four ``clip_q`` flip-flops take the ``pipe_clk`` leaf nearest to each (0.6 to
28.7 um from that leaf's nearest sink), and the flag the net of the latency
monitors' gate. A first plan spliced each flip-flop after its nearest chain
member whatever its clock, and the flow's final report then gave +4.2 ps of
hold at FF from ``u_rob.slot[1].slices[230]`` into ``spare_7_2_flop``, with
28 ps of skew between the two branches. The splice now prefers a chain member
on the flip-flop's own clock leaf: three of the five found one, spare_7_2 one on
its gate's tree and spare_2_3 none free, and the worst hold of the flow's report
went back to release 1.3's +9.0 ps.

Sign-off configuration
----------------------

The plan named the 17 used spares in the ``except`` list of ``[frozen]``. A
partial sign-off run (s021, ``--only frozen,goals,timing``) failed frozen with
``17 frozen.except names that match no change``: the command takes only cells
that changed there, and a spare used in place does not. The list moved to
``eco/used_spares.txt``, with the function of each spare, and ``make
check-spares`` reads it as ``SPARE_USED``. The same run measured 0 cells added,
removed, resized or moved and 64 nets rerouted, against the bound of 80 set
before the run from the plan's 61 touched nets.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r018, s018)
     - r019 (s022)
   * - setup slack, func at SS (ps)
     - +48.0
     - +48.0
   * - worst hold at SS / TT / FF, both modes (ps)
     - +28.3 / +14.3 / +9.3
     - +28.3 / +14.3 / +9.3
   * - clock skew, port skew at SS (ps)
     - 22.4, 9.2
     - 22.9, 9.2
   * - cells, cell area (um2)
     - 54,922, 8,065.5
     - 54,922, 8,065.5
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 64
   * - standard cells, full load / idle, TT (mW)
     - 17.152 / 0.963 (5.6%)
     - 17.163 / 0.963 (5.6%)
   * - static drop, worst rail (estimate)
     - 1.06% of 0.7 V (7.45 mV)
     - 1.06% of 0.7 V (7.45 mV)
   * - router markers, DRC
     - 0, pass
     - 0, pass

``make gds-compare`` found M1 to M7 and V1 to V6 changed and no base layer or
cell instance. M1 only gained 45 shapes, the enclosures of new V1 vias inside
existing pin metal, and its merged geometry is unchanged.

.. code-block:: text

   differing layers: M1 drawing 19/0, M2 drawing 20/0, V1 drawing 21/0, V2 drawing 25/0, M3 drawing 30/0, V3 drawing 35/0, M4 drawing 40/0, V4 drawing 45/0, M5 drawing 50/0, V5 drawing 55/0, M6 drawing 60/0, V6 drawing 65/0, M7 drawing 70/0
   gds comparison passed: no base layer and no cell instance differs

``make eco-check-spares`` passed with the five used flip-flops' grid cells
raised (eight cells, bounds 38.8 to 60.3 um, no flip-flop over), and failed as
expected with ``spare_7_2_flop`` left off the list.

Not checked here: the drop and the memories' timing rest on the same estimates
as release 1.3's.
