Integration
===========

The NPU contains four instances of the hard macro ``gmp``, one for each
set-abstraction engine. The four are the same macro with the same views.
From release 2.0 the macro comes in two speed grades on one layout: the
automotive perception SoC runs the NPU clock at 1.06 GHz and takes the
standard grade, and the next SoC runs it at 1.2 GHz and takes the fast grade.
The GDS, LEF, netlist, SPEF and Liberty views are the same files for both
grades, and only the functional SDC differs (see Clocks). Each
is placed upright (N), with its MLP engine and neighbor search abutting on the
west edge and the route to the next layer's buffer leaving from the east edge.
A mirrored placement would move the register port or the write ports to the
opposite edge, away from the budgets below. Each instance has its own register
port, resets and scan chains, and all four share ``core_clk``. Ports, registers
and their behavior are given in Interface.

The die is 204.336 x 129.600 um. The core sits 2.16 um inside each edge, and
the pins lie on the die edge.

Footprints
----------

From release 2.1 the macro also comes on a compact footprint, for the NPU's
cost-down SoC, which takes four copies at 1.06 GHz in less area. Both
footprints carry the same RTL and the same module and macro name, ``gmp``, so
an SoC takes the views of one footprint only.

.. list-table::
   :header-rows: 1

   * - SoC
     - Footprint
     - Die (um)
     - ``core_clk``
     - Functional SDC
     - Views
   * - automotive perception SoC
     - standard
     - 204.336 x 129.600
     - 943 ps
     - ``gmp_func.sdc``
     - ``build/flow/eco/views`` (``make views``)
   * - 1.2 GHz SoC
     - standard
     - 204.336 x 129.600
     - 833 ps
     - ``gmp_fast_func.sdc``
     - ``build/flow/eco/views`` (``make views``)
   * - cost-down SoC
     - compact
     - 190.512 x 120.960
     - 943 ps
     - ``gmp_func.sdc``
     - ``build/compact/eco/views`` (``make compact-views``)

The compact footprint is signed off at 943 ps alone and has no fast-grade
SDC. Its die is 23,044.3 um2, 13% under the standard one. Every port keeps its
edge, layer and order, but the west and east pins stand in two stretches of
their edges, beside the bands north and south of the bank row, and at other
positions than on the standard footprint. The LEF, GDS, netlist, SPEF,
Liberty, power report and clone list of the two footprints are different
files and must not be mixed.

The compact footprint's LEF and ``gmp_shift.sdc`` equal release 2.1's (``make
compact-footprint-check``), so the floorplan of a cost-down SoC stands. The
mean ``core_clk`` arrival at the registers, from which the port delays count,
is 241.0 ps at SS and 136.5 ps at FF on its layout, and the port registers lie
within 8.8 ps of it at SS (run s049).

.. list-table::
   :header-rows: 1

   * - Edge, compact footprint
     - Ports, from south to north or west to east
     - Stretch of the edge
   * - west
     - ``list_*``, then ``feat_*``
     - 0.04 to 0.30 and 0.70 to 0.96 of the edge
   * - east
     - ``out_*``, the first 34 pins in the south stretch, the other 33 in the
       north one
     - 0.04 to 0.30 and 0.70 to 0.96 of the edge
   * - north, south
     - as on the standard footprint
     - as on the standard footprint

.. image:: images/layout_compact.png

The picture shows the routed layout of run r027 with a box around each of its
32 spare modules (``make compact-picture``).

Pins by edge
------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
   * - west
     - ``feat_*`` in the north half, ``list_*`` in the south half
     - 132
     - M4
   * - east
     - ``out_*``
     - 67
     - M4
   * - north
     - ``core_clk``, ``core_rst_n``, ``cfg_clk``, ``cfg_rst_n`` near the
       middle, ``cfg_*`` in the east half
     - 79
     - M5
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 34
     - M5

