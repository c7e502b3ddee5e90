Flow
====

The flow turns the RTL of ``gmp`` into a routed ASAP7 macro and the views that
chip integration takes from it, on either of two footprints of the same RTL.
Synthesis runs first from the Makefile, and OpenROAD-flow-scripts reads its
netlist and runs the layout stages with the project's hooks.

Stages
------

Synthesis maps the RTL at the slow corner, with the LVT library read first,
against the SDC that the footprint is built at. Its netlist is put into the
flow's results in place of the flow's own synthesis, which then only reads it.
The floorplan stage sets the outline that the flow configuration fixes, places
the memories and the pins, swaps the flip-flops for scan flip-flops, cuts the
rows around the memories for taps and end caps, and builds the power grid.
Placement runs global placement, stitches the 16 scan chains and inserts the
spare modules after the stitch, so that no chain takes a spare, before repair
and legalization. Ahead of the clock tree the registers with little slack and
many loads are copied from placed timing. After the tree the ``cfg_clk`` tree
is delayed to the latency of ``core_clk``, and hold and setup are repaired.
Global routing on M2 to M7 and its repair come next, then detailed routing with
fill cells. The final stage reports setup and hold at SS and FF on extracted
parasitics and writes the GDS. The ECO stage carries the functional
constraints of ``cfg_rst_n`` onto that routed layout (section ECO). The
hand-off views are written from the ECO's final layout, and their goal never
starts the layout flow.

