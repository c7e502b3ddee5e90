r003: shift timing, port buffers and M7 straps
==============================================

The three layout faults of s001 were mended and the design built again from
synthesis, since the RTL had changed meanwhile. After the tree the cfg_clk root
got ten BUFx2 cells, which brought its mean latency at SS to 3.2 ps of that of
core_clk. 34 ports that met logic directly got a buffer, and the M7 straps came
at 10.8 um. Sign-off was run on the layout for the failing groups only
(``--only slack,electrical,ir,routing,clocks``, 26 minutes).

.. list-table::
   :header-rows: 1

   * - Figure
     - s001 (r002)
     - r003
   * - mean latency of cfg_clk / core_clk at SS (ps)
     - 66 / 267
     - 273 / 273
   * - hold in shift at SS, sign-off (ps)
     - -82.5, 686 ends
     - -39.4, 17 ends
   * - ports without a buffer
     - 29
     - 0
   * - static drop of VDD, sign-off
     - 3.12% (21.8 mV)
     - 2.23% (15.6 mV)
   * - WNS at SS, flow (ps)
     - +35.1
     - +24.1
   * - worst hold at FF, flow (ps)
     - +12.3
     - +12.2
   * - cells, cell area (um2)
     - 61,520, 8,993.1
     - 61,530, 9,071.4
   * - router markers
     - 0
     - 0

Routing and the clocks (skew at the port registers included) passed.

.. code-block:: text

   fail hold/shift/SS: -0.039354 ns (at least 0), scan_in[1] to u_list_buffer.group_neighbors[23]$_DFFE_PP_/SI; 17 of 23114 endpoints miss, by 0.5317 ns in all
   fail drop/VDD: 2.2267 % (at most 2), 15.6 mV at u_list_buffer.u_sram.u_ram (14.332, 23.424)

Cause
-----

The 17 ends that still miss hold in shift start at the scan inputs. In shift
they are timed from the mean clock arrival, but the functional SDC checks no
hold from them, so the flow never padded them. Elsewhere the drop is at most
7.8 mV, but the list buffer, 8.36 um wide, lay under a single pair of the
5.4 um M5 straps, which missed the second pair by 0.15 um.

Fix
---

After the functional repair, the flow gives the scan inputs their shift timing
for one hold repair (213 hold buffers). The list buffer moves 0.648 um east, so
that two pairs of M5 straps cross it (r004).
