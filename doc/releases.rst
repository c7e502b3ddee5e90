Releases
========

Each release of ``gmp`` is a signed-off layout, named with its full commit in
``releases.csv`` beside the goal that builds it (``final``, ``eco`` for a fix
on the routed layout of the release before, or ``final compact-final`` for both
footprints). ``make release-layout RELEASE=N`` rebuilds a release's layout from
its commit in ``build/releases``, and stops where a tag ``release-N``, which may
exist in the repository that made the release, names another commit.

Release 2.3
-----------

Release 2.3 is commit ccd61fb, and its layout is both footprints (``final
compact-final``). It changes no design file. The RTL, testbench, model,
constraints, flow settings and both layouts are release 2.2's. It orders the hand-off set as chip
integration reads it. The README now opens with the design, one picture and
the targets of the three levels, and lists only the items that are still open.
The history of every release, with its before-and-after table and the items
that it closed, moved into this document from the README's texts at each
release commit, with its figures and runs unchanged. ``doc/flow.rst``
describes the flow and lists every make goal by purpose with the run that last
used it.

The Makefile is split by purpose. The top file keeps the shared settings and
the main goals and includes eight files from ``mk/``. The rule database and
the dry runs of ten goals, each read from an empty build folder, equal release
2.2's (run b001), and the comparison fails on a database with one prerequisite
removed. The documents were read against the runs that they name (run d001).
Eleven figures were corrected, and Integration's power, view and spare
sections now give the current layouts' figures, from run s044. That run, a
``make signoff`` of release 2.2's last commit in a fresh clone, rebuilt both
DEFs byte for byte and gave SIGNOFF PASS on all three levels. ``make signoff``
from a clean checkout of release 2.3 did the same (run s045), with every
figure of the three sign-off reports equal to s044's, and ``make
release-layout RELEASE=2.3`` builds both footprints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (0ccdaa3)
     - Release 2.3
   * - README
     - 23.5 kB, targets from line 235, two pictures
     - 9.5 kB, targets from line 22, one picture
   * - release history
     - in the README texts at each release commit
     - ``doc/releases.rst``
   * - Makefile
     - one file of 1,389 lines
     - 150 lines and eight files in ``mk/`` (1,236 lines), rule database and
       dry runs equal (b001)
   * - flow and make goals
     - in the README
     - ``doc/flow.rst``, one table of the goals by purpose
   * - figures corrected in doc/
     - -
     - 11, and four Integration sections brought to the current layouts
       (d001)
   * - layouts
     - r024 and r027
     - the same DEFs, byte for byte (s045)
   * - sign-off from a clean checkout
     - SIGNOFF PASS on three levels (s043, s044)
     - SIGNOFF PASS on three levels, figures equal (s045)

Release 2.2
-----------

Release 2.2 is commit 7cd5bc1, and its layout is both footprints (``final
compact-final``). It plans the compact footprint's clock tree for its own
floorplan and recovers the hold buffers that release 2.1's uneven tree cost.
The RTL, synthesis, outline, pins, macros, power grid and spare grid are
release 2.1's, and so are the compact LEF and both SDC views (``make
compact-footprint-check`` against views built from release 2.1's commit, run
v006).

Measured before any fix (run m003), release 2.1's tree builder, given no limit
on skew, had spent skew along the floorplan's west-east axis. Bank 5's memory
clock stood 12.9 ps after its write-data registers at FF, on a clock path that
parted from theirs 25 ps after the port, and the write ports' input registers
stood 22 to 26 ps after the reference of the port delays. Release 2.2 gives the
builder a limit of 40 ps and leaves of 32 sinks, evens out the standing tree,
puts a buffer ahead of the registers that the tree clocks more than 14 ps
early, and clocks each bank's memory gate from its write gate's net within -10
to +0.5 ps at FF (run r027, 23 trials at global route).

The layout gave SIGNOFF PASS against level ``gmp-compact`` with ``--record``
(run s041) and with ``--release`` (run s042). The standard footprint is
unchanged, and ``make final`` rebuilds run r024's DEF byte for byte. ``make
signoff`` from a clean checkout rebuilt both layouts byte for byte and gave
SIGNOFF PASS on all three levels (run s043), and ``make release-layout
RELEASE=2.2`` builds both footprints.

.. list-table::
   :header-rows: 1

   * - Compact footprint, 943 ps
     - Release 2.1 (r026, s037)
     - Release 2.2 (r027, s041)
     - Target
   * - skew over every ``core_clk`` register at SS (clock report, tree
       database)
     - 45.0 ps
     - 27.7 ps
     - <= 33.3 ps (r024 by the same report)
   * - memory clock pins from their write-data registers at FF: tree
       database; routed
     - -10.7 to +12.9 ps; -10.5 to +7.4 ps
     - -8.1 to +1.7 ps (the list buffer, 0.1 ps over); -8.0 to +1.5 ps
     - -11 to +1.6 ps
   * - write ports' register spread at FF: feature, list
     - 28.9, 32.0 ps
     - 10.7, 13.8 ps
     - <= 11.7 ps (list port missed)
   * - hold buffers: memory inputs, functional, scan inputs (all)
     - 1,442, 742, 449 (2,646)
     - 1,214, 577, 340 (2,141)
     - <= 1,287, 569, 409 (2,278); functional missed by 8
   * - full load at TT; idle at TT, SS
     - 16.822 mW; 0.881 mW (5.2%), 7.2%
     - 16.763 mW; 0.848 mW (5.1%), 7.0%
     - <= 16.94 mW; 8%, 12%
   * - clock tree above the gates, at full load and idle; below them
     - 64 cells, 0.390 mW; 657 cells, 3.703 mW
     - 77 cells, 0.424 mW; 664 cells, 3.668 mW
     - counted
   * - setup at SS; hold at SS, TT, FF
     - +47.1 ps; +27.7, +14.3, +8.9 ps
     - +39.8 ps; +27.2, +16.2, +10.3 ps
     - >= 0
   * - port skew at SS; the sign-off's clock skew
     - 13.4 ps; 37.4 ps
     - 8.4 ps; 23.2 ps
     -
   * - cells, cell area; SLVT share
     - 51,833, 7,806.4 um2; 3.2%
     - 51,366, 7,766.5 um2; 2.8%
     - SLVT <= 32%
   * - static drop, worst rail; list buffer
     - 1.08%; 0.65%
     - 1.25%; 0.65%
     - <= 2%
   * - spares: worst distance, bank row (none used)
     - 23.9 um, 42.5 um
     - 23.9 um, 42.5 um
     - 28.9 um, 49.9 um

