s048: make signoff from a clean checkout with the reset constraints
===================================================================

``make signoff`` ran on commit 4d95646 in the work tree's clone
``build/checkout``. It built both footprints from synthesis to GDS, ran ``make
own-checks``, ``make compact-own-checks`` and ``make release-list-fails``, and
then the whole sign-off of the three levels. It started at 14:53:50 and ended
with exit status 0 at 16:24:54 (91 min), beside other runs on the machine.

.. code-block:: text

   SIGNOFF PASS gmp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gmp-fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gmp-compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   4a3b8a84273adff02a853eda3b3e24be  build/checkout/build/flow/final/gmp.def     (run r029)
   f71c92eb7e68e1865ea4049aa0a2c1a6  build/checkout/build/compact/final/gmp.def  (run r030)

   full load: pending, row compact-idle-power of signoff/pending

Both DEFs are those of runs r029 and r030 byte for byte. Every one of the 112
figures of each level's report equals run s047's except the time of the RTL
simulation, so ``runs/signoff.csv`` stands as s047 recorded it. Every own
check passed, but for the compact layout's full load of 16.985 mW, which the
power check printed as pending under its row. The own checks gave the figures
of runs r029 and r030 again, for example a full load at TT of 17.529 mW
(943 ps), 19.832 mW (833 ps) and 16.985 mW (compact), and a slice latency of
12 cycles in every bench run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3 (s045)
     - Now (s048)
   * - standard DEF; compact DEF
     - aa28b2d2... (r024); a0c8ecd7... (r027)
     - 4a3b8a84... (r029); f71c92eb... (r030)
   * - setup at SS: ``gmp``, ``gmp-fast``, ``gmp-compact``
     - +136.4, +26.4, +39.8 ps
     - +124.9, +14.9, +44.5 ps
   * - hold at FF: standard, compact
     - +14.2, +10.3 ps
     - +10.4, +9.8 ps
   * - static drop, worst rail: ``gmp``, ``gmp-fast``, ``gmp-compact``
     - 1.10%, 1.25%, 1.25%
     - 1.13%, 1.28%, 1.08%
   * - exceptions; timed endpoints, standard
     - 12; 53,308
     - 14; 53,413
   * - mutants, control mutants; coverage
     - 96.7%, 100%; 100%
     - the same

The level ``lock`` is not applicable in the clone, which has no lock folder
beside it; ``signoff lock`` passes in the work tree.
