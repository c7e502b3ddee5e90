s028: release 1.5 at the release bars
=====================================

``signoff run signoff/gmp.toml --release`` on the layout of run r021, in the
work tree at df376bf, ended in SIGNOFF PASS with 29 checks passed and nothing
open, in 15 min 52 s on 8 threads. The lock check compared ``tb/``,
``model/`` and the limits with the locked copies and passed, and the record
check compared every figure with s026.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 847 s
           note: survivor 4 (all): rtl/gmp_list_buffer.sv:140: bit 25 ... inverted
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS gmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars drew their own mutants and found 29 of 30 and 20 of 20
caught, with the list buffer's survivor M-1 the only one left, as in s026.