The change against release 2.1 by class (``make compact-tree-power``) is
+0.034 mW for the tree above the gates at full load and idle, with 77 cells
against 64 (17 put in by the steps above, 4 fewer from the builder). It is
-0.035 mW for the tree below the gates, -0.066 mW at full load and -0.071 mW at
idle for the hold buffers, and -0.012 mW for the registers and +0.020 mW for
the rest at full load.

The release leaves these findings as they stand:

- Before release 2.2 the README and run r026 set the compact tree's 45.0 ps of
  skew against release 1.4's sign-off clock skew (22.9 ps). Release 2.2
  measures both footprints by the project's clock report on the tree step's
  database at SS, which gives 45.0 ps for release 2.1 against 33.3 ps for
  release 2.0 (run m003). Run r026's own figures of 13.5 ps for bank 5 and
  32.6 and 11.7 ps for the write ports were read on another view and are not
  reproduced by the branch report (``make compact-clock-branches``), which
  gives 12.9 ps and 28.9 / 32.0 ps for release 2.1 and 6.9 / 12.0 ps for
  release 2.0.
- Banks 0 to 3 of release 2.1 took 169 more memory-input hold buffers than
  release 2.0's, with offsets and shared clock paths within a few ps of r024's.
  Their cause was not found (run m003). In release 2.2 every bank takes 124 to
  144.
- The router's evening of the standing tree leaves its own skew figure as it
  is (47.0 ps). It is kept for the 18 functional and 27 memory-input hold
  buffers that it took off in a trial (t23 against t24 of run r027), and why
  it has that effect was not traced.
- The compact full load at TT, 16.763 mW, is 0.18 mW under its bound. Any
  tighter skew limit on the builder gave a deeper tree 0.1 to 0.4 mW over it
  (run r027).

Three targets of run r027 are missed and stay open: the list port's register
spread at FF (13.8 ps against 11.7 ps), the functional hold buffers (577
against 569) and the list buffer's clock pin, which reads +1.7 ps from its
write-data registers at FF on the tree database, 0.1 ps over the +1.6 ps
bound.

Release 2.1
-----------

Release 2.1 is commit b381d8b, and its layout is both footprints (``final
compact-final``). It adds the compact footprint for the NPU's cost-down SoC,
which carries release 2.0's RTL on a die of 190.512 x 120.960 um (23,044.3
um2, 13% under 26,482 um2). The compact footprint has its own synthesis at
943 ps, flow configuration (``flow/compact/config.mk``) and build folder
(``make compact-final``). SoC and footprint are paired in Integration, section
Footprints.

The first floorplan, the standard row behind a 5.9 um west strip, left two
global-route edges over capacity at bank 1's pin edge (run r025). The row now
stands one row pair above the middle, clear of the list buffer on the core's
south edge, every west and east pin stands beside a band, and no bank's pin
edge falls just past the router's cell boundary (run r026). The compact
floorplan took two changes in one run, the raised row and the west pins beside
the bands, and which of them removed the global-route overflow was not
separated (run r025).

The layout gave SIGNOFF PASS against level ``gmp-compact`` with ``--record``
(run s037) and with ``--release`` (run s038). The standard footprint is
unchanged. ``make final`` rebuilds run r024's DEF byte for byte, so ``gmp`` and
``gmp-fast`` keep their sign-off, and its LEF and SDC views equal release
1.5's (run v005). ``make signoff`` from a clean checkout rebuilt both layouts
byte for byte and gave SIGNOFF PASS on all three levels (run s039).

Under ``-j 4``, ``make ci`` at the release commit b381d8b can start the
floorplan check's failing cases before placement ends. Commit ee70a4d makes
them wait for the placed design, and CI passed from there on.

.. image:: images/layout_compact.png

The compact footprint with its 32 spare modules (``make compact-picture``).

.. list-table::
   :header-rows: 1

   * - Figure, 943 ps
     - Release 2.0, standard footprint (r024, s032)
     - Release 2.1, compact footprint (r026, s037)
   * - die
     - 204.336 x 129.600 um (26,482 um2)
     - 190.512 x 120.960 um (23,044.3 um2)
   * - setup at SS; hold at SS, TT, FF
     - +136.4 ps; +32.3, +19.7, +14.2 ps
     - +47.1 ps; +27.7, +14.3, +8.9 ps
   * - synthesis; cells, cell area
     - at 833 ps; 52,815, 7,963.2 um2
     - at 943 ps (44,907 cells); 51,833, 7,806.4 um2
   * - full load at TT; idle at TT, SS
     - 17.099 mW; 5.1%, 7.8%
     - 16.822 mW; 5.2%, 7.2%
   * - SLVT share
     - 5.5%
     - 3.2%
   * - hold buffers: scan inputs, memory inputs, functional and mixed
     - 409, 1,255, 569 (2,233)
     - 449, 1,442, 755 (2,646)
   * - static drop, worst rail; list buffer
     - 1.10% (3 / 2 mW memories, estimate)
     - 1.08%; 0.65% (estimates)
   * - global-route overflow before detailed routing
     - 3 tracks, none short
     - 0
   * - spare modules; worst distance, bank row
     - 52; 19.2 um, 39.8 um (bounds at 833 ps)
     - 32; 23.9 um, 42.5 um (bounds 28.9 and 49.9 um)

The 413 more hold buffers come mostly from bank 5, whose memory clock arrives
12.9 ps after its write-data registers at FF on a clock path that parts from
theirs near the port, and from the write ports, whose input registers stand 22
to 26 ps after the reference of the port delays (run m003). The text at the
release commit gave run r026's figures instead, 13.5 ps for bank 5 and a
spread of 32.6 ps at FF against 11.7 ps for the write ports, which release 2.2
corrected.

