s001: first full sign-off
=========================

``signoff run signoff/gmp.toml --out build/signoff/full -j 8`` ran on the layout
of r002 in 28.6 minutes and ended in SIGNOFF FAIL. Of 35 checks, 23 passed, five
were not applicable, six failed and one ended in an error. Equivalence with the
register copies, routing (no router marker, opens or shorts), DRC, LVS, the
clocks, the constraints, power (76.6 mW) and both goals passed. Setup met at
every corner (+43.6 ps at SS).

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - hold in shift at SS, TT and FF: -82.5, -72.8 and -66.3 ps, 686, 990 and
       1,540 of 23,010 ends
     - the cfg_clk tree (66 ps at SS) was 200 ps shorter than that of
       core_clk, and shift times the paths between the two clocks, which the
       functional SDC leaves without a hold check
   * - electrical
     - 29 ports meet logic with no buffer (scan_in and scan_out)
     - the chains are stitched after the flow buffers the ports
   * - ir
     - VDD 3.12% (21.8 mV), VSS 3.08% (21.5 mV), both at the list buffer
     - the list buffer lies between two M7 straps 21.6 um apart; elsewhere the
       drop is at most 11.9 mV
   * - structure
     - the lockup latch ``scan_lockup_6_76`` and the unread inputs
       ``cfg_wdata[21]`` to ``[23]`` are not listed under ``[[allow]]``
     - sign-off configuration
   * - crossings
     - 22,557 crossings with no ``[[crossing]]`` entry, from ``core_rst_n``,
       ``test_mode`` and the register port
     - sign-off configuration
   * - record
     - runs/signoff.csv has no row for gmp
     - no run with ``--record`` yet

.. code-block:: text

   fail hold/shift/SS: -0.082479 ns (at least 0), u_cfg_port.request_q$_DFF_P_/QN to u_cfg_port.u_request_sync.stage_q$_DFF_P_/D; 686 of 23010 endpoints miss, by 19.15 ns in all
   fail drop/VDD: 3.1191 % (at most 2), 21.8 mV at u_list_buffer.u_sram.u_ram (14.332, 23.424)
   fail port_buffers: 29 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10], scan_in[11], scan_in[12], scan_in[13] and 24 more

Fixes in the layout flow
------------------------

- After the tree, the cfg_clk root gets delay buffers until its mean latency at
  SS is within 10 ps of that of core_clk.
- Before the tree, every port that still meets logic directly gets a buffer
  beside its pin.
- The M7 straps come at 10.8 um in place of 21.6 um.

The structure, crossings and record items need entries in the sign-off
configuration and are not layout faults. The power figure and the drop rest on
the assumed memory power, so both are estimates.
