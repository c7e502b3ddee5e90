Specification
=============

The block ``gmp`` groups the points of a 128-point tile around centroids. For
each group it takes the channel-wise maximum of the features of 32 neighbor
points, subtracts the features of the centroid point and requantizes the
difference to INT8. It is one flat hard macro on ASAP7, clocked by ``core_clk``
at 943 ps (1.06 GHz), and the NPU contains four instances of it, one for each
set-abstraction engine. What is seen at the ports and in the registers is
specified in Interface.

Data flow
---------

The MLP engine writes the features of a tile into eight single-port banks on
the west. Neighbor search writes the group lists into the list buffer, also on
the west. The scheduler admits groups from the list buffer and reads their
neighbors and centroid from the banks, one eight-channel slice at a time and at
most one read per bank and cycle. Every read is tagged with the group slot that
issued it and broadcast to the max trees, one tree for each group in flight.
When the last read of a slice has passed its tree, the slice goes through the
requantizer into the reorder buffer, which sends the groups out on the east in
the order in which their lists arrived.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Feature loader
     - ``gmp_feat_loader``
     - feature write port, tile numbering, one bank write per cycle
   * - Feature banks
     - ``gmp_bank`` (8)
     - ``gmp_sram_bank`` with ``fakeram_256x64``, address mux with load
       priority, read register and tag
   * - List buffer
     - ``gmp_list_buffer``
     - ``gmp_sram_list`` with ``fakeregfile_128x64``, 32 groups of four
       words, group fetch into a staging register
   * - Scheduler
     - ``gmp_scheduler``
     - group slots, tile slots, conflict-aware issue, finish arbitration,
       reorder generations, finish token
   * - Max trees
     - ``gmp_max_tree`` (G)
     - tag match, three levels of byte maxima, running maximum, centroid
       slice
   * - Requantizer
     - ``gmp_requant``, ``gmp_requant_lane`` (8)
     - subtraction, multiplication, shift and rounding, offset and
       saturation, activation select
   * - Scale table
     - ``gmp_scale_table``
     - m, s and z of 64 channels in flip-flops
   * - Reorder buffer
     - ``gmp_rob``
     - three group slots of eight slices, group output port
   * - Register port
     - ``gmp_cfg_port``, ``gmp_regs``
     - handshake on ``cfg_clk``, crossing to ``core_clk``, control,
       activation, status and counts
   * - Wrappers
     - ``gmp_clock_gate``, ``gmp_sync``, ``gmp_reset_sync``
     - integrated clock gate, two-flop synchronizer, reset synchronizer

G is ``GROUPS_IN_FLIGHT`` in ``gmp_pkg``. Tree g serves the group held in
scheduler slot g.

Memories and addressing
-----------------------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Size (um)
     - Address
   * - Feature bank b
     - ``fakeram_256x64``, one read/write port
     - 8
     - 16.72 x 42.00
     - {tile slot, point[6:3], slice}
   * - List buffer
     - ``fakeregfile_128x64``, one read and one write port
     - 1
     - 8.36 x 33.60
     - {group entry (5 bits), word (2 bits)}

Point p of a tile is stored in bank p mod 8. Because a tile arrives point by
point, the eight words of one point go to one bank in eight consecutive writes,
and the loader moves on to the next bank with the next point. A load takes its
bank in the cycle after the word is accepted. Because the loader presents the
word in a register stage, the scheduler knows one cycle ahead which bank is
taken and grants no read on it.

The list buffer holds 32 groups. The list port writes one word per cycle, and
the fetch side reads a group's four words into a staging register, from which
the scheduler admits it. The two ports of the macro never contend. A read and a
write of one address in the same cycle return the old word, which cannot happen
for a group that is being fetched.

Tile slots
----------

Each half of the bank address space is a tile slot. Tiles are numbered from 0
after a core reset, modulo 4, and the loader writes tile t into slot t mod 2. A
group's tile is the number of last-group flags seen at the list port before it,
modulo 4, and its slot is that number mod 2.

Each slot keeps three items of state:

- the number of the tile it holds and a loaded bit, both set when word 1023 of
  the tile has been written, and the loaded bit cleared when the slot is
  released,
- a busy bit, set when the first word of a tile is accepted and cleared when
  the slot is released,
- a pending count of admitted groups of its tile that have not yet had their
  final read granted.

A group is admitted only when its slot holds its tile and the loaded bit is
set. Numbering modulo 4 is enough because groups are admitted in list order.
When a group of tile t reaches the head, every group of tile t - 2 has been
admitted. Its slot therefore holds tile t - 2 or tile t and never an older
tile with the same number.

A slot is released when the last group of its tile has been admitted and its
pending count is zero. Only then does the loader accept the first word of the
next tile for that slot. The final read reaches its bank at least two cycles
before that word can, and the old tile is thus never overwritten while a read
of it is outstanding. A released slot keeps its tile number until the next
tile is loaded, and reads as not loaded in ``STATUS``.

Scheduling
----------

Each group slot of the scheduler holds one group's centroid and 32 neighbor
indices, a mask of the neighbors it reads, its current slice, a 32-bit mask of
neighbor reads still pending for that slice, its sequence number and its tile
slot. Age is the order of admission.

A neighbor index that equals an earlier neighbor index of the same group is
not read, because it cannot change the maximum. The scheduler finds these
repeats in the staged group with two comparisons per cycle against all 32
indices, which takes 16 cycles from the cycle in which the group is staged. A
group is admitted when the scan is complete, ``enable`` is set, a group slot is
free and its tile is loaded, at most one group per cycle and in list order.
Every slice of the group starts with the mask of distinct neighbors, so a slice
takes at most 33 reads, and a group whose 32 indices are all different takes
exactly 33.

Every cycle, for each bank that no load takes, the scheduler grants at most one
read:

1. the centroid read chosen by the finish arbitration, if its index maps to
   that bank,
2. otherwise, the pending neighbor read on that bank of the slot that comes
   first in the bank priority, the lowest neighbor position first.

The bank priority is set by the number of pending reads of each slot. The
counts and the priority derived from them are both registered, so the priority
of a cycle reflects the pending masks of two cycles earlier. The oldest slot
that holds a group comes first once at most eight reads of its current slice
are pending. Otherwise the slot with fewer pending reads comes first, and the
older slot on equal counts. Slices that are nearly done thus finish early and
the next slices bring reads to every bank, while the oldest group cannot be
held back in the tail of a slice.

The reads of one group in one cycle all belong to its current slice. A read of
point i of slice k is addressed to bank i mod 8 at {tile slot, i[6:3], k}. The
scheduler registers each bank's grant as the chosen slot and neighbor position,
or as the centroid read, and forms the address from these in the next cycle,
in which it is applied to the SRAM pins.

The centroid read is the last read of a slice. The finish arbitration considers
a group only when its pending mask is empty, which means that all its neighbor
reads of the slice were granted in an earlier cycle, when the reorder entry for
the slice has the generation that the group expects, and when no load takes the
bank of its centroid in that cycle. Among these groups it chooses the oldest. At most one centroid read is granted per cycle, so at most
one slice finishes per cycle. The arbitration uses registered state only, which
keeps it out of the bank grant path. In the cycle after the centroid read of
slice k, slice k + 1 starts with the mask of distinct neighbors. The centroid
read of slice 7 is the group's final read. It frees the group slot and
decrements the pending count of the group's tile slot.

A group slot is free again before its group has been sent. Up to four groups
that have finished reading can therefore wait to be sent while the group slots
hold G further groups, three in the reorder buffer's entries and one whose last
word waits in its output register.

Reorder buffer
~~~~~~~~~~~~~~

The reorder buffer has three group slots of eight slice entries. The group with
sequence number n uses slot n mod 3. Each entry (slot, slice) holds its data, a
valid bit and a two-bit generation. The buffer moves the slices of its head
group in order into the output register, which drives the group output, and
then goes on to the next slot. An entry moves when the output register is empty
or its word is taken in that cycle, and its generation advances when it moves.

