Integration
===========

The NPU contains four instances of the hard macro ``gmp``, one for each
set-abstraction engine. The four are the same macro with the same views. Each
is placed upright (N), with its MLP engine and neighbor search abutting on the
west edge and the route to the next layer's buffer leaving from the east edge.
A mirrored placement would move the register port or the write ports to the
opposite edge, away from the budgets below. Each instance has its own register
port, resets and scan chains, and all four share ``core_clk``. Ports, registers
and their behavior are given in Interface.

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

``core_clk`` runs at 943 ps (1.06 GHz) and is the NPU clock that the MLP engine
also uses. ``cfg_clk`` runs at 5 ns and may be asynchronous to ``core_clk``.
The block is signed off with a setup uncertainty of 30 ps on ``core_clk`` and
150 ps on ``cfg_clk``, and a hold uncertainty of 8 ps on both. Jitter and skew
of the NPU's clock distribution must fit within these figures. Both clock pins
are on the north edge.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and may be driven
asynchronously, because each passes through a synchronizer inside the block.
Each must be held low for at least 25 ns and at least 32 cycles of
``core_clk`` (30.2 ns at 943 ps), with both clocks running. Either reset may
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

To change the scales between layers:

1. Write ``CONTROL`` with ``enable`` = 0. Admitted groups finish and are sent,
   and the groups of the next layer wait in the list buffer.
2. Read ``STATUS`` until ``idle`` is 1.
3. Write the 64 ``SCALE`` entries of the next layer.
4. Read ``STATUS`` and check that ``refused`` is 0.
5. Write ``CONTROL`` with ``enable`` = 1.

Both write ports keep accepting words during the change, so the MLP engine and
neighbor search need not wait for it.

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
gives. The NPU connects its grid to them on M9. The block uses every layer up
to M9, so no NPU wiring passes over it.

The static drop inside the block is at most 2% of the supply on each rail,
measured from its M9 pins. The drop in the NPU and chip grids up to those pins
adds to it and must fit in the rest of the chip's budget. Power and drop
figures come from ``make signoff``, with the activity of the testbench's
sustained workload.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - layout of the block, with the SRAM macros as cells that have no device
       layout, since the kit provides them as abstracts only
   * - LEF
     - outline, signal pins, M9 supply pins and obstructions
   * - Liberty
     - timing of every port against its clock pin, and power, at the slow and
       fast corners
   * - netlist
     - final Verilog netlist, with the SRAM macros and clock gates as
       instances
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - the block's constraints for functional operation and for scan shift
   * - clone list
     - every register duplicated from placed timing, with the worst slack
       through each clone

The Makefile builds every view from the routed database, and ``make signoff``
rebuilds them from a clean checkout with the sign-off run.

Estimates
---------

The following figures are estimates. None of the measured figures is quoted
here, since each comes from ``make signoff`` or from the testbench run
``+test=workload``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rests on
   * - timing at the SRAM pins, and hence the Liberty view and slack of paths
       through the macros
     - the SRAM view, which is characterized at one typical corner and is used
       unchanged at SS and FF
   * - number of hold buffers, and the channel width sized for them
     - the same view's hold time
   * - static IR drop
     - an assumed 3 mW for each feature bank and 2 mW for the list buffer
   * - cell count, area and core size before RTL freeze
     - the area sum in Specification, replaced by the trial placement counts
       in ``runs/`` when G is chosen
