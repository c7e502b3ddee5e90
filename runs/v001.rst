v001: hand-off views of the final layout
========================================

``make views`` writes the views of the routed block from ``6_final.odb`` and
``build/flow/final`` into ``build/flow/views``, and ``make views-check`` opens
each of them once in the tool that will use it. Both ran on the layout of
commit 9582a3d (run r012: 54,161 cells, flow setup +33.0 ps at SS), which
``make final`` had rebuilt with the same figures as r012. The views target
reads the final files alone and never starts the layout flow. The same three
targets then ran in a clean checkout of release 1.0 (f8b81d8), after
``make final`` there, with the same figures and messages, and its Liberty
and LEF views were byte for byte those of the first build.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Source
   * - GDS, netlist, SPEF
     - ``gmp.gds``, ``gmp.v``, ``gmp.spef``
     - copies of the final layout's files
   * - SDC
     - ``gmp_func.sdc``, ``gmp_shift.sdc``
     - copies of the constraints of each mode
   * - LEF
     - ``gmp.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` in the slow session, with
       the M9 obstruction taken off so that the supply straps stay reachable
   * - Liberty
     - ``gmp_slow.lib``, ``gmp_fast.lib``
     - ``write_timing_model``, one session a corner, from the functional SDC
       without its ``set_driving_cell`` lines
   * - timing reports
     - ``timing/MODE_CORNER_setup.rpt``, ``_hold.rpt`` and ``.txt``
     - one session for each mode and corner, with the final SPEF
   * - power
     - ``gmp_power.txt``
     - the report of ``make idle-power``, which the views target runs on the
       final netlist, DEF and SPEF and copies
   * - clone list
     - ``gmp_clones.txt``
     - copy of ``clones_final.txt``: 47 copies, worst slack through a copy
       +81.6 ps at SS

The abstract has 312 signal pins on their planned edges (north 79, west 132,
east 67, south 34), VDD in 9 and VSS in 10 straps on M9 alone, and
obstructions over the whole block on M1 to M8 and the six Vt layers. Both
Liberty views have 192 setup and 171 hold checks, 234 clock-to-output arcs
against ``core_clk`` and ``cfg_clk``, and six combinational arcs from
``test_mode`` to ``feat_ready``, ``list_ready`` and ``out_valid``. No path from
an input port reaches a memory pin, and no path through a memory output
reaches an output port (the views script found 0 such ports at each corner),
so no arc rests on the memories' typical-only views. The header comment of
each Liberty file says so, and a pin whose arc passed through a memory would
carry its own comment.

Timing
------

.. code-block:: text

   func   slow  setup worst     33.0 ps  total      0.0 ps
   func   slow  hold  worst     31.8 ps  total      0.0 ps
   func   fast  setup worst    222.0 ps  total      0.0 ps
   func   fast  hold  worst     10.1 ps  total      0.0 ps
   shift  slow  setup worst   4674.4 ps  total      0.0 ps
   shift  slow  hold  worst     31.8 ps  total      0.0 ps
   shift  fast  setup worst   4791.9 ps  total      0.0 ps
   shift  fast  hold  worst     10.1 ps  total      0.0 ps

These reports come from the router's timer with the flow's SPEF. The
sign-off command's own extraction and timing give the signed-off figures (see
the sign-off records).

Power
-----

.. code-block:: text

   full load: standard cells 17.269 mW, memories 29.924 mW
   idle load: standard cells 1.960 mW, memories 29.686 mW
   idle power: 1.960 mW of 17.269 mW at full load, 11.4% (limit 12%), parasitics extracted from build/flow/final/gmp.spef

The memory share is an estimate.

Checks
------

OpenROAD read the kit's technology and cell LEFs, the block's LEF and Liberty
and the kit's libraries of the same corner, checked every port of the final
netlist against the LEF and Liberty pins, their edges and layers, the supply
pins and the obstructions, and then linked a small top netlist that places the
block between two kit flip-flops and timed it. The simulator ran the
testbench's ``+test=core_reset`` on the final netlist with the kit's cell
models and the memory models. KLayout read the GDS.

.. code-block:: text

   netlist: 312 ports
   lef: macro gmp, 204.336 x 129.600 um, class BLOCK
   lef: signal pins by edge: north 79 west 132 east 67 south 34
   lef: VDD, 9 shapes on M9
   lef: VSS, 10 shapes on M9
   lef: obstructions over the whole block on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 RVTN RVTP SLVTN SLVTP
   slow feat_valid, block setup            launch/QN -> block/feat_valid, slack 649.1 ps
   slow feat_valid, block hold             launch/QN -> block/feat_valid, slack -41.9 ps
   slow out_valid, block clock to output   block/out_valid -> capture/D, slack 371.0 ps
   slow cfg_req, block setup               cfg_req -> block/cfg_req, slack 2583.6 ps
   slow cfg_ack, block clock to output     block/cfg_ack -> cfg_ack, slack 2298.6 ps
   view check passed at the slow corner
   fast feat_valid, block hold             launch/QN -> block/feat_valid, slack -42.7 ps
   view check passed at the fast corner
   core_reset: 66 groups checked at 3 groups in flight
   BENCH PASS
   gds: gmp spans (0.000, 0.000) to (204.336, 129.600) um
   gds: 245 cells, 2 without shapes or instances (fakeram_256x64 fakeregfile_128x64)
   gds check passed

On a copy of the LEF without the pin ``out_last``, ``make views-check-fails``
saw the check fail with ``fault: out_last: no pin in
build/flow/views_check/broken/gmp.lef``.

Not checked
-----------

- The small top clocks its two flip-flops at the clock pin, without the early
  clock that the NPU must bring (Integration, section Port timing), so its
  hold slack into ``feat_valid`` (-41.9 ps at SS, -42.7 ps at FF) reflects the
  block's insertion delay, which the Liberty hold arcs carry, and says nothing
  about the block. The check requires that each path exists and prints its
  slack; it judges no slack.
- The SPEF and both SDCs were read only by the router's timer, in the report
  sessions. Both SDCs source the sign-off command's ``sdc.tcl`` for
  ``at_mean_arrival``, so a reader needs that file.
- The Liberty arcs include the 5% derates of the functional SDC, which a top
  that applies its own derates counts twice. The power groups of the views
  were not checked.
- No NPU grid was connected to the M9 supply pins.
- The GDS was only read. DRC and LVS belong to the sign-off run.
