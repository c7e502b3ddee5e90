s039: make signoff on both footprints from a clean checkout
==========================================================

``make signoff`` ran on commit 80bb08e, the release 2.1 commit b381d8b with
its row in ``releases.csv``. It cloned the repository into
``build/checkout``, built both footprints from synthesis to GDS, ran the own
checks of each (``make own-checks``, ``make compact-own-checks``) and
``make release-list-fails``, and then the whole sign-off of the three levels.
It took 73 min 53 s and ended with exit status 0.

.. code-block:: text

   SIGNOFF PASS gmp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gmp-fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gmp-compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Both layouts were rebuilt byte for byte:

.. code-block:: text

   aa28b2d20dcd1777b1f62309ccead28a  build/checkout/build/flow/final/gmp.def     (run r024)
   505402ce1f8322011d57f9c843653189  build/checkout/build/compact/final/gmp.def  (run r026)

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at SS
     - Hold at FF
     - Cell area (um2)
   * - ``gmp``, 943 ps
     - +136.4 ps
     - +14.2 ps
     - 7,963.2
   * - ``gmp-fast``, 833 ps
     - +26.4 ps
     - +14.2 ps
     - 7,963.2
   * - ``gmp-compact``, 943 ps
     - +47.1 ps
     - +8.9 ps
     - 7,806.4

The own checks gave the figures of runs r024 and r026: full load at TT
17.099 mW and 19.350 mW on the standard footprint, 16.822 mW on the compact
one, and the hold buffers by class of both runs.

Not judged here: ``lock``, since a checkout inside the build folder does not
reach the locked files. Runs s037 and s038 passed the lock on
``gmp-compact``. ``make release-layout RELEASE=2.1`` rebuilt both footprints in
their own clone of b381d8b in 4 min 7 s, with the same two DEFs.
