r004: scan inputs and list buffer
=================================

The flow gave the scan inputs their shift timing for one hold repair after the
tree (216 hold buffers at 16 ends), and the list buffer moved 0.648 um east so
that two pairs of M5 straps cross it. The design was built again from
synthesis, since the RTL had changed, and
``signoff run signoff/gmp.toml --out build/signoff/full -j 8`` ran on it in
29.4 minutes (s003). 27 checks passed. Slack failed at one end, and the record
check ended in an error because runs/signoff.csv has no row yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - s001 (r002)
     - s002 (r003)
     - s003 (r004)
   * - setup slack, sign-off (ps)
     - +43.6
     - +28.7
     - +37.1
   * - hold slack, sign-off (ps)
     - -82.5
     - -39.4
     - -26.2
   * - ends that miss hold in shift at SS
     - 686
     - 17
     - 1
   * - static drop, sign-off
     - 3.12%
     - 2.23%
     - 1.65% (11.6 mV)
   * - clock skew / port skew, sign-off (ps)
     -
     - 24.7 / 13.7
     - 23.0 / 12.0
   * - power (mW), clock power (mW)
     - 76.6
     -
     - 76.9, 5.7
   * - placed cells, cell area (um2)
     - 61,520, 8,993.1
     - 61,530, 9,071.4
     - 60,627, 9,018.4
   * - router markers, DRC
     - 0, pass
     - 0, not run
     - 0, pass

.. code-block:: text

   fail hold/shift/SS: -0.026152 ns (at least 0), core_rst_n to u_core_reset.stage_q[0]$_DFF_P_/D; 1 of 23138 endpoints miss, by 0.02615 ns in all
   SIGNOFF FAIL gmp (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

Cause and fix
-------------

``core_rst_n`` is timed in shift like the scan inputs, and the functional SDC
checks no hold from it either. It joins the scan inputs in the shift hold
repair (r005, 16 ends, 216 hold buffers). On r005 the shift constraints were
read with the extracted parasitics, one corner a session, in the router's
timer. Hold in shift is +19.8 ps at SS and +4.3 ps at FF, and the path from
``core_rst_n`` to the reset synchronizer has +63.9 and +13.1 ps. Sign-off has
not been run on r005.

The power and the drop rest on the assumed memory power, and every path into
or out of a memory on its typical-only view, so those figures are estimates.
