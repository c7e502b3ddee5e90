s047: sign-off of the new layouts, and the rtl check on the standard one
========================================================================

The three levels were run in turn with ``--record`` on runs r029 (standard)
and r030 (compact), from commit 636f55a, each with its own ``--out`` and 8
jobs.

.. code-block:: text

   SIGNOFF FAIL gmp-fast (not signed off): 27 passed; failed: rtl
   SIGNOFF FAIL gmp (not signed off): 27 passed; failed: rtl
   SIGNOFF PASS gmp-compact: 28 passed

   FAIL  rtl          3 of 6 items passed, 677 s
         fail outputs: 1 of 101 outputs differ from the RTL: feat_ready
         fail registers: 498 of 10149 registers' next states differ from the RTL: u_feat_loader.load_addr[7], u_feat_loader.load_valid, ...
         fail macros: 29 of 746 macro inputs differ from the RTL: bank[7].u_bank.u_sram.u_ram/addr_in[3], ...

Every other check passed on both standard levels, among them equiv, which
proves the routed netlist equal to the synthesized one (6 of 6 items), and
gatesim (24 of 24). The synthesized netlist is release 2.3's byte for byte.

Diagnosis
---------

The check's list of points that it did not prove had ``u_feat_loader.tile[0]``,
``tile[1]`` and ``u_scheduler.tile_busy[0..1]`` only in the routed netlist,
and ``tile_begin_slot``, ``u_feat_loader.tile[1]`` and the two
``tile_busy`` bits only in the RTL. The RTL names ``tile[0]`` by its output
net. The registers and their logic are the same in r024 and r029, but in r029
``tile[1]``'s next state reads the copy of ``tile[0]`` that the clone step
makes (``u_feat_loader.tile[0]$_DFF_P__copy1``), where in r024 it read the
original. The other 498 points all lie in the logic that these registers feed.

.. list-table::
   :header-rows: 1

   * - rtl check alone (``--only rtl``)
     - Result
   * - r024, from release 2.3's commit
     - pass, 148 of 31,711 points on random cycles
   * - r029 again
     - fail, the same items
   * - r028 (no memory clock window)
     - fail, 499 registers
   * - r029 with ``u_feat_loader.tile`` under ``[[retimed]]``, both levels
     - pass 7 of 7, 147 of 31,729 points on random cycles

The equivalence checker was also run on the routed netlist against the
synthesized one, with the placed netlist's job and a budget of 900 s. It
ended undecided after 583 s without finding a relation between the
registers, so it proves nothing here and no target was added for it.

Fix
---

``signoff/gmp.toml`` and ``signoff/gmp-fast.toml`` list ``u_feat_loader.tile``
under ``[[retimed]]`` (6a74f44), with the reason: equiv proves the routed
netlist equal to the synthesized one, and ``make equivalence`` proves that
netlist equal to the RTL. The compact footprint's layout needs no entry.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``gmp-fast``, r029
     - ``gmp``, r029
     - ``gmp-compact``, r030
   * - setup at SS
     - +14.9 ps (r024: +26.4)
     - +124.9 ps (+136.4)
     - +44.5 ps (r027: +39.8)
   * - hold at SS, TT, FF
     - +24.0, +15.6, +10.4 ps
     - the same
     - +31.1, +15.6, +9.8 ps
   * - port skew, func, SS
     - 9.3 ps (12.5)
     - 9.3 ps
     - 11.4 ps (8.4)
   * - static drop, worst rail
     - 1.28% (1.25%)
     - 1.13% (1.10%)
     - 1.08% (1.25%)
   * - exceptions; longest maximum delay
     - 14; 5.833 ns
     - 14; 5.943 ns
     - 14; 5.943 ns

The exception count rose from 12 to 14 with the two lines of ``cfg_rst_n``.
The figure ``max_delays_ns`` reads 5.833 and 5.943 ns against 0.833 and
0.943 ns before, since the 5 ns bound of ``cfg_rst_n`` now stands among the
maximum delays; how the command adds the period to it was not traced.
``runs/signoff.csv`` holds the recorded figures of the three levels.
