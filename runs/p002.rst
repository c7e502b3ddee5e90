p002: stitched chains
=====================

The scan chains are stitched after global placement, each chain through a strip
of the core from west to east, and the cfg_clk flip-flops open chain 8 ahead of
a DLLx1 lockup latch. The test inputs had no delay in the functional SDC.
Synthesis was run again, because its SDC had changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - p001
     - p002
   * - placed cells
     - 52,404
     - 52,216
   * - cell area (um2)
     - 7,956.2
     - 7,959.7
   * - WNS / TNS at SS (ps)
     - -117.2 / -5,294.4
     - -19.3 / -54.1
   * - worst hold, ideal clocks (ps)
     - -11.0
     - -10.7
   * - chains
     - open
     - 16 of 683 to 684

The floorplan check then failed on the lockup latch, whose supply pins were
left open because it was created after the grid was connected:

.. code-block:: text

   FAIL supply pin scan_lockup/VDD is not connected to its supply

The stitching script now runs ``global_connect`` after it adds the latch. The
scheduler paths of p001 no longer failed. Their gain was not isolated from the
new synthesis, so it is not counted as a result of the SDC change.

The early sign-off run then failed its ``sdc`` check: the limits give no input
budget to ``core_rst_n`` and the test ports, so they may carry no input delay,
and ``cfg_rst_n`` falls under the register port's 2.25 ns. See p003.