Group n may be granted the centroid read of slice k only when entry
(n mod 3, k) has generation floor(n / 3) mod 4, which is the case exactly when
group n - 3 has moved slice k into the output register. An empty entry is not
sufficient, because group n + 3 could then fill the entry before group n. The
groups that share one reorder slot and still expect an entry are at most n,
n + 3 and n + 6 for G up to 6. They expect distinct generations, and two bits
suffice.

The buffer cannot deadlock. Let n be the oldest group not yet completely sent.
Because every older group has sent all its slices, entry (n mod 3, k) has moved
floor(n / 3) times for each k and has the generation that group n expects.
As the oldest group, n wins every finish arbitration that it enters. While n is
unsent, groups n + 1 and n + 2 can finish at most their eight slices each,
group n + 3 only the slices that n has already moved, and every later group
none, because it waits for a slice of a group that is sent after n. A younger
slot can pass n in the bank priority only with fewer pending reads, and its
count rises again only when it starts a new slice, so the younger groups take a
bounded number of reads ahead of n. Once at most eight reads of its slice
remain, n yields only to loads and to centroid reads of other groups, and both
are bounded. The slices of n therefore reach the buffer, and they leave as soon
as ``out_ready`` allows. Group n + 1 is then the oldest.

Back-pressure from the group output reaches the scheduler only through this
rule. Nothing after the grant stalls.

Pipeline and slice latency
--------------------------

Cycle 0 is the cycle in which the scheduler grants a read. The slice latency is
the number of ``core_clk`` cycles from the grant of a slice's centroid read to
the cycle in which the slice is written into the reorder buffer. It is fixed at
12, one below the limit of 13.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 0
     - grant, registered in the scheduler as group slot, neighbor position and
       centroid flag for each bank
   * - 1
     - address formed from the registered grant and applied to the SRAM pins
       (setup 50 ps, estimate)
   * - 2
     - SRAM clock to data (218 ps, estimate) into the read register beside the
       bank
   * - 3
     - broadcast, tag match, maximum of bank pairs
   * - 4
     - second level of maxima
   * - 5
     - third level of maxima
   * - 6
     - running maximum, centroid capture
   * - 7
     - finishing tree selected, scale table read for the slice,
       d = max - centroid (9 bits)
   * - 8
     - partial products of d and the two bytes of m
   * - 9
     - partial products reduced to the 25-bit product
   * - 10
     - arithmetic shift by s, rounding half to even
   * - 11
     - addition of z, saturation to INT8, activation select
   * - 12
     - reorder buffer write

All byte maxima are signed. The running maximum loads rather than merges on the
first data of a slice, because that data reaches cycle 6 in the same cycle in
which cycle 7 reads the finished slice. The requantizer computes
p = d x m (signed, 25 bits), q = p >> s rounded half to even with no rounding
when s = 0, and saturates q + z to the range -128 to 127.

From release 1.2 the requantizer can apply a ReLU, which ``relu`` in the
``ACTIVATION`` register turns on for every channel. With ``relu`` = 1 the
result is max(sat(q + z), z), where sat() is the saturation above. Because z
lies in the range of sat(), this equals z when q is negative and sat(q + z)
otherwise. Each lane therefore selects in cycle 11 between z and the saturated
sum, controlled by ``relu`` and the sign bit of its cycle 10 register. That
register holds q clamped to -256 .. 256, which keeps the sign of q, so the
clamp cannot change the choice. No stage is added, and the slice latency stays
12. The lanes take ``relu`` directly from the register file, not with the
slice. This is safe because a write to ``ACTIVATION`` takes effect only while
no group is in flight (see Interface, section Registers). With ``relu`` = 0,
its value after a core reset, every result is that of release 1.1.

From release 1.4 the block records clipping in ``saturated`` (``STATUS`` bit
14). A lane's channel is clipped when its sum in cycle 11 overflows the 8-bit
range and the lane does not take z under ``relu``. In cycle 11 the clip
conditions of two lanes are ORed into one of four registers ``clip_q`` on
``pipe_clk``, loaded at the edge that loads the result registers. The pairs are
lanes 0 and 1, 2 and 5, 3 and 4, and 6 and 7, as the spare flip-flops beside
the lanes lay when release 1.4 made the flag in metal on release 1.3's layout.
Release 1.5 carries the same registers in its RTL, proved equal to release
1.4's patched RTL (``make release-proof-1.5``). In cycle 12, the cycle in which the
slice is written into the reorder buffer, the flag takes
``(!rst_n | clear) ? 0 : flag | (|clip_q)``. It is clocked by the gate of the
latency monitors in ``gmp_regs``, whose enable is
``result_valid | clear | !rst_n``, so it changes only in a cycle in which a
slice is written, a clear is carried out or the core is in reset, and a clear
wins. No stage is added to the data path, and the slice latency stays 12.