The compact tree had 45.0 ps of skew over every ``core_clk`` register at SS
against 33.3 ps on the standard footprint, both by the project's clock report
on the tree step's database with the placement estimate at SS (run m003), and
that accounts for most of the 413 more hold buffers (run r026). The text at the
release commit set the 45.0 ps against 22.9 ps. No tree setting was changed
for the compact footprint in this release, and its full load at TT, 16.822 mW,
was 0.12 mW under its bound of 16.94 mW. Release 2.2 planned the tree.

The release also added these open items, which stay open:

- On the standard footprint banks 5 and 6 stand 2.126 um apart, since each
  bank's position is rounded to the site grid, so their keep-outs overlap by
  0.034 um. The layout is kept as released, and the floorplan check allows
  that pair by name and depth. A trial build with bank 6 one site east passed
  the slack and electrical checks but read +10.0 ps at 833 ps against
  +26.4 ps. The compact footprint has no such overlap.
- On the compact footprint a fix in the bank row lies up to 49.9 um from a
  spare, against 45.5 um on the standard one, and the delay that it may add
  with x1 drivers at SS is 154 ps against about 141 ps. It must land on a path
  with that slack.

Release 2.1 closed release 2.0's open footprint check. Run v005 found release
2.0's LEF and SDC views equal to release 1.5's.

Release 2.0
-----------

Release 2.0 is commit 55635f1, and its layout is ``final``. It adds the 1.2 GHz
grade on release 1.5's footprint and RTL. One layout serves two speed grades,
1.06 GHz (``core_clk`` at 943 ps, level ``gmp``) and 1.2 GHz (833 ps, level
``gmp-fast``), and the grade is a choice of functional SDC. The same GDS gave
SIGNOFF PASS against level ``gmp`` at 943 ps (run s032) and against level
``gmp-fast`` at 833 ps (run s031), each recorded, and ``signoff run
--release`` gave SIGNOFF PASS with 29 checks on each level (runs s033 and
s034). The RTL is release 1.5's, proved equal to it register by register
(``make release-proof-2.0``), so every port behaves as before and the slice
latency is 12.

Retimed at 833 ps, release 1.5's layout failed 180 endpoints, worst -76.8 ps
and -4.5 ns in all (run m002). The failing paths were the requantizer's
products, the 32-bit counts, the scheduler and its address path to the banks,
``out_ready`` into clock-gate enables, and a few port paths. Built against the
fast grade's SDC, synthesis gave the arithmetic, counts and scheduler shorter
carry networks, and every class met (+21.1 ps, run r022). Hold on the memory
inputs is now repaired first with a setup margin of 83 ps, which keeps its
cells off the address nets that the scheduler's late branch shares, and the
spare grid has 13 columns for the shorter bound of a fix at 833 ps (run r024).
Taking ``out_ready`` out of the gate enables gained 3.3 ps more (run r023) but
could not be proved against release 1.5, and is not in the release.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (r021, s026, m002)
     - Release 2.0 (r024, s031, s032)
   * - setup at SS, 833 ps; 943 ps
     - -76.8 ps, 180 endpoints; +33.2 ps
     - +26.4 ps; +136.4 ps
   * - hold at SS, TT, FF, func and shift
     - +22.1, +13.6, +9.2 ps
     - +32.3, +19.7, +14.2 ps
   * - cells; SLVT share
     - 51,155; 3.6%
     - 52,815; 5.5%
   * - hold buffers: scan inputs, memory inputs, functional and mixed
     - 329, 1,466, 442 (2,237)
     - 409, 1,255, 569 (2,233)
   * - full-load standard cells at TT, 943 ps; 833 ps
     - 16.939 mW; 19.170 mW
     - 17.099 mW; 19.350 mW
   * - idle / full load at TT; at SS (943 ps)
     - 4.3%; 6.5%
     - 5.1%; 7.8%
   * - spare modules; worst distance to a module, bank row
     - 32; 26.0 um, 44.2 um
     - 52; 19.2 um, 39.8 um

SLVT rose from 3.6% to 5.5%, chosen by synthesis and repair for 833 ps, and
the SS idle figure at 943 ps from 6.5% to 7.8%, under the specification's 12%
limit.

At the release these items were open:

- The ``out_ready`` change of run r023 is not released. The equivalence
  checker could not relate the registers once their enables moved from the
  clock gate into the data path (undecided after 743 s, and again with a
  3,000 s budget), and its sequential mode from reset was undecided on a
  correct register-moving change as well. The module-by-module sequential
  proof (``make release-proof-2.0-sequential``) needs a module's ports to stay
  as they are, and that change added one. The gate enables from ``out_ready``
  stay, at +28.7 ps, 2.3 ps behind the requantizer. This item is still open.
- ``make footprint-check`` (LEF and SDC views against release 1.5's, rebuilt
  from its commit) was not run for release 2.0. The scripts that place the
  outline, pins, macros and grid are unchanged since release 1.5. Run v005
  closed the item in release 2.1.
- A fix in the bank row lies up to 45.5 um from a spare and may add about
  141 ps with x1 drivers at SS, so it must land on a path with that slack.
  This replaces the 50 um and 151 ps of release 1.3 and is still open.

Release 2.0 closed the thin hold margin at FF, which rose from +9.2 ps to
+14.2 ps. Its list no longer carries the slice-latency probe, the free-clock
registers, the tag-gate mutant, the array reads of the proofs against older
releases, or the power split at TT alone.

Release 1.5
-----------

Release 1.5 is commit df376bf, and its layout is ``final``. It is the next
all-layer base after release 1.4 and carries release 1.4's saturation flag
(``saturated``, bit 14 of ``STATUS``, see Interface, section Registers) in its
RTL, proved equal to release 1.4's patched RTL in strict mode (run e004). It
changes nothing at any port. It is laid out again on the outline, pins, pin
order, macro placement, grid and clock gating of release 1.4, with a fresh
grid of 32 spare modules, none used. Its LEF and both SDC files are equal to
release 1.4's byte for byte (run v004), so the NPU's four instances drop in
unchanged.

