v006: release 2.2's compact views against release 2.1's
=======================================================

``make compact-views`` wrote the views of the compact layout of run r027
(DEF md5 a0c8ecd70d4781f783f1951d39eec418), ``make compact-views-check``
opened each in the tool that consumes it (LEF and Liberty in the timing tool
at SS and FF, the netlist through the core reset run with BENCH PASS, the GDS
in the layout viewer) and its failing case stopped on a LEF without
``out_last``. ``make compact-footprint-check`` rebuilt release 2.1 from commit
b381d8b in a clean clone (``make release-layout``, whose two DEFs are runs
r024's and r026's), wrote the compact views there and compared the LEF and
both SDC views byte for byte:

.. code-block:: text

   gmp.lef: equal to release 2.1's
   gmp_func.sdc: equal to release 2.1's
   gmp_shift.sdc: equal to release 2.1's
   70072fe9a0f1692bb12a8d622b688609  build/compact/views/gmp.lef
   70072fe9a0f1692bb12a8d622b688609  build/releases/release-2.1/build/compact/views/gmp.lef

``make compact-footprint-check-fails`` moved the first shape of ``out_last``
by one nanometre in a copy of release 2.1's LEF, and the comparison failed on
it (``differ: byte 42709, line 2218``).

Not compared, since they are written from the new layout: the Liberty views,
the netlist, the SPEF, the GDS, the power reports and the clone list.
