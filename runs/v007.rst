v007: the views of both new layouts against releases 1.5 and 2.1
================================================================

``make views`` and ``make compact-views`` wrote the hand-off views of runs
r029 (standard, DEF md5 4a3b8a84273adff02a853eda3b3e24be) and r030 (compact,
f71c92eb7e68e1865ea4049aa0a2c1a6). ``make views-check`` and ``make
compact-views-check`` opened each in the tool that consumes it: LEF and
Liberty in the timing tool at SS and FF, the netlist through the core reset
run with BENCH PASS, the GDS in the layout viewer. Their failing cases stopped
on a LEF without ``out_last``. The views' timing reports at the grade of
``gmp_func.sdc``:

.. code-block:: text

   standard  func  slow  setup worst    124.3 ps    hold worst  24.6 ps
   standard  func  fast  setup worst    261.8 ps    hold worst  10.5 ps
   compact   func  slow  setup worst     27.1 ps    hold worst  31.4 ps
   compact   func  fast  setup worst    235.7 ps    hold worst   9.7 ps

``make footprint-check`` rebuilt release 1.5 from commit df376bf in a clean
clone and ``make compact-footprint-check`` release 2.1 from b381d8b, wrote
their views there and compared them with the new ones:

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
Liberty views give ``cfg_rst_n`` a setup arc against ``cfg_clk`` and no hold
arc, as ``core_rst_n`` has against ``core_clk``; release 1.5's gave it both.
The failing cases moved the first shape of ``out_last`` by one nanometre in a
copy of each release's LEF, and the comparison failed on it (``differ: byte
42626, line 2218`` and ``byte 42709, line 2218``).

The compact check first stopped: the clone of release 2.1 had no standard
layout, since the caller's ``LAYOUT=compact`` reached the clone's make and its
``final`` goal built the compact footprint again. ``release-layout`` now gives
the clone ``LAYOUT=standard`` (fa42c9a), and the check then ran as above.

Written again from the new layouts and not compared: the Liberty views, the
netlists, the SPEF, the GDS, the power reports and the clone lists
(``runs/clones.rst`` holds both lists). ``gmp_fast_func.sdc``, which came
with release 2.0, was not compared; its change is that of ``gmp_func.sdc``
(commit 32da1ed).