Release 1.5 also removes the cause of most of the scan hold buffers. A
measurement before any change (run m001) found that almost every hold buffer
on a scan input sat on a chain link between flip-flops of two clock gates. In
shift every gate is open, and the capture clock of such a link arrived 14.6 ps
after the launch clock on average at FF. The repair's 15 ps margin then took
0.71 buffers a link, against 0.0035 on links within one clock leaf. The stitch
ordered each strip by place alone, so 4,853 of the 10,070 links crossed a
gate. It now orders each chain by clock gate within windows of 128 flip-flops
along its serpentine (see Specification, section Test), which left 530
crossing links for 3.4 mm more scan wire. The scan-input hold buffers fell from
3,421 to 329 against a target of 592 derived before the run (run r021). The
repair margin stays 15 ps.

``make signoff`` from a clean checkout of df376bf rebuilt the layout byte for
byte, passed every own check and ended in SIGNOFF PASS (run s027, 25 min
47 s), and ``signoff run signoff/gmp.toml --release`` ended in SIGNOFF PASS
with 29 checks and nothing open (run s028). The recorded run is s026.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (s023, m001)
     - Release 1.5 (r021)
   * - cells, cell area (um2)
     - 54,922, 8,065.5
     - 51,155, 7,762.2
   * - hold buffers: scan inputs, memory inputs, functional and mixed
     - 3,421, 1,329, 731 (5,481)
     - 329, 1,466, 442 (2,237)
   * - chain links across clock gates; scan wire on the links
     - 4,853; 23.5 mm
     - 530; 26.9 mm
   * - full-load standard cells at TT (mW)
     - 17.163
     - 16.939
   * - of it: scan-input hold buffers, scan-input wire
     - 0.192, 0.177
     - 0.024, 0.188
   * - of it: clock tree above the gates, below the gates
     - 0.561, 3.734
     - 0.384, 3.781
   * - of it: flip-flops, other hold buffers, the rest
     - 8.549, 0.169, 3.769
     - 8.582, 0.138, 3.842
   * - idle / full load at TT; at SS
     - 0.963 mW, 5.6%; 7.9%
     - 0.734 mW, 4.3%; 6.5%
   * - worst hold at FF, both modes; worst scan-input hold at FF in shift (ps)
     - +9.3; +12.6
     - +9.2 (s026); +13.6
   * - setup slack, func at SS (ps)
     - +48.0
     - +33.2 (s026)
   * - SLVT share
     - 3.8%
     - 3.6%
   * - spare cells used; worst distance to an unused spare flip-flop
     - 17; up to 60.3 um in eight raised cells
     - none; 25.1 um, 44.8 um in the bank row

The release 1.4 column's power split is that of release 1.3's layout, which
release 1.4 shares, and release 1.4's flag adds 0.011 mW to release 1.3's
17.152 mW. Full load fell by 0.224 mW. The scan order accounts for the
0.168 mW of removed scan-input buffers less the 0.011 mW of added wire. The
tree builder built the tree above the gates with 53 fewer buffers on the new
placement, 0.177 mW less, which the order did not set. The other hold buffers
took 0.031 mW less, and the tree below the gates, the flip-flops and the rest
0.152 mW more, within the spread between layouts of one RTL.

Setup at 943 ps fell from +48.0 ps to +33.2 ps, on a requantizer multiplier
path as before. The release's own text noted that the scan order adds wire to
flip-flop outputs that also drive functional logic, but the runs do not put
the fall on the scan order. The rolled-in RTL laid out with release 1.3's
serpentine order (run r020) already read +27.8 ps in the flow's report against
release 1.3's +34.1 ps, and the clock-aware order (run r021) read +24.2 ps
there, so most of the fall came with the new placement of the rolled-in RTL.

At the release these items were open:

- Hold is +9.2 ps at FF, at a register's data input, against +9.3 ps in
  releases 1.3 and 1.4. The memory inputs carry 1,466 hold buffers, which the
  50 ps hold of their typical-only view sets. The item is not in release
  2.0's list, where hold at FF is +14.2 ps.
- The power split is measured at TT only. The tree above the gates took
  0.177 mW less than in release 1.3 because the tree builder chose fewer
  buffers on the new placement, not because of the scan order.
- The sign-off command's RTL equivalence check rests on random cycles for
  169 of 31,306 compare points of the requantizer lanes' partial products
  (run s026), which it does not prove. ``make equivalence`` proves the placed
  netlist equal to the RTL through the synthesized netlist.

Release 1.5 closed the cause of release 1.3's extra scan-input hold buffers
(runs m001 and r021). The items of release 1.4's fix left with the fix, since
the flag is in the RTL and the fresh spare grid has none used (25.1 um to a
spare flip-flop at worst, 44.8 um in the bank row). Earlier releases are now
taken from their commits in ``releases.csv`` in place of their tags.

Release 1.4
-----------

Release 1.4 is commit 5b8179f, and its layout is ``eco``, a fix of release
1.3's routed layout in the metal and via layers alone. It adds ``saturated``,
bit 14 of ``STATUS``, which records whether a result byte was clipped to -128
or 127 since the last clear (see Interface, section Registers), and changes
nothing else at any port. At the release commit, ``make eco`` connects 17 of
release 1.3's spare cells in place and routes the 61 touched nets again, with
no cell added, removed, moved or resized (run r019). The sign-off command
counts 64 rerouted nets against a bound of 80 (run s023). ``make signoff``
from a clean checkout of 5b8179f rebuilt release 1.3 and the fix, ran the
project's own checks on both, and ended in SIGNOFF PASS for gmp and gmp-eco
(run s024), and ``signoff run signoff/gmp_eco.toml --release`` ended in
SIGNOFF PASS with 30 checks and nothing open (run s025). The recorded run of
the fix is s023.

