s009: release run on f8b81d8
============================

A clean clone of f8b81d8 beside the lock folder was built with ``make final``,
which gave the layout of r012 again (setup +33.0 ps at SS in the flow, 54,161
cells), and ``signoff run signoff/gmp.toml --release -j 8`` ran on it in 27
minutes. It ended in SIGNOFF PASS with nothing open: 29 checks passed, the
lock and the record among them, and frozen, antenna, rebuilt, levels and
faults had nothing to judge.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 321 s
   PASS  bench        16 of 16 items passed, 1132 s
   PASS  mutants      2 of 2 items passed, 1526 s
   PASS  ir           2 of 2 items passed, 1613 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS gmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Commit f8b81d8 is release 1.0. Its figures are those of s007 and s008, and no
item stands in a pending list.