The finish token (group slot, slice, reorder slot and the grant's cycle stamp)
travels through the scheduler in step with the data and selects the finishing
tree in cycle 7. The block measures every slice's latency itself, as the
difference between the cycle stamp at the reorder buffer write and the stamp
carried with the slice, and keeps the minimum and maximum for the ``LATENCY``
register.

The spare cycle may be spent only on a fix for placed timing before RTL freeze.
``SLICE_LATENCY`` in ``gmp_pkg``, the latency field of ``PARAMS`` and the fixed
value of the reference model then change together, and this specification
states the new value.

High-fanout pipeline registers (the read valids and tags, which reach every
tree, and the finish token, which reaches every tree and requantizer lane) may
be duplicated from placed timing. Duplicates do not change the latency. Each is
listed, with the worst slack through it, in the clone list.

Throughput
----------

The sustained rate is at most 50 cycles per group at G = 3, and at most 44 for
G of 4 or more (see Throughput budget). The workload for this figure is a
stream of tiles of 32 groups. Each group has 32 distinct neighbor indices,
drawn at random from the 128 points of its tile, and a random centroid, so it
takes the full 33 reads per slice. The next tile loads at one word per cycle,
and the output is always ready. The testbench run ``+test=workload`` prints
the figure (``FIGURE cycles_per_group``) from the steady state of that run,
and G as read from ``PARAMS`` (``FIGURE groups_in_flight``).

A stream whose indices are drawn with repeats needs fewer reads, because a
repeated index is read once. The run ``+test=repeats`` measures it
(``FIGURE repeat_cycles_per_group``), and that figure is never compared with
the target.

Groups in flight
----------------

G may be 3 to 6. It is set to the value whose placed cell count, hold and
clock buffers included, comes nearest 50,000, among the values for which
``+test=workload`` meets their own throughput target. G is 3. At the RTL of
f1d49a7 three trees placed 48,250 cells and four 54,327 (runs p006 and p005).
On groups of distinct neighbors, three trees give 47.65 to 48.59 cycles per
group against their target of 50, and four give 45.02 to 45.92 against 44
(run g002).
Above 4, each added tree brings little throughput, because group h + 4 shares a
reorder slot with group h + 1 and waits until the head group h has been sent.
The chosen G can be read from ``PARAMS``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, functional
     - Period, shift
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``, standard grade
     - 943 ps (1.06 GHz)
     - 10 ns
     - 30 ps
     - 8 ps
   * - ``core_clk``, fast grade
     - 833 ps (1.2 GHz)
     - 10 ns
     - 30 ps
     - 8 ps
   * - ``cfg_clk``
     - 5 ns, asynchronous to ``core_clk``
     - 10 ns
     - 150 ps
     - 8 ps

``core_clk`` is the NPU clock that the MLP engine also uses. One layout serves
two speed grades, and the grade is a choice of SDC. ``constraints/gmp_func.sdc``
sets 943 ps and is signed off as level ``gmp``, and
``constraints/gmp_fast_func.sdc`` sets 833 ps and is signed off as level
``gmp-fast``. The two files differ only in the period and in the bounds of one
period that replace edge timing on the crossing and the test ports. Scan shift
uses ``constraints/gmp_shift.sdc`` in both grades. The layout is synthesized,
placed, repaired and routed against the fast grade's SDC, so it meets the
standard grade with the difference of 110 ps to spare. Timing is signed off at
SS, 0.63 V and 100 C with 5% on-chip variation, and hold also at FF. Hold does
not depend on the period, since every register and gate works on the rising
edge. The
clock gates are ``gmp_clock_gate`` instances, and every register but the
synchronizers, the cycle stamp and the bank priority is behind one (see Idle
power). Every gate's enable includes the synchronized reset of its domain, so
that a reset reaches gated state.

Resets
------

``core_rst_n`` resets the ``core_clk`` domain and ``cfg_rst_n`` the register
port's ``cfg_clk`` side. What each does at the ports is given in Interface,
section Resets. Inside the block each reset input passes through its own
``gmp_reset_sync``, two plain flip-flops that sample the input. The internal
reset is thus both asserted and released on rising edges of its own clock.
Because the synchronizer samples it, each reset input is timed as asynchronous
in functional mode. The SDC bounds its path to the first stage by one period of
its own clock from the pin (the ``core_clk`` period for ``core_rst_n``, 5 ns
for ``cfg_rst_n``), with clock latency ignored and no hold check.
Every port is gated by a reset that changes only on the port's own clock.
``feat_ready``, ``list_ready`` and ``out_valid`` are gated by the internal core
reset, so no transfer completes after the edge on which it takes effect.
``cfg_ack`` is gated by the internal register-port reset and by a copy of the
internal core reset synchronized to ``cfg_clk``.

Every other flip-flop resets synchronously or not at all, because the scan
flip-flops of ASAP7 have no asynchronous reset. The scale table and the
read-data registers of the register port have no reset. A core reset clears
the whole core state at its first reset edge, since every clock gate opens
while reset is asserted. No control output is unknown after either reset, and
a four-state simulation in ``make signoff`` checks this.

Both resets must stay low for at least 25 ns and at least 32 cycles of
``core_clk``, with both clocks running. The derivation is given under Reset
length.

Register-port crossing
----------------------

The register port is the only crossing between the clocks. ``gmp_cfg_port``
registers ``cfg_req`` on ``cfg_clk`` and passes it to ``core_clk`` through a
``gmp_sync``. When the synchronized request is high and no acknowledge is
outstanding, the core side carries out one access, captures any read data in a
register without reset and raises its acknowledge. That acknowledge returns
through a second ``gmp_sync``, and ``cfg_ack`` is a ``cfg_clk`` register fed
from it. The core acknowledge falls when the synchronized request has fallen.
``cfg_rdata`` is a ``cfg_clk`` register loaded from the core read-data register
when the synchronized acknowledge rises.

Address, direction, write data and read data cross without synchronizers. The
handshake holds each of them stable from before the control signal that
qualifies it changes until after the other side has used it, which is at least
one ``core_clk`` period. Their paths are therefore bounded by a maximum delay
of one ``core_clk`` period (943 ps) in each direction, with clock latency
ignored, and are not checked for hold. The core reset reaches ``cfg_clk``
through a third ``gmp_sync`` for the ``cfg_ack`` gating.

Test
----

The modes are functional and scan shift. Every flip-flop except those of the
two reset synchronizers and the spare flip-flops (see Spare cells) is a scan
flip-flop on one of 16 chains, whose lengths differ by at most one. A chain that passes from ``cfg_clk`` flip-flops to
``core_clk`` flip-flops does so through a lockup latch on ``cfg_clk``, which
holds the last bit for half a shift cycle to avoid a hold race between the two
clock trees.

The stitch runs after the first global placement, before the clock tree. It
cuts each chain from x-sorted strips of flip-flops, ``cfg_clk`` first, and runs
a serpentine through each strip, north through its west half and back south
through its east half, so that both ends lie near the chain's ports on the
south edge. Within each window of 128 flip-flops along the serpentine, the
flip-flops of one clock gate come before those of the next, in serpentine
order, and each window starts with the gate that ended the one before. A chain
then crosses from one gate's branch to another's only at the end of a group,
so that about 530 of the 10,075 links cross, against about 4,400 in place
order (run r021). A gate's flip-flops spread over a whole strip, and grouping a
whole strip at once would add a jump of up to the strip's length for every
gate. The window of 128 gives the least hold buffers and scan wire together,
pricing 10 um of wire as one buffer (run m001). In release 1.5 the stitch added
about 4.6 mm of wire to about 23.5 mm (run r021). No chain ends on a first
synchronizer stage.

``test_mode`` = 1 holds both internal resets inactive. ``scan_en`` = 1 selects
the scan inputs and forces every clock gate open through its test enable. In
shift both are held at 1 by case analysis and both clocks run at 10 ns
(100 MHz). ``scan_in`` and ``scan_out`` stand in the RTL with ``scan_out``
tied low until scan insertion. A simulation that shifts through every chain is
part of ``make signoff``.

Floorplan
---------

The core was planned at 205 x 128 um, a 1.6 to 1 rectangle with its long edges
north and south, at 52% utilization (see Area). The RTL was first frozen at
commit f1d49a7 with G = 4, on a die of 211.248 x 133.920 um (28,290.3 um2, run
s004). The throughput measured on groups of distinct neighbors then moved G to
3 (see Groups in flight), and the RTL was frozen again at commit c2c5bfb.
Release 1.1 reopened the freeze for its clock gating alone and declared it
again at commit 81f6fe6, on the same outline. Release 1.2 added the activation
to the routed layout of release 1.1 as a functional ECO, which kept the
outline, pins, placement, clock tree and grid of that layout and placed only
its new cells.
Release 1.3 carries the activation in the RTL, reads 0 in the three places
where a read could pass the end of a three-entry array (run e001), and adds
spare cells (see Spare cells). Its RTL was frozen at commit b69b423, and later
RTL changes need a reason from a report, a review or a failing test. It is
laid out again by the flow on the same outline, pins, macro placement, grid
and clock gating as release 1.2. Release 1.4 added the saturation flag to the
routed layout of release 1.3 in the metal and via layers alone, with spare
cells, and is rebuilt from its commit (``make release-layout RELEASE=1.4``).
Release 1.5 rolls the flag into the RTL, as release 1.4's patches had it, and
is laid out again on the same outline, pins, macro placement, grid and clock
gating, with a fresh grid of spares and the scan order of section Test.

The outline is derived from the synthesized netlist of c2c5bfb. Its standard
cells, with every flip-flop counted as its scan version, and the nine macros
take 12,989.3 um2. At 52% the core needs 24,979 um2, which at 1.6 to 1 is
199.9 um wide. The width is rounded up to the 0.216 um pitch that both the site
(0.054 um) and the M4 track grid of the memory pins (0.048 um) divide, and the
height up to a whole pair of rows (0.54 um). The core is thus 200.016 x 125.280
um (1.597 to 1, 51.8%), and the die, with a margin of 2.16 um, is 204.336 x
129.600 um (26,482 um2), within the first freeze's die. Every layout since is
made on exactly this outline.

.. code-block:: text

             north: core_clk, resets          cfg_* in the east half
     +-------------------------------------------------------------+
     | scheduler     trees 0 .. G/2-1 along the row    scale table |
     |                                                 requantizer |
     | feat  B0 >ch< B1 B2 >ch< B3 B4 >ch< B5 B6 >ch< B7           |
     | regs                                            reorder     |
     | list buffer   trees G/2 .. G-1 along the row    buffer      |
     +-------------------------------------------------------------+
     west: feat_*, list_*       south: scan_*         east: out_*

The eight banks form one row across the middle of the core, aligned to the west
behind a strip that holds the feature input registers. They stand in facing
pairs. The left bank of a pair is mirrored (FN) and the right one upright (N),
so the signal pins of both, which lie on one long edge of the macro, open onto
the channel between them. Each channel holds the address and read registers of
its two banks, their hold buffers and the first-level maximum of every tree for
that pair. The trees run along the row in a north band and a south band, so
each bank's data travels only into its own channel before it is reduced, and
the reduced slices travel east to the requantizer and reorder buffer. The list
buffer sits in the south-west corner near the list port, and the scheduler in
the north-west corner.

Macros are placed in N or FN only, on the row grid, with the halos given under
Halos.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
   * - west
     - ``feat_*`` in the north half, ``list_*`` in the south half toward the
       list buffer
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

Spare cells
-----------

The macro carries spare cells so that a later fix can be made in the metal
layers alone. They are grouped in 52 modules, one on each point of a grid of 13
columns and 4 rows over the standard-cell bands north and south of the bank
row. Each band holds two rows of modules, at a quarter and three quarters of
its height, and the columns stand 15.4 um apart across the core. No module is
placed in the bank row, its channels or a macro halo. In the south band the
modules of column 0 would overlap the list buffer's halo, so they stand 2 um
west of their grid points.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count in a module
     - Fix class
   * - ``flop`` (SDFHx1, the design's scan flip-flop)
     - 1
     - register-port field or status bit
   * - ``ao22``, ``aoi22``, ``oai22``
     - 1 each
     - read multiplexer of a new field, or a changed condition
   * - ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``, ``aoi21``, ``oai21``
     - 1 each
     - address decode, a changed scheduler condition or a count
   * - ``xor2``, ``inv_0``, ``inv_1``
     - 1 each
     - a count bit, a changed polarity
   * - ``fa`` (FAx1)
     - 1
     - a datapath bit in a requantizer lane
   * - ``buf`` (BUFx4)
     - 1
     - a buffer for a timing fix, or to drive a return wire over about 46 um
   * - ``tie_0``, ``tie_1`` (TIELOx1)
     - 2
     - ties of the module's spare inputs

A module thus holds 15 spares and 2 tie cells in two rows of about 3.8 um.
The 52 modules add 780 spares and 104 tie cells, 884 cells in all or 1.67% of
the 52,815 cells of the routed design (run r024), and 105.4 um2 of cell area.
The count follows from one module for each grid cell, so that every region of
the core can take one fix of each class at once, and a field of up to four
bits can take the flip-flops of the four modules nearest to the register
file.

Cells are named ``spare_<column>_<row>_<cell>``, columns 0 to 12 from west to
east and rows 0 to 3 from south to north, so a fix finds them by query. Every
input of a spare, the flip-flop's ``CLK``, ``D``, ``SI`` and ``SE`` included,
is tied to 0 through a tie cell of its own module (``tie_0`` for the
flip-flop and the three gates of the read multiplexer, ``tie_1`` for the rest),
so a fix cuts a short wire and never a supply connection. Every output is
open. With the clock pin tied, a spare flip-flop adds no load to the clock
tree and no idle power. Spares are outside the scan chains.

The flow inserts the spares after the scan chains are stitched and before
detailed placement and the clock tree, so that the tree and the router see
them. They are marked do-not-touch, so repair and resizing never take them.
The placement report, the clone selection, the scan stitch and the floorplan
check treat a ``spare_*`` cell whose inputs are all on its own module's ties as
a class of their own, and hold any other cell to the rules of the functional
cells.

A fix uses a spare as follows. The tie wire on each input that the fix needs is
cut and the input joined to its new net, and the output joined to its loads. A
used flip-flop takes its clock from the nearest leaf of the clock gate that its
function needs, and can be spliced into a chain in metal. The fix lists every
spare that it uses in the ``except`` list of its ``[frozen]`` table, which the
spare check reads.

Grid pitch
~~~~~~~~~~

A fix is allowed a tenth of the period at SS for the spare gate and the wire
that it adds. One layout serves both grades, so the 833 ps grade binds and a
fix may add 83.3 ps. It adds a wire from the point of the change out to the
spare and one back, both of the same length. ``make spare-wire`` times the fix
at SS on M3, with the wire's own RC, an x1 output (NAND2x1) driving the out
leg into the spare NAND2x1 and the spare driving the return leg into an INVx1.
Both edges are timed, because the NAND2x1 rises slower than it falls. The
spare gate takes 17.8 ps, and a leg driven by an x1 output adds 27.0 ps at
20 um and 40.4 ps at 30 um (make spare-wire).

The module's ``buf`` (BUFx4) can drive the return leg instead. Its leg adds
10.3 ps at 20 um, but the buffer itself takes 37.8 ps at SS, so a buffered fix
is slower than an unbuffered one up to a leg of about 46 um (make spare-wire).
The longest legs that meet a tenth of each period are:

.. list-table::
   :header-rows: 1

   * - Return leg driven by
     - 943 ps (94.3 ps for the fix)
     - 833 ps (83.3 ps for the fix)
   * - the spare itself (x1)
     - 28.9 um
     - 24.8 um
   * - the module's BUFx4
     - 21.6 um
     - 15.9 um

Every flip-flop must thus lie within 24.5 um (Manhattan, from cell center to
the center of the module's cells) of a spare module and of a spare flip-flop.
A fix at that distance adds 82.4 ps (make spare-wire).

On a grid of pitch P_x by P_y a point lies at most (P_x + P_y) / 2 from the
nearest grid point. With two rows in a band of 40.0 um in the south and
41.2 um in the north, P_y is at most 20.6 um. Release 1.5's eight columns
(P_x = 25.0 um) give 22.8 um before the modules are legalized, which leaves
1.7 um for legalization and for the module's own width, and its layout
measured 25.97 um to a module (run r021). Thirteen columns give P_x = 15.4 um
and a worst distance of 18.0 um, which leaves 6.5 um, against the 6.1 um
(28.9 - 22.8 um) that release 1.5 had at 943 ps.

The grid is tightened rather than the return leg buffered. A buffered leg
costs no cell, but at 15.9 um it would need a finer grid than the unbuffered
fix does. Of the grids that leave at least release 1.5's 6.1 um, thirteen
columns of two rows in each band take the fewest modules. Twelve columns leave 5.9 um, and three rows in
each band need nine columns, 54 modules. The 20 modules over release 1.5's 32
add 340 cells and 40.5 um2 of cell area. Their inputs and clock pins are tied,
so they add leakage alone. The routed design measures 19.2 um at worst to a
module and 19.3 um to a spare flip-flop (run r024).

A flip-flop inside the bank row can be up to half the row's height, 21 um, from
its edge, so its bound is 24.5 + 21 = 45.5 um. A fix there adds up to 141.3 ps
with x1 drivers and 142.1 ps with the module's ``buf`` on the return leg
(make spare-wire), 58 ps more than the 83.3 ps allowed elsewhere, so it must
land on a path with that slack at 833 ps. The routed design measures 39.8 um
at worst in the bank row (run r024).

.. list-table::
   :header-rows: 1

   * - Fix class
     - Spares taken
     - Longest wire added
   * - register-port field or status bit
     - ``flop``, ``ao22`` into the read multiplexer, ``nand2`` or ``nor2`` and
       an inverter for the decode
     - 49 um (24.5 um out and back), 91 um from the bank row
   * - changed condition in the scheduler or a count
     - ``nand2``, ``nor2``, ``aoi21``, ``oai21``, ``xor2``, inverters
     - 49 um, 91 um from the bank row
   * - datapath bit in a requantizer lane
     - ``fa``, ``xor2``, an inverter
     - 49 um
   * - buffer for a timing fix
     - ``buf``
     - 24.5 um to the buffer, on a net that it splits

``make check-spares`` holds the routed layout to these bounds (24.5 um outside
the bank row, 45.5 um inside it, to a module and to an unused spare flip-flop),
and checks that every unused spare has each input on a tie net of its own
module and each output open.

Spares after a fix
~~~~~~~~~~~~~~~~~~

A spare flip-flop that a fix uses no longer serves the next fix, so the bound
to an unused spare flip-flop is derived again for the grid without it. The
core is divided into the cells of the grid. Each column's 15.4 um of width is
split in each band halfway between its two rows of modules, and the bank row
forms one cell in each column. In every cell the worst Manhattan distance to
the nearest grid point is computed on a 0.25 um lattice, once on the full grid
and once on the grid points whose flip-flop is unused, and the cell's bound
rises by the difference. The allowance of Grid pitch for legalization and the
module's width is thus kept, and so is the 21 um inside the bank row. A cell
that no used flip-flop reaches keeps 24.5 um, or 45.5 um in the bank row. The
bound to a spare module stays at 24.5 um and 45.5 um, because a used flip-flop
leaves the other cells of its module in place.

Release 1.4 used five spare flip-flops and raised the bound in eight cells.
Release 1.5 placed a fresh grid on a new layout, and release 2.0 places the
finer grid of 52 modules, again with no spare used, so the base bounds hold in
every cell.

A fix lists the spares that it uses, with their functions, in a file that
``make check-spares`` reads as ``SPARE_USED`` (release 1.4 kept its list in
``eco/used_spares.txt`` at its own commit). The sign-off command's ``[frozen]`` except list
cannot hold them, because it accepts only names of cells that changed, and a
spare used in place does not change. With the list given, the check prints the
raised cells with their extent and bound.

Power grid and layers
---------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - M1, M2
     - supply rails along the standard-cell rows
   * - M2 to M7
     - signal routing
   * - M4
     - west and east pins, supply pins of the macros
   * - M5
     - north and south pins, vertical straps that cross the M4 supply pins of
       the banks
   * - M6
     - horizontal straps
   * - M7
     - vertical straps at a 10.8 um pitch, which join the M6 straps to the M8
       mesh, since M6 and M8 both run east to west
   * - M8, M9
     - supply mesh, the M9 straps being the supply pins of the block

The M5, M6 and M7 straps connect the rails and the macros to the M8 and M9 mesh
and leave the tracks between them to signals.

The static drop on each rail (VDD and VSS separately) must stay within 2% of
the supply, 12.6 mV at the slow corner's 0.63 V. The analysis takes 3 mW for
each feature bank and 2 mW for the list buffer, 26 mW or about 41 mA in all,
with the standard-cell power of the routed design on the workload. Because the
macro figures are assumptions, the drop is an estimate. ``make signoff``
measures it, with a 0.7 V supply in the analysis. The routed design of release
1.1 drops 7.37 mV (1.05% of 0.7 V, 1.17% of 0.63 V), against 11.6 mV in
release 1.0, whose memory views were charged in every cycle.

Idle power
----------

With no groups pending, the standard-cell power must be at most 12% of its
value at full load, both taken with the activity of ``+test=workload`` in the
windows that the run marks. Leakage at 100 C is included, so the 12% is
checked at SS, and the block is also held to 8% at TT. Both limits apply at
each speed grade (see Speed grades below). At idle the clock network
dominates, so every register is behind a clock gate that opens only for that
register's own load conditions, and each memory's clock runs only for an
access.

.. list-table::
   :header-rows: 1

   * - Clock gate
     - Count at G = 3
     - Open while
   * - each max tree
     - 3
     - a read of its group is in the tree pipeline
   * - each scheduler group slot
     - 3
     - the slot holds a group or is admitted
   * - scheduler repeat scan
     - 1
     - a staged group is scanned or taken, or the scan registers are not at
       their cleared values
   * - scheduler admission and tile slots
     - 1
     - a group is taken or sent, a final read is granted, a tile begins,
       completes loading or is released
   * - scheduler pending counts, registered grants and conflict flag
     - 1
     - a slot is held, a read is pending, or one of these registers is not
       zero
   * - scheduler finish tokens
     - 1
     - a finish is granted or a token is in flight
   * - each bank's access registers (load, tag and read valid)
     - 8
     - a load or grant is offered or held, or the offered tag differs from
       the held one
   * - each bank's write register
     - 8
     - a load is offered to the bank
   * - each bank read register
     - 8
     - a read returns from the bank
   * - each bank memory
     - 8
     - the memory's chip enable is high
   * - loader word count and tile events
     - 1
     - a word is accepted or a load or tile event is held
   * - loader input register
     - 1
     - ``feat_valid`` is high
   * - list buffer control
     - 1
     - a word is accepted or written, a fetch runs or is taken, or the
       capture word differs from the read word
   * - list buffer input register
     - 1
     - ``list_valid`` is high
   * - list buffer staging register
     - 1
     - a word of the memory is captured
   * - list buffer memory
     - 1
     - the memory is read or written
   * - each eight channels of the scale table
     - 8
     - one of those channels is written
   * - requantizer pipeline
     - 1
     - a slice is in cycles 7 to 12
   * - each reorder slot
     - 3
     - one of its entries is written
   * - reorder state (entry valid bits, generations, head, held word)
     - 1
     - a slice result, a move, or a held word taken by ``out_ready``
   * - reorder output register
     - 1
     - a move
   * - register file control, ``relu`` and refusal flag
     - 1
     - a register write
   * - each register-file count (GROUPS, TILES, CONFLICTS, LATENCY)
     - 4
     - the count's own event, or a clear
   * - register port, ``core_clk`` side
     - 1
     - the synchronized request or the acknowledge is high
   * - register port, ``cfg_clk`` side
     - 1
     - ``cfg_req``, the registered request, the synchronized acknowledge or
       ``cfg_ack`` is high

Every enable also includes the synchronized reset of its domain, and the test
enable ``scan_en`` forces it on. Where a register loads in every cycle of
release 1.0's design, its enable includes a comparison with the register's
idle value, so that with the enable low the register's next value equals its
present one in every state, reachable or not. This lets the equivalence check
compare the design with release 1.0 from any common state.

Twenty-seven flip-flops stay on the free clocks: the two-flop synchronizers
and the reset synchronizers (ten), the scheduler's cycle stamp (eight) and its
bank priority (nine). The stamp is the time base that slice latency is read
against, and it advances in every cycle, so no gate can leave its value
unchanged. The priority's value at idle follows the admission order, which has
no reset, so a gate waiting for it would have an unknown enable until the
first admission.

The memories' timing views charge only their clock pin, so their power is an
estimate and has no target. Release 1.0 clocked them in every cycle.

.. list-table::
   :header-rows: 1

   * - Power (mW)
     - Release 1.0 (f8b81d8)
     - Release 1.1
   * - standard cells, full load, TT
     - 17.275
     - 16.888
   * - standard cells, idle, TT
     - 1.960 (11.3%)
     - 0.944 (5.6%)
   * - standard cells, full load, SS
     - 13.928
     - 13.660
   * - standard cells, idle, SS
     - 1.833 (13.2%)
     - 1.052 (7.7%)
   * - memories, full load (estimate)
     - 29.924
     - 19.319
   * - memories, idle (estimate)
     - 29.686
     - 1.160

Both columns come from the project's check on each release's routed design,
with the same netlist models. The check prints the idle figure split by class
beside them. Release 1.0's records give 17.269 mW at full load, from netlist
models without clock-to-output delay.

Speed grades
~~~~~~~~~~~~

One layout serves both grades, and each grade is measured on it with its own
clock. The workload runs at the grade's period (``+period_ns``), so the windows
and the activity follow that clock, and the power analysis reads the grade's
SDC. The check fails when the period of ``core_clk`` in the activity differs
from the period in the SDC.

Full load is bounded through the energy of a cycle. Release 1.5 draws
16.939 mW at 943 ps at TT (run m002), which is 15.97 pJ a cycle. Energy per
cycle may rise by at most 10%, to 17.57 pJ, which gives the bound of each grade.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``core_clk`` period
     - SDC
     - Full load at TT
     - Idle at TT
     - Idle at SS
   * - standard
     - 943 ps
     - ``gmp_func.sdc``
     - at most 18.63 mW
     - at most 8%
     - at most 12%
   * - fast
     - 833 ps
     - ``gmp_fast_func.sdc``
     - at most 21.09 mW
     - at most 8%
     - at most 12%

Release 1.5's layout (run r021) measured at both grades gives the following
figures (run m002). Full load scales with the clock, because the activity per
cycle is equal at both grades. Leakage does not, so the idle share at SS is
lower at 833 ps.

.. list-table::
   :header-rows: 1

   * - Standard cells (mW)
     - 943 ps
     - 833 ps
   * - full load, TT
     - 16.939
     - 19.170
   * - idle, TT
     - 0.734 (4.3%)
     - 0.823 (4.3%)
   * - full load, SS
     - 13.715
     - 15.490
   * - idle, SS
     - 0.891 (6.5%)
     - 0.962 (6.2%)

Vt mix
------

LVT cells are used freely. SLVT cells may make up at most 32% of all cells,
because their leakage at 100 C counts against the idle figure. The share is
counted on the final netlist in ``make signoff``.

Leakage weighs most at SS and at the slower clock, where full load is
smallest, so LVT and SLVT swaps are budgeted against the idle limit at SS at
943 ps. In release 1.5 that limit is 1.646 mW against 0.891 mW at idle, of
which 0.342 mW is leakage (run m002). Swaps may therefore add about 0.75 mW
of leakage. Over release 1.5's cells an SLVT cell leaks 6.4 times its LVT
version and 43.5 times its RVT version at SS, so a move from RVT to SLVT adds
about 90 nW on the average cell and the margin holds about 8,000 such moves.
At TT (25 C) such a move adds about 15 nW, so the TT limit does not bind
first.

``make vt-classes`` gives the cells of each Vt by path class, with their
leakage at SS from the kit's views and from the idle window at SS. Clock
tree, hold buffers, scan repeaters, the lockup latch and spares are taken by
structure. A register belongs to its module, and a gate takes the class of the
registers that its outputs reach, where a memory pin anywhere makes it a
memory input.

.. list-table::
   :header-rows: 1

   * - Class (release 1.5, run m002)
     - SLVT
     - LVT
     - RVT
   * - clock tree
     - 0
     - 664
     - 69
   * - hold buffers
     - 0
     - 0
     - 2,237
   * - scan repeaters and lockup latch
     - 0
     - 0
     - 18
   * - memory inputs
     - 138
     - 303
     - 2,957
   * - requantizer (``u_requant``)
     - 775
     - 1,856
     - 5,596
   * - scheduler (``u_scheduler``)
     - 443
     - 1,201
     - 7,996
   * - register file (``u_regs``)
     - 52
     - 42
     - 390
   * - other logic
     - 440
     - 671
     - 24,687
   * - spares and ties
     - 0
     - 76
     - 544
   * - leakage at idle, SS
     - 0.148 mW
     - 0.098 mW
     - 0.096 mW

Compact footprint
-----------------

The compact footprint carries the same RTL on a smaller outline, for an SoC
that takes four copies at 1.06 GHz in less area. It is signed off at 943 ps as
level ``gmp-compact``. Macro and module keep the name ``gmp``, every port keeps
its edge, layer and order, and the power grid keeps its layers, widths and
pitches. The flow configuration is ``flow/compact/config.mk``, which takes the
standard one and changes the outline, the period and what follows from them,
and its build folder is ``build/compact`` (``make compact-final``). It is
synthesized, built and repaired against ``gmp_func.sdc``, since it serves the
standard grade alone.

Outline
~~~~~~~

At RTL freeze the cells with scan and the macros took 12,989.3 um2 (see
Floorplan). At 60% they need 21,649 um2 of core, which at 1.6 to 1 is
186.11 um wide. Rounded up to the 0.216 um pitch in x and to whole row pairs
in y, the core is 186.192 x 116.640 um (21,717 um2, 1.596 to 1), and the die,
with the margin of 2.16 um, is 190.512 x 120.960 um (23,044.3 um2), 13% under
the standard die. The netlist synthesized at 943 ps takes 13,006.5 um2 with
scan and macros, 59.9% of the core, and the routed design 63.1% in release 2.1
(run r026) and 62.9% in release 2.2 (run r027).

Floorplan
~~~~~~~~~

.. code-block:: text

             north: core_clk, resets          cfg_* in the east half
     +---------------------------------------------------------+
     |feat  scheduler, register file, trees' upper levels  out |
     |      B0 >ch< B1 B2 >ch< B3 B4 >ch< B5 B6 >ch< B7         |
     |list  list buffer   trees' upper levels, requantizer out |
     +---------------------------------------------------------+
     west: feat_*, list_*       south: scan_*         east: out_*

The data flow is that of the standard floorplan: eight banks in one row of
facing pairs, each channel holding the read registers, the first-level maxima
and the memory-input hold buffers of its pair, the trees' upper levels in the
bands north and south of the row, and the requantizer and reorder buffer at
the east end of the bands. The row of four pairs with 10 um channels and
2.16 um gaps behind the pairs is 180.24 um long, so the west strip narrows
from 8 um to 5.9 um and bank 7 ends 0.07 um inside the core's east edge. The
feature input registers no longer fit in the strip and are placed in the
north band beside the west pair.

.. list-table::
   :header-rows: 1

   * - Item
     - Standard footprint
     - Compact footprint
   * - core (um)
     - 200.016 x 125.280
     - 186.192 x 116.640
   * - west strip (um)
     - 8.0
     - 5.9
   * - bank row, y of the banks (um)
     - 43.20 (the middle)
     - 41.04 (one row pair above the middle)
   * - south band, north band (um)
     - 40.0, 41.2
     - 37.8, 34.7
   * - list buffer (x, y in um)
     - 10.80, 6.48
     - 10.80, 2.16 (on the core's edge)
   * - rows below and above the list buffer
     - 3.24 um below, 0.96 um above
     - none below, 3.12 um above

The list buffer keeps the standard x of 8.64 um from the core's edge, where
two pairs of the M5 straps cross its supply stripes. With one pair its drop
was 2.23% (run r003). Its height with both keep-outs is 35.76 um. Centred in
a south band under a row at the middle (38.88 um), its keep-out would meet
bank 0's, so it stands on the core's south edge. At that row height only
0.96 um of rows would remain above it and none below, and the list buffer
would nearly close the south band from x = 9.7 to 20.2 um on every layer up
to M4. The row therefore rises by one row pair, which leaves 3.12 um of rows
and tracks above the list buffer (run r026).

The global router counts tracks in cells of 0.57 um from the die's origin. A
bank whose pin edge lies just past the boundary of such a cell leaves the pins
in a cell that is almost all memory and has too few tracks for the pin wires.
Banks 1, 3 and 5 of the compact row fell 6 to 36 nm past a boundary, so the
macro script moves a bank a site at a time until its pin edge leaves a quarter
of the cell free (run r025). The standard row needs no such move.

.. list-table::
   :header-rows: 1

   * - Bank
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - x (um)
     - 8.046
     - 34.722
     - 53.676
     - 80.352
     - 99.252
     - 125.928
     - 144.882
     - 171.558
   * - orientation
     - FN
     - N
     - FN
     - N
     - FN
     - N
     - FN
     - N

The channels are 9.956 um wide and the gaps behind the pairs 2.234, 2.18 and
2.234 um, so no two keep-outs meet. The floorplan check fails where they do.

Pins
~~~~

The bank row takes the middle third of the west and east edges, so the
compact footprint places every west and east pin beside a band and none
beside a bank. The output port could also have crossed bank 7 on M5 and above,
but those layers carry the straps that cross the banks' supply pins, and the
reorder buffer and requantizer that drive the port stand at the east end of
the bands. The order of the pins along each edge is that of the standard
footprint.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Stretch of the edge (share of its length)
   * - west
     - ``list_*`` beside the list buffer, ``feat_*`` beside the north band
     - 0.04 to 0.30, 0.70 to 0.96
   * - east
     - ``out_valid``, ``out_ready``, ``out_last``, ``out_data[0]`` to
       ``out_data[30]`` in the south stretch, ``out_data[31]`` to
       ``out_data[63]`` in the north one
     - 0.04 to 0.30 and 0.70 to 0.96
   * - north, south
     - as in the standard footprint
     - as in the standard footprint

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The grid's straps are placed from the core's origin, which both footprints
share, so the straps stand at the same x over the list buffer and the banks.
The topmost M8 strap ends at y = 118.16 um, inside the core's top edge at
118.8 um, and nothing is trimmed. The static drop is analysed as on the
standard footprint, with 3 mW a bank and 2 mW for the list buffer (estimates).
``make compact-macro-drop`` gives each macro's own drop from the voltages of
the sign-off run.

.. list-table::
   :header-rows: 1

   * - Static drop
     - VDD, release 2.2 (run s040)
     - VSS, release 2.2
     - VDD, release 2.1 (run s036)
     - VSS, release 2.1
   * - worst on the rail
     - 1.25% (8.73 mV, at a clock buffer)
     - 1.10% (7.69 mV, at the same buffer)
     - 1.08% (7.53 mV, at bank 7)
     - 0.95% (6.62 mV, at a clock buffer)
   * - list buffer
     - 0.65% (4.57 mV)
     - 0.64% (4.47 mV)
     - 0.65% (4.58 mV)
     - 0.64% (4.47 mV)

Spare grid
~~~~~~~~~~

At 943 ps a fix may add 94.3 ps, and a return leg driven by the spare's own x1
output may then be 28.9 um long (``make spare-wire``). Every flip-flop outside
the bank row must lie within 28.9 um of a spare module and of a spare
flip-flop, and one in the bank row within 28.9 + 21 = 49.9 um, where a fix adds
up to 154.2 ps at SS and must land on a path with that slack.

The bands are 37.8 and 34.7 um high, so with two rows of modules in each band
P_y is at most 18.9 um. Eight columns give P_x = 23.3 um and a worst distance
of 21.1 um before legalization, which leaves 7.8 um. The grid has 8 columns and
4 rows, 32 modules of the standard footprint's contents, 480 spares and 64 tie
cells. In the south band the modules of column 0 stand west of their grid
points, clear of the list buffer's keep-out. The routed design measures 23.9 um
to a module and to a spare flip-flop, and 42.5 and 43.2 um in the bank row, in
release 2.1 (run r026) and again in release 2.2 (run r027), none used. The
failing cases of the spare check name modules of this grid.

Clock tree
~~~~~~~~~~

Release 2.1 built the compact tree with the standard footprint's settings. On
the compact floorplan the tree builder, given no limit on skew, spent skew
along the west-east axis: the scheduler, banks 0 and 1, the list buffer and
the feature loader 14 to 25 ps later than on the standard tree, the
requantizer and the scale table 4 to 13 ps earlier (run m003). Release 2.2
plans the tree for the compact floorplan in ``flow/compact/config.mk``, each
setting beside the trial that set it (run r027); the standard footprint runs
none of these steps.

- The builder gets a limit of 40 ps, under which it keeps its own balanced
  tree, and leaves of at most 32 sinks, where the standard tree has up to 36.
  A limit of 30 ps or less builds a deeper tree, with 152 cells above the
  gates against 64, which ran 0.2 to 0.5 mW over release 2.1 at full load.
- After the tree, the router evens out the standing tree, and every register
  that the tree still clocks more than 14 ps ahead of the mean at SS gets a
  buffer ahead of it on its net (``flow/clock_tree_even.tcl``). These are the
  registers that no gate clocks (cycle stamps, the register port's request
  synchronizer, the scheduler's beaten-by flags) and the register file's
  control gate. The step runs again after the repairs that follow the tree,
  and the buffers are kept through them.
- Each bank's memory gate is clocked from the write gate's clock net, so that
  the memory's clock path and its write-data registers' paths part there and
  the derates count on the shortest unshared part, and delay cells go ahead
  of the memory gate until its clock pin stands within -10 to +0.5 ps of the
  write-data registers' mean at FF (``flow/memory_clocks.tcl``). The
  registers keep their clocks and hold buffers take the remainder.

.. list-table::
   :header-rows: 1

   * - Tree, by the scripts of run m003
     - Release 2.1 (r026)
     - Release 2.2 (r027)
     - Standard (r024)
   * - every ``core_clk`` register at SS, clock report on the tree database
     - 258.0 to 303.0 ps; 45.0 ps
     - 262.6 to 290.3 ps; 27.7 ps
     - 257.4 to 290.6 ps; 33.3 ps
   * - memory clock pins from their write-data registers at FF, tree
       database; routed
     - -10.7 to +12.9 ps (bank 5); -10.5 to +7.4 ps
     - -8.1 to -1.6 ps, list buffer +1.7 ps; -8.0 to +1.5 ps
     - -9.4 to +3.5 ps; -8.9 to +1.7 ps
   * - feature and list ports: spread at FF; mean from the port-delay reference
     - 28.9 and 32.0 ps; +21.3 and +25.6 ps
     - 10.7 and 13.8 ps; +5.2 and +15.9 ps
     - 6.9 and 12.0 ps; +11.8 and +15.6 ps
   * - cells above the gates (of them put in by the steps above); below them
     - 64; 657
     - 77 (17); 664
     - 83; 702
   * - hold buffers: memory inputs, functional, mixed, scan inputs (all)
     - 1,442, 742, 13, 449 (2,646)
     - 1,214, 577, 10, 340 (2,141)
     - 1,255, 545, 24, 409 (2,233)

The memory-input buffers now stand at 124 to 144 on each bank, where release
2.1 had 125 to 342 and release 2.0's standard layout 64 to 253. The list port
still spreads over 13.8 ps at FF, its data registers 14 ps after its pointer
registers, since the list buffer's input gate hangs one repeater deeper than
its control gate; the target of 11.7 ps is not met (by the same script the
standard layout reads 12.0 ps).

The compact tree's skew over every ``core_clk`` register at SS, by the clock
report on the tree database, must stay at or under 33.3 ps, the standard
tree's figure. ``make compact-clock-report`` holds the layout to it.

Power and Vt mix
~~~~~~~~~~~~~~~~

Full-load standard-cell power at TT must stay at or under 16.94 mW, the figure
of release 1.5's layout (16.939 mW, run r021), whose netlist was synthesized
and repaired at 943 ps as the compact one is, so that area is not bought with
power. The standard footprint, synthesized at 833 ps, reads 17.099 mW at
943 ps. Idle must stay within 8% of full load at TT and 12% at SS, and SLVT
within 32% of the cells. The workload runs at 943 ps and the analysis reads
``gmp_func.sdc``.

.. list-table::
   :header-rows: 1

   * - Standard cells, 943 ps
     - Compact footprint, release 2.2 (run r027)
     - Compact footprint, release 2.1 (run r026)
     - Standard footprint (run r024)
   * - full load, TT
     - 16.763 mW
     - 16.822 mW
     - 17.099 mW
   * - idle, TT
     - 0.848 mW (5.1%)
     - 0.881 mW (5.2%)
     - 0.868 mW (5.1%)
   * - idle, SS
     - 0.942 mW of 13.512 mW (7.0%)
     - 0.985 mW of 13.587 mW (7.2%)
     - 7.8%
   * - SLVT, LVT, RVT
     - 2.8%, 8.2%, 89.0% of 51,366
     - 3.2%, 8.2%, 88.6% of 51,833
     - 5.5% SLVT of 52,815

By path class the SLVT cells of release 2.2 are 780 in the requantizer, 273 in
the scheduler, 130 on memory inputs, 61 in the register file, 154 in other
logic and 17 in the clock tree, the delay cells of the tree steps above; the
hold buffers and the spares have none (``make compact-vt-classes``). By the
tree's parts (``make compact-tree-power``), the tree above the gates takes
0.424 mW at full load and at idle (77 cells, release 2.1: 0.390 mW for 64), the
tree below them 3.668 mW at full load (22%), the registers 8.735 mW, and the
hold buffers 0.160 mW at full load and 0.223 mW at idle, where the write
ports' data toggle (release 2.1: 0.226 and 0.294 mW).

Sizes and margins
-----------------

Figures marked as estimates rest on the typical-only timing view of the SRAM
macros or on the assumed macro power. The routed design's figures come from
``make signoff``.

Area
~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Area each (um2)
     - Area (um2)
   * - scan flip-flops (SDFHx1)
     - 9,500
     - 0.36
     - 3,420
   * - other standard cells
     - 40,000
     - 0.10
     - 4,000
   * - hold buffers (HB1xp67)
     - 6,000
     - 0.06
     - 360
   * - feature banks
     - 8
     - 702.24
     - 5,618
   * - list buffer
     - 1
     - 280.90
     - 281
   * - total
     -
     -
     - 13,679

The cells add to 7,780 um2. The first sum (7,700 um2) had the flip-flops and
other cells wrong by 280 um2 and left out the hold buffers (DR-7 in Design
review). At 52% utilization the core needs 26,306 um2, which at 1.6 to 1 gives
205.2 x 128.2 um, rounded to 205 x 128 um (26,240 um2, 52.1%). The same
estimate counts 55,500 cells at G = 4, above the planned 50,000, so the trial
placement may move G to 3 (see Groups in flight).

Hold buffers
~~~~~~~~~~~~

The SRAM view gives a hold time of 50 ps at its inputs and is used unchanged
at FF (estimate). With the hold uncertainty of 8 ps and up to 30 ps of clock
skew allowed between a register and the macro's clock pin, a scan flip-flop
with about 35 ps from clock to output at FF leaves about 53 ps to make up. The
repair uses BUFx2_ASAP7_75t_R and BUFx4_ASAP7_75t_R, since every HB cell is on
the don't-use list, and a BUFx2 gives about 15 ps at FF with one input's
load, so an input can need four. A bank has 74 inputs besides its clock
(8 address, 64 data, write and chip enable), and the list buffer 80 that are
not tied (7 and 7 address, two enables, 64 data). The macros may thus need
8 x 74 x 4 + 80 x 4 = 2,688 hold buffers. Scan shift adds about one for every
four of the 10,070 chain links of release 1.3 (run r018), 2,518. The total of
about 5,200 is an estimate. The layouts carry far fewer at the memories: 1,329
in release 1.3 (run m001) and 1,466 in release 1.5 (run r021).

The repair holds every endpoint to 15 ps in the functional SDC, which checks
the scan inputs too, because the scan flip-flop's view gives ``SI`` a hold
check with no condition. On a chain link the data has the launching
flip-flop's clock to ``QN`` and the wire, about 43 ps at FF, against the
capture flip-flop's hold time, the 8 ps of uncertainty, the margin and the
skew. Within one clock leaf the skew is under 1 ps and a link needs no buffer.
Between the gated branches of two clock gates it averaged 14.6 ps in release
1.3, and such links took 0.71 buffers each, against 0.044 between two leaves
of one gate (run m001). The scan order below therefore keeps the links within
a gate.

Since release 1.1 each memory's clock passes the gate in its wrapper. The tree
builder balances those gates with the others, so the gate's delay is taken up
above it: at SS the memory clock pins stand 10.0 ps before to 12.5 ps after
the mean of the registers (run r017), within the 30 ps allowed above.

Halos
~~~~~

Every macro has a halo of four rows (1.08 um) on each edge. The standard-cell
rows stop at the halo, so it holds no cells and leaves the pin edge free for
the wires that reach the M4 pins at their 0.288 um pitch. Back-to-back banks
stand 2.16 um apart, the two halos. Each bank's position is rounded to the
site grid, so on the standard footprint banks 5 and 6 stand 2.126 um apart
and their halos overlap by 0.034 um, with no row between them. The floorplan
check allows that pair by name and depth and fails on any other pair of
keep-outs that meet.

The hold buffers of the macro inputs sit in the rows just outside the halo on
the pin edge. A bank may need 74 x 5 = 370 of them, 27.0 um2 of BUFx2, which
fill 0.92 um (four rows) along its 42 um edge at 70% density. The list buffer
may need 400 along its 33.6 um edge, 1.24 um or five rows. A channel between
two facing banks is therefore at least 2 x (1.08 + 1.08) = 4.3 um wide before
its registers and first-level maxima are added, and it is planned at 10 um.

Reset length
~~~~~~~~~~~~

A two-flop synchronizer changes its output one to two periods after its input
changes. The internal reset of a domain can therefore be one period of its
clock shorter than the pulse on its pin. With T_cfg = 5 ns and T_core the
``core_clk`` period, the pulse needs the following.

.. list-table::
   :header-rows: 1

   * - Term
     - ``cfg_rst_n``
     - ``core_rst_n``
   * - assertion against release in the reset synchronizer
     - T_cfg
     - T_core
   * - first reset edge, which clears the request or the core state
     - T_cfg
     - T_core
   * - cleared request reaches the core side, core acknowledge falls
     - 3 T_core
     -
   * - low acknowledge reaches the ``cfg_clk`` side before the reset ends
     - 2 T_cfg
     - T_cfg
   * - total
     - 4 T_cfg + 3 T_core
     - T_cfg + 2 T_core
   * - at T_core = 943 ps
     - 22.8 ns
     - 6.9 ns

For ``cfg_rst_n`` the low acknowledge must arrive before the reset ends, or
``cfg_ack`` would rise afterwards without a request. For ``core_rst_n`` the
synchronized copy of the core reset holds ``cfg_ack`` low and must last until
the cleared core acknowledge has crossed. Both paths share the synchronizer
delay, and only one further ``cfg_clk`` period counts. The core pipeline needs
no cycles of its own, because it clears at the first reset edge.

Both resets get one minimum of at least 25 ns and at least 32 cycles of
``core_clk``. 25 ns covers 4 T_cfg + 3 T_core for a ``core_clk`` period up to
1.67 ns, and 32 cycles cover it from 0.69 ns, so the pair holds at any period,
including a slowed ``core_clk``. At 943 ps the 32 cycles (30.2 ns) govern, with
7.4 ns of margin.

Latency budget
~~~~~~~~~~~~~~

Because the limit of 13 cycles leaves no room for an extra stage, the two long
paths are balanced inside the 12 cycles. At the fast grade a cycle gives
803 ps after the setup uncertainty, before on-chip variation (913 ps at the
standard grade), and the budget below is set by the fast grade. The SRAM access
takes two cycles. Cycle 1 forms the address from the registered grant and
carries it to the macro pins against a setup of 50 ps (estimate). The memories
also need 50 ps of hold, and the hold cells for it stand on the short branches
from the load and centroid registers, not on the net at the pin, which the
scheduler's late branch shares. In cycle 2 the macro's clock to data of 218 ps
(estimate), 240 ps with the memories' 10% derate, leaves about 560 ps for the
wire to the read register and its setup, and the register stands beside the
bank for that reason. The broadcast of 512 bits then takes
its own cycle together with the tag match and the first level of maxima in the
channel. Each further tree level, the running maximum and the selection of the
finishing tree get one cycle each, and the subtraction shares cycle 7 with the
selection. The multiply is split into two partial products and their
reduction, and rounding and saturation get one cycle each. The reorder buffer write is cycle 12.

Throughput budget
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Term
     - G = 3
     - G of 4 or more
   * - 264 reads per group (33 for each of 8 slices) on 8 banks
     - 33
     - 33
   * - tile load, 1024 bank cycles per 32 groups on 8 banks
     - 4
     - 4
   * - allowance for bank conflicts and one finish per cycle
     - 13
     - 7
   * - cycles per group
     - 50
     - 44

The allowance is what remains of the target, and the G = 3 column applies. A
group of the sustained workload has 32 distinct neighbors and takes the full
264 reads. The bank conflicts that the scheduler meets are counted in
``CONFLICTS``, and ``+test=workload`` measures the resulting figure. Groups
whose indices repeat take fewer reads and run faster, and the design does not
rely on them.