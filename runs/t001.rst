t001: the port bench and its mutants
====================================

The run takes the port bench (``tests/gmp_port_tb.sv``) and the two faults in
``tests/cases/port_mutants`` at commit d757ad0, whose RTL is that of 1047eea.
It ran ``make port-bench port-bench-fails port-mutants port-mutants-fails``
in a fresh clone of d757ad0 with an empty build folder, with exit 0 in 6 s.
``make ci`` ran the same goals again, with the same lines, in another fresh
clone with an empty HOME (``.ci/run``, exit 0 in 6 min 20 s).

Before the bench
----------------

Each fault was applied to a copy of the RTL of 1047eea and the main
testbench's twelve runs were simulated at 943 ps: all 24 runs passed. The
first fault drops the reset of ``tile_done`` in ``gmp_feat_loader``. The second
makes ``fetched = read_active & capture_valid | group_valid`` in
``gmp_list_buffer``, so ``list_groups`` is one low in the fourth cycle of a
fetch made while no group is staged.

Port bench on the RTL
---------------------

.. code-block:: text

   test=tile_end_reset at 0.943 ns: tile_end_reset: a core reset took effect in the cycle after a tile's last feature word in 1 of 6 trials
   test=tile_end_reset at 0.833 ns: tile_end_reset: a core reset took effect in the cycle after a tile's last feature word in 1 of 6 trials
   test=list_groups at 0.943 ns: list_groups: list_groups read 2 in 6 and 1 in 19 reads, 2 up to 1 cycles ahead of the access
   test=list_groups at 0.833 ns: list_groups: list_groups read 2 in 6 and 1 in 19 reads, 2 up to 1 cycles ahead of the access

In ``list_groups`` the group of tile 0 still read as waiting when the tile's
last word was taken up to 1 cycle ahead of the read's access cycle, as the
bench places it, and as admitted from 2 cycles ahead on.

Failing cases
-------------

.. code-block:: text

   tile_done_reset_lost: caught by test=tile_end_reset: 9336.337 ns: STATUS after a core reset 2 feature words before a tile's end (2048 of 2048 taken) (0x41) reads 000000c9, expected 00000041 under mask ffffbfff
   list_groups_fetch_and: caught by test=list_groups: 16231.337 ns: STATUS 00010044: list_groups 0 with one group waiting for tile 1 and at most one for tile 0 (last word of tile 0 taken 6 cycles ahead of the access)
   0 of 2 port mutants survived

With the first fault, slot 1 reads loaded with tile 3 after the reset
(``0xc9``), from the ``tile_done`` kept through it. With the second, the read
6 cycles after the word is carried out in the dip, 5 cycles after the last
read that found the group of tile 0 waiting. Outside the make goals, both
faults were also run with the bench of d757ad0 at 833 ps (seed 1) and with
seeds 2, 3 and 4 at 943 ps, and failed the same run each time; the RTL passed
every one of those runs.

``port-bench-fails``: with ``+last_ahead=1`` no reset met a tile's last word
(``no core reset took effect in the cycle after a tile's last feature word``),
and with ``+last_ahead=6`` the sweep ended 5 cycles past the last read of 2
(``the sweep must reach 8 cycles beyond``). ``port-mutants-fails``: the harness
reported ``saturation_unseen: survived`` and failed.

Not run
-------

The port bench is not given to the sign-off command, so the sign-off mutant
and coverage figures do not include it. It was not run on a netlist, with the
simulator that the sign-off command uses, or at clock ratios other than
5 ns against 943 and 833 ps.
