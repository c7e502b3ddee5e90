s012 and s013: release 1.1 signed off
=====================================

Release 1.1 is commit 6292d14. Its RTL and layout inputs are those of 81f6fe6
(run r017), and the commit adds the recorded figures of s011 and the documents.

s012 is ``make signoff`` in a clean clone of 6292d14 made by the target
itself. It rebuilt the layout of r017 cell for cell (52,879 cells, flow setup
+29.8 ps at SS), passed ``make own-checks`` and ended in SIGNOFF PASS with 28
checks, the record check among them, in about 55 minutes with eight threads.
The lock check was not applicable there, because the clone has no lock folder
beside it.

.. code-block:: text

   typical: idle power: 0.944 mW of 16.888 mW at full load, 5.6% (limit 8%)
   slow: idle power: 1.052 mW of 13.660 mW at full load, 7.7% (no limit)
   PASS  slack        36 of 36 items passed, 422 s
   PASS  mutants      2 of 2 items passed, 1662 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS gmp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

s013 is ``signoff run signoff/gmp.toml --release`` on a clean clone of 6292d14
beside the lock folder, whose layout was built there with ``make final`` and
checked with ``make own-checks`` (same figures as r017). It ended in SIGNOFF
PASS with 29 checks and nothing open, in 36 minutes with six threads.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  ir           2 of 2 items passed, 1815 s
   PASS  mutants      2 of 2 items passed, 2067 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS gmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both runs gave the figures of s011: setup +37.8 ps at SS, worst hold +11.2 ps
at FF, 62.4 mW on the full-load window, 7,877.5 um2 of cells. The equivalence
proof against release 1.0 (e001) and the list buffer runs were made on the
same RTL, outside these runs.