The exact pin positions are in the LEF view.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Driver
     - Load
   * - ``feat_valid``, ``feat_data``, ``list_valid``, ``list_data``,
       ``feat_ready``, ``list_ready``
     - ``core_clk``
     - 380 ps
     - 380 ps
     - BUFx2_ASAP7_75t_L
     - 4 fF
   * - ``out_valid``, ``out_data``, ``out_last``, ``out_ready``
     - ``core_clk``
     - 470 ps
     - 470 ps
     - BUFx2_ASAP7_75t_L
     - 10 fF
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``,
       ``cfg_rdata``
     - ``cfg_clk``
     - 2.25 ns
     - 2.25 ns
     - BUFx2_ASAP7_75t_L
     - 4 fF
   * - ``core_rst_n``, ``cfg_rst_n``
     - asynchronous
     -
     -
     - BUFx2_ASAP7_75t_L
     -
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (functional)
     - static
     -
     -
     - BUFx2_ASAP7_75t_L
     - 4 fF
   * - every port, in scan shift
     - 10 ns shift clocks
     - 3 ns
     - 3 ns
     - BUFx2_ASAP7_75t_L
     - 4 fF

The delays are the share of the cycle that lies outside the block. They are
counted from the mean arrival of the clock at the block's port registers, so
the NPU must bring ``core_clk`` to the pin early by the block's insertion
delay, which the Liberty view gives. The MLP engine and neighbor search must
launch their data and capture ``feat_ready`` and ``list_ready`` within 380 ps,
which suits partners that abut the block. The next layer's buffer lies across
the NPU and gets 470 ps on the group output. A route that loads ``out_*`` with
more than 10 fF needs a repeater outside the block. Every signal port is
buffered inside the block next to its pin.

Clocks
------

``core_clk`` is the NPU clock that the MLP engine also uses. It runs at
943 ps (1.06 GHz) in the standard grade and at 833 ps (1.2 GHz) in the fast
grade.

.. list-table::
   :header-rows: 1

   * - Grade
     - SoC
     - ``core_clk``
     - Functional SDC
     - Sign-off level
   * - standard
     - automotive perception SoC
     - 943 ps
     - ``gmp_func.sdc``
     - ``gmp``
   * - fast
     - next SoC, NPU at 1.2 GHz
     - 833 ps
     - ``gmp_fast_func.sdc``
     - ``gmp-fast``

Both grades use ``gmp_shift.sdc`` for scan shift. The port delays above are
absolute and the same in both grades, since the partners' own delays do not
shrink with the clock. At 833 ps the block keeps 453 ps of a write-port path
and 363 ps of the group output's, before the uncertainty, so a partner that
takes more than its 380 ps or 470 ps leaves the fast grade without margin. ``cfg_clk`` runs at 5 ns and may be asynchronous to ``core_clk``.
The block is signed off with a setup uncertainty of 30 ps on ``core_clk`` and
150 ps on ``cfg_clk``, and a hold uncertainty of 8 ps on both. Jitter and skew
of the NPU's clock distribution must fit within these figures. Both clock pins
are on the north edge.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and may be driven
asynchronously, because each passes through a synchronizer inside the block.
Each must be held low for at least 25 ns and at least 32 cycles of
``core_clk`` (30.2 ns at 943 ps, 26.7 ns at 833 ps), with both clocks running. Either reset may
also be applied alone, with the effects given in Interface, section Resets.
``test_mode`` must be 0 in functional operation, since it holds both internal
resets inactive.

The start-up sequence is as follows:

1. Start both clocks and hold both resets low for the minimum length.
2. Release the resets, in either order.
3. Write the 64 ``SCALE`` entries, which no reset initializes.
4. Write ``CONTROL`` with ``enable`` = 1.

Feature and list words may be written from the first cycle after the core
reset ends. Groups are admitted from step 4 on. After a core reset alone the
scale table is kept, and only step 4 is needed again.

Register port
-------------

The register port is the four-phase handshake given in Interface, section
Register port. Reads are allowed at any time. A scale-table write is carried
out only while ``enable`` is 0 and ``idle`` is 1, and is otherwise dropped and
recorded in ``refused``.

