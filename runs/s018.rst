s018: sign-off of release 1.3 with --record
===========================================

``signoff run signoff/gmp.toml --record`` ran in the working copy on the
layout of run r018 (RTL b69b423, spares cf3fb2d, testbench 797e208) and ended
in SIGNOFF PASS with 28 checks in 15 minutes. It wrote the figures of
``runs/signoff.csv``. The rows of release 1.2's ECO configuration were taken
out of that file, since the configuration left main with the ECO.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 659 s
   PASS  gatesim      24 of 24 items passed, 709 s
   PASS  mutants      2 of 2 items passed, 770 s
   PASS  rtl          7 of 7 items passed, 889 s
   SIGNOFF PASS gmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
           note: 2 of 289 points left out, in gmp_rob: the head slot wraps at 2, so the read at slot 3, which gives 0, is never reached
           note: survivor 4 (all): rtl/gmp_list_buffer.sv:140: bit 25 of the value after 'group_neighbors[167:112] <= read_data[55:0];' inverted, ...
           note: not a full proof: 163 of 31300 compare points rest on 20000 random cycles (u_requant.g_lane[0].u_lane.product_high_q[10], ...)

The spares passed every check with no entry in the configuration: the
structure, equivalence, constrained, crossing and gate-level checks took the
tied spare flip-flops and the open outputs as they are.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (s014)
     - s018
   * - setup slack, func at SS (ps)
     - +37.8
     - +48.0
   * - hold at SS / TT / FF, func and shift (ps)
     - +20.7 / +16.4 / +11.4
     - +28.3 / +14.3 / +9.3
   * - clock skew, port skew at SS (ps)
     - 27.6, 12.6
     - 22.4, 9.2
   * - static drop, worst rail (estimate)
     - 1.05% of 0.7 V
     - 1.06% of 0.7 V (7.45 mV)
   * - placed cells, cell area (um2), utilization
     - 52,886, 7,878.3
     - 54,922, 8,065.5, 56.2%
   * - mutants, all / control
     - 29 of 30, 20 of 20 (with the activation testbench)
     - 29 of 30, 20 of 20 (main testbench alone)
   * - coverage, lines / branches
     - 100% / 100%
     - 100% / 100%, two points excluded
   * - workload; repeats; slice latency
     - 48.01; 44.8; 12
     - 48.01; 44.8; 12

The rtl check proves 31,137 of 31,300 compare points and rests on random
cycles for the other 163, all in the requantizer lanes' partial products. The
project's own proof of the placed netlist against the RTL (``make
equivalence``) covers those points and passed with exit 0 on this layout.

Not run here: the project's own checks, which passed on the same layout
before this run (idle power 5.6%, SLVT 3.8%, scan shift through 16 chains,
four-state reset, slice latency 12 in every run, clock report, spare check),
and ``--release``, which follows on the release commit.
