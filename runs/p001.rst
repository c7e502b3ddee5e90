p001: first placement of the full RTL
=====================================

The RTL of the first complete top was synthesized at the slow corner and taken
through the floorplan, the scan swap and placement. Synthesis gave 48,924
cells, 10,946 of them flip-flops, with 4.0% SLVT. The core came out at
204.8 x 128.0 um with 52% utilization after the swap.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells (without taps)
     - 52,404
   * - cell area
     - 7,956.2 um2
   * - WNS / TNS at SS, func
     - -117.2 / -5,294.4 ps
   * - worst hold, ideal clocks
     - -11.0 ps
   * - trial global route
     - routes clean

The place report then stopped, as it must, on 10,942 unconstrained endpoints:

.. code-block:: text

   Warning: There are 10942 unconstrained endpoints.
     u_scheduler.token_valid[7]$_DFF_P_/SI

Cause
-----

The scan inputs of the swapped flip-flops were left open until the chains are
stitched, so each SI pin was an end without a path. The worst path ran from
``test_mode`` to ``out_valid`` (-117 ps), because the functional SDC gave the
test inputs 283 ps of input delay although they hold still in functional
operation. The scheduler's issue logic from ``u_scheduler.slot[1].slice`` to
``u_scheduler.slot[0].reads`` missed by 106 ps over 22 gate levels.

Fix
---

The chains are stitched by location after global placement (16 chains, one
lockup latch), and the test inputs were given no delay. See p002.