.. list-table::
   :header-rows: 1
   :widths: 12 10 48 30

   * - Stage
     - Goal
     - Hooks of the flow configuration
     - Results in the build folder
   * - synthesis
     - ``synth``
     - the synthesis script in ``tools/``
     - ``synth/gmp.v``, cell count in ``synth/cells.txt``
   * - floorplan
     - ``floorplan``
     - ``PRE_FLOORPLAN_TCL`` (``outline.tcl``, the utilization of the fixed
       outline), ``FOOTPRINT_TCL`` (``pins.tcl``), ``POST_FLOORPLAN_TCL``
       (``scan_swap.tcl``), ``MACRO_PLACEMENT_TCL`` (``macros.tcl``),
       ``TAPCELL_TCL`` (``tapcell.tcl``), ``PDN_TCL`` (``pdn.tcl``) and
       ``POST_PDN_TCL`` (``pdn_check.tcl``)
     - ``floorplan/gmp.def``
   * - placement
     - ``place``
     - ``POST_GLOBAL_PLACE_TCL`` (``global_place_after.tcl``, which runs
       ``scan_stitch.tcl`` and then ``spares.tcl``)
     - ``place/gmp.def``, the netlist with and without scan outputs, the
       timing summary ``place/summary.txt``
   * - clock tree
     - ``cts``
     - ``PRE_CTS_TCL`` (``clock_tree_before.tcl``, with the register copies
       of ``CLONE_TCL``, ``clone.tcl``, and buffers at the scan ports),
       ``POST_CTS_TCL`` (``clock_tree_after.tcl``, with the repairs and
       ``shift_hold.tcl``, and on the compact footprint
       ``clock_tree_even.tcl`` and ``memory_clocks.tcl``)
     - ``cts/clones.txt``, the copies with their worst slack
   * - global routing
     - ``global-route``
     - ``PRE_GLOBAL_ROUTE_TCL`` (``pin_access.tcl``),
       ``POST_GLOBAL_ROUTE_TCL`` (``global_route_after.tcl``, shift hold
       again after the repairs)
     - ``global_route/regions.txt``, the edges over capacity by floorplan
       region
   * - detailed routing
     - ``route``
     - none
     - the flow's database only
   * - final
     - ``final``
     - ``PRE_FINAL_REPORT_TCL`` (``pdn_check.tcl``), ``POST_FINAL_REPORT_TCL``
       (``final_report.tcl``, timing at each corner, cells and area, the
       clone list)
     - ``final/gmp.gds`` with the DEF, netlist, SPEF, ``final_summary.txt``
       and ``clones_final.txt``
   * - ECO
     - ``eco``
     - ``PRE_FINAL_REPORT_TCL`` and ``POST_FINAL_REPORT_TCL`` again, on the
       routed database with the patched SDC
     - ``eco/timing/`` with the reset's timing at SS and FF, ``eco/final/``
       with the same files as ``final/``
   * - views
     - ``views``
     - none (``scripts/views.tcl`` and ``scripts/view_timing.tcl`` read the
       ECO's final database)
     - ``eco/views/``

Every layout stage estimates clock wires on M5 through ``LAYER_PARASITICS_FILE``
(``flow/parasitics.tcl``). Each layout stage ends with ``scripts/check_logs.sh``
on its logs, which fails the stage on what the flow itself only warns of: a
constraint that matches nothing, an error, an unconnected supply pin or an
illegal placement.

The hooks are in ``flow/``. The settings of the standard footprint are in
``flow/config.mk``, arranged by stage. ``flow/compact/config.mk`` includes
them and changes the outline, the period that the footprint is built at and
what follows from those (macro rows, pin spans, spare columns and the clock
tree settings). It reads ``tools/flow.mk`` last, for the router's own spelling
of the tree builder's limit on skew. The constraints are in ``constraints/``,
one SDC for each mode: ``gmp_func.sdc`` (``core_clk`` at 943 ps),
``gmp_fast_func.sdc`` (833 ps) and ``gmp_shift.sdc`` (scan shift). They are
the constraints that the layouts were built against. The sign-off runs and the
hand-off views read the copy in ``eco/constraints`` of each build folder, with
the ECO's patch applied. The project's own scripts in ``scripts/`` write each
stage's DEF and reports, the checks and the views. The floorplan, spare and chain checks and the pictures
run in OpenROAD itself. The document Tools, in ``tools/``, gives the version of
each tool and the steps that it runs, and ``tools/tools.mk`` holds the
programs and their recipes. The outline, the floorplan and the spare grid are
derived in the Specification (sections Floorplan, Spare cells and Compact
footprint).

Footprints
----------

``LAYOUT`` selects the footprint, ``standard`` by default or ``compact``, and
a goal named ``compact-GOAL`` runs ``GOAL`` with ``LAYOUT=compact`` (for
example ``make compact-final``). The standard footprint serves both speed
grades, so it is synthesized, built and repaired at the fast grade's period.

.. list-table::
   :header-rows: 1

   * - Footprint
     - Standard
     - Compact
   * - build folder
     - ``build/flow``
     - ``build/compact``
   * - flow configuration
     - ``flow/config.mk``
     - ``flow/compact/config.mk``
   * - die
     - 204.336 x 129.600 um
     - 190.512 x 120.960 um
   * - built against
     - ``gmp_fast_func.sdc``, 833 ps
     - ``gmp_func.sdc``, 943 ps
   * - sign-off levels
     - ``gmp``, ``gmp-fast``
     - ``gmp-compact``
   * - SDC views
     - ``func``, ``fast_func``, ``shift``
     - ``func``, ``shift``

ECO
---

The layouts are those of release 2.3. Its RTL, constraints and layout scripts
stay as they are, so ``make final`` and ``make compact-final`` rebuild its two
routed databases. The functional SDCs then changed in the lines of
``cfg_rst_n`` alone, which is timed as an asynchronous reset: a maximum delay
of one ``cfg_clk`` period from the pin to its synchronizer and no hold check.
That change is the patch ``eco/constraints.patch``, and ``eco/eco.mk`` holds
the goals that apply it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - What it does
   * - patched constraints (``eco-constraints``)
     - copies ``constraints/`` to ``eco/constraints`` of the build folder and
       applies the patch there
   * - reset timing (``eco-timing``)
     - times the routed database with the final SPEF under the patched SDC of
       the footprint, one session at SS and one at FF
       (``eco/reset_timing.tcl``). It fails unless ``cfg_rst_n`` meets its
       bound, no hold check starts at it, and every other setup and hold
       check is met.
   * - stage SDC
     - the routed database's SDC, as the flow wrote it, with its two port
       delays of ``cfg_rst_n`` replaced by the patch's two exceptions
       (``eco/stage_sdc.tcl``), so that every other port keeps the reference
       pin that the flow chose
   * - final steps (``eco``)
     - the flow's final report and GDS on the routed database with that SDC,
       in the flow variant ``eco``. The goal fails unless the DEF, netlist
       and SPEF equal those of ``final/`` byte for byte.
   * - failing cases (``eco-fails``)
     - the reset timing with release 2.3's SDC (a hold check from
       ``cfg_rst_n``) and with the bound cut to 50 ps, and the stage SDC on
       an SDC without the port delays

Each level's sign-off configuration judges the ECO's DEF and GDS with the
patched SDCs. Its ``[frozen]`` table starts from the frozen layout's netlist,
``final/gmp.v``, and keeps ports, netlist, clock tree and logic, with goals of
no cell added, removed or resized. The command refuses a start that is the
final layout itself, so placement and wires rest on the byte comparison of the
ECO goal. The project's own checks (``own-checks``) read the frozen layout in
``final/``, which the ECO leaves as it is, with the constraints that it was
built against.

Stamps and results
------------------

Each stage has a stamp in ``stamps/`` of the build folder, which
``scripts/stamp.sh`` writes on every call of make. The stamp holds the SHA-256
hash of each input file and of a list of words, and the script rewrites it
only when the hashes change. The words are the kit's file names for synthesis
and the flow's command line for the layout stages. A stage's result depends on
its stamp alone, so a stage is redone when the content of its inputs changes,
not their dates. A file that is touched, or checked out again with the same
content, redoes nothing.

The stamp of synthesis covers the RTL, the footprint's SDC, the synthesis
script and its make include. Each layout stage covers the result of the stage
before it, every file in ``flow/`` and the router's flow files, and those up to
the clock tree cover the SDC as well. A change of a hook or of
``flow/config.mk`` therefore redoes the layout from the floorplan on. The
standard footprint's stamps leave out ``flow/compact/config.mk``, so a change
there redoes only the compact footprint. The equivalence check, the early
sign-off run and the floorplan check have stamps of their own on the placed
design. The ECO's steps have stamps of their own in ``eco/stamps/`` of the
build folder, on the routed database, its SDC, the patched SDC and their
scripts, and the patched copy on the constraints and the patch.

Results go to ``build/``, which is never committed. Each footprint has its own
folder, so both can be built side by side, and the work of
OpenROAD-flow-scripts stands in ``orfs/`` inside it. ``make signoff`` uses
``build/checkout`` and ``build/signoff``, and the earlier releases are rebuilt
in ``build/releases``. Only ``make picture`` writes outside ``build/``, into
``doc/images``.

``NUM_CORES`` (8) fixes the threads of synthesis, of the flow and of every
router session, so that a rebuild repeats exactly. Run s050 rebuilt the DEFs of
runs r024 and r027 byte for byte. The flow's own make runs one job at a time
whatever ``-j`` the caller gives, because its steps are goals that must run in
order.

CI and sign-off
---------------

``make ci`` is the test command that CI runs on every landing. It runs the
sign-off command's lock, design, bench, mutant and coverage checks on level
``gmp`` and its lock, design and bench checks on ``gmp-fast``
(``ci-signoff``). Beside them, ``ci-flow`` takes each footprint through
synthesis and placement and runs on the placed design the equivalence check,
the sign-off command's early run for each level, the floorplan and scan check
with its failing cases and the spare checks with theirs (``flow-ci`` and
``compact-flow-ci``). It also runs the scan shift simulation, the four-state
reset run, the slice-latency runs, the activation mutants, the port bench and
its mutants, the saturation probe and the flag's mutants, and the failing cases
of the census comparison and of the equivalence check. ``make all`` runs ``flow-ci`` alone.

