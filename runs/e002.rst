e002: release 1.3 proved against release 1.2
=============================================

Release 1.3 (RTL of b69b423) carries release 1.2's function in its own RTL.
The ACTIVATION register at 0x48 and the relu select on each requantizer
lane's stage 11 register are written as release 1.2's ECO patch has them,
and the three reads at reorder slot 3, past the end of their three-entry
arrays, read 0 in the RTL as run e001's copies did. Release 1.2 is release
1.1's RTL (tag ``release-1.1``) with the ECO's RTL patch of tag
``release-1.2``. ``make release-proof-1.3`` proves the two equal register by
register in mode ``strict``, with the settings of the release 1.1 proof (run
e001).

The reference is a copy of release 1.2 with
``tests/cases/rob_reads_in_range.patch``, so that it reads 0 at slot 3 as
release 1.3 does. The candidate is a netlist
of ``rtl/`` built by the project's synthesis script, with the scan outputs
removed and the synthesis stages as hints. Release 1.3 gets no tie.

The memories sit behind the same gates in both releases, since
``gmp_clock_gate.sv``, ``gmp_sram_bank.sv``, ``gmp_sram_list.sv``,
``gmp_bank.sv`` and ``gmp_list_buffer.sv`` are unchanged since release 1.1.
The netlist is therefore compared as synthesized, without the memory edit of
run e001, and the job compared the nine memories at their pins.

.. list-table::
   :header-rows: 1

   * - Job
     - Reference
     - Netlist
     - Registers (stores)
     - Compare points
     - Wall
   * - ``jobs/release_1.3``
     - RTL of release 1.2, slot 3 tied to 0
     - netlist of release 1.3
     - 10,161 / 10,158
     - 1,054 / 21,232
     - 7.4 s

Figures are reference / netlist. The free variables are 10,932 / 10,929
(195 inputs, 10,161 / 10,158 registers, 576 memory outputs), none open and
none one-sided, and 101 outputs and 746 memory pins were compared. The
netlist's 10,158 stores are 10,089 flip-flops and 69 clock gates, one
flip-flop (``relu``) more than release 1.1's netlist. The target took 13.9 s
in a fresh clone with ``NUM_CORES=4``, and 20.7 s in the work tree.

The checker's own lines for this job are kept in ``tools/log_excerpts.rst``.

Failing case
------------

``make release-proof-1.3-fails`` builds a copy of ``rtl/`` with ``cfg_req``
removed from the enable of ``u_cfg_port.u_handshake_gate``
(``tests/cases/handshake_gate_no_request.patch``) and requires exit 1 and a
difference at ``cfg_ack``. It took 44.3 s, 38.0 s of it in the job.

The checker's own lines for this job are kept in ``tools/log_excerpts.rst``.

A copy with the relu select on the wrong sign bit
(``tests/cases/activation_mutants/select_wrong_sign_bit.patch``) also failed, but
late. The job needed 743.8 s of its 900 s budget, with the machine loaded by
other runs, so a slower run could end in exit 2. The failing case therefore
keeps the gate next to ``cfg_ack``.

The checker's own lines for this job are kept in ``tools/log_excerpts.rst``.

Release 1.1 proof from its tags
-------------------------------

``make release-proof`` and ``make release-proof-fails`` now read release 1.0
from tag ``release-1.0`` and release 1.1 from tag ``release-1.1``, in place of
the history and ``rtl/``. Both copies get the tie patch, and the failing case
adds the handshake gate patch to the release 1.1 copy. Every count is the
same as in run e001, and the wall times are lower.

.. list-table::
   :header-rows: 1

   * - Job
     - Registers (stores)
     - Compare points
     - Wall in e001
     - Wall now
   * - ``memory/fakeram_256x64``
     - 16,448 / 16,449
     - 64 / 32,963
     - 43.0 s
     - 18.2 s
   * - ``memory/fakeregfile_128x64``
     - 8,256 / 8,257
     - 64 / 16,579
     - 25.3 s
     - 11.6 s
   * - ``jobs/release_1.1``
     - 10,160 / 10,157
     - 1,054 / 21,230
     - 17.5 s
     - 8.7 s
   * - ``jobs/release_1.0``
     - 10,130 / 10,157
     - 964 / 21,230
     - 80.5 s
     - 24.1 s
   * - ``jobs/fails``
     - 10,130 / 10,157
     - 964 / 21,230
     - 74.6 s
     - 35.9 s
   * - ``make release-proof``
     -
     -
     - 3 min 14 s
     - 77.1 s
   * - ``make release-proof-fails``
     -
     -
     - 1 min 31 s
     - 42.9 s

The times are those of the fresh clone. In the work tree the two targets
took 80.5 s and 50.3 s. The verdicts are those of run e001, equal (exit 0)
in the four jobs and, in the failing case, a difference at ``cfg_ack``
(exit 1).

Clean checkout
--------------

The four targets passed in a fresh clone of b69b423 with its three tags and
the Makefile section of these targets in place. With one tag deleted in the
clone, every target that reads it stopped with exit 2 before any synthesis,
and the others passed.

.. list-table::
   :header-rows: 1

   * - Tag deleted
     - Targets stopped
     - Message
   * - ``release-1.0``
     - ``release-proof``, ``release-proof-fails``
     - ``tag release-1.0 is missing``
   * - ``release-1.1``
     - ``release-proof``, ``release-proof-fails``
     - ``tag release-1.1 is missing or has no design.json``
   * - ``release-1.1``
     - ``release-proof-1.3``, ``release-proof-1.3-fails``
     - ``tag release-1.1 is missing``
   * - ``release-1.2``
     - ``release-proof-1.3``, ``release-proof-1.3-fails``
     - ``fatal: invalid object name 'release-1.2'.``

Not proved
----------

- Release 1.2 with its reads at slot 3 left unknown. No job was run on the
  untied copy, since such jobs ended without an answer in run e001.
- ``u_cfg_port.access_wdata[23:21]`` of release 1.2, which nothing reads. The
  job lists them as registers without a partner, and no port rests on them.
- Release 1.2 as shipped, which is the ECO's layout on release 1.1's
  database. The reference here is its patched RTL.
- Glitches, clock crossings and scan, which the check does not judge here, and
  the memories' contents, which are compared only at their pins.
- ``build/flow/synth/gmp.v`` is not the candidate. ``make equivalence`` covers
  it against the RTL.
