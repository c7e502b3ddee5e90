v008: the views of the ECO on release 2.3's layouts
===================================================

``make views`` and ``make compact-views`` wrote the hand-off views of the ECO
(run r031) from ``build/flow/eco/final`` and ``build/compact/eco/final``, whose
DEFs are release 2.3's (aa28b2d2... and a0c8ecd7...), with the SDC views from
the patched copy of the constraints (then in ``build/eco/constraints``, now
in ``eco/constraints`` of each build folder). ``make views-check`` and ``make
compact-views-check`` opened each in the tool that consumes it: LEF and
Liberty in the timing tool at SS and FF, the netlist through the core reset
run with BENCH PASS, the GDS in the layout viewer. Their failing cases stopped
on a LEF without ``out_last``. The views' timing reports at the grade of
``gmp_func.sdc``:

.. code-block:: text

   standard  func  slow  setup worst    131.7 ps    hold worst  31.9 ps
   standard  func  fast  setup worst    274.2 ps    hold worst  14.2 ps
   compact   func  slow  setup worst     29.3 ps    hold worst  25.7 ps
   compact   func  fast  setup worst    224.9 ps    hold worst  10.3 ps

The power reports, from the project's power check on the ECO's final netlist,
DEF and SPEF:

.. list-table::
   :header-rows: 1

   * - Standard cells
     - Standard, 833 ps
     - Standard, 943 ps
     - Compact, 943 ps
   * - full load, TT (bound)
     - 19.350 mW (21.09)
     - 17.099 mW (18.63)
     - 16.763 mW (16.94)
   * - idle, TT
     - 0.975 mW, 5.0%
     - 0.868 mW, 5.1%
     - 0.848 mW, 5.1%
   * - idle, SS
     - 1.171 mW of 15.759 mW, 7.4%
     - 1.086 mW of 13.962 mW, 7.8%
     - 0.942 mW of 13.512 mW, 7.0%

These equal release 2.3's figures (runs r024 and r027). The compact full
load passes its bound of 16.94 mW, where run r030 read 16.985 mW (run r031).

``make footprint-check`` and ``make compact-footprint-check`` compared the
views with those of releases 1.5 and 2.1, rebuilt in their clones:

.. code-block:: text

   gmp.lef: equal to release 1.5's            a2b0636b0086a3ea39f91a2a86ceff1a
   gmp_shift.sdc: equal to release 1.5's
   gmp.lef: equal to release 2.1's            70072fe9a0f1692bb12a8d622b688609  (compact)
   gmp_shift.sdc: equal to release 2.1's      (compact)

   < # resets, cfg_rst_n with the budget of the register port
   < set_input_delay {*}$cfg_outside -max 2250 [get_ports cfg_rst_n]
   < set_input_delay {*}$cfg_outside -min 0 [get_ports cfg_rst_n]
   > # resets
   > # cfg_rst_n is asynchronous too and enters its own synchronizer on cfg_clk, so it is
   > # bounded by one cfg_clk period from the pin
   > set_max_delay 5000 -ignore_clock_latency -from [get_ports cfg_rst_n]
   > # no hold check on cfg_rst_n, for the same reason
   > set_false_path -hold -from [get_ports cfg_rst_n]

``gmp_func.sdc`` differs from both releases' in these lines alone. The
Liberty view at SS gives ``cfg_rst_n`` one arc, ``setup_rising`` against
``cfg_clk``, and no hold arc. The failing cases moved the first shape of
``out_last`` by one nanometre in a copy of each release's LEF, and the
comparison failed on it (``differ: byte 42626, line 2218`` and ``byte 42709,
line 2218``).

Release 2.3's own views were written in its clone as well (``make views`` and
``make compact-views`` in ``build/releases/release-2.3``), and compared file by
file with the ECO's:

.. list-table::
   :header-rows: 1

   * - View
     - Against release 2.3's, both footprints
   * - ``gmp.lef``, ``gmp.v``, ``gmp.spef``, ``gmp_shift.sdc``,
       ``gmp_clones.txt``
     - equal
   * - ``gmp.gds``
     - the same length, differing in the dates of its headers
   * - ``gmp_slow.lib``, ``gmp_fast.lib``
     - 24 lines fewer: the ``hold_rising`` arc of ``cfg_rst_n`` is gone
   * - ``gmp_func.sdc``, ``gmp_fast_func.sdc``
     - the patch's lines
   * - power reports
     - the same figures; file paths and run times differ
