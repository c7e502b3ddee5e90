s027: make signoff from a clean checkout of release 1.5
=======================================================

``make signoff`` cloned df376bf, built release 1.5 from synthesis to GDS, ran
the project's own checks and the release list's failing case, and signed off
gmp. It ended with exit 0 after 25 min 47 s on 8 threads.

.. code-block:: text

   SIGNOFF PASS gmp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s

The clone lies outside the work tree's parent, so the run found no locked
limits to compare (``lock`` N/A). The lock check passes in the work tree
(s026), and CI runs it. The record check compared the figures with those of
s026 and passed.

The clone's DEF and netlist are equal byte for byte to those of run r021. The
own checks passed: idle power 0.734 of 16.939 mW at TT (4.3%), the power split
adding up to the total and its failing case, the hold-buffer census, SLVT
3.6%, the scan shift through all 16 chains and its failing case, the chain
check and its two failing cases, the four-state reset run, slice latency 12 in
all 12 runs, the clock report, the spare check at the base bounds, and the
release list refusing a tag that names another commit and a release that it
does not name.
