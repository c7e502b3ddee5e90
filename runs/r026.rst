r026: the compact layout, row one pair up and every pin beside a band
=====================================================================

The second compact floorplan keeps r025's bank positions (pin edges clear of
the router's cell boundaries) and changes two things. The bank row stands one
row pair above the middle (y = 41.04 um), which leaves 3.12 um of rows and
tracks between the list buffer, on the core's south edge, and the banks. The
west pins stand beside the bands: the list port from 0.04 to 0.30 of the edge,
beside the list buffer, and the feature port from 0.70 to 0.96, beside the
north band. The flow ran to global route in 1 min 19 s and to GDS in 33 s more
on 8 threads, and a second build of the same files gave the same figures.

Global route
------------

.. code-block:: text

   global route: Overflow of the first routes: 1942 tracks on 1786 gcell edges, 900 edges short of tracks.
   global route: after the last of 7 calls, 0 gcell edges over capacity by 0 tracks
   repair_timing (global route)   WNS +8.706 ps before, +39.529 ps after; hold +15.041 ps after

No edge was over capacity after the router's extra iterations or after any
repair, in any band or channel, so detailed routing was started.
``make compact-setup-classes-grt`` with paths under 60 ps at SS:

.. code-block:: text

   class           endpoints  worst_ps   total_ns  depth  wire_um  worst path
   requantizer            28      30.8      1.333     19     67.8  u_requant.difference_q[46] -> g_lane[5].u_lane.product_low_q[15]
   bank_address            8      45.4      0.407     13    255.9  u_scheduler.index_q[26] -> bank[5] addr_in[6]
   other                   9      46.7      0.463     14     66.1  bank[2].u_bank.read_slot[2] -> tree[2].u_tree.level1_q[94]
   write_ports             2      47.9      0.101     14     23.5  feat_valid -> u_feat_loader.word_count[9]
   out_ready_gate          2      49.6      0.100      4    137.8  out_ready -> u_rob.u_output_gate.u_icg ENA
   register_file           2      53.4      0.109     23     68.3  u_regs.groups_q[0] -> u_regs.groups_q[31]
   scheduler               4      55.7      0.230     14     98.7  u_scheduler.slot[2].reads[10] -> slot[2].reads[23]

Sign-off
--------

Detailed routing left no violation. ``signoff run`` on ``gmp-compact`` (run
s036) passed 28 checks and failed only ``record``, since the figures file had
no row of the new level yet. Run s037 recorded them and gave SIGNOFF PASS
with 28 checks, and run s038 with --release gave SIGNOFF PASS with 29.

.. code-block:: text

   setup/func/SS | 0.047088 ns (at least 0), feat_valid to u_feat_loader.word_count[9]$_DFF_P_/D
   hold/func/FF | 0.008941 ns (at least 0), cfg_wdata[0] to u_cfg_port.access_wdata[0]$_DFFE_PP_/D
   drop/VDD: 1.0753 % (at most 2), 7.53 mV at bank[7].u_bank.u_sram.u_ram (179.918, 62.208)
   drop/VSS: 0.94557 % (at most 2), 6.62 mV at clkbuf_2_2__f__010688_ (117.45, 45.9)

Hold is +27.7, +14.3 and +8.9 ps at SS, TT and FF in both modes, and port skew
13.4 ps at SS. The list buffer drops 4.58 mV (0.65%) on VDD and 4.47 mV
(0.64%) on VSS (``make compact-macro-drop``).

Own checks
----------

``make compact-own-checks`` passed, after the chain case's fix below. Full
load at TT is 16.822 mW against the bound of 16.94 mW, idle 5.2% at TT and
7.2% at SS, SLVT 3.2% (1,638 of 51,833 cells). The spares measure 23.9 um to a
module and to a spare flip-flop against 28.9 um, and 42.5 and 43.2 um in the
bank row against 49.9 um. ``make compact-equivalence`` proved the placed
netlist equal to the RTL through the synthesized netlist, and failed on the
placed netlist with ``feat_ready`` inverted.