The fix's patches of the RTL, model and testbench apply to a copy, so the RTL,
model and testbench at the release are release 1.3's, and ``make final``
builds release 1.3. In cycle 11 the clip conditions of two lanes each are ORed
into four spare flip-flops on the requantizer's gated clock, and the flag, on
the latency monitors' gate, takes their OR in the next cycle. Every tapped net
was found by its function on the routed netlist and budgeted at SS before any
connection (177.9 ps or more left, run r019). The patched RTL with the flag
tied to 0 is proved equal to release 1.3's in strict mode, and the patched RTL
equal to its netlist, which the sign-off command proves equal to the routed
fix (run e003).

The fix uses 17 of 480 spares and 5 of the 32 spare flip-flops, listed in
``eco/used_spares.txt``: the OAI22 and flip-flop of spare_5_2, spare_6_2,
spare_6_3 and spare_7_2, the NAND2 of spare_6_2 and spare_6_3, the NOR2 and
BUFx4 of spare_6_2, the AOI21 and flip-flop of spare_2_3, and two NOR2 and the
AO22 of spare_3_3. M2 to M7 and V1 to V6 change, and M1 gains only via
enclosures inside existing pin metal. No base layer, cell or fill changes
(``make gds-compare``), and the LEF and both SDC files are release 1.3's byte
for byte (run v003), so the NPU takes new metal masks only.

After the fix, the bound to an unused spare flip-flop rises in the grid cells
of the used ones, to 38.8 um in spare_2_3's cell (x 52 to 77 um, y 107 to
127 um), 41.4 um in spare_6_3's (x 152 to 177 um, y 107 to 127 um), 49.6 um in
spare_5_2's and spare_7_2's and 59.8 um in spare_6_2's (x 127 to 202 um, y 85
to 107 um), and 60.3 um in the bank row's columns 5 to 7 (x 127 to 202 um).
Elsewhere the next fix's flip-flop wire stays within the base bound of 29 um,
50 um in the bank row (``make eco-check-spares``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (6da4498, s018)
     - Release 1.4 (s023)
   * - cells, cell area (um2); cells changed by the fix
     - 54,922, 8,065.5
     - 54,922, 8,065.5; none, 64 nets rerouted
   * - setup slack, func at SS (ps)
     - +48.0
     - +48.0
   * - worst hold at SS / TT / FF, both modes (ps)
     - +28.3 / +14.3 / +9.3
     - +28.3 / +14.3 / +9.3
   * - standard cells, full load / idle, TT (mW)
     - 17.152 / 0.963 (5.6%)
     - 17.163 / 0.963 (5.6%)
   * - standard cells, full load / idle, SS, 100 C (mW)
     - 13.900 / 1.095 (7.9%)
     - 13.909 / 1.095 (7.9%)
   * - static drop, worst rail (estimate)
     - 1.06% of 0.7 V (7.45 mV)
     - 1.06% of 0.7 V (7.45 mV)
   * - SLVT share
     - 3.8%
     - 3.8%
   * - clock skew, port skew at SS (ps)
     - 22.4, 9.2
     - 22.9, 9.2
   * - workload cycles per group; repeats; slice latency
     - 48.01; 44.8; 12
     - 48.01; 44.8; 12
   * - mutants caught, all / control
     - 29 / 20, also at ``--release``
     - 29 / 20 on the patched testbench, also at ``--release``; 16 of 16 of
       the fix's own
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
   * - spare cells used; spare flip-flops left
     - none; 32
     - 17; 27

The release added these open items:

- Two of the fix's legs are over the 29 um bound. Lanes 6 and 7 reach
  spare_7_2 over 31.5 and 31.9 um, because only three modules lie within the
  bound of more than one lane. The budget left 177.9 ps, and the routed fix
  219.0 ps or more at the ``clip_q`` flip-flops (run r019).
- The command's ``[frozen]`` except list takes only cells that changed, so the
  fix's used spares are listed in ``eco/used_spares.txt``, which the spare
  check reads, and not in the sign-off configuration (run s021).
- The layer comparison counts M1 and V0 as metal and via layers, takes cells by
  name, master and transformation, and would pass a renamed cell.
- The sign-off command's RTL equivalence check leaves 167 of 31,315 compare
  points to random cycles (run s023). ``make eco-equivalence`` proves the
  patched RTL equal to its synthesized netlist, and the routed fix rests on
  the sign-off command's equivalence check of that netlist (s023), since the
  project's layout job found no relation to the routed netlist's register
  copies within 900 s in modes reset and replace (run e003). ``make
  release-proof-1.4`` proves that the patch changes nothing but the flag (run
  e003).
- The testbench's ``scale_change`` run carries the saturation cases and lasts
  61 us of simulated time against the bench's 100 us watchdog. After a clear
  with groups in flight, bit 14 goes unchecked until the next reset or clear
  with no group waiting, since the model cannot tell on which side of the
  clear a slice's write fell. The probe run (``make eco-probe``, ``make
  saturation-probe`` from release 1.5) checks the flag's next state in every
  cycle. This item is still open.
- The release tags are kept in this repository, and the proof, footprint and
  rebuild targets fail with a message where a tag is missing.

Release 1.5 closed the fix's own items, the first three and the proof of the
routed fix, by carrying the flag in its RTL on a fresh spare grid. It turned
the tag item into the note that the tags are local to this repository and
``releases.csv`` carries the commits, which stays open.

Release 1.3
-----------

Release 1.3 is commit 6da4498, and its layout is ``final``. It is the next
all-layer base of the macro. The ``ACTIVATION`` register and the requantizer's
ReLU select of release 1.2 are in the RTL, model and testbench, and the three
reads that could pass the end of a three-entry array read 0 in the RTL. The
RTL is frozen again at b69b423 and is proved equal to release 1.2's in strict
mode, with the tie applied to release 1.2's copy alone (run e002). The
activation tests joined the main testbench within its twelve runs, so the
sign-off draw is caught there at ``--release`` as well.

