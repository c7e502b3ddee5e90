r006: first layout at three groups in flight
============================================

The RTL of c2c5bfb (G = 3) was synthesized, and the floorplan stage derived the
outline from the netlist with an empty ``CORE_AREA`` (12,989.3 um2 of cells with
scan and macros, core 200.016 x 125.280 um at 51.8%). That outline was then
fixed in the flow settings and the sign-off goals (b37ce70), and the whole flow
ran from synthesis to GDS on it without other changes.

.. list-table::
   :header-rows: 1

   * - Figure
     - p007 (placement)
     - r006 (final)
   * - cells (no fill, taps or decaps)
     - 48,245
     - 54,439
   * - cell area (um2), utilization
     - 7,376.5, 53.0%
     - 8,011.8, 55.5%
   * - WNS / TNS at SS (ps)
     - -5.0 / -5.0
     - +36.4 / 0
   * - worst hold at SS / FF (ps)
     - -10.0 (before the tree)
     - +23.9 / +9.0
   * - register copies
     -
     - 47, worst slack through a copy +69.8 ps
   * - overflow at global route, router markers
     -
     - 0, 0

The floorplan check passed (16 chains of 630 or 631 flip-flops, pins on their
edges, macros in N and FN), and the pictures show the bank row across the
middle with its four channels, the list buffer in the south-west corner and the
cells spread over both bands. The clock report gave a skew of 18.5 ps over
10,057 core_clk registers at SS, with the banks' clock pins 8.7 to 27.0 ps
after the register mean. SLVT was 3.4% of the cells, and the scan shift passed
on the final netlist.

The full sign-off of this layout (s006) failed on one hold path in shift, among
other items that the testbench change of the same review had still to supply
(see s006).