The chain check's failing case stopped at first with "no link from
u_requant.g_lane[2].u_lane.shift_9_q[4] to scan_out[6]". Two neighbours of
chain 6 had both been copied, and the clone step gave the original's scan
input of ``shift_9_q[3]`` to the copy of ``shift_9_q[4]``. The chain check
takes a link from a copy as a link from its original and passed, but the
case's own walk stopped there. Both chain cases now take such a copy for its
original.

Hold buffers
------------

``make compact-hold-census``, FF, shift:

.. code-block:: text

   class        links buffered   hold per_link abs_skew hold_skew     crpr     data  wire_um    slack    worst
   same_leaf     7335       25     25     0.00     0.15      0.35   -21.52    43.23     1.82     29.9    15.26
   same_gate     2185       80     80     0.04      0.8      4.37   -17.37    44.17     3.39    26.88    13.78
   other_gate     553      193    266     0.48     3.87     14.06    -7.58    56.82    12.87    29.66     13.2
   scan_in         16       16     86     5.38        -         -      0.0        -     22.0    32.12    17.43
   hold buffers: 2646 in the layout, 457 on scan links, 0 on more than one link
   hold buffers by endpoint class: functional 742 memory_input 1442 mixed 13 scan_input 449

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - Release 2.0 (r024)
     - r026
     - Cause of the change
   * - memory inputs
     - 1,255
     - 1,442
     - all on ``wd_in`` from the write-data registers; bank 5 alone took 347
       (+155), where its memory clock arrives 13.5 ps after the mean of its
       write-data registers at FF, against -11 to +1.6 ps at every bank of
       r024; the other banks and the list buffer together +32
   * - functional
     - 545
     - 742
     - port paths: ``feat_data`` +106 and ``list_data`` +67, since the port
       registers' clock arrivals spread over 32.6 ps at FF against 11.7 ps in
       r024, and the pins now stand beside their registers; the banks, the
       scheduler and the rest +24
   * - scan inputs
     - 409
     - 449
     - on scan links 457 against 405: links between clock gates +38 (hold
       skew 3.87 against 2.83 ps) and the scan input ports +23, links within
       a gate or a leaf -9
   * - mixed
     - 24
     - 13
     -
   * - all
     - 2,233
     - 2,646
     -

The clock tree is less even than the standard one: 42.8 ps of skew as the
tree builder left it, against 31.9 ps on the standard footprint (both from the
builder's own report in the tree step's log), and 45.0 ps over every
``core_clk`` register at SS after the tree step's repair, against 33.3 ps on
the standard layout rebuilt from run r024's files. Both of those come from the
project's clock report (``scripts/clock_report.tcl``, ``make clock-report`` and
``make compact-clock-report``) on the tree step's database (``4_cts.odb``) with
the placement estimate of the wires at SS, which leaves the memory clock pins
out of its register figure (run m003). An earlier text of this record set the
45.0 ps against 22.9 ps, which is release 1.4's sign-off clock skew, a
different measure. No setting of the tree was changed for the compact
footprint.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r026 (s036)
     - Target
   * - setup at SS, 943 ps
     - +47.1 ps
     - >= 0
   * - hold at SS, TT, FF, both modes
     - +27.7, +14.3, +8.9 ps
     - >= 0
   * - global-route overflow
     - 0
     - 0
   * - cells, cell area, utilization
     - 51,833, 7,806.4 um2, 63.1%
     -
   * - full load at TT; idle at TT, SS
     - 16.822 mW; 5.2%, 7.2%
     - <= 16.94 mW; 8%, 12%
   * - static drop, VDD and VSS; list buffer
     - 1.08%, 0.95%; 0.65%
     - <= 2%
   * - hold buffers, scan inputs; all
     - 449; 2,646
     - <= 592; against 2,233
   * - spares: modules, worst distance, bank row
     - 32 none used; 23.9 um, 42.5 um
     - >= 32; 28.9 um, 49.9 um
