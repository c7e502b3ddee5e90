s044: make signoff of release 2.2's last commit in a fresh clone
================================================================

``make signoff`` ran on commit 0ccdaa3 (release 2.2 with run s043's record) in
a fresh clone with an empty build folder. It cloned the repository into
``build/checkout``, built both footprints from synthesis to GDS, ran ``make
own-checks``, ``make compact-own-checks`` and ``make release-list-fails``, and
then the whole sign-off of the three levels. It started at 04:01 and ended
with exit status 0 at 05:14 (73 min). Both layouts were built by 04:06, the
own checks until about 04:28, and each level's sign-off took 15 to 16 minutes.

.. code-block:: text

   SIGNOFF PASS gmp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gmp-fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS gmp-compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   aa28b2d20dcd1777b1f62309ccead28a  build/checkout/build/flow/final/gmp.def     (run r024)
   a0c8ecd70d4781f783f1951d39eec418  build/checkout/build/compact/final/gmp.def  (run r027)

The figures equal runs r024, r027 and s043. The power and drop figures below
are the ones that Integration now gives for the current layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gmp``, 943 ps
     - ``gmp-fast``, 833 ps
     - ``gmp-compact``, 943 ps
   * - setup at SS; hold at SS, TT, FF
     - +136.4 ps; +32.3, +19.7, +14.2 ps
     - +26.4 ps; +32.3, +19.7, +14.2 ps
     - +39.8 ps; +27.2, +16.2, +10.3 ps
   * - port skew, func at SS (``core_clk``); clock skew
     - 12.5 ps; 28.1 ps
     - 12.5 ps; 28.1 ps
     - 8.4 ps; 23.2 ps
   * - mean ``core_clk`` arrival at the registers, SS; FF
     - 240.9 ps; 138.3 ps
     - the same
     - 241.0 ps; 136.5 ps
   * - static drop, VDD; VSS
     - 7.70 mV (1.10%); 6.88 mV (0.98%)
     - 8.75 mV (1.25%); 7.81 mV (1.12%)
     - 8.73 mV (1.25%); 7.69 mV (1.10%)
   * - power at full load, TT (sign-off analysis); of it the memories
     - 62.7 mW; 45.7 mW
     - 70.9 mW; 51.7 mW
     - 62.3 mW; 45.7 mW
   * - standard cells at full load, TT; idle, TT (own check)
     - 17.099 mW; 0.868 mW (5.1%)
     - 19.350 mW; 0.975 mW (5.0%)
     - 16.763 mW; 0.848 mW (5.1%)
   * - standard cells at full load, SS; idle, SS
     - 13.962 mW; 1.086 mW (7.8%)
     - 15.759 mW; 1.171 mW (7.4%)
     - 13.512 mW; 0.942 mW (7.0%)
   * - memories at full load, TT; idle (estimates)
     - 19.287 mW; 1.160 mW
     - 21.681 mW; 1.160 mW
     - 19.329 mW; 1.160 mW
   * - cells; mutants, control mutants; coverage
     - 52,815; 96.7%, 100%; 100% lines and branches
     - 52,815; the same
     - 51,366; the same

The compact level's port skew over every mode and corner is 8.8 ps (scan
shift at FF), the figure that the report's summary gives; the README and run
r027 give the functional mode at SS, 8.4 ps, as for the standard footprint,
where both read 12.5 ps.
