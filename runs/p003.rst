p003: constraints held to the limits
====================================

``core_rst_n``, ``scan_en``, ``test_mode``, the scan inputs and the scan
outputs lost their port delays and are bounded by ``set_max_delay
-ignore_clock_latency`` of one period with ``set_false_path -hold``.
``cfg_rst_n`` takes the register port's 2.25 ns. The RTL had also grown to
49,743 cells after synthesis (10,950 flip-flops, 3.7% SLVT).

.. list-table::
   :header-rows: 1

   * - Figure
     - p002
     - p003
   * - placed cells
     - 52,216
     - 52,906
   * - cell area (um2)
     - 7,959.7
     - 8,000.0
   * - utilization
     - 52.9%
     - 52.8%
   * - WNS / TNS at SS (ps)
     - -19.3 / -54.1
     - -11.6 / -26.3
   * - worst hold, ideal clocks (ps)
     - -10.7
     - -9.7
   * - SLVT share of placed cells
     -
     - 3.9%

The early sign-off run on the placed DEF passes lock, placement (taps), sdc,
constrained and exceptions. It notes that ``scan_en`` and ``test_mode`` are
timed by ``set_max_delay`` alone.

Worst paths
-----------

All four failing ends are in the requantizer, from the stage-7 registers
``u_requant.max_q`` and ``u_requant.centroid_q`` to the product registers
``u_requant.g_lane[6].u_lane.product_high_q`` and ``product_low_q`` of lanes 5
and 6. They have 22 to 27 gate levels and 667 to 732 ps of logic, so the
subtraction and the whole multiplication fall into one stage.

.. code-block:: text

   u_requant.g_lane[6].u_lane.product_high_q  from u_requant.max_q  -11.6 ps  27 levels  logic 732 ps
   u_requant.g_lane[5].u_lane.product_low_q   from u_requant.centroid_q  -3.5 ps  26 levels  logic 709 ps

Unchecked
---------

The equivalence check of the placed netlist with the RTL ended without an
answer (exit 2) in three tries. Register by register it found no partner for
the 40 kit clock gates, the lockup latch and 16 constant register bits. In mode
``replace`` it ran out of its 600 s budget and asked for the reset to be named.
With both resets named for 4 cycles it ran out again (11 min, 75 CPU minutes)
and pointed at ``unset_registers: chosen_after_reset``, which was not tried. Hold is shown with
ideal clocks only. No clock tree, routing or DRC was run.
