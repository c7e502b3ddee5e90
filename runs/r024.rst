r024: release 2.0, release 1.5's RTL with memory hold first and the 52-module grid
==================================================================================

Release 2.0's layout keeps release 1.5's RTL unchanged, since the ``out_ready``
change of run r023 could not be proved (see r023), and keeps r023's two flow
changes: memory-input hold repaired first with an 83 ps setup margin, and the
spare grid of 13 columns by 4 rows. Everything is built against the fast
grade's SDC. The flow ran to GDS in 1 min 51 s on 8 threads, and a build of the same
files in another folder gave the same DEF byte for byte (r023's layout was
also rebuilt once at 4 threads, with the same DEF).

Global route read -0.9 ps at SS before its repair (``u_regs.conflicts_q[31]``)
and +15.5 ps after it, with an overflow of 3 tracks on 3 edges and no edge
short of tracks. Detailed routing left no marker.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS gmp-fast: 28 passed   (s031, --record)   setup +26.4 ps at 833 ps, hold +14.2 ps at FF
   SIGNOFF PASS gmp: 28 passed        (s032, --record)   setup +136.4 ps at 943 ps, hold +14.2 ps at FF

``make setup-classes`` with paths under 60 ps at 833 ps:

.. code-block:: text

   class           endpoints  worst_ps   total_ns  depth  wire_um  worst path
   requantizer            20      26.4      0.902     21     11.9  g_lane[3].u_lane.product_high_q[0] -> product_q[23]
   out_ready_gate         35      28.7      1.796      4    185.1  out_ready -> u_regs.u_groups_gate ENA
   register_file           5      47.4      0.268     21     89.9  u_regs.groups_q[1] -> u_regs.groups_q[31]
   bank_address            1      56.1      0.056     11    194.4  u_scheduler.index_q[21] -> bank[4] addr_in[5]
   scheduler               2      58.1      0.116     13     65.2  u_scheduler.slot[0].reads[4] -> half_count_q[3]

The requantizer's stage-9 reduction now sets the period, 2.3 ps ahead of the
``out_ready`` gate enables, whose early gate clock no longer sets it.

Hold buffers and power
----------------------

``make hold-census``, FF, shift:

.. code-block:: text

   class        links buffered   hold per_link abs_skew hold_skew     crpr     data  wire_um    slack    worst
   same_leaf     7277       33     33     0.00     0.14      0.32   -21.31     42.7     1.81    29.46    15.84
   same_gate     2248       81     81     0.04     0.75      4.09   -17.36    43.67     3.86    26.82    14.78
   other_gate     548      203    228     0.42     2.83     13.87    -7.52    55.52    12.69    28.83    15.81
   scan_in         16       16     63     3.94        -         -      0.0        -    27.22    26.21    19.59
   hold buffers: 2233 in the layout, 405 on scan links, 0 on more than one link
   hold buffers by endpoint class: functional 545 memory_input 1255 mixed 24 scan_input 409

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - Release 1.5 (r021)
     - r024
     - Cause of the change
   * - scan inputs
     - 329
     - 409
     - 548 links across gates against 530, and 81 on links within one gate
       against 46, on the new placement; 0.42 buffers a crossing link
   * - memory inputs
     - 1,466
     - 1,255
     - the first repair, with its setup margin, placed cells on the branches
   * - functional and mixed
     - 442
     - 569
     - logic built for 833 ps has shorter short paths
   * - all
     - 2,237
     - 2,233
     -

``make power-grades``, standard cells, workload at each period with that
grade's SDC:

.. code-block:: text

                        943 ps                 833 ps
   full load, TT        17.099 mW (<= 18.63)   19.350 mW (<= 21.09)
   idle, TT             0.868 mW, 5.1%         0.975 mW, 5.0%
   idle, SS             1.086 mW, 7.8%         1.171 mW, 7.4%

SLVT is 5.5% of the cells (2,887 of 52,815), against 3.6% in release 1.5,
chosen by the synthesis and repair at 833 ps (``make vt-classes``: 1,010 in the
requantizer, 722 in the scheduler, 225 at the memory inputs, 842 in other
logic). The SS idle figure at 943 ps rose from 6.5% to 7.8% and stays under
the 12% limit.

``make check-spares``: 52 modules, none used, worst 19.17 um to a module and
19.33 um to a spare flip-flop (bound 24.5 um), 39.83 um and 39.53 um in the
bank row (bound 45.5 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (r021, s026)
     - r024 (s031, s032)
   * - setup at SS, 833 ps; 943 ps
     - -76.8 ps (m002); +33.2 ps
     - +26.4 ps; +136.4 ps
   * - hold at SS, TT, FF, both modes
     - +22.1, +13.6, +9.2 ps
     - +32.3, +19.7, +14.2 ps
   * - cells; SLVT share
     - 51,155; 3.6%
     - 52,815; 5.5%
   * - static drop, 833 ps limits (3.40 / 2.27 mW memories); 943 ps
     - not run; 1.15%
     - 1.25%; 1.10% (estimates)
