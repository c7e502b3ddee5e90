s035: make signoff from a clean checkout of release 2.0
=======================================================

``make signoff`` cloned 55635f1, built the layout from synthesis to GDS, ran
the project's own checks and the release list's failing case, and signed off
both levels, gmp and then gmp-fast. It ended with exit 0 after 49 min 9 s on
8 threads.

.. code-block:: text

   SIGNOFF PASS gmp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gmp-fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone lies outside the work tree's parent, so the run found no locked
limits to compare (``lock`` N/A); the lock check passes in the work tree
(s031 to s034). The record check compared each level's figures with those of
s031 and s032 and passed.

The clone's DEF is equal byte for byte to that of run r024; its GDS differs
in the header's date. The own checks passed: power at both grades (full load,
idle at TT and SS, the split by class and its failing case), the hold-buffer
census, SLVT 5.5% and the Vt classes, the scan shift through all 16 chains,
the chain check and its two failing cases, the four-state
reset run, slice latency 12 in all 12 runs, the clock report, the spare check
at the bounds for 833 ps, and the release list's failing case.