The block carries 32 modules of spare cells (480 spares, 64 tie cells) on a
grid over the bands beside the bank row, so that the next fix can be made in
the metal layers alone (see Specification, section Spare cells). The flow laid
the block out again on release 1.2's outline, pins, macro placement, grid and
clock gating (run r018), and the LEF and SDC views are equal byte for byte to
release 1.2's (run v002). ``make check-spares`` holds every flip-flop within
29 um of a spare module and of an unused spare flip-flop (worst 25.5 um), and
within 50 um in the bank row (worst 44.7 um).

``make signoff`` from a clean checkout of 6da4498 rebuilt the block to GDS, ran
the project's own checks and ended in SIGNOFF PASS (run s019), and ``signoff
run signoff/gmp.toml --release`` ended in SIGNOFF PASS with 29 checks and
nothing open (run s020). The layout is run r018, whose figures the recorded
run s018 holds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (04f2fed, s014)
     - Release 1.3 (s018)
   * - cells, of them spare and tie cells; cell area (um2)
     - 52,886, none; 7,878.3
     - 54,922, 544; 8,065.5
   * - setup slack, func at SS (ps)
     - +37.8
     - +48.0
   * - worst hold at SS / TT / FF, both modes (ps)
     - +20.7 / +16.4 / +11.4
     - +28.3 / +14.3 / +9.3
   * - standard cells, full load / idle, TT (mW)
     - 16.908 / 0.944 (5.6%)
     - 17.152 / 0.963 (5.6%)
   * - standard cells, full load / idle, SS, 100 C (mW)
     - 13.681 / 1.056 (7.7%)
     - 13.900 / 1.095 (7.9%)
   * - static drop, worst rail (estimate)
     - 1.05% of 0.7 V (7.37 mV)
     - 1.06% of 0.7 V (7.45 mV)
   * - SLVT share
     - 3.5%
     - 3.8%
   * - clock skew, port skew at SS (ps)
     - 27.6, 12.6
     - 22.4, 9.2
   * - workload cycles per group; repeats; slice latency
     - 48.01; 44.8; 12
     - 48.01; 44.8; 12
   * - mutants caught, all / control, at sign-off and at ``--release``
     - 29 / 20 with the activation testbench, 28 / 20 at release
     - 29 / 20, 29 / 20 at release
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 100% (two points of the unreachable slot 3 excluded)

Power comes from ``make idle-power`` on each layout, and the rest from the
sign-off runs. The layout has 1,090 more hold buffers than release 1.1's,
nearly all on scan inputs, which cost most of the 0.24 mW of full-load power
above release 1.2 (run r018).

The release added these open items:

- The sign-off command's RTL equivalence check rests on 20,000 random cycles
  for the compare points of the requantizer lanes' partial products, which it
  does not prove. They are 163 of 31,300 points in s018, and about 170 in runs
  s014 and s016 of release 1.2. The project's own proofs decide them. ``make
  equivalence`` proves the placed netlist equal to the RTL through the
  synthesized netlist, every compare point included (exit 0 on the layout of
  r018), and ``make release-proof-1.3`` proves release 1.3's RTL equal to
  release 1.2's register by register (run e002).
- The layout carries 1,090 more scan-input hold buffers than release 1.1's,
  with full-load power 0.24 mW above release 1.2 and 0.117 mW under release
  1.0's 17.269 mW. Their cause was not found (run r018). Release 1.5 found and
  removed it.
- A fix in the bank row lies up to 50 um from a spare and may add up to
  151 ps with x1 drivers, so it must land on a path with that slack or drive
  its return wire with the module's buffer.
- Hold is +9.3 ps at FF, at the register port's inputs, against +11.4 ps in
  release 1.2.

Release 1.3 closed the activation mutant that only release 1.2's extra
testbench caught, since the main testbench now catches 29 of 30 and 20 of 20
at ``--release`` as well (run s020). Its RTL reads 0 in the three array reads
itself, and only the proofs against releases 1.0 and 1.2 still read 0 there on
the older release's side.

Release 1.2
-----------

Release 1.2 is commit 04f2fed, and its layout is ``eco``, a functional ECO on
release 1.1's routed layout. It adds the ``ACTIVATION`` register (0x48, bit 0
``relu``), with which every result is max(sat(q + z), z). Release 1.1's RTL,
model, testbench and flow are unchanged at the release, and ``make final``
builds release 1.1. At the release commit the change lives in ``eco/`` as
patches to the RTL, the model and a new activation testbench, which ``make
eco`` applies to a copy under ``build/eco`` and synthesizes with the release's
script, and as the layout stages that it runs on release 1.1's routed
database.

Each stage saves its database. The register search proves release 1.1's
netlist with the copied cones equal to the patched netlist (67 registers, run
x001). Then come the cone copy with the removal of the cells that then drive
nothing, the ``relu`` flip-flop on the control clock gate spliced into the
shortest scan chain, placement of the new cells with every start cell locked,
repair of the new cells alone, incremental routing, fill and the final views.
At the release, release 1.1's DEF was equal byte for byte to that of a clean
checkout of 6292d14 (run x001).

