s049: sign-off of the ECO on release 2.3's layouts, recorded
===========================================================

The three levels were run in turn with ``--record`` on the ECO of run r031
(commit fabc394, the work tree's build), each with its own ``--out`` and 8
jobs. Each took about 20 minutes.

.. code-block:: text

   SIGNOFF PASS gmp-compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gmp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS gmp-fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   PASS  frozen       4 of 4 items passed, 81 s          (gmp)
   PASS  rtl          7 of 7 items passed, 1139 s        (gmp)
         note: not a full proof: 148 of 31711 compare points rest on 20000 random cycles
   PASS  goals        13 of 13 items passed, 0 s         (gmp)

The frozen check is the 29th check; it had nothing to judge in release 2.3's
runs. Its figures are cells_added, cells_removed and cells_resized, all 0 on
every level. The rtl check passed on both standard levels without the
``[[retimed]]`` entry that run r029's layout needed.

Against release 2.3's record (run s045, ``runs/signoff.csv`` at ccd61fb), the
21 recorded figures of each level are equal but for three, which follow from
the new constraint:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gmp``, 2.3 / now
     - ``gmp-fast``, 2.3 / now
     - ``gmp-compact``, 2.3 / now
   * - exceptions
     - 12 / 14
     - 12 / 14
     - 12 / 14
   * - excepted endpoints
     - 30,190 / 30,192
     - 30,190 / 30,192
     - 29,932 / 29,934
   * - max_delays_ns
     - 0.943 / 5.943
     - 0.833 / 5.833
     - 0.943 / 5.943

The figures of the report that the README gives, equal to release 2.3's but
for the compact port skew:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gmp-fast``, 833 ps
     - ``gmp``, 943 ps
     - ``gmp-compact``, 943 ps
   * - setup at SS
     - +26.4 ps
     - +136.4 ps
     - +39.8 ps
   * - hold at SS, TT, FF (func and shift)
     - +32.3, +19.7, +14.2 ps
     - +32.3, +19.7, +14.2 ps
     - +27.2, +16.2, +10.3 ps
   * - port skew
     - 12.5 ps
     - 12.5 ps
     - 8.8 ps (2.3: 8.4 ps)
   * - static drop, worst rail
     - 1.25%
     - 1.10%
     - 1.25%
   * - mutants; control mutants; lines, branches
     - 96.7%; 100%; 100%, 100%
     - the same
     - the same
   * - DRC; router markers
     - 0; 0
     - 0; 0
     - 0; 0

``runs/signoff.csv`` holds the new figures. The record's old rows of the
level ``gmp-eco`` of release 1.4 stay as they were.
