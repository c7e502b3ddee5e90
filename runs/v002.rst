v002: release 1.3's footprint against release 1.2's
===================================================

``make views`` wrote the hand-off views of the release 1.3 layout (run r018),
and ``make views-check`` opened each of them, with the netlist's core reset
run passing in the simulator. ``make footprint-check`` then cloned the
repository, checked out the tag ``release-1.2``, ran ``make eco-views`` there
(release 1.1's layout, the ECO on it and the ECO's views, 7 minutes) and
compared the views byte for byte.

.. code-block:: text

   gmp.lef: equal to release-1.2's
   gmp_func.sdc: equal to release-1.2's
   gmp_shift.sdc: equal to release-1.2's
   a2b0636b0086a3ea39f91a2a86ceff1a  build/flow/views/gmp.lef
   a2b0636b0086a3ea39f91a2a86ceff1a  build/flow/footprint/release-1.2/build/eco/views/gmp.lef

The LEF holds the outline (204.336 x 129.600 um), the 312 signal pins with their
shapes, layers and order, the VDD and VSS straps on M9 and the obstructions, so the
footprint of release 1.3 is that of release 1.2, and of release 1.1 before it.
The GDS, netlist, SPEF, Liberty views, timing and power reports and the clone
list are new.

Not compared: the Liberty views, which differ with the new layout's timing,
and the GDS, whose base layers changed with the new placement.
