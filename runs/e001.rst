e001: release 1.1 proved against release 1.0
=============================================

Release 1.1 (RTL of 81f6fe6) changes only the clock structure of release 1.0
(f8b81d8). ``make release-proof`` proves the two equal register by register
in mode ``strict``: both designs start from one state, in which registers of
one name are equal, and every register input, memory pin and port is compared
for all time, with each kit clock gate taken as the enable of its
flip-flops. ``scan_en`` and ``test_mode`` are held at 0, both clocks are
listed, so glitches and crossings are not judged, and the memories are
compared at their pins. Both releases are read from their tags
(``release-1.0`` and ``release-1.1``), and release 1.1 enters as a netlist of
a copy of its RTL, built by the project's synthesis script.

The proof runs in four jobs, all passing with exit 0:

.. list-table::
   :header-rows: 1

   * - Job
     - Reference
     - Netlist
     - Registers (stores)
     - Compare points
     - Wall
   * - ``memory/fakeram_256x64``
     - memory on the free clock, ``ce`` ANDed with the gate's enable
     - model behind a clock gate, as registers
     - 16,448 / 16,449
     - 64 / 32,963
     - 43.0 s
   * - ``memory/fakeregfile_128x64``
     - the same with ``ren`` and ``wen``
     - model behind one gate on both clocks
     - 8,256 / 8,257
     - 64 / 16,579
     - 25.3 s
   * - ``jobs/release_1.1``
     - RTL of release 1.1
     - netlist of the copy
     - 10,160 / 10,157
     - 1,054 / 21,230
     - 17.5 s
   * - ``jobs/release_1.0``
     - RTL of release 1.0
     - the same netlist, memories on the free clock
     - 10,130 / 10,157
     - 964 / 21,230
     - 80.5 s

Figures are reference / netlist, compare points as collected in each design.
In the last job the free variables are 10,901 / 10,928 (195 inputs, 10,130 /
10,157 registers, 576 memory outputs), none open and none one-sided, and 101
outputs and 746 memory pins were compared. The netlist's 10,157 stores are
10,088 flip-flops and 69 clock gates. Release 1.0 has 39 gates, so 30 gates
are new. The target took 3 min 14 s with ``NUM_CORES=4``.

The checker's own lines for this job are kept in ``tools/log_excerpts.rst``.

Memories
--------

A memory clock pin behind a gate differs from release 1.0's free clock pin, so
``scripts/memory_enables.tcl`` edits a copy of the netlist. Each memory takes
the gate's input clock, and its chip enables are ANDed with the gate's enable
(ENA or SE) through new cells. The two memory jobs prove, on the memories' own
models, that a memory behind a gate acts as the same memory on the free clock
with its enables so ANDed, with the test enable left free. The memory jobs and
the last job together cover the nine memory gates. A copy whose bank gate took
``we`` in place of ``ce`` did not pass. It named the eight banks' ``ce_in``
pins as differing and ended without an answer (exit 2) after its 600 s budget.

Reads past the reorder slots
----------------------------

Three reads can pass the end of a three-entry array in both releases: the
reorder buffer's ``move`` and ``out_data`` at head slot 3, and the scheduler's
``free_entry`` at reorder slot 3. They are x in the RTL. With them open, the
strict job against the project's netlist ended in exit 2 after 857 s, and mode
``replace`` after 1,383 s, with no relation found between the registers. The
same happened for the reorder buffer and the scheduler alone, which
prove against their own release in 5 and 6 s and against the other release
in 8 and 18 s once the reads are in range. Both copies of the proof therefore
read 0 there (``tests/cases/rob_reads_in_range.patch``). No state of either
release reaches slot 3, since both indexes wrap at 2. The first job checks the
patched netlist against the unpatched RTL of release 1.1, where 0 is one of the
values that the x allows.

Not proved
----------

- Behaviour in slot 3 with values other than 0 for those three reads.
  Synthesis of the unpatched RTL resolves them otherwise: against release
  1.0's patched reorder buffer, that netlist differed at ``out_valid`` in a
  state at slot 3.
- ``u_cfg_port.access_wdata[23:21]`` of release 1.0, which nothing reads. No
  port rests on them, and synthesis drops them.
- The nine memory gates of the edited netlist, which drive nothing after the
  edit. The memory jobs cover them.
- Glitches, clock crossings and scan, which the check does not judge here, and
  the memories' contents, which are compared only through their models.
- ``build/flow/synth/gmp.v`` is not the candidate. ``make equivalence`` covers
  it against the RTL.

Failing case
------------

``make release-proof-fails`` builds a copy with ``cfg_req`` removed from the
enable of ``u_cfg_port.u_handshake_gate`` and requires exit 1 and a difference
at ``cfg_ack``. It took 1 min 31 s, 74.6 s of it in the job.

The checker's own lines for this job are kept in ``tools/log_excerpts.rst``.

Mode ``strict`` takes no reset, so its search for a trace starts with every
register unknown. With ``group_sent`` removed from ``u_regs.u_groups_gate``, or
``out_held & out_ready`` from ``u_rob.u_state_gate``, the job named the right
gate and points but ended in exit 2 after 15 and 14 minutes, because no trace
reached them. So the failing case uses a gate close to a port.

List buffer mutant
------------------

The surviving mutant inverts bit 25 of the word 2 field
(``group_neighbors[137]``) in each cycle that the staging register loads.
``make survivor-proof`` (8 s) compares the list buffer's RTL with a
synthesized copy of each mutant in mode ``reset`` from ``rst_n`` low. No mode
passed: both mutants differ at the list buffer's ports (exit 1), the survivor
at ``group_neighbors[137]`` after 22 frames, and the word 3 mutant at
``group_neighbors[193]`` after 24. The survivor differs in the cycle after each
fetch captures word 0 or word 2, while ``group_valid`` is low, and holds the
right value whenever ``group_valid`` is high. A simulation of both copies side
by side showed the same. The scheduler reads the list only while
``group_valid`` is high, so the mutant changes nothing at the block's ports.
That could not be proved. A reset job of the whole block with the mutant
ended in exit 2 after 17 minutes, and a list buffer whose neighbor outputs
are masked by ``group_valid`` in exit 2 after 110 s. In both cases no relation
was found for the bit that is wrong during a fetch.