``make signoff`` runs outside CI. It clones the repository into
``build/checkout``, so only committed work is signed off. In the clone it
builds both footprints to GDS with the ECO on each, runs ``own-checks``,
``compact-own-checks`` and ``release-list-fails``, and then the whole sign-off command on ``gmp``,
``gmp-fast`` and ``gmp-compact``, with the results in
``build/signoff/full-LEVEL``. Run s050 took 75 min beside other runs and gave
SIGNOFF PASS on all three levels.

``own-checks`` holds the final layout to the targets that the sign-off command
does not measure. It runs the hold census, power at each grade with the split
by class, the SLVT share, the Vt classes, the scan shift on the final netlist,
the four-state reset run, the slice latency, the clock report with the
compact footprint's bound on skew, the spare and chain checks, the clock tree
by branch and the power by the tree's parts, with the failing cases of the
power split, the skew bound, the chain check, the tree split, the census
comparison and the ECO's steps.

Make targets
------------

Every goal also runs on the compact footprint as ``compact-GOAL``, so the
compact forms are listed for the main goals alone. The last column names the
latest run record in ``runs/`` that names or ran the target. A goal in
brackets after s050, such as (in own-checks), marks a target that run s050 ran
through a goal that its record names, and CI a target that ``make ci`` runs.