To change layers:

1. Write ``CONTROL`` with ``enable`` = 0 once ``STATUS`` shows the old layer's
   last tile released, its slot's tile field holding that tile's number and
   its loaded bit 0. A slot is released only after the last group of its tile
   has been admitted, and groups are admitted in list order, so every group of
   the old layer has then taken the old layer's scales. From a core reset
   until tile 0 (or tile 1) is loaded, its slot already reads so. Where the
   old layer's last tile is the first or second tile after a core reset,
   software therefore first waits until ``TILES`` has counted that tile or a
   ``STATUS`` read has shown it loaded. ``TILES`` counts from the core reset
   or the last clear, and a tile of the next layer loaded before the clear of
   step 3 still reads as loaded in step 5, because no group is admitted from
   step 1 to step 6. Admitted groups finish and are sent, and the groups of
   the next layer wait in the list buffer. This write must be acknowledged
   before the next layer's first tile is completely loaded.
2. Read ``STATUS`` until ``idle`` is 1. The last read also gives the finished
   layer's ``saturated``.
3. Write ``CONTROL`` with ``clear`` = 1 and ``enable`` = 0.
4. Write the 64 ``SCALE`` entries of the next layer, and from release 1.2 its
   ``ACTIVATION``.
5. Read ``STATUS`` and check that ``refused`` is 0.
6. Write ``CONTROL`` with ``enable`` = 1.

Both write ports keep accepting words during the change. Neighbor search need
not wait for it, and the MLP engine waits only for the acknowledge of step 1
before it completes the next layer's first tile.

Release 1.2 added ``ACTIVATION`` at address 0x48, and release 1.3 keeps it.
Its bit 0, ``relu``, applies a ReLU to every result of the block (see
Interface, section Result words), so the next layer's buffer no longer needs
to apply it. Writes to it are taken or
refused under the rule of the scale table, so step 5 above checks them as well.
A core reset returns ``relu`` to 0. At start-up, and after a core reset alone,
a layer with ReLU therefore needs ``ACTIVATION`` written before ``enable`` is
set. Software that never writes 0x48 sees the block exactly as release 1.1.

Release 1.4 adds ``saturated``, bit 14 of ``STATUS``, which is set when a
result byte has been clipped to -128 or 127 since the last clear (see
Interface, section Registers). Step 2 of the layer change reads it after the
last word of the layer has left the output port, and step 3 clears it for the
next layer. The bit read 0 in release 1.3 and earlier, and nothing else changes
at any port. Release 1.5 carries the bit in its RTL with the same function in
every cycle.

Throughput and latency
----------------------

The block holds three groups in flight (G = 3, read from ``PARAMS``). On a
stream of groups with 32 distinct neighbors each, with the next tile loading at
one word per cycle and the output always ready, it sustains one group per 50
cycles or fewer. The testbench measured 47.65 to 48.59 cycles per group in the
simulator (three seeds) and 48.01 in the sign-off command's Verilator build,
and 47.45 at the fast grade's 833 ps (run s031).
Groups with repeated neighbor indices run faster, since a repeated index is
read once.

Every slice enters the reorder buffer exactly 12 ``core_clk`` cycles after its
last read is granted, and at most one slice finishes per cycle. The NPU's
schedule may rely on this value, which ``PARAMS`` also reports.

Scan
----

The block has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]`` on
the south edge. Their lengths differ by at most one. In shift, ``test_mode``
and ``scan_en`` are 1 and both ``core_clk`` and ``cfg_clk`` run at 10 ns (100
MHz), with 3 ns of each shift cycle for the tester on every port. Both clocks
must pulse in every shift cycle. Where a chain passes from ``cfg_clk`` to
``core_clk`` flip-flops, a lockup latch tolerates up to half a shift period of
skew between the two clocks. The block is signed off in functional and shift
modes only, so capture timing is not covered. In functional operation
``scan_en`` and ``test_mode`` are 0 and ``scan_out`` is low.

