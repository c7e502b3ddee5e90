s045: make signoff from a clean checkout of release 2.3
=======================================================

``make signoff`` ran on commit ccd61fb, the release 2.3 commit, in the work
tree's clone ``build/checkout``. It built both footprints from synthesis to
GDS, ran ``make own-checks``, ``make compact-own-checks`` and ``make
release-list-fails``, and then the whole sign-off of the three levels. It
started at 05:22:32 and ended with exit status 0 at 06:30:13 (67 min 41 s).
Both layouts were built by 05:26, and the three levels' sign-off ended at
06:01, 06:16 and 06:30.

.. code-block:: text

   SIGNOFF PASS gmp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gmp-fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gmp-compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   aa28b2d20dcd1777b1f62309ccead28a  build/checkout/build/flow/final/gmp.def     (run r024)
   a0c8ecd70d4781f783f1951d39eec418  build/checkout/build/compact/final/gmp.def  (run r027)

Every one of the 112 figures of each level's report equals run s044's, the
same run on release 2.2's last commit, except the time of the RTL simulation.
The own checks gave the figures of runs r024 and r027 again, for example a
full load at TT of 17.099 mW (943 ps), 19.350 mW (833 ps) and 16.763 mW
(compact), and a slice latency of 12 cycles in every bench run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2 (s044, 0ccdaa3)
     - Release 2.3 (s045, ccd61fb)
   * - standard DEF; compact DEF
     - aa28b2d2...; a0c8ecd7...
     - the same
   * - setup at SS: ``gmp``, ``gmp-fast``, ``gmp-compact``
     - +136.4, +26.4, +39.8 ps
     - the same
   * - hold at FF: standard, compact
     - +14.2, +10.3 ps
     - the same
   * - static drop, worst rail: ``gmp``, ``gmp-fast``, ``gmp-compact``
     - 1.10%, 1.25%, 1.25%
     - the same
   * - mutants, control mutants; coverage
     - 96.7%, 100%; 100%
     - the same
   * - time of ``make signoff``
     - 73 min
     - 67 min 41 s

``make release-layout RELEASE=2.3``, with the row of release 2.3 in
``releases.csv``, cloned commit ccd61fb into ``build/releases/release-2.3``
and built both footprints there in 3 min 4 s, with the same two DEFs.
``scripts/makefile_compare.sh 0ccdaa3 ccd61fb`` gave the ten goals' rule
databases and dry runs equal, as in run b001.

Not run here: ``make views``, ``make views-check`` and ``make footprint-check``
of either footprint, since the DEFs are release 2.2's byte for byte and its
views were compared in runs v005 and v006.
