e003: release 1.4 proved against its RTL and against release 1.3
=================================================================

Two proofs hold release 1.4. ``make release-proof-1.4`` proves that the patch
changes nothing but the flag: the patched RTL, with the flag's flip-flop
replaced by a constant 0 (``tests/cases/saturated_tied.patch``), against
release 1.3's RTL from its tag, register by register in mode ``strict`` with
the settings of run e002. ``make eco-equivalence`` proves the patched RTL
against its synthesized netlist (``make eco-synth``) in mode ``replace`` with
the synthesis stages as hints, as ``make equivalence`` does for release 1.3.
The sign-off command's equiv check proves that netlist against the fix's
routed one (run s022), so with both every compare point of the routed netlist
is proved, the requantizer's multiplier points included, on which the
command's rtl check rests on random cycles (167 of 31,315 points).

.. list-table::
   :header-rows: 1

   * - Job
     - Reference
     - Netlist
     - Registers (stores)
     - Compared
     - Result
     - Wall
   * - ``proof/jobs/release_1.4``
     - RTL of release 1.3
     - patched RTL, flag tied to 0
     - 10,161 / 10,158
     - 1,054
     - exit 0
     - 11.3 s
   * - ``proof/jobs/fails_1.4``
     - RTL of release 1.3
     - patched RTL, no tie
     - 10,161 / 10,163
     - 1,054
     - exit 1 at ``cfg_rdata[14]``
     - 398.6 s
   * - ``eco/equivalence/rtl``
     - patched RTL
     - its synthesized netlist
     - 10,166 / 10,163
     - 1,054
     - exit 0
     - 9.8 s
   * - ``eco/equivalence_fails/rtl``
     - patched RTL
     - the same, driver of ``cfg_rdata[14]`` inverted
     - 10,166 / 10,163
     - 1,054
     - exit 1 at ``cfg_rdata[14]``
     - 59.5 s

With the tie, synthesis removes the four ``clip_q`` registers, which then
drive nothing, so the tied netlist has exactly the 10,158 stores of release
1.3's. A first tie that kept the flip-flop and set its next state to 0 ran
past 420 s of the 900 s budget and was stopped: mode strict takes no reset, so
the unpaired flip-flop may start at 1 and show at ``cfg_rdata[14]``. The tie
now removes the flip-flop itself, as the plan states.

The checker's own lines for this job are kept in ``tools/log_excerpts.rst``.

Failed: the layout job
----------------------

The project's layout job (the synthesized netlist against the layout's, mode
``reset``) proves release 1.3's placed netlist in seconds. Against the fix's
routed netlist, with the used spare flip-flops renamed to the registers that
they hold, it ended in exit 2 twice, once at its 120 s budget and once at
900 s with ``unset_registers: chosen_after_reset``, and a job in mode
``replace`` with ``registers: free`` ended in exit 2 at 900 s too. Each named
the register copies of the clock tree step (``_copy1``) and the lockup latch
among the registers without partner, and found no relation between the
registers. The routed netlist's proof therefore rests on the sign-off
command's equiv check, which passed (s022), and ``make eco-equivalence`` runs
the RTL job alone. This is listed in the README.
