Design review
=============

The architecture was reviewed against the requirements before design work by
working concrete cases through it (DR rows), and read a second time after those
fixes (R2 rows). Architecture changes made later are reviewed the same way (R3
rows). The clock gating of release 1.1 was reviewed as a plan (P rows) and
again as RTL before it was laid out (Q rows). The activation register of
release 1.2 was reviewed as a plan (R rows), and so were the roll-in and the
spare cells of release 1.3 (S rows), the metal-only saturation flag of
release 1.4 (T rows), whose targets stand at release 1.4's commit, and the
roll-in and scan hold buffers of release 1.5 (V rows), the 1.2 GHz
grade of release 2.0 (W rows), the compact footprint of release 2.1
(X rows) and the compact footprint's clock tree of release 2.2 (Y rows). M-1
is the mutant that
survives the testbench. Each row gives a fault that was
shown with a failing case, the fix now in the specification, and the testbench
runs (by their plusargs) or flow runs that cover it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - At G = 4, group 30 of a tile has all 33 indices on bank 0 and needs 264
       cycles, while group 31, the last of the tile, avoids bank 0 and issues
       its final read about 200 cycles earlier. The slot is released, point 0
       of the next tile is written into bank 0, and group 30 reads the new
       tile for its remaining slices without any error being seen.
     - Each tile slot counts its admitted groups whose final read has not been
       granted. The slot is released only when its tile's last group has been
       admitted and the count is zero.
     - ``+test=slot_release``
   * - DR-2
     - serious
     - Groups 0 to 2 each read a single bank, and group 3, which shares reorder
       slot 0 with group 0, is spread over the other banks. Group 3 finds entry
       (0, 0) empty and fills it before group 0. Its slice then leaves as group
       0's, or the buffer deadlocks. After a long ``out_ready`` stall groups n
       and n + 3 both pass the empty test within the 12-cycle pipeline.
     - Each reorder entry keeps a two-bit generation that advances on every
       send. Group n may issue the centroid read of slice k only when entry
       (n mod 3, k) holds floor(n / 3) mod 4. Freedom from deadlock is argued
       over the oldest group not yet completely sent.
     - ``+test=reorder``
   * - DR-3
     - serious
     - The list buffer runs a whole tile ahead. The first group of tile T + 2
       arrives while tiles T and T + 1 fill both slots and the last groups of
       both have arrived. No tile then matches the rule that was to map the
       group to a slot. With one-group tiles, a group maps to a slot that
       still holds an older, fully loaded tile and is computed on it.
     - Tiles are numbered modulo 4 at both ports. A group's tile is the count
       of last-group flags before it and its slot that number mod 2. Each slot
       records its tile number and a loaded bit, and admission requires both
       to match.
     - ``+test=tiles``
   * - DR-4
     - serious
     - ``core_rst_n`` falls 0.3 ns into a cycle in which ``feat_valid`` and a
       registered ``feat_ready`` are high. At the next edge the MLP engine
       counts the word as taken, while the loader resets and drops it.
       ``cfg_ack`` can likewise rise through its synchronizer 5 to 11 ns into a
       core reset.
     - ``feat_ready``, ``list_ready`` and ``out_valid`` are gated by the
       synchronized core reset, and ``cfg_ack`` by the core reset synchronized
       to ``cfg_clk``. The read-data register has no reset. The synchronized
       resets change on clock edges only (R2-1).
     - ``+test=core_reset``, ``+test=cfg_reset``
   * - DR-5
     - serious
     - The reorder buffer is full with ``out_ready`` low when the core domain
       alone is reset. The clock gates of the reorder slots stay closed, their
       valid bits survive the synchronous reset, and a slice of the aborted
       group is the first word sent after the reset.
     - Every clock gate's enable includes the synchronized reset of its
       domain.
     - ``+test=core_reset``, ``+test=reorder`` (its long output stall)
   * - DR-6
     - serious
     - Counted from the grant, the pipeline took 13 cycles instead of 12. The
       latency monitors would then disagree with the specification, and the
       spare cycle would make 14, over the limit.
     - The latency is counted from the grant of the centroid read, and the
       subtraction shares a stage with the selection of the finishing tree,
       which gives 12. The spare cycle may be spent only on a placed-timing fix before RTL
       freeze.
     - the latency monitors, checked in every run, the goal
       ``bench_max_slice_latency`` of at most 13, and ``make latency``, whose
       probe compares every slice's grant and reorder write with 12 in every
       run (``make latency-fails`` shows it failing on a write one cycle late)
   * - DR-7
     - minor
     - The cell-area sum came to 7,420 um2, not the 7,700 um2 stated, and
       about 6,000 hold buffers for the SRAM inputs and scan shift were
       missing. Choosing G by placed count can then move G to 3 and the
       throughput target to 50 cycles per group.
     - The sum is corrected and includes the hold buffers. G is chosen from
       the trial placement's cell count, and the sustained workload must meet
       the target for that G.
     - trial synthesis and placement counts in ``runs/``, and the figure of
       ``+test=workload``
   * - DR-8
     - minor
     - At G = 5, group h + 4 shares a reorder slot with group h + 1 and waits
       until the head group h has been sent, so trees beyond four add little
       throughput.
     - Stated in the specification. G is judged by the cycles-per-group
       figure as well as by the cell count.
     - trial synthesis and placement counts in ``runs/``, and the figure of
       ``+test=workload``
   * - DR-9
     - minor
     - The first data of slice k + 1 reaches the running-maximum stage in the
       same cycle in which the finishing stage reads slice k, with no slack.
     - The running maximum loads, rather than merges, on the first data of a
       slice.
     - ``+test=workload``, ``+test=backpressure +seed=1``
   * - R2-1
     - serious
     - The reset synchronizers asserted their outputs asynchronously, so
       ``feat_ready`` and ``cfg_ack``, which they gate, could change between
       clock edges and reach the partner's registers at a time that no clock
       edge launched.
     - Every internal reset is asserted and released on clock edges through
       its two-flop synchronizer, so each port is gated by a reset that
       changes only on the port's own clock.
     - ``+test=cfg_reset``, ``+test=both_resets``
   * - R2-2
     - serious
     - ``enable`` and ``idle`` had no definition. Between layers a scale-table
       write could land while slices of the earlier layer were still being
       requantized, so one group could be requantized with two sets of scales.
     - ``enable`` controls admission only, and ``idle`` means that every
       admitted group has been sent. A scale-table write is refused unless
       ``enable`` is 0 and ``idle`` is 1.
     - ``+test=registers``, ``+test=scale_change``
   * - R3-1
     - serious
     - With every neighbor index read as often as it occurs and the oldest
       slot first on every bank, ``+test=workload`` measured 48.2 to 50.0
       cycles per group at G = 4 (52.2 to 53.4 at G = 3), against 44 and 50.
       A cycle model of the scheduler showed that most idle bank cycles fall
       where every slot's remaining reads of its slice lie on other banks, and
       that other grant orders, an earlier start of the next slice or a larger
       reorder buffer recover less than two cycles.
     - Repeated neighbor indices of a group are read once, found by a 16-cycle
       scan of the staged group before admission. The slot with the fewest
       pending reads comes first on a bank, and the oldest reading slot once
       eight or fewer remain. A finish candidate whose centroid bank is loaded
       in that cycle is passed over. G = 4 then measured 41.5 to 42.5 on the
       workload of that time.
     - ``+test=workload``
   * - R3-1a
     - serious
     - The figure of 41.5 to 42.5 rested on a workload whose indices repeat,
       and repeats are read once. With 32 distinct neighbors per group, as
       the requirements' 33 reads per slice assume, G = 4 measures 45.0 to
       45.9 cycles per group against its target of 44.
     - The workload gives every group 32 distinct neighbors, and the
       repeated-index stream is a run of its own whose figure is not judged.
       G is 3, which measures 47.65 to 48.59 against its target of 50 and
       places nearest 50,000 cells. The scheduler is unchanged.
     - ``+test=workload``, ``+test=repeats``, run g002
   * - R3-2
     - minor
     - The planned grid joined the M6 straps directly to the M8 and M9 mesh,
       but M6 and M8 both run east to west in the kit, so no via between them
       can be placed along a strap and the M6 straps were left without a path
       to the block pins.
     - M7 straps at a 10.8 um pitch join M6 to M8. A first pitch of 21.6 um
       left 3.12% of static drop under the list buffer (run s001).
     - the sign-off grid and drop checks of ``make signoff`` (runs s001, r003)
   * - P-1
     - serious
     - The scheduler's ungated registers are not only admission and tile-slot
       state. The repeat scan, bank priority, registered grants and cycle
       stamp load in every cycle. Gated by tile events alone, the scan never
       finishes after reset and the workload hangs, a held grant reads its
       bank again, the stamp stops so that LATENCY reads below 12, and a
       slot's group count misses the decrement of its final read.
     - Each register's enable comes from its own load conditions. The scan
       has a gate of its own, the pending counts, grants and conflict flag a
       busy gate, and admission, tile slots and the in-flight count a gate
       that opens on every event that loads them, the final read and a group
       sent included. The cycle stamp and the bank priority keep the free
       clock (Q-1, Q-3).
     - the equivalence check against release 1.0 (run e001); ``+test=workload``,
       ``+test=slot_release``, ``+test=registers``, ``+test=tiles``
   * - P-2
     - serious
     - Most of the register file's ungated flip-flops are the GROUPS, TILES
       and CONFLICTS counts and the LATENCY minimum and maximum. Gated by
       register writes, LATENCY reads 0xFF and 0x00 after a clear and GROUPS
       reads 0.
     - Each count has a gate of its own, open on its event or a clear.
     - run e001; ``+test=registers``
   * - P-3
     - serious
     - The reorder buffer's held output word is also taken by ``out_ready``
       with no move. Gated by write and send events, the word is accepted at
       an edge with neither, the held flag stays set and the word is sent
       again until the next write.
     - The reorder state's enable is a slice result, a move or a held word
       taken by ``out_ready``.
     - run e001; ``+test=backpressure``, ``+test=reorder``
   * - P-4
     - minor
     - With the memory clocks gated, the memories' timing views charge
       nothing at idle, since they carry clock-pin energy only and no standby
       figure, so a target on idle power with the memories could not fail.
     - The memories' power is reported before and after as an estimate,
       with no target. The standard-cell target stays.
     - the idle power check on the release layout (run s010)
   * - Q-1
     - minor
     - In a four-state simulation the admission order register, which has no
       reset, is unknown until every pair of slots has been admitted. The
       busy gate compared the bank priority with its idle value, which
       follows that register, so its enable was unknown after reset and a
       netlist run lost its grants.
     - The bank priority keeps the free clock and the busy enable no longer
       depends on it.
     - ``make idle-power`` and ``make views-check`` on the final netlist
       (run r014)
   * - Q-2
     - minor
     - The clock tree hook still took memory clock pins off the root nets,
       but with the gates in the wrappers no memory pin is on a root net, so
       the step did nothing and nothing noticed.
     - The step is removed, and the hook stops if a memory clock pin is ever
       on a root net.
     - run r015
   * - Q-3
     - minor
     - The plan named the cycle stamp among the registers gated by a busy
       term. The stamp advances in every cycle, so any gate changes its
       value. Gated by the busy term, LATENCY read a minimum of 2 against 12,
       because a slot is freed about two cycles after its final grant while
       the slice still needs about ten cycles to reach the reorder buffer.
     - The stamp keeps the free clock. The specification states why, with
       the set of registers that stay ungated.
     - ``+test=registers``, ``make latency``
   * - Q-4
     - minor
     - A gated clock at a memory's clock pin cannot be compared with release
       1.0's free clock as an enable, because the memory is a box to the
       equivalence check, so the memory gates could not be proved by
       comparing the designs directly.
     - Each memory type is proved once against its own model, with a gated
       clock equal to a free clock and a chip enable combined with the
       gate's enable, and the design is compared with that form in place.
     - run e001
   * - M-1
     - minor
     - The drawn mutant that inverts bit 25 of the list buffer's word 2 field
       (``rtl/gmp_list_buffer.sv:140``) passes every testbench run. The
       staging register then holds the wrong bit in the cycles after a fetch
       captures word 0 or word 2, while ``group_valid`` is low, and the fourth
       capture edge restores it before the group is offered.
     - None. The equivalence check shows the list buffer's outputs differ
       only while ``group_valid`` is low; it found no proof that the block's
       ports are unchanged, and no port can show the mutant to a test.
     - ``make survivor-proof`` (run e001); the mutant check of runs s011 to
       s013
   * - R-1
     - serious
     - ``relu`` was planned as bit 2 of ``CONTROL``, a reserved bit that
       release 1.1 software may set. The locked testbench's registers run
       writes ``CONTROL`` = 0xFFFF_FFFD with ``enable`` 0 and ``idle`` 1, so
       ``relu`` would load 1, the read back would give 0x5 for 0x1, and every
       later result with a negative q would come out as z. A write with bit 2
       set while groups are in flight would also set ``refused``.
     - ``relu`` is bit 0 of a register of its own, ``ACTIVATION`` at 0x48,
       which the locked testbench never writes (its unused addresses are
       0x47, 0x6C, 0x91, 0xB6 and 0xDB). ``CONTROL`` is unchanged.
     - the testbench's twelve runs on the ECO's RTL and netlists (run s014),
       FIGURE lines equal to release 1.1's; from release 1.3 ``+test=registers``
       reads ``ACTIVATION`` back, with its reserved bits and the unused
       addresses beside it
   * - R-2
     - minor
     - With ``relu`` in ``CONTROL``, a ``clear`` in the same word as a
       refused ``relu`` change would lose the refusal to the clear, and the
       layer change "write ``CONTROL`` = 0" would set ``refused`` in every
       ReLU layer.
     - Removed by R-1. ``ACTIVATION`` follows the rule of ``SCALE``: taken
       only with ``enable`` 0 and ``idle`` 1, otherwise dropped with
       ``refused`` set. The interface's table of requests that meet has the
       rows.
     - ``+test=registers`` (writes refused in flight), ``+test=scale_change``
       (``relu`` changed between layers) and ``+test=core_reset``
       (``ACTIVATION`` reset), in the main testbench from release 1.3; in
       release 1.2 the activation testbench (run s014)
   * - R-3
     - minor
     - A mutant that drops ``enable`` from the load condition (a load on
       ``idle`` alone) passes the planned tests, since none writes with
       ``enable`` 1 and ``idle`` 1, the state between frames.
     - The activation testbench writes with ``enable`` 1 and ``idle`` 1
       before, between and after frames, and each write must be refused,
       leave ``relu`` unchanged and set ``refused``.
     - ``+test=registers``, which writes with ``enable`` 1 and ``idle`` 1
       before and after a frame; the mutant
       ``tests/cases/activation_mutants/write_ignores_enable.patch`` is caught
       (``make activation-mutants``), and at release the sign-off draw's
       mutant on ``activation_access`` is caught by the main testbench
   * - S-1
     - serious
     - About 530 spares, with the clock pins of the spare scan flip-flops tied
       low, stand in the placed database. The placement report's check of
       unclocked register pins lists every spare clock pin and stops CI's flow.
       Past it, the clone selection asks each scan flip-flop for its clock,
       gets an empty list for a spare and stops the clock tree step. With the
       spares present at the scan stitch, the stitch takes them as chain
       members and finds a tie cell where it expects the clock port.
     - Spares are named ``spare_*`` and inserted after the stitch. The
       placement report, the clone selection and the stitch treat a
       ``spare_*`` cell whose inputs are all on its own module's ties as a
       class of their own, and fail on one functional flip-flop left
       unclocked.
     - CI's flow through global placement with the spares present
       (``make ci``); ``make spare-class-fails``, whose placement report,
       clone selection and stitch each stop on a copy with one functional
       flip-flop unclocked
   * - S-2
     - serious
     - The floorplan and scan check requires every scan flip-flop to be
       enabled from ``scan_en`` and to lie on one of the 16 chains. Every
       spare fails the first rule, and the count of chained against all scan
       flip-flops fails the second.
     - The check counts tied ``spare_*`` flip-flops apart. Every other scan
       flip-flop must still be on a chain and on ``scan_en``, and every spare
       must have each input on its own module's tie nets.
     - ``make check-floorplan`` with the spares (32 spare flip-flops counted
       apart); ``make spare-class-fails``, in which the check fails on a
       functional flip-flop taken off its chain and on a spare input moved to
       another module's tie
   * - S-3
     - minor
     - The planned spare check fails on any connected spare, so it would fail
       the first metal fix, which connects spares by design.
     - The check reads the spares that a fix uses from the ``except`` list of
       that fix's ``[frozen]`` table, holds only the others to the tie and
       open rules, and fails on a connected spare that is not listed.
     - ``make check-spares-fails``: it fails on a layout without two modules
       and on one with a connected spare that is not listed, and passes on
       the same layout with the spare listed in
       ``tests/cases/spare_used.toml``
   * - S-4
     - minor
     - With the three out-of-range reads removed from ``rtl/``, the tie patch
       of the release 1.1 proof no longer applies, so the targets behind run
       e001 stop.
     - Those targets take both releases' RTL from their tags. The proof of
       release 1.3 against release 1.2 applies the tie to the release 1.2
       copy alone.
     - ``make release-proof`` and ``make release-proof-fails`` from the tags
       with the figures of e001; ``make release-proof-1.3`` and its failing
       case (run e002)
   * - T-1
     - serious
     - The set path was planned as one cycle from each lane's overflow in
       cycle 11 through a ``relu`` qualifier, a three-level OR over eight
       lanes and a valid gate to the flag, about 122 ps after the latest
       signal of the stage, and a tap loads a net that can no longer be
       resized.
     - The OR of two lanes' qualified clip conditions is registered in cycle
       11 in one of four spare flip-flops on ``pipe_clk``, so a tap adds one
       gate (an OAI22) and one leg, and the flag takes their OR in the next
       cycle. Before any connection, ``make eco-budget`` reads every tapped
       net's slack at SS and budgets the first half, and fails on a tap
       without slack. Only three modules lie within 29 um of more than one
       lane, so the pairing keeps the longest leg to 31.9 um, over the bound,
       within the budget.
     - ``make eco-budget``: every tap within its slack, 177.9 ps or more at
       the new flip-flops (table in run r019); the routed fix's timing at SS:
       setup +48.0 ps as release 1.3 (run s022), 219.0 ps or more at the
       ``clip_q`` flip-flops (``make eco-slack``)
   * - T-2
     - serious
     - The spare check holds every flip-flop within 29 um of an unused spare
       flip-flop, which fails beside each flip-flop that the first fix uses.
     - The check derives the bound again for the grid without the used
       flip-flops, cell by cell, and holds the unused spares to the tie and
       open rules. The command's ``except`` list takes no unchanged cell, so
       the fix lists its spares in ``eco/used_spares.txt``, which the check
       reads.
     - ``make eco-check-spares`` on the fix's layout (eight cells raised, no
       flip-flop over) and ``make eco-check-spares-fails`` with
       ``spare_7_2_flop`` left off the list; ``make check-spare-flops-fails``
       in CI; regions in the README
   * - T-3
     - serious
     - A pipeline flip-flop chosen during layout would have no counterpart in
       the patched RTL, so a clear meeting a clipped slice would end 0 in the
       RTL and 1 a cycle later in the layout.
     - The four ``clip_q`` registers and their lane pairs are in the patched
       RTL and model, and the flag's cycle is stated: it rises at the edge
       that ends the cycle in which the slice is written into the reorder
       buffer, and a clear in that cycle wins.
     - ``make eco-equivalence`` (patched RTL against its netlist, run e003)
       and the sign-off's equiv check of that netlist against the routed fix
       (run s022); ``make eco-probe``, which saw 8 clears meet a clipped
       slice's write; the mutant ``clear_not_winning`` is caught by the probe
       (``make eco-mutants``)
   * - T-4
     - serious
     - A flag on a free-running leaf of ``core_clk`` would sit above the
       gates, so in shift at FF the hold check to its chain successor would
       lose the gated subtree's delay, where the worst hold is +9.3 ps.
     - The flag takes the net of the latency monitors' gate and the
       ``clip_q`` flip-flops the nearest ``pipe_clk`` leaves. Each is
       spliced after a chain member on its own clock leaf where one is free.
     - the fix's sign-off hold in func and shift at FF, +9.3 ps as release
       1.3 (run s022); ``make eco-slack``: 28.0 ps or more at the scan inputs
       of the new flip-flops at FF; ``make eco-scan-sim`` through all 16
       chains and its failing case
   * - V-1
     - serious
     - The plan set full load below release 1.2's 16.908 mW on the claim that
       release 1.3's 1,090 extra hold buffers carry most of its 0.24 mW rise.
       598 of them sit before scale-table registers that the workload loads
       before its full-load window, and release 1.3 also has a new tree and
       544 spares and ties, so the count could be met with power still above
       16.908 mW.
     - The first run measures full-load power by class on release 1.2's and
       1.3's layouts, and the target is below release 1.4's 17.163 mW with
       the reduction attributed by class.
     - run m001 (``make power-classes-releases``): of the 0.244 mW rise the
       hold buffers carry 0.060 mW and the tree below the gates 0.114 mW;
       run r021 (``make power-classes``): 16.939 mW, 0.168 mW less in
       scan-input buffers, 0.011 mW more in scan wire, and the tree's share
       given by class
   * - V-2
     - serious
     - Setting the repair margin from the flow's worst hold against the
       sign-off's at FF compares +9.0 ps with +9.3 ps and gives a margin near
       0 ps, while the 15 ps covers up to 30 ps lost on a chain's first hold
       path after global routing, and the memory inputs would lose their
       guard.
     - A changed margin is derived per scan input from the repair step's
       slack against the sign-off slack at FF and applied to scan inputs
       alone; memory and functional endpoints keep 15 ps.
     - run m001: the repair steps read the scan inputs within 3.8 ps (after
       the tree) and 4.2 ps (after global routing) of sign-off at the 99th
       percentile; the order met the target alone, so the margin stays 15 ps
       everywhere; worst scan-input hold at FF 12.63 ps in release 1.3 and
       13.59 ps in r021; sign-off hold in s026
   * - V-3
     - serious
     - A reorder after the tree leaves the chain report stale, the scan
       simulation still passes, the chain-end rule exists only in the stitch,
       the register copies keep their old scan inputs, and no check runs on
       the final chains.
     - The clock-aware stitch is taken, so the chain-end, latch and spare
       rules and CI's checks apply to it. A chain check of the final layout
       joins the own checks with its failing cases.
     - ``make check-chains`` on r021 and ``make check-chains-fails`` (two
       neighbours swapped; a chain ending on a first synchronizer stage);
       ``make scan-sim`` on the routed netlist, 16 chains
   * - V-4
     - serious
     - A BUFx2-class hold buffer costs about ten times a micron of wire, so a
       gate-first order that doubles the scan wire adds the power of about
       2,400 buffers.
     - Each order is priced with its wire and the added wire is bounded
       before the run.
     - run m001: grouping whole strips would add 12.6 mm, windows of 128
       flip-flops add 7.4 mm on release 1.3's places and give the least
       buffers and wire together; measured 0.633 fJ a buffer transition and
       0.043 fJ/um, so one buffer weighs about 15 um; r021: 26.9 mm of scan
       wire on the links against 23.5 mm, 0.011 mW
   * - V-5
     - minor
     - The 2,400 target is the specification's rate on the planned 9,500
       flip-flops, priced on an HB cell that the flow never uses; on 10,070
       links the rate gives 2,518, and every layout had at least 4,391 hold
       buffers.
     - The estimate is restated on 10,070 links with the repair's actual cell,
       and the release target is derived from the measurement before any fix
       run, at most 2,518.
     - the specification's Hold buffers section (BUFx2, 2,518 for scan);
       run m001: target 592; run r021: 329 scan-input hold buffers
   * - W-1
     - serious
     - The spare grid allows a fix a tenth of the SS period, 94 ps at 943 ps,
       which gives the 29 um bound. One layout serves both grades, so the next
       metal fix must close at 833 ps, where a tenth is 83.3 ps; release 1.5
       measured 25.97 um to a module.
     - The bounds are derived again at 833 ps from the measured gate and leg
       delays (24.5 um, 45.5 um in the bank row), and the grid has 13 columns
       by 4 rows, 52 modules. A buffered return leg was measured slower, since
       the BUFx4 alone takes 37.8 ps at SS.
     - ``make spare-wire``; ``make check-spares`` on r024 (19.2 um and
       19.3 um, 39.8 um and 39.5 um in the bank row, none used) and
       ``make check-spares-fails``; the specification's Grid pitch section
   * - W-2
     - serious
     - A fix that moves registers is judged only by the locked bench; a split
       32-bit count read without its pending carry returns 0 instead of
       0x10000 for a cycle, beyond the bench's reach.
     - Release 2.0 moves no register and changes no RTL. Its RTL is proved
       equal to release 1.5's register by register. The one register-preserving
       change tried (``out_ready`` out of the gate enables) could not be
       proved and was left out.
     - ``make release-proof-2.0`` (EQUIVALENT, strict) and
       ``make release-proof-2.0-fails`` (differs at ``cfg_ack``); run r023
       for the change left out
   * - W-3
     - serious
     - Placed timing has ideal clocks and no hold repair, so the ``out_ready``
       gate paths and the hold cells on the address nets do not show there.
     - Ideas are judged at global route, after the tree and hold repair,
       against the fast SDC, and detailed routing starts at setup of at
       least 0 there.
     - global-route setup at 833 ps in runs r022 (+10.7 ps), r023 (+14.1 ps
       before its repair) and r024 (+15.5 ps)
   * - W-4
     - serious
     - The 12% idle limit includes leakage at 100 C. An SLVT cell leaks 6.4
       times its LVT version and 44 times its RVT version at SS, so SLVT
       swaps can break it at SS while TT reads about 5%.
     - Idle is held to 12% at SS and 8% at TT at both clocks, checked by
       ``make idle-power``; swaps are budgeted against the SS figure at
       1.06 GHz, and the cells of each Vt are given by path class.
     - run m002 (budget: 0.75 mW of added leakage); ``make power-grades`` and
       ``make vt-classes`` on r024: 7.8% at SS at 943 ps, 5.5% SLVT
   * - W-5
     - minor
     - The class counts of the retiming were off by three address endpoints
       and one list buffer register.
     - Counts corrected.
     - run m002 (``make setup-classes``)
   * - W-6
     - minor
     - A limit of 2,518 hold buffers in all reused the scan-only rate, while
       release 1.5 has 2,237 in all, and moving memory hold onto the short
       branches can raise the count.
     - Scan-input hold buffers at most 592, and all hold buffers by class
       against 2,237 with the growth attributed.
     - ``make hold-census`` on r024: 409 on scan inputs, 2,233 in all, by
       class in the run record
   * - W-7
     - minor
     - The power check ran the workload at 0.943 ns with the standard SDC, so
       a full-load figure at 1.2 GHz read about 13% low.
     - The workload runs at each grade's period with that grade's SDC, with
       full load at most 21.09 mW at 1.2 GHz and 18.63 mW at 1.06 GHz.
     - ``make power-grades``, ``make idle-power-period-fails`` and
       ``make idle-power-full-fails``; r024: 19.350 mW and 17.099 mW
   * - W-8
     - minor
     - The sign-off command takes --record and --release in separate runs,
       and SLVT cannot be held to named paths while the flow chooses it.
     - Two runs for each level; SLVT budgeted by the SS idle figure and
       reported by path class; the specification's pipeline table stands.
     - runs s031 to s034; ``make vt-classes``
   * - X-1
     - serious
     - The list buffer stood at the core's x plus the west strip plus
       0.648 um, so that two pairs of M5 straps cross its supply stripes. With
       the strip at 5.9 um it would land at 8.694 um and take only the pair at
       13.26 um, the case of run r003, where one pair gave 2.23%.
     - The list buffer stands at the core's x plus 8.64 um on both footprints,
       whatever the strip, and its own drop is reported.
     - r026 and s036: list buffer 0.65% on VDD, 0.64% on VSS
       (``make compact-macro-drop``); the standard footprint's DEF is
       unchanged (run v005)
   * - X-2
     - serious
     - The 16.94 mW full-load cap comes from release 1.5's netlist,
       synthesized and repaired at 943 ps, while the only synthesis read the
       833 ps SDC. That netlist reads 17.099 mW at 943 ps, 0.16 mW over the
       cap for a reason that is not the outline.
     - The compact footprint has its own synthesis at 943 ps against
       ``gmp_func.sdc`` and its own equivalence check to its placed netlist.
     - ``make compact-synth`` (44,907 cells), ``make compact-equivalence``
       and its failing case; r026: 16.822 mW at TT
   * - X-3
     - minor
     - The standard floorplan cannot be placed in the compact outline: bank 7
       would end at 190.38 um against a core that ends at 188.352 um.
     - The first measurement is the first compact floorplan at global route,
       after the tree and hold repair, with the overflow by band and channel
       and setup at SS; the drop comes from the first routed layout.
     - runs r025 (2 edges over capacity at bank 1's pin edge) and r026 (none,
       +30.8 ps at SS by ``make compact-setup-classes-grt``, drop 1.08%)
   * - X-4
     - minor
     - Under a row at the middle the south band is 35.64 um high, and the list
       buffer with both halos needs 35.76 um. Centred at y = 4.32 um its top is
       0.96 um from bank 0 and the keep-outs overlap, and no check compared
       keep-outs.
     - The list buffer stands on the core's south edge, the row one row pair
       above the middle, and the floorplan check fails where two keep-outs
       meet. The standard footprint's banks 5 and 6, 2.126 um apart from
       rounding to the site grid, overlap by 0.034 um and are allowed by name
       and depth, since that layout is kept as released.
     - ``make check-floorplan-fails`` and ``make compact-check-floorplan-fails``
       (the list buffer raised until its keep-out meets bank 0's)
   * - X-5
     - minor
     - The draft limits held only a ceiling on the die area, and the floorplan
       check read the standard configuration by a fixed path, so a compact die
       at 1.3 to 1, or an outline resized from another netlist, passed both.
     - The outline is locked exactly (area, width, height). The floorplan check
       reads the layout's own configuration and holds the design to its die,
       core, aspect and utilization.
     - ``signoff run`` on ``gmp-compact`` (goals); the failing cases of
       ``make compact-check-floorplan-fails`` (the standard configuration, and
       the compact one at 1.3 to 1)
   * - Y-1
     - serious
     - The draft hold-buffer bounds were release 1.5's, before the memory
       inputs were repaired first: release 2.1's compact layout already had
       1,442 memory-input and 449 scan-input buffers, so both passed with
       bank 5's extra 155 in place. Taking off all the growth that run r026
       puts on the tree leaves 2,278, 41 over the draft total, whose other
       growth had no cause.
     - Bounds by class are release 2.1's less the growth put on the tree:
       memory inputs at most 1,287, functional at most 569, scan inputs at
       most 409, all at most 2,278; the first run states the cause of the rest.
     - run m003 (cause of each class, banks 0 to 3 left open); ``make
       compact-grt-census`` on r027: 1,214, 577 (over, attributed in run
       r027), 340 and 2,141
   * - Y-2
     - serious
     - Meeting memory-input hold by the clock alone needs the memory clock 23
       to 38 ps ahead of its write registers at FF, which takes most or all of
       bank 5's address setup (+45.4 ps at SS at global route in r026), and
       delaying the write registers instead breaks the skew.
     - Each memory's clock is brought into r024's range (-11 to +1.6 ps at FF
       from its write-data registers' mean) with its gate clocked from the
       write gate's net, hold buffers take the remainder, and bank 5's address
       setup stays at least 0.
     - ``make compact-clock-branches`` on r027: -8.1 to -1.6 ps at the banks,
       +1.7 ps at the list buffer; ``make compact-setup-classes-grt``: bank 5's
       address path +51.1 ps; trials t3 and t4 of run r027 (registers moved:
       skew 70.6 and 70.8 ps)
   * - Y-3
     - serious
     - The clock report leaves the memory clock pins out of its every-register
       figure, so a tree can meet it with bank 5 still late; its reference,
       22.9 ps, is release 1.4's sign-off clock skew, and the report on a
       rebuild of r024 gives 33.3 ps.
     - Targets per cause at FF (memory offsets, write-port spread) beside the
       every-register figure against r024 by the same report; each record
       names the script and stage; the README's comparison is corrected.
     - run m003 (r024 33.3 ps, r026 45.0 ps by ``make clock-report`` on the
       tree step's database at SS); r027: 27.7 ps
   * - Y-4
     - serious
     - The draft power bounds were release 2.1's own figures, while recovering
       368 buffers saves about 0.036 mW at full load and one clock buffer above
       the gates costs 5 to 6 uW at full load and at idle.
     - Power bounds stay release 2.1's (16.94 mW, 8% at TT, 12% at SS), with
       the change given by class and each buffer added above the gates counted.
     - ``make compact-tree-power`` (runs m003 and r027); run r027: every tree
       with a tighter skew limit came to 17.02 to 17.35 mW and was dropped
   * - Y-5
     - minor
     - The +8.9 ps worst hold at FF is ``cfg_wdata[0]`` into the register port,
       timed from cfg_clk's own mean arrival; neither tree change moves it.
     - Dropped as a symptom; hold at FF is reported.
     - the sign-off's hold at FF: +10.3 ps on ``cfg_wdata[1]`` into the
       register port in run s041 (release 2.1: +8.9 ps on ``cfg_wdata[0]``)
   * - Y-6
     - minor
     - The write-port hold is checked against the reference that the SDC's
       port delays count from; a tight cluster of port registers that stands
       late still needs buffers.
     - The branch report gives each write port's spread and its offset from
       that reference.
     - ``make compact-clock-branches`` (port groups); r027: feature port
       10.7 ps spread, +5.2 ps; list port 13.8 ps, +15.9 ps (over 11.7 ps,
       open)