``signoff run signoff/gmp_eco.toml`` on the ECO (run s014) passed every check
but ``record``, which needs the first ``--record`` run, and s015 with
``--record`` ended in SIGNOFF PASS. Its ``[frozen]`` table kept ports, pins,
pin order, outline, placement and clock tree, with the 489 removed cells and
the added flip-flop listed. The project's own checks passed on the ECO layout
(``make eco-own-checks``), and the activation testbench passed its five runs
and caught all 13 mutants of the changed lines (``make eco-relu-bench``,
``make eco-mutants``). ``make eco-picture`` draws the memories, the new cells
and the cells of the worst setup paths through them. ``make signoff`` from a
clean checkout of 04f2fed rebuilt release 1.1 and then the ECO to GDS, ran the
own checks of both and ended in SIGNOFF PASS for gmp and for gmp-eco (run
s016), and ``signoff run signoff/gmp_eco.toml --release`` ended in SIGNOFF PASS
with nothing open (run s017).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (6292d14, s011)
     - Release 1.2 ECO (s014)
   * - cells added, removed, resized, moved; nets rerouted
     - the start layout
     - 496, 489, 0, 0; 1,318
   * - setup slack, func at SS (ps)
     - +37.8
     - +37.8, the same path; +68.9 through the new cells, +231.0 from
       ``relu`` to the lanes (``make eco-picture``)
   * - worst hold at SS / TT / FF, both modes (ps)
     - +20.4 / +16.0 / +11.2
     - +20.7 / +16.4 / +11.4
   * - standard cells, full load / idle, TT (mW)
     - 16.888 / 0.944 (5.6%)
     - 16.908 / 0.944 (5.6%)
   * - standard cells, full load / idle, SS, 100 C (mW)
     - 13.660 / 1.052 (7.7%)
     - 13.681 / 1.056 (7.7%)
   * - static drop, worst rail (estimate)
     - 1.05% of 0.7 V (7.37 mV)
     - 1.05% of 0.7 V (7.37 mV)
   * - cells, cell area (um2), SLVT share
     - 52,879, 7,877.5, 3.4%
     - 52,886, 7,878.3, 3.5%
   * - clock skew, port skew at SS (ps)
     - 23.7, 12.5
     - 27.6, 12.6
   * - workload cycles per group; repeats; slice latency
     - 48.01; 44.8; 12
     - 48.01; 44.8; 12
   * - mutants caught, all / control; coverage
     - 29 of 30, 20 of 20; 100%, 100%
     - 29 of 30, 20 of 20; 100%, 100%

Power comes from ``make idle-power`` on each layout (``make eco-own-checks``
for the ECO), the setup figures through the new cells from the timing session
of ``make eco-picture`` at SS, and the rest from the sign-off runs.

The release added these open items:

- The activation testbench is an extra bench of the ECO's configuration, which
  counts for coverage and mutants but not at ``--release``. Of the sign-off
  draw, one mutant lies on a changed line (``activation_access`` stuck at 0),
  and only that testbench catches it, so at ``--release`` it is a survivor
  beside the list buffer's (28 of 30, run s017). Each changed line has its own
  mutant in ``make eco-mutants``, and all 13 are caught. Release 1.3 closed
  the item.
- Hold is +11.2 ps at FF in release 1.1 and +11.4 ps in release 1.2, at the
  register port's inputs.

Release 1.1
-----------

Release 1.1 is commit 6292d14, and its layout is ``final``. It changes the
clock structure only. Every register of release 1.0 that ran on the free clock
is behind a clock gate that opens for its own load conditions, and each
memory's clock is gated in its wrapper by its chip enable. Standard-cell power
at idle fell from 11.3% to 5.6% of full load. The RTL is frozen again at
commit 81f6fe6, and the layout is that of run r017. ``signoff run
signoff/gmp.toml --record`` on it ended in SIGNOFF PASS (run s011), and the
project's own checks of idle power, SLVT share, scan shift, four-state reset,
slice latency and the clock report passed on the same layout. The RTL of
release 1.1 is proved equal to release 1.0's, register by register with the
clock gates taken as enables (run e001).

``make signoff`` from a clean checkout of 6292d14 rebuilt the block to GDS,
ran the project's own checks and ended in SIGNOFF PASS (run s012), and
``signoff run signoff/gmp.toml --release`` on it ended in SIGNOFF PASS with
nothing open (run s013). After the release, ebc06e0 adapted the test case of
the latency probe's failing run to the gated reorder state, which the CI run
needed. Commit ce28338 makes the flow's own make run one step at a time, since
under ``make ci``'s parallel jobs it had started the floorplan before the
database that it reads was written. The design and the layout are unchanged.
``make final`` after ce28338 rebuilt every stage and gave the routed DEF and
netlist byte for byte (the GDS carries its date), and ``.ci/run`` passed on
ce28338 in a fresh clone with an empty HOME.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (f8b81d8)
     - Release 1.1 (6292d14)
   * - standard cells, full load / idle, TT (mW)
     - 17.275 / 1.960 (11.3%)
     - 16.888 / 0.944 (5.6%)
   * - standard cells, full load / idle, SS, 100 C (mW)
     - 13.928 / 1.833 (13.2%)
     - 13.660 / 1.052 (7.7%)
   * - memories, full load / idle, TT (mW, estimate)
     - 29.924 / 29.686
     - 19.319 / 1.160
   * - setup slack, func at SS (ps)
     - +37.3
     - +37.8
   * - worst hold at SS / TT / FF, both modes (ps)
     - +35.4 / +20.0 / +10.6
     - +20.4 / +16.0 / +11.2
   * - cells, cell area (um2)
     - 54,161, 7,952.3
     - 52,879, 7,877.5
   * - static drop, worst rail (estimate)
     - 1.66% of 0.7 V (11.6 mV)
     - 1.05% of 0.7 V (7.37 mV)
   * - clock gates, ungated flip-flops
     - 39, 608
     - 69, 27

Power comes from the project's idle-power check with the same netlist models
for both releases, and the other figures from runs s007 and s011. Release
1.0's own records give 17.269 mW at full load, from models without
clock-to-output delay.

The release added these open items:

- ``make survivor-proof`` compared the list buffer with the copy that carries
  the surviving mutant (``rtl/gmp_list_buffer.sv:140``, line 126 in release
  1.0) in the equivalence check. They differ at the list buffer's outputs, in
  the cycles after a fetch captures word 0 or word 2, while ``group_valid`` is
  low and the scheduler does not read the list. No mode of the check proved
  the block's ports unchanged, and no test can show the mutant at them (run
  e001). The mutant survives in every later release.
- The proof against release 1.0 (``make release-proof``, run e001) reads 0 for
  three reads past the end of a three-entry array in both releases, which no
  state reaches and which the RTL leaves unknown. With them unknown the check
  found no answer. Release 1.3's RTL reads 0 there itself.
- One control mutant only holds bank 1's tag gate open (``load_hit`` stuck at
  1 in its enable). The mutant check judges it equivalent, and the idle-power
  check shows it with 0.959 against 0.944 mW (``make idle-power-gate-open``,
  run r017). The item is listed up to release 1.5.
- Hold is +11.2 ps at FF, at the register port's inputs.
- The cycle stamp (8 flip-flops) and the bank priority (9) stay on the free
  clock, for the reasons given in Specification, section Idle power. The item
  is listed up to release 1.5.

