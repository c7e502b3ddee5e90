v005: release 2.0's views against release 1.5's
===============================================

Release 2.0 was made without ``make footprint-check``. The check was run at
commit fc58466, whose standard layout is run r024's DEF byte for byte
(md5 aa28b2d20dcd1777b1f62309ccead28a, rebuilt by ``make final``). ``make
views`` wrote the views of that layout, and ``make footprint-check`` rebuilt
release 1.5 from its commit in a clean clone, wrote its views there and
compared the LEF and both SDC views of the standard grade byte for byte. The
first attempt stopped at once, because the target asked the clone for its
views before the clone had a layout. The target now builds the release's
layout first (``make release-layout``).

.. code-block:: text

   gmp.lef: equal to release 1.5's
   gmp_func.sdc: equal to release 1.5's
   gmp_shift.sdc: equal to release 1.5's
   a2b0636b0086a3ea39f91a2a86ceff1a  build/flow/views/gmp.lef
   a2b0636b0086a3ea39f91a2a86ceff1a  build/releases/release-1.5/build/flow/views/gmp.lef

The LEF is still the one of releases 1.2 to 1.5, so an SoC that takes the
standard footprint keeps its floorplan and routing to the block. Release 1.5
rebuilt to GDS in 1 min 40 s, and the target, with both sets of views, took
13 min, most of it in the power simulations.

Not compared: ``gmp_fast_func.sdc``, which release 1.5 does not have, and the
Liberty views, the netlist, the SPEF and the GDS, which are new with the
layout.