.. list-table::
   :header-rows: 1
   :widths: 12 22 46 20

   * - Group
     - Target
     - What it does
     - Last run
   * - main goals
     - ``all``
     - ``flow-ci`` on the standard footprint
     - none recorded
   * -
     - ``ci``
     - ``ci-signoff`` and ``ci-flow`` side by side under ``-j 4``
     - CI
   * -
     - ``ci-signoff``
     - the sign-off command's checks of CI on ``gmp`` and ``gmp-fast``
     - CI
   * -
     - ``ci-flow``
     - ``flow-ci`` and ``compact-flow-ci``, the simulation checks and their
       failing cases
     - CI
   * -
     - ``flow-ci``, ``compact-flow-ci``
     - synthesis and placement of a footprint with ``equivalence``,
       ``early``, ``check-floorplan``, ``check-floorplan-fails`` and
       ``spare-checks``
     - CI
   * -
     - ``final``, ``compact-final``
     - the routed layout of a footprint and its GDS, with every stage whose
       inputs changed
     - s050 (in signoff)
   * -
     - ``eco``, ``compact-eco``
     - the ECO on a footprint's routed layout, with the patched constraints,
       the reset timing and the final steps
     - s050 (in signoff)
   * -
     - ``views``, ``compact-views``
     - the hand-off views of a footprint's ECO layout
     - v008
   * -
     - ``views-check``
     - each view opened by the tool that uses it
     - v008
   * -
     - ``own-checks``, ``compact-own-checks``
     - the project's own checks of a footprint's final layout
     - s050
   * -
     - ``signoff``
     - both footprints from a clean clone to GDS with the ECO, their own
       checks and the sign-off of all three levels
     - s050
   * - flow stages
     - ``synth``
     - synthesis at the slow corner against the footprint's SDC
     - s050 (in final)
   * -
     - ``floorplan``
     - outline, macros, pins, scan swap, taps and power grid
     - s050 (in final)
   * -
     - ``place``
     - global placement, scan stitch, spares, repair and legalization, with
       the DEF, netlists and timing summary of the placed design
     - s050 (in final)
   * -
     - ``cts``
     - register copies, clock tree and the repairs after it, with the clone
       list
     - s050 (in final)
   * -
     - ``global-route``
     - global routing on M2 to M7 with its repair, and the edges over
       capacity by floorplan region
     - s050 (in final)
   * -
     - ``route``
     - detailed routing and fill cells
     - s050 (in final)
   * -
     - ``final``
     - final report at SS and FF on extracted parasitics, GDS, DEF, netlist,
       SPEF and the routed clone list
     - s050 (in final)
   * -
     - ``equivalence``
     - the placed netlist proved equal to the RTL through the synthesized
       netlist
     - r027 (compact), CI
   * -
     - ``early``
     - the sign-off command's early run on the placed DEF for each level of
       the footprint
     - CI
   * -
     - ``picture``
     - pictures of the placed and the routed layout in ``doc/images``
       (``placed.png``, ``layout.png``, with ``_compact`` for the compact
       footprint)
     - none recorded
   * - reports on a layout
     - ``clock-report``
     - insertion delay and skew over every register of the tree at SS, TT
       and FF, on the clock tree stage's database, with the footprint's bound
       on skew at SS (``CLOCK_SKEW_LIMIT_PS``, 33.3 ps on the compact
       footprint, none on the standard one)
     - s050 (in own-checks)
   * -
     - ``clock-report-fails``
     - the skew bound failing on run r030's report
       (``tests/cases/clock_skew_over.txt``) and on a report without the line
       of every register
     - s050 (in own-checks, compact)
   * -
     - ``clock-branches``
     - the tree by branch at SS and FF: gates with their leaves, memory clock
       pins against their launching registers, port and scan register groups
       against the reference of the port delays (``BRANCH_DB`` and
       ``BRANCH_SPEF`` for a routed database)
     - s050 (in own-checks)
   * -
     - ``setup-classes``
     - setup paths of a routed layout by class at SS on a sign-off run's
       parasitics (``SETUP_SLACK_MAX`` widens the set)
     - r024
   * -
     - ``setup-classes-grt``
     - the same on the database after global routing, with the flow's
       estimate of the wires
     - r026 (compact)
   * -
     - ``macro-drop``, ``macro-drop-fails``
     - static drop at each memory from a sign-off run's voltages, and its
       failure on voltages without the list buffer
     - r027 (compact), the failing case none recorded
   * -
     - ``clone-report``
     - slack, loads and spread of the broadcast, tag, scale and token
       registers of the routed layout
     - none recorded
   * -
     - ``hold-census``
     - scan links and hold buffers at FF, the routed database in shift set
       against the flow's view after the tree and after global routing
     - s050 (in own-checks)
   * -
     - ``grt-census``
     - hold buffers by class after global routing and its repair
     - r027
   * - own checks
     - ``check-floorplan``, ``check-floorplan-fails``
     - floorplan and scan targets on the placed design against the
       footprint's configuration, and their failure on a turned bank with a
       misplaced pin, a raised list buffer, the other footprint's
       configuration and another aspect
     - CI
   * -
     - ``spare-checks``
     - ``check-spares`` and its two failing cases on the placed design, then
       ``spare-class-fails``
     - CI
   * -
     - ``check-spares``, ``check-spares-fails``, ``check-spare-flops-fails``
     - distance from every flip-flop of the routed layout to a spare module
       and to a spare flip-flop, tie and open rules (``SPARE_DEF``,
       ``SPARE_FROZEN``, ``SPARE_USED``), and the check's failure without
       four modules, on an unlisted spare that drives a gate and on an
       unlisted spare flip-flop
     - ``check-spares`` s050 (in own-checks), the failing cases CI
   * -
     - ``spare-wire``
     - the delay at SS that a fix adds through a spare gate and its wire, for
       the grid pitch
     - none recorded
   * -
     - ``check-chains``, ``check-chains-fails``
     - scan chains of the routed layout traced against the stitch's chain
       report, and their failure on two swapped neighbours and on a chain
       that ends on a first synchronizer stage
     - s050 (in own-checks)
   * -
     - ``spare-class-fails``, ``spare-class-report-fails``,
       ``spare-class-clone-fails``, ``spare-class-stitch-fails``,
       ``spare-class-floorplan-fails``
     - tied spares as a class of their own in the placement report, the clone
       selection, the scan stitch and the floorplan check, each failing on a
       copy of the layout with a flip-flop unclocked or off its chain
     - CI
   * -
     - ``scan-sim``, ``scan-sim-broken``
     - scan shift through every chain of a netlist (``SCAN_NETLIST``, the
       placed one by default), and its failure with one scan input of chain 5
       tied low
     - ``scan-sim`` s050 (in own-checks) and CI, ``scan-sim-broken`` CI
   * -
     - ``xcheck``, ``xcheck-fails``
     - four-state simulation of the RTL with no control output unknown after
       reset, and its failure without the reset of ``out_held``
     - ``xcheck`` s050 (in own-checks) and CI, ``xcheck-fails`` CI
   * -
     - ``latency``, ``latency-fails``
     - slice latency of every bench run by a probe bound into the block, and
       its failure with the reorder buffer written one cycle late
     - ``latency`` s050 (in own-checks) and CI, ``latency-fails`` CI
   * -
     - ``activation-mutants``
     - every mutant of the activation's lines caught by a bench run
     - CI
   * -
     - ``port-bench``, ``port-bench-fails``
     - the port bench (``tests/gmp_port_tb.sv``) on the RTL at 943 and 833 ps:
       core resets at a tile's last feature word, and ``STATUS`` reads across
       a group's admission and the next group's fetch; and the failure of
       each sweep's reach check when the sweep ends early
     - CI, run t001
   * -
     - ``port-mutants``, ``port-mutants-fails``
     - every fault in ``tests/cases/port_mutants`` caught by a run of the port
       bench, and the harness's failure on a change that no run can see
     - CI, run t001
   * -
     - ``saturation-probe``, ``saturation-probe-fails``
     - the saturation flag's next state in every cycle, and the probe's
       failure on a run in which no clear meets a clipped slice
     - CI
   * -
     - ``saturation-mutants``, ``saturation-mutants-fails``
     - every mutant of the flag's lines caught by a bench or probe run, and
       the harness's failure on a change that no run can see
     - ``saturation-mutants`` CI, ``saturation-mutants-fails`` none recorded
   * -
     - ``slvt-share``, ``slvt-share-fails``
     - share of SLVT cells against the specification's limit, taps, fill and
       decaps aside, and its failure on an SLVT-heavy DEF
     - ``slvt-share`` s050 (in own-checks), ``slvt-share-fails`` none
       recorded
   * -
     - ``vt-classes``, ``vt-classes-fails``
     - cells and leakage at SS of each Vt by path class, and the split's
       failure on an unknown master and on an empty netlist
     - ``vt-classes`` s050 (in own-checks), ``vt-classes-fails`` none
       recorded
   * -
     - ``idle-power``
     - standard-cell power with no groups pending against full load at TT and
       SS, from the workload's activity at the grade's period (``GRADE``,
       ``POWER_NETLIST``, ``POWER_DEF``, ``POWER_SPEF``)
     - s050 (in own-checks)
   * -
     - ``idle-power-fails``, ``idle-power-full-fails``,
       ``idle-power-period-fails``
     - the check's failure with the idle window inside full load, with a
       full-load bound 1 uW under the figure and with the other grade's
       activity
     - none recorded
   * -
     - ``idle-power-gate-open``
     - the idle figure of the final netlist with bank 1's tag gate held open
     - r013
   * -
     - ``power-grades``
     - ``idle-power`` and ``power-classes`` at each grade of the footprint
     - s050 (in own-checks)
   * -
     - ``power-classes``, ``power-classes-fails``
     - full-load power split by class from the power check's reports and the
       census, and the split's failure on a report that lost one hold buffer
     - s050 (in own-checks)
   * -
     - ``tree-power``, ``tree-power-fails``
     - power at full load and idle by the clock tree's parts, and the split's
       failure on an idle report that lost one clock buffer
     - s050 (in own-checks)
   * -
     - ``hold-compare-fails``
     - the comparison of two censuses failing on a table without the census
       columns
     - s050 (in own-checks) and CI
   * -
     - ``equivalence-fails``
     - the equivalence check failing on the placed netlist with the driver of
       ``feat_ready`` inverted
     - CI
   * - views and footprints
     - ``views``
     - GDS, LEF, Liberty at SS and FF, netlist, SPEF, the SDC of each mode,
       timing reports by mode and corner, power at each grade and the clone
       list, from the ECO's final layout as it stands, with the patched SDCs
     - v008
   * -
     - ``views-check``, ``views-check-fails``
     - LEF and Liberty in the timing tool at SS and FF, the netlist through the
       core reset run in the simulator, the GDS in the layout viewer, and the
       check's failure on a LEF without ``out_last``
     - v008
   * -
     - ``footprint-check``, ``footprint-check-fails``
     - the LEF and the shift SDC compared byte for byte with those of an
       earlier release of the footprint (1.5 for the standard one, 2.1 for the
       compact one) rebuilt in a clean clone, the functional SDC's difference
       printed, and the comparison's failure on a LEF with ``out_last`` one
       grid step off
     - v008
   * - releases
     - ``release-layout``
     - an earlier release's layout rebuilt from its commit in
       ``releases.csv`` in a clone of its own (``RELEASE=N``)
     - v008
   * -
     - ``release-list-fails``
     - the release list refusing a release whose tag names another commit and
       one that it does not name
     - s050
   * -
     - ``hold-census-releases``
     - ``hold-census`` on release 1.4's base and on release 1.2, each rebuilt
       from its commit
     - m001
   * -
     - ``power-classes-releases``
     - ``idle-power`` and ``power-classes`` on the same two layouts
     - m001
   * - proofs
     - ``release-proof``, ``release-proof-fails``
     - release 1.1 against its own RTL and against release 1.0, with a proof
       of each memory's gate, and the failure at ``cfg_ack`` on a copy whose
       register port gate lost the request
     - e002
   * -
     - ``release-proof-1.3``, ``release-proof-1.3-fails``
     - release 1.3 against release 1.2, and the failure of the same fault
     - e002
   * -
     - ``release-proof-1.4``, ``release-proof-1.4-fails``
     - release 1.4's patched RTL with the flag's flip-flop tied to 0 against
       release 1.3, and the failure at ``cfg_rdata[14]`` without the tie
     - e003
   * -
     - ``release-proof-1.5``, ``release-proof-1.5-fails``
     - release 1.5 against release 1.4's patched RTL, and the failure with
       the flag's flip-flop tied to 0
     - e004
   * -
     - ``release-proof-2.0``, ``release-proof-2.0-fails``
     - ``rtl/`` against release 1.5 register by register, and the failure at
       ``cfg_ack`` on the register port gate without the request
     - ``release-proof-2.0`` r023, ``release-proof-2.0-fails`` none recorded
   * -
     - ``release-proof-2.0-sequential``,
       ``release-proof-2.0-sequential-fails``
     - ``gmp_regs``, ``gmp_scheduler`` and ``gmp_rob`` proved from reset
       against release 1.5 by the open tools, the rest register by register,
       and the failure on a split groups count and on a registered in-flight
       term
     - none recorded
   * -
     - ``survivor-proof``
     - the surviving list buffer mutant and the same bit of the next word
       against the RTL
     - e001

Makefile
--------

The top ``Makefile`` holds the shared variables (the kit's views, the layouts,
the sources and the call of the flow) and the main goals. It includes
``tools/tools.mk`` for the programs and their recipes, and one file for each
purpose from ``mk/``. The flow stages with their stamps and the pictures are in
``mk/flow.mk``, and the clock, setup, drop, clone and hold-census reports in
``mk/reports.mk``. The floorplan, spare and chain checks with their failing
cases are in ``mk/checks.mk``, the simulation checks and the mutants in
``mk/bench.mk``, and power and Vt with their failing cases in ``mk/power.mk``.
The hand-off views, their checks and the footprint comparison are in
``mk/views.mk``, the release list, the release clones and the release layouts
in ``mk/releases.mk``, and the release proofs in ``mk/proofs.mk``. The ECO's
goals are in ``eco/eco.mk``, beside its patch and scripts.

A change of the Makefile that should leave every rule as it is can be shown
with ``scripts/makefile_compare.sh BEFORE AFTER WORK``. It reads both commits
in one clone at one path, each goal from an empty build folder, and compares
the rule database of ``make -pn`` and the dry run of ``make -n`` for the main
goals (run b001).
