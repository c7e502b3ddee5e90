s008: make signoff on f8b81d8
=============================

``make signoff`` was run on commit f8b81d8. It cloned the repository into
``build/flow/checkout``, rebuilt the block from synthesis to GDS, ran the
project's own checks and then the whole sign-off, which ended in SIGNOFF PASS
with 28 checks passed, the record check among them. The clone has no lock
folder beside it, so the lock check was not applicable there. It passed in
s007, where the run stood beside the lock folder.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 418 s
   PASS  bench        16 of 16 items passed, 559 s
   PASS  mutants      2 of 2 items passed, 1300 s
   PASS  ir           2 of 2 items passed, 1353 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS gmp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The rebuilt layout had the flow figures of r012 (setup +33.0 ps at SS, 54,161
cells), and the sign-off figures equal those of s007: setup +37.3 ps at SS,
hold +35.4, +20.0 and +10.6 ps at SS, TT and FF in both modes, drop 1.66% on
VSS and 1.65% on VDD, 48.01 cycles per group. With the testbench of 2925d56
the mutant check caught 29 of 30 mutants and 20 of 20 in control logic, and
only ``rtl/gmp_list_buffer.sv:126`` survives.

The own checks before the sign-off command gave idle power 11.4% (1.960 of
17.269 mW), SLVT 2.9%, 16 chains shifted on the final netlist, no unknown
control output after reset (5,009 core and 944 cfg cycles), and a slice
latency of 12 cycles in every run.

``.ci/run`` also passed on f8b81d8, in a fresh clone with an empty HOME and a
stripped environment.
