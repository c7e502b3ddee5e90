s004: full sign-off of r005
===========================

``make final`` was run from a clean checkout of 4b2af34, with the outline goals
of the next commit added to the sign-off configuration, and rebuilt the layout
of r005 exactly (+37.7 ps at SS in the flow, 60,659 cells). Then
``signoff run signoff/gmp.toml --record -j 8`` ran in 24 minutes and ended in
SIGNOFF PASS: 27 checks passed, and lock, frozen, antenna, rebuilt, levels,
faults and record were not applicable (the clean checkout had no lock folder
beside it, and ``--record`` writes the figures instead of comparing them). The
figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 499 s
   PASS  ir           2 of 2 items passed, 1307 s
   PASS  drc          3 of 3 items passed, 1390 s
   PASS  mutants      2 of 2 items passed, 1450 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS gmp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - s003 (r004)
     - s004 (r005)
   * - setup slack, func at SS (ps)
     - +37.1
     - +53.0
   * - worst hold, func / shift (ps)
     - +12.5 / -26.2
     - +12.3 / +5.2 (shift at FF)
   * - static drop (VDD)
     - 1.65%
     - 1.65% (11.6 mV)
   * - clock skew / port skew (ps)
     - 23 / 12
     - 23.6 / 12.0
   * - power on the full-load window (mW)
     - 76.9
     - 76.9, of which 56.0 in the memories
   * - placed cells
     - 60,627
     - 60,659

The project's own checks on the same layout: idle standard-cell power 2.439 mW
against 21.539 mW at full load, 11.3% (limit 12%, ``make idle-power`` with the
final netlist and SPEF); SLVT 1,593 of 60,659 cells, 2.6% (``make
slvt-share``); 16 chains of 698 flip-flops shifted and checked (``make
scan-sim``); no unknown control output after reset (``make xcheck``); skew over
every register 28.5 ps at SS, mean core_clk insertion 272.5 ps (``make
clock-report``).

Left unchecked or estimated, as the command's notes say: the memories have
typical timing views only, so paths through them and the memory share of power
and drop are estimates; 176 of 34,540 compare points of the RTL check rest on
random simulation (the requantizer's partial products); two mutants survive
(the staging register bit that its fourth clock edge restores, and a pending
count bit that changes only the grant order); the hold margin in shift at FF
is 5.2 ps, and the idle-power margin is 0.7 points.

``make signoff`` was then run on commit 050e377: it cloned the repository,
built it to GDS and ran the whole sign-off, which ended in SIGNOFF PASS with 28
checks passed, the record check among them (the figures agree with
``runs/signoff.csv``), in run s005.
