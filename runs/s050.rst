s050: make signoff from a clean checkout of the ECO
===================================================

``make signoff`` ran on commit a86361e in the work tree's clone
``build/checkout``. It built both footprints from synthesis to GDS with the
ECO on each (``make eco compact-eco``), ran ``make own-checks``, ``make
compact-own-checks`` and ``make release-list-fails``, and then the whole
sign-off of the three levels. It started at 18:38:38 and ended with exit
status 0 at 19:53:22 (75 min), beside a CI run and other work on the machine.

.. code-block:: text

   SIGNOFF PASS gmp: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS gmp-fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS gmp-compact: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

   aa28b2d20dcd1777b1f62309ccead28a  build/checkout/build/flow/final/gmp.def         (run r024)
   aa28b2d20dcd1777b1f62309ccead28a  build/checkout/build/flow/eco/final/gmp.def
   a0c8ecd70d4781f783f1951d39eec418  build/checkout/build/compact/final/gmp.def      (run r027)
   a0c8ecd70d4781f783f1951d39eec418  build/checkout/build/compact/eco/final/gmp.def

The lock check had nothing to compare in the clone, which has no locked
folder beside it, as in every earlier ``make signoff``; ``signoff lock`` in
the work tree passes. The record check compared each level's figures with
``runs/signoff.csv`` as run s049 wrote it and passed. Every one of the 115
figures of each level's report equals run s049's except the time of the RTL
simulation.

Every own check passed on both footprints, and every failing case failed as it
should:

.. code-block:: text

   reset timing: PASS                                       (ECO, SS and FF, both footprints)
   gmp.def: equal to the frozen layout's                    (and gmp.v, gmp.spef, both footprints)
   clock skew: 27.7 ps at SS, bound 33.3 ps: PASS           (compact)
   clock skew: 37.5 ps at SS, bound 33.3 ps: FAIL           (compact, failing case from run r030)
   full load: 16.763 mW at a core_clk period of 943 ps, bound 16.94 mW      (compact)
   full load: 17.099 mW at a core_clk period of 943 ps, bound 18.63 mW      (standard)
   full load: 19.350 mW at a core_clk period of 833 ps, bound 21.09 mW      (standard)
   slvt share: 2887 SLVT, 5758 LVT and 44170 RVT of 52815 cells, 5.5% SLVT (limit 32%)
   slvt share: 1416 SLVT, 4217 LVT and 45733 RVT of 51366 cells, 2.8% SLVT (limit 32%)
   hold buffers: 2233 in the layout, 405 on scan links, 0 on more than one link   (standard)
   hold buffers: 2141 in the layout, 343 on scan links, 0 on more than one link   (compact)
   test=workload: slice latency: 1280 slices checked against 12 cycles

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3 (s045)
     - r029 and r030 (s048)
     - ECO (s050)
   * - standard DEF; compact DEF
     - aa28b2d2...; a0c8ecd7...
     - 4a3b8a84...; f71c92eb...
     - aa28b2d2...; a0c8ecd7...
   * - setup at SS: ``gmp``, ``gmp-fast``, ``gmp-compact``
     - +136.4, +26.4, +39.8 ps
     - +124.9, +14.9, +44.5 ps
     - +136.4, +26.4, +39.8 ps
   * - hold at FF: standard, compact
     - +14.2, +10.3 ps
     - +10.4, +9.8 ps
     - +14.2, +10.3 ps
   * - compact full load at TT; skew at SS
     - 16.763 mW; 27.7 ps
     - 16.985 mW; 37.5 ps (pending)
     - 16.763 mW; 27.7 ps
   * - checks passed on each level
     - 28
     - 28
     - 29 (frozen added)
   * - ``signoff/pending``
     - none
     - two rows
     - none

No recipe of the run ended in an error; the failing cases' expected failures
are inverted in their recipes.
