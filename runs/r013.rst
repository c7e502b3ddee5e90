r013 to r017: registers and memories behind clock gates
=======================================================

Release 1.0 left 608 flip-flops and the nine memory clocks on the free clock
tree (r012). Release 1.1 puts every register behind a gate that opens for its
own load conditions and gates each memory's clock in its wrapper by its chip
enable. Each run is the whole flow from synthesis to GDS with the outline,
floorplan and grid of release 1.0. Slack is the flow's own final report, and
idle power the project's check on the final netlist, DEF and SPEF.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - Cells
     - Cell area (um2)
     - Idle / full at TT (mW)
   * - r012 (release 1.0, rebuilt)
     - f8b81d8
     - +33.0
     - +34.8 / +10.0
     - 54,161
     - 7,952.3
     - 1.960 / 17.275 (11.3%)
   * - r013
     - cc36ed8
     - +22.8
     - +30.2 / +10.4
     - 53,387
     - 7,880.0
     - not measured
   * - r014
     - 14074ac
     - +25.3
     - +23.4 / +10.2
     - 53,938
     - 7,925.2
     - 0.816 / 16.958 (4.8%)
   * - r015
     - 105799e
     - +25.3
     - +23.4 / +10.2
     - 53,938
     - 7,925.2
     - 0.816 / 16.958 (4.8%)
   * - r016
     - 412e8dc
     - +17.5
     - +30.9 / +10.5
     - 54,068
     - 7,936.7
     - 0.806 / 16.918 (4.8%)
   * - r017
     - 81f6fe6
     - +29.8
     - +24.0 / +11.6
     - 52,879
     - 7,877.5
     - 0.944 / 16.888 (5.6%)

Release 1.0 was rebuilt from f8b81d8 in a clean clone with four threads and
gave the layout of r012 again, cell for cell. Its power was measured again with
the netlist models of r014 (below): 1.960 mW at idle as before and 17.275 mW
at full load, against 17.269 mW with the earlier models.

r013's netlist failed the workload in the power bench, which the RTL passed:
the first output word had seven unknown bytes. The busy gate's enable was
unknown from reset on. It compared the bank priority with its idle value, which
follows the admission order, and that register has no reset, so in a
four-state simulation both stay unknown until every pair of slots has been
admitted. The unknown gated clock then made the registered grants unknown. In
the RTL the same enable was unknown too, but the simulator's gate model let the
clock through there. r014 keeps the bank priority on the free clock (nine
flip-flops) and drops it from the busy enable. The netlist runs now also give
every register 10 ps of clock-to-output in the simulation, so that a register
or clock gate clocked through more buffers never sees an output launched by the
same edge.

.. list-table::
   :header-rows: 1

   * - Idle power by class
     - r012 cells
     - r012 mW
     - r014 cells
     - r014 mW
   * - clock buffers above the gates
     - 133
     - 0.895
     - 74
     - 0.430
   * - ungated flip-flops
     - 608
     - 0.733
     - 27
     - 0.033
   * - other cells (logic, hold and repair buffers, leakage)
     - 43,393
     - 0.273
     - 43,077
     - 0.281
   * - gated flip-flops
     - 9,527
     - 0.040
     - 10,095
     - 0.042
   * - clock gates
     - 39
     - 0.016
     - 69
     - 0.027
   * - clock buffers below the gates
     - 461
     - 0.003
     - 596
     - 0.004

The memories took 29.686 of 29.924 mW at idle in r012 and take 1.160 of
19.281 mW in r014 (estimates from their typical views, which charge the clock
pin only). At SS, 100 C, r014's standard cells take 0.969 of 13.757 mW at idle
(7.0%), against 1.833 of 13.928 mW (13.2%) for release 1.0.

r015 removes the clock tree hook's step that took memory clock pins off the
root nets, which found none once the gates stood in the wrappers, and gave
r014's layout again. The tree builder now balances the memory gates with the
others: at SS the memory clock pins stand 9.8 ps before to 5.3 ps after the
register mean (r012: 11.7 to 34.4 ps after), and the skew over all 10,043
``core_clk`` registers is 23.0 ps (r012: 29.5 ps).

The sign-off run s010 on r015's layout failed its crossing check: register
cloning had copied bit 4 of the register port's held address, which starts a
qualified crossing into ``core_clk``, and the copy carries a name that the
crossing list does not hold. r016 copies ``core_clk`` registers only. It makes
33 copies against r015's 34, and the flow's setup slack at SS fell to +17.5 ps.

r017 drops the inner load conditions of the gated counts and of the repeat
scan, whose hold branches the gates had made unreachable (run s010). It has
1,189 fewer cells than r016, and the flow's setup slack at SS is +29.8 ps. Its
idle figure rose to 0.944 mW (5.6%): the tree above the gates has 109 buffers
taking 0.549 mW, against 74 and 0.430 mW in r014, while every other class is
within 8 uW of r014. The registers and gates that the tree reaches are the
same, so the difference is the tree builder's own choice for the new placement.
At SS r017 takes 1.052 of 13.660 mW at idle (7.7%), and the memories take
1.160 of 19.319 mW (estimate). With the tag gate of bank 1 held open, as the
drawn mutant that changes no port does, the idle figure is 0.959 mW (5.7%)
against 0.944 mW (``make idle-power-gate-open``). r017 is the layout of
release 1.1.

