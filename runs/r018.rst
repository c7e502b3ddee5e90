r018: release 1.3 laid out with spare cells
===========================================

Release 1.3 carries the activation in its RTL (b69b423) and places 32 spare
modules after the scan stitch (cf3fb2d). The flow ran from synthesis to GDS on
the outline, pins, macro placement, grid and clock gating of release 1.2, with
no setting changed, and took about five minutes from synthesis to GDS. The spares were
inserted on the first try, and the placed database passed the placement
report, the floorplan check and the equivalence check of the placed netlist
against the RTL.

.. code-block:: text

   scan stitch: 10085 flip-flops in 16 chains of 630 to 631, 1 lockup latches, 3 first synchronizer stages kept off the ends, 24164 um between cells
   spares: 32 modules, 480 spare cells and 64 tie cells, pitch 25.00 um in x
   scan flip-flops 10085, plain flip-flops 4, tied spare flip-flops 32
   [INFO DRT-0199]   Number of violations = 0.

The placement report counts the 32 clock pins of the spare flip-flops apart
(``spare_pins_untimed 32``), and the router's tie fanout repair leaves the 64
tie nets alone, since they are do-not-touch (RSZ-9918, one warning a step).
The equivalence check of the placed netlist (mode reset, registers free) took
the unread spare flip-flops with no setting and ended in exit 0. The placed
netlist's 10,191 stores hold the 32 spare flip-flops and the lockup latch
beside the synthesized netlist's 10,158, and all 21,232 compare points of the
synthesized netlist were compared, none one-sided. The sign-off
command's equivalence, structure and constrained checks passed with the spares
present, also with no setting.

Partial sign-off runs on this layout (``--only slack,electrical,clocks`` and
the layout, equivalence and crossing checks) passed every check they ran.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (s014)
     - r018
   * - setup slack, func at SS (ps)
     - +37.8
     - +48.0
   * - worst hold at SS / TT / FF, both modes (ps)
     - +20.7 / +16.4 / +11.4
     - +28.3 / +14.3 / +9.3
   * - clock skew, port skew at SS (ps)
     - 27.6, 12.6
     - 22.4, 9.2
   * - cells, of them spares and ties; cell area (um2)
     - 52,886, none; 7,878.3
     - 54,922, 544; 8,065.5
   * - standard cells, full load / idle, TT (mW)
     - 16.908 / 0.944 (5.6%)
     - 17.152 / 0.963 (5.6%)
   * - standard cells, full load / idle, SS (mW)
     - 13.681 / 1.056 (7.7%)
     - 13.900 / 1.095 (7.9%)
   * - static drop, worst rail (estimate)
     - 1.05% of 0.7 V
     - 1.06% of 0.7 V (7.45 mV)
   * - SLVT share
     - 3.5%
     - 3.8% (2,090 cells)
   * - router markers, DRC
     - 0, pass
     - 0, pass

Hold buffers
------------

The layout has 5,481 hold buffers against 4,391 in release 1.1's, and almost
all of them sit on scan inputs. Counted by the flip-flop at the end of each
buffer chain, the scale table gained 598 (891 against 293), the scheduler 241,
the trees 216 and the reorder buffer 136. Consecutive cells of a chain sit on
different clock nets about as often as before (6,088 of 10,070 links against
5,831 of 10,069), so the stitch is not the cause that could be shown. The
placement differs from release 1.1's from the first global placement on,
since the netlist changed, and the scan hold paths follow the local skew
between the gated branches of the new tree. The extra buffers switch with the
scan inputs' data in functional operation, which accounts for most of the
0.24 mW of full-load power above release 1.2. The figure stays under release
1.0's 17.269 mW and idle power under 8%, so no change was made to the flow.

The per-instance report of ``make idle-power`` gives the spares and their ties
0.061 uW of leakage at TT and 0.653 uW at SS, against 44.36 and 365.34 uW for
all standard cells (0.14% and 0.18%).

Spare distances
---------------

``make check-spares`` on the routed layout passed with the bounds of the
specification (29 um outside the bank row, 50 um inside it).

.. list-table::
   :header-rows: 1

   * - Flip-flops
     - Count
     - Worst to a module (um)
     - Worst to a spare flip-flop (um)
   * - outside the bank row
     - 8,602
     - 25.49, ``u_list_buffer.group_neighbors[66]``
     - 25.49, ``u_scheduler.slot[2].rows[68]``
   * - in the bank row
     - 1,537
     - 43.96, ``bank[5].u_bank.write_data_q[10]``
     - 44.66, ``bank[5].u_bank.write_data_q[7]``

Not checked here
----------------

The full sign-off, with the bench, gate-level runs, mutants and coverage, and
the own checks of scan shift and latency on this layout, are the runs that
follow (s018 and later).
