s043: make signoff on both footprints from a clean checkout (release 2.2)
=======================================================================

``make signoff`` ran on commit 1318e68, the release 2.2 commit 7cd5bc1 with
its row in ``releases.csv``. It cloned the repository into
``build/checkout``, built both footprints from synthesis to GDS, ran the own
checks of each (``make own-checks``, ``make compact-own-checks``, now with
the branch report, the power split by the tree's parts and their failing
cases) and ``make release-list-fails``, and then the whole sign-off of the
three levels. It took 71 min 46 s and ended with exit status 0.

.. code-block:: text

   SIGNOFF PASS gmp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gmp-fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gmp-compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Both layouts were rebuilt byte for byte:

.. code-block:: text

   aa28b2d20dcd1777b1f62309ccead28a  build/checkout/build/flow/final/gmp.def     (run r024)
   a0c8ecd70d4781f783f1951d39eec418  build/checkout/build/compact/final/gmp.def  (run r027)

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Cell area (um2), cells
     - Static drop, worst rail
   * - ``gmp``, 943 ps
     - +136.4 ps
     - +14.2 ps
     - 7,963.2, 52,815
     - 1.10%
   * - ``gmp-fast``, 833 ps
     - +26.4 ps
     - +14.2 ps
     - the same layout
     - 1.25%
   * - ``gmp-compact``, 943 ps
     - +39.8 ps
     - +10.3 ps
     - 7,766.5, 51,366
     - 1.25%

The own checks gave the figures of runs r024 and r027 again: full load at TT
17.099 mW at 943 ps and 19.350 mW at 833 ps on the standard footprint, 16.763
mW on the compact one. ``make release-layout RELEASE=2.2`` built both
footprints from commit 7cd5bc1 in a clean clone in 4 min 23 s, with the same
two DEFs.
