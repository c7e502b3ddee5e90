r023: out_ready out of the gate enables, memory hold first, the 52-module spare grid
====================================================================================

This run added three changes to r022, each at a cause that r022 or m002 showed.

- out_ready left every clock-gate enable. The reorder buffer's state and
  output gates opened on a valid head entry or a held word, the groups count's
  gate and the scheduler's event gate on a group's last slice on offer, and
  out_ready acted in the registers behind them. Registers and their next
  states were meant to stay as they were.
- Memory-input hold was repaired once after the tree, before every other
  repair, with a setup margin of 83 ps (a tenth of the fast period), so that
  the hold cells could not go onto nets whose setup slack is below that, such
  as the net at an address pin that the scheduler's late branch shares.
- The spare grid became 13 columns by 4 rows, 52 modules, for the bounds at
  833 ps (see the specification, section Grid pitch).

Global route read +14.1 ps at SS before its repair. The routed layout gave
SIGNOFF PASS on both levels (runs s029 and s030 of this layout, since set
aside): +29.7 ps at 833 ps and +139.7 ps at 943 ps, hold +9.3 ps at FF. The
worst address path kept +56.0 ps, and 5 of the 37 address paths under 150 ps
carried a hold cell, against 34 of 42 in r022. The hold buffers fell to 2,158
(459 on scan inputs, 1,116 on memory inputs, 563 functional, 20 mixed), and
full load at TT was 19.511 mW at 833 ps and 17.240 mW at 943 ps.

Proof
-----

The strict release proof against release 1.5 (make release-proof-2.0)
first failed at out_last. The output register loaded only on a move, but
release 1.5's gate also opened in reset, so a reset loaded the head entry
there. With the load also in reset the job ended undecided after 743 s of
its 900 s: the equivalence checker found no relation between the registers,
and named out_data and the counts, whose enables had moved from the gate
into the data path. A run with a budget of 3,000 s ended the same way after
13 minutes. The checker's sequential mode from reset, tried on a correct
register-moving change (a groups count split in two halves that reads its
pending carry), ended undecided too, so it could not stand in. The change was
therefore not released.

The checker's own lines for this job are kept in ``tools/log_excerpts.rst``.

Run r024 keeps the other two changes on release 1.5's RTL and shows what the
out_ready change was worth: 3.3 ps at SS.