Power
-----

The supply pins VDD and VSS are the block's M9 straps, whose positions the LEF
gives. The NPU connects its grid to them on M9. The block uses M1 to M8 over its
whole area, so no NPU wiring below M9 passes over it.

The static drop inside the block, measured from its M9 pins as ideal sources,
is given below (run s049, the sign-off command's analysis at a 0.7 V supply,
against a limit of 2% per rail). The drops of the levels add, so the NPU and
chip grids up to the block's pins have the rest of the chip's budget. With a
2% chip budget and the standard grade's worst rail that is 6.3 mV at 0.7 V.
The figures are estimates, because the memories' power is taken as 3 mW for
each feature bank and 2 mW for the list buffer at 943 ps, and 3.40 and 2.27 mW
at 833 ps.

.. list-table::
   :header-rows: 1

   * - Static drop
     - Standard footprint, 943 ps
     - Standard footprint, 833 ps
     - Compact footprint, 943 ps
   * - VDD
     - 7.70 mV, 1.10%
     - 8.75 mV, 1.25%
     - 8.73 mV, 1.25%
   * - VSS
     - 6.88 mV, 0.98%
     - 7.81 mV, 1.12%
     - 7.69 mV, 1.10%

The power figures below come from the project's idle-power check on each
routed layout (run v008), with the sustained workload's activity at the
grade's period in its full-load window and in its idle window, where no group
is pending. Every register and memory clock is gated, so at idle the block
takes mostly its clock tree above the gates and its leakage. The memory
figures are estimates, because the memories' views charge their clock pin only
and give no standby power. The NPU's four instances take four times these
figures.

.. list-table::
   :header-rows: 1

   * - Power of one instance (mW)
     - Standard footprint, 943 ps
     - Standard footprint, 833 ps
     - Compact footprint, 943 ps
   * - standard cells, full load, TT
     - 17.099
     - 19.350
     - 16.763
   * - standard cells, idle, TT
     - 0.868
     - 0.975
     - 0.848
   * - standard cells, full load, SS, 100 C
     - 13.962
     - 15.759
     - 13.512
   * - standard cells, idle, SS, 100 C
     - 1.086
     - 1.171
     - 0.942
   * - memories, full load, TT (estimate)
     - 19.287
     - 21.681
     - 19.329
   * - memories, idle, TT (estimate)
     - 1.160
     - 1.160
     - 1.160

On the full-load window at TT the sign-off command's power analysis gives
62.7 mW at 943 ps and 70.9 mW at 833 ps on the standard footprint, of which
45.7 mW and 51.7 mW are the memories: their typical views plus the assumed
power above. The drop analysis takes the same figures, so if the two memory
figures describe the same power, both the memory share and the drop are
overestimated. Either way they are estimates.

Keep-outs and halo
------------------

The LEF view blocks M1 to M8 over the whole die, so the NPU may route over the
block on M9 alone, between the supply straps. The block needs no halo of its
own, because its cells stay inside the core, 2.16 um from each edge. The MLP
engine and neighbor search may abut the west edge, and NPU cells may stand
against any edge. A route to the east pins should leave the edge on M4, the
pins' layer, and the partners' wires to the write ports should stay short,
since their budget of 380 ps assumes abutment.

Hand-off views
--------------

