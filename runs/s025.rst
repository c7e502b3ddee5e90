s025: release 1.4 at the release bars
=====================================

``signoff run signoff/gmp_eco.toml --release`` on the fix's layout of the
release commit 5b8179f (run r019) ended in SIGNOFF PASS with 30 checks passed
and nothing open, in 16 min 33 s on 8 threads. The mutant draw of the release
bars was caught by the patched testbench at 29 of 30 and 20 of 20 in control
logic. The survivor is release 1.3's M-1 in the list buffer, which the
release bars accept.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 882 s
           note: survivor 4 (all): .../gmp_list_buffer.sv:140: bit 25 ... inverted
   SIGNOFF PASS gmp-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other figures equal those of s023.
