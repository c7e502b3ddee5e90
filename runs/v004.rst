v004: release 1.5's views against release 1.4's
===============================================

``make views`` wrote the hand-off views of run r021, ``make views-check``
opened each in its consumer (the LEF and both Liberty files in the timing
tool, the netlist's core reset run in the simulator, the GDS in the layout
viewer) and ``make views-check-fails`` failed on a LEF without ``out_last``.
``make footprint-check`` rebuilt release 1.4 from its commit in a clean clone,
wrote its views there with ``make eco-views``, and compared the LEF and both
SDC files byte for byte.

.. code-block:: text

   gmp.lef: equal to release 1.4's
   gmp_func.sdc: equal to release 1.4's
   gmp_shift.sdc: equal to release 1.4's
   a2b0636b0086a3ea39f91a2a86ceff1a  build/flow/views/gmp.lef
   a2b0636b0086a3ea39f91a2a86ceff1a  build/releases/release-1.4/build/eco/views/gmp.lef

The LEF is the one of releases 1.2 to 1.4 (runs v002 and v003), so the NPU's
floorplan, its four instances and its routing to the block stay as they are.
The views' power report gives 0.734 mW of 16.939 mW at full load at TT (4.3%).

Not compared: the Liberty views, the netlist, the SPEF and the GDS, which are
new with the layout.
