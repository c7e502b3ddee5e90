v003: release 1.4's views against release 1.3's
===============================================

``make eco-views`` wrote the hand-off views of the fix's layout (run r019),
opened each in its consumer with ``make views-check`` (the LEF and both
Liberty files in the timing tool, the netlist's core reset run in the
simulator with the patched testbench, the GDS in the layout viewer), and
compared the LEF and both SDC files byte for byte with release 1.3's, which
``make views`` wrote from the same checkout.

.. code-block:: text

   gmp.lef: equal to release 1.3's
   gmp_func.sdc: equal to release 1.3's
   gmp_shift.sdc: equal to release 1.3's
   a2b0636b0086a3ea39f91a2a86ceff1a  build/eco/views/gmp.lef
   a2b0636b0086a3ea39f91a2a86ceff1a  build/flow/views/gmp.lef

The LEF is also that of release 1.2 (run v002), so the NPU's floorplan, its
four instances and its routing to the block stay as they are. The idle power
report of the views gives 0.963 mW of 17.163 mW at full load at TT (5.6%).

Not compared: the Liberty views and the GDS, which change with the fix. The
GDS's changed layers are listed in run r019.
