s024: make signoff from a clean checkout of release 1.4
=======================================================

``make signoff`` cloned 5b8179f, built release 1.3 from synthesis to GDS, ran
the project's own checks on it and signed off gmp, then built the fix on that
layout (``make eco``), ran its proofs and own checks and signed off gmp-eco.
It ended with exit 0 after 45 min 47 s on 8 threads.

.. code-block:: text

   SIGNOFF PASS gmp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gmp-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s

The clone lies outside the work tree's parent, so neither run found the locked
limits to compare (``lock`` N/A). The lock check passes in the work tree
(s023), and CI runs it. The record check compared gmp-eco's figures with those
of s023 and passed.

Own checks passed on both layouts: idle power 0.963 of 17.152 mW at TT (5.6%)
on release 1.3 and 0.963 of 17.163 mW on the fix, 7.9% at SS on both, SLVT
3.8%, the scan shift through all 16 chains and its failing case, the
four-state reset run, slice latency 12 in all runs, the clock report and the
spare check with its failing cases. For the fix also: ``make
eco-equivalence`` exit 0 and its failing case exit 1, ``make gds-compare``
(no base layer or cell changed) and its failing case, the 16 mutants of the
fix all caught, and the probe with 8 clears meeting a clipped slice's write
and its failing case.

The clone's DEF and netlist of both release 1.3 and the fix are equal byte for
byte to those of the work tree (runs r018 and r019). The fix's GDS files differ
from byte 18 on, in the header's date, and ``scripts/gds_layers.py`` between
the two found every layer and cell instance equal.
