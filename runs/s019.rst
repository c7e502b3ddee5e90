s019 and s020: release 1.3 from a clean checkout, and at release
================================================================

``make signoff`` ran on a clean clone of 6da4498 (tag ``release-1.3``) in 18
minutes. It rebuilt the block from synthesis to GDS, ran the project's own
checks and then the whole sign-off. The clone's final DEF and netlist were
equal byte for byte to those of run r018.

.. code-block:: text

   typical: idle power: 0.963 mW of 17.152 mW at full load, 5.6% (limit 8%), parasitics extracted from build/flow/final/gmp.spef
   slow: idle power: 1.095 mW of 13.900 mW at full load, 7.9% (no limit), parasitics extracted from build/flow/final/gmp.spef
   slvt share: 2090 SLVT, 4464 LVT and 48368 RVT of 54922 cells, 3.8% SLVT (limit 32%)
   16 chains shifted on the final netlist
   test=workload: slice latency: 1280 slices checked against 12 cycles   (and the eleven other runs)
   check_spares: pass
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS gmp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone has no lock folder beside it, so ``lock`` had nothing to compare
there. The four-state reset run and the clock report passed as well. The
figures equal those of s018, which the record check confirmed within its 2%.

s020 then ran ``signoff run signoff/gmp.toml --release`` in the working copy
beside the lock folder, on the same layout at the same commit (only documents
differed in the working copy), and ended in SIGNOFF PASS with 29 checks, lock
and record among them, in 13 minutes.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 729 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS gmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
           note: survivor 4 (all): rtl/gmp_list_buffer.sv:140: bit 25 of the value after 'group_neighbors[167:112] <= read_data[55:0];' inverted, ...

At ``--release`` only the main testbench counts, and it caught 29 of 30 and
20 of 20 mutants, the mutant on ``activation_access`` among them. Release
1.2's run at release had left that mutant as a survivor (28 of 30, s017).
The list buffer's mutant is the only survivor. Coverage was 100% of lines and
branches with the two points of the unreachable slot 3 excluded.

Not run: ``make footprint-check`` and the release proofs, which ran before on
the same RTL and layout (runs v002 and e002).
