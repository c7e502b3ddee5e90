r001: memory pins shorted by the detailed router
================================================

The design of c002 was routed on M2 to M7. Global routing ended with one gcell
edge over its adjusted capacity, with free tracks, and the repair on global
routes met setup (+20.5 ps) and hold (+15.1 ps, 1,370 more hold buffers).
Detailed routing stopped at six markers, all at two list buffer pins.

.. code-block:: text

   violation type: Short
       srcs: net:_012219_ net:VSS
       bbox = (10.2000, 18.8160) - (10.2360, 18.8400) on Layer M4
   violation type: Lef58SpacingEndOfLine
       srcs: net:_012219_ inst:u_list_buffer.u_sram.u_ram

Cause
-----

The pins ``wdata_in[19]`` and ``wdata_in[59]`` of ``fakeregfile_128x64`` lie in
the height of the memory's own M4 supply stripes, which end 0.048 um inside
the edge, 0.024 um from the pins. The wires came down onto the pins from above,
and the M4 patch that the minimum area (0.002 um2) asks for was run east into
the memory, onto the stripe. Another draw of the router (a different seed)
routed the same design clean, but after a rebuild it left three markers at
another pin of the list buffer, so the seed was not a fix.

Fix
---

Before global routing, M3 and M5 are blocked over each memory's pin column and
0.2 um around it, so every wire reaches a memory pin along M4 and needs no
patch (r002).

.. list-table::
   :header-rows: 1

   * - Figure
     - r001
     - r002
   * - router markers
     - 6
     - 0
   * - WNS / TNS at SS, extracted (ps)
     - +31.9 / 0
     - +35.1 / 0
   * - worst hold at SS / FF, extracted (ps)
     - +22.8 / +11.2
     - +35.1 / +12.3
   * - cells
     - 59,262
     - 61,520
   * - cell area (um2)
     - 8,660.0
     - 8,993.1

The r001 figures after extraction are those of the clean second draw. Whether
the blockage holds for other draws of the router was not tried.