``make views`` writes the views of the routed layout into
``build/flow/eco/views``, and ``make views-check`` opens each of them once in
the tool that consumes it. Both read the layout that ``make eco`` finished,
and neither is committed. ``make compact-views`` and ``make
compact-views-check`` do the same for the compact footprint in
``build/compact/eco/views``, with ``gmp_func.sdc`` and ``gmp_shift.sdc`` as its
SDC files.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - GDS
     - ``gmp.gds``
     - layout of the block, with the SRAM macros as cells that have no device
       layout, since the kit provides them as abstracts only
   * - LEF
     - ``gmp.lef``
     - outline, signal pins, M9 supply pins, obstructions on M1 to M8
   * - Liberty
     - ``gmp_slow.lib``, ``gmp_fast.lib``
     - timing of every port against ``core_clk`` or ``cfg_clk`` as routed, one
       corner to a file, with no arc through a memory
   * - netlist
     - ``gmp.v``
     - final Verilog netlist, with the SRAM macros and clock gates as
       instances
   * - SPEF
     - ``gmp.spef``
     - parasitics of the routed block
   * - SDC
     - ``gmp_func.sdc``, ``gmp_fast_func.sdc`` (standard footprint only),
       ``gmp_shift.sdc``
     - the block's constraints for functional operation at each grade and for
       scan shift, which source the sign-off command's clock-arrival helper
   * - timing reports
     - ``timing/``
     - setup and hold of each mode at the slow and fast corners
   * - power reports
     - ``gmp_power_standard.txt``, ``gmp_power_standard_slow.txt``, and on the
       standard footprint ``gmp_power_fast.txt``, ``gmp_power_fast_slow.txt``
     - standard-cell and memory power at full load and at idle, from the
       workload at each grade's period, at TT and at SS
   * - clone list
     - ``gmp_clones.txt``
     - every register duplicated from placed timing, with the worst slack
       through each copy

The Liberty arcs include the block's on-chip variation derates of 5%. A top
that applies its own derates to the block's arcs counts them twice.

The layouts of both footprints are release 2.3's, with an ECO that times
``cfg_rst_n`` as an asynchronous reset (Flow, section ECO). Their DEF,
netlist, SPEF and clone list are release 2.3's byte for byte, and so are the
power reports' figures. The standard footprint's LEF and ``gmp_shift.sdc``
equal release 1.5's, and the compact footprint's those of release 2.1 (``make
footprint-check`` and ``make compact-footprint-check``, run v008). The
functional SDCs differ from those releases' in the lines of ``cfg_rst_n``
alone: a maximum delay of one ``cfg_clk`` period from the pin and no hold
check. The Liberty views therefore give ``cfg_rst_n``, as ``core_rst_n``, a
setup arc against its clock and no hold arc. Each release's changes to the
views are listed in Releases.

Spare cells and metal fixes
---------------------------

Both footprints carry modules of spare cells over the standard-cell bands
north and south of the bank row, so that a later fix of the block can change
the metal and via layers alone. Such a fix keeps the base layers, the LEF, the
pins and the outline, and the chip takes a new GDS, netlist, SPEF and Liberty
of the block. Each module holds 15 spares and 2 tie cells. The spares are
named ``spare_<column>_<row>_<cell>``, their inputs are tied low in their own
module and their outputs are open, so they draw leakage only (0.06 uW at TT and
0.65 uW at SS for release 1.3's 32 modules, ``make idle-power`` on run r018).
None is used in either layout.

.. list-table::
   :header-rows: 1

   * - Footprint
     - Modules
     - Bound from a flip-flop, outside and inside the bank row
     - Worst distance measured
   * - standard
     - 52 (13 columns, 780 spares)
     - 24.5 um, 45.5 um (833 ps)
     - 19.2 um, 39.8 um (run r024)
   * - compact
     - 32 (8 columns, 480 spares)
     - 28.9 um, 49.9 um (943 ps)
     - 23.9 um, 42.5 um (run r027)

``make check-spares`` holds a layout to these bounds. The Specification gives
the module contents, the grid and the delay that a fix may add (sections Spare
cells, Grid pitch and Spare grid).

Estimates
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Rests on
   * - timing at the SRAM pins, and the slack of paths through the macros
       inside the block
     - the SRAM view, which is characterized at one typical corner and is used
       at SS and FF with 10% of derate either way
   * - number of hold buffers at the SRAM inputs
     - the same view's hold time
   * - static IR drop, and the memories' share of power
     - an assumed 3 mW for each feature bank and 2 mW for the list buffer, and
       the memories' typical power view
