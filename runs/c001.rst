c001: clock tree with the memories hung on leaves
=================================================

The first clock tree was built after the RTL moved the centroid subtraction into
the requantizer's select stage, which left the placement at -59.9 ps (run p004
in the table). Register copies were made ahead of the tree, the ten memory clock
pins were taken off ``core_clk`` before it, and each was then joined to the
nearest leaf net of the register tree. Timing was repaired after the tree at
both corners with a hold margin of 15 ps.

Cause
-----

The leaf that lay nearest to banks 4 to 7 took all four memory clock pins
(25 fF each) on top of its registers. Its edge reached 186 ps at SS, and the
four memories were clocked 49 to 89 ps after the register mean. Banks 0 to 3 and
the list buffer came 28 to 38 ps late.

.. code-block:: text

   bank[6].u_bank.u_sram.u_ram/clk   362.5, +82.3 from the register mean
   bank[7].u_bank.u_sram.u_ram/clk   369.7, +89.4 from the register mean
   worst register clock pin slew 186.0 ps at bank[7].u_bank.write_q$_SDFF_PP0_/CLK

The copies missed the worst registers. ``u_requant.difference_q`` drives one
requantizer lane with about 40 loads that lie within 40 um of each other, so
the span rule passed it by, and its paths to the product registers stayed at
-53 ps after repair.

Fix
---

Each memory clock pin now gets its own copy of the nearest leaf driver, fed
from that driver's input and placed at the pin (c002). A register with 24 loads
or more is copied whatever their span.

.. list-table::
   :header-rows: 1

   * - Figure
     - c001
     - c002
   * - register copies
     - 28 of 27 registers
     - 43 of 42 registers
   * - WNS / TNS at SS after the tree (ps)
     - -53.4 / -363.4
     - -41.9 / -161.5
   * - worst hold after repair (ps)
     - +6.0
     - +5.5
   * - hold buffers
     - 6,400
     - 5,561
   * - skew over every register, SS (ps)
     - 77.5
     - 31.7
   * - memories after the register mean, SS (ps)
     - +28 to +89
     - +12 to +33
   * - worst register clock pin slew, SS (ps)
     - 186.0
     - 33.3

Skew is the spread of the late arrival over all registers of ``core_clk``,
those behind clock gates included, from ``make clock-report`` on placement
parasitics. The remaining setup miss was closed by the repair at global route
(r001).