Release 1.1 closed release 1.0's thin idle margin, since idle power fell to
5.6% of full load at TT (7.7% at SS).

Release 1.0
-----------

Release 1.0 is commit f8b81d8, and its layout is ``final``. It is the first
signed-off layout. The block holds three groups in flight (G = 3, run g002).
The RTL is frozen at commit c2c5bfb, after the throughput review that replaced
the workload of indices drawn with replacement by groups of 32 distinct
neighbors, and the outline is fixed at a die of 204.336 x 129.600 um
(b37ce70).

The layout is that of commit 9582a3d, first signed off in run s007, and the
later commits up to f8b81d8 change the testbench and the documents only.
``make signoff`` from a clean checkout of f8b81d8 rebuilt the block to GDS, ran
the project's own checks and ended in SIGNOFF PASS (run s008), and ``signoff
run signoff/gmp.toml --release`` on it ended in SIGNOFF PASS with nothing open
(run s009). The project's own checks of idle power, SLVT share, scan shift,
four-state reset, slice latency and the clock report passed on the same
layout. Memory timing, memory power and the static drop rest on the kit's
typical-only memory views and the assumed memory power, and are estimates.
There is one level, so flat timing is the level's own.

Each figure comes from run s007 on the layout of 9582a3d, which runs s008 and
s009 rebuilt on release 1.0 with the same figures, except where another run is
named.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run, commit
   * - core_clk setup, func at SS, 5% OCV, 30 ps uncertainty
     - slack >= 0 at 943 ps
     - +37.3 ps
     - s007, 9582a3d
   * - hold, func and shift
     - slack >= 0 at SS, TT and FF
     - +35.4 ps (SS), +20.0 ps (TT), +10.6 ps (FF), the same in both modes
     - s007, 9582a3d
   * - sustained workload at G = 3 (``+test=workload``, 32 distinct neighbors)
     - <= 50 cycles per group
     - 48.01 (sign-off bench); 47.65 to 48.59 over seeds 1 to 3
     - s007, 9582a3d; g002, 006bc1c
   * - groups in flight (``PARAMS``)
     - 3
     - 3
     - s007, 9582a3d
   * - slice latency, every slice (testbench probe and the design's monitors)
     - one fixed value <= 13 cycles
     - 12 in every run (``make latency``)
     - s007, 9582a3d
   * - idle standard-cell power over full load (``make idle-power``)
     - <= 12%
     - 11.4% (1.960 of 17.269 mW)
     - r012 and s007, 9582a3d
   * - SLVT share (``make slvt-share``)
     - <= 32%
     - 2.9% (1,577 of 54,161 cells)
     - s007, 9582a3d
   * - static IR drop per rail, 3 mW a bank, 2 mW for the list buffer
     - <= 2%
     - 1.66% of 0.7 V on VSS (11.6 mV), 1.65% on VDD, estimate
     - s007, 9582a3d
   * - die area
     - <= 28,290.4 um2
     - 26,481.9 um2 (204.336 x 129.600 um)
     - s007, 9582a3d
   * - outline
     - 1.6:1, 52% at RTL freeze
     - core 200.016 x 125.280 um, 51.8% at freeze, 55.3% routed
     - r006, b37ce70; s007
   * - placed cells
     - about 50,000 (ceiling 100,000)
     - 48,245 placed (p007), 54,161 routed
     - p007, b37ce70; s007
   * - layers
     - signals M1 to M7, supply M8 and M9
     - signals M2 to M7, block supply pins on M9
     - s007, 9582a3d
   * - port budgets, skew at port registers
     - limits file
     - pass, core_clk port skew 17.4 ps at SS (limit 47.2)
     - s007, 9582a3d
   * - DRC, LVS, routing
     - no class of error beyond a stock block's
     - DRC and LVS pass, 0 router markers
     - s007, 9582a3d
   * - scan
     - 16 balanced chains
     - 16 chains of 630 or 631 flip-flops, shifted on the final netlist
       (``make scan-sim``)
     - s007, 9582a3d
   * - coverage
     - >= 90% of lines and branches
     - 100% (534 lines) and 100% (156 branches)
     - s007, 9582a3d
   * - mutants
     - >= 85% of 30 drawn, >= 70% of 20 in control logic
     - 29 of 30, 20 of 20
     - s008, f8b81d8 (28 of 30 in s007)

At release 1.1, release 1.0 was rebuilt from f8b81d8 in a clean clone and gave
its layout again cell for cell (run r013). With release 1.1's netlist models
its power reads 17.275 / 1.960 mW (11.3%), the figure in release 1.1's table.

At the release these items were open:

- One mutant survives, ``rtl/gmp_list_buffer.sv:126``. It inverts bit 25 of
  the third word's field in the list buffer's staging register. The register
  then toggles on the other capture edges, and the group's fourth capture edge
  restores the bit before the group is used, so no port can show it. It
  survives in every release.
- The other survivor of s007, ``rtl/gmp_scheduler.sv:86`` (``unique_mask``
  bit 16 stuck at 1), reads one repeated index more in every slice. The
  repeated-index stream fails on it since 2925d56 (32 cycles per group against
  a limit of 25).
- The memories have typical timing views only. Paths through them, the
  memories' power and the static drop are estimates, and the sign-off
  command's power total adds the assumed memory power to the views' own. This
  item stays open in every release.
- Margins are thin in places. Hold is +10.6 ps at FF, at the register port's
  inputs, and idle power is 0.6 points under the specification's limit.
  Release 1.1 closed the idle margin and release 2.0 the hold margin.
- The slice-latency probe reaches inside the design, so it runs in ``make
  latency`` and not in the sign-off command's bench. The item is listed up to
  release 1.5.
- The equivalence check of the sign-off command compares the functional mode
  only, and 169 of 31,281 compare points of its RTL check rest on random
  simulation (the requantizer's partial products). Release 1.1's list no
  longer carries the remark on the functional mode, and from release 1.3 the
  project's own proofs decide the random-simulation points.
