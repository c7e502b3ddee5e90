r031: the reset constraint as an ECO on release 2.3's routed layouts
====================================================================

The layouts of runs r029 and r030, placed again under the new constraints of
``cfg_rst_n``, moved both clock trees. The compact one missed two of its own
targets that release 2.3 met:

.. list-table::
   :header-rows: 1

   * - Figure, compact footprint
     - r027 (release 2.3)
     - r030
     - Bound
   * - full-load standard cells at TT
     - 16.763 mW
     - 16.985 mW
     - 16.94 mW
   * - skew over every ``core_clk`` register at SS, tree database
     - 27.7 ps
     - 37.5 ps
     - 33.3 ps

The constraint times one input into one synchronizer and needs no new
placement, so the layouts of release 2.3 are carried forward and the
constraint change is applied to them as an ECO (commits d5d8d00, 69b13a9 and
fabc394). The constraints and flow settings are release 2.3's again, and
``eco/constraints.patch`` holds the change.

Frozen layouts
--------------

``make final`` and ``make compact-final`` on 8 threads rebuilt release 2.3's
DEFs byte for byte, as a clean clone of release 2.3 did beside them:

.. code-block:: text

   aa28b2d20dcd1777b1f62309ccead28a  build/flow/final/gmp.def     (run r024)
   a0c8ecd70d4781f783f1951d39eec418  build/compact/final/gmp.def  (run r027)

ECO
---

``make eco`` and ``make compact-eco`` timed each routed database under the
patched SDC with its final SPEF, at SS and at FF (``eco/reset_timing.tcl``):

.. code-block:: text

   standard, gmp_fast_func.sdc
   corner slow: cfg_rst_n paths 1, worst slack 4860.0 ps, required 4999.6 ps, hold checks 0
                design setup 21.7 ps, hold 31.9 ps; reset timing: PASS
   corner fast: cfg_rst_n paths 1, worst slack 4933.7 ps, required 4997.5 ps, hold checks 0
                design setup 160.6 ps, hold 14.8 ps; reset timing: PASS
   compact, gmp_func.sdc
   corner slow: cfg_rst_n paths 1, worst slack 4861.2 ps, required 5000.6 ps, hold checks 0
                design setup 29.3 ps, hold 25.7 ps; reset timing: PASS
   corner fast: cfg_rst_n paths 1, worst slack 4934.4 ps, required 4994.7 ps, hold checks 0
                design setup 217.4 ps, hold 10.3 ps; reset timing: PASS

The reset's path is its input buffer and three hold buffers, 139.6 ps at SS on
the standard layout. The hold buffers stay, since ``gmp_shift.sdc`` still
gives ``cfg_rst_n`` a minimum input delay of 0 against ``cfg_clk`` in scan
shift, and so a hold check.

The first try of the final steps read the patched SDC itself as the stage's
SDC. The flow's final report reads that SDC without the clock tree flag, under
which the clock-arrival helper that it sources gives the port delays no
reference pin, and the report read -138.3 ps of setup and -200.2 ps of hold at
SS on the standard layout. The stage SDC is now the
routed database's own, with its two port delays of ``cfg_rst_n`` replaced by
the patch's two exceptions (``eco/stage_sdc.tcl``). The final reports then
equal the frozen ones:

.. list-table::
   :header-rows: 1

   * - Final report, SS / FF
     - Standard, frozen
     - Standard, ECO
     - Compact, frozen
     - Compact, ECO
   * - setup
     - +21.7 / +163.0 ps
     - +21.7 / +163.0 ps
     - +29.3 / +223.9 ps
     - +29.3 / +223.9 ps
   * - hold
     - +31.9 / +13.3 ps
     - +31.9 / +13.3 ps
     - +25.7 / +10.1 ps
     - +25.7 / +10.1 ps
   * - cells
     - 52,815
     - 52,815
     - 51,366
     - 51,366

On both footprints the ECO's DEF, netlist and SPEF equal the frozen layout's
byte for byte, which the goal now requires. Its GDS differs in 1,068 bytes,
all in the dates of the structures' headers, and has the same length.

``make eco-fails`` failed the reset timing with release 2.3's SDC (``fault:
hold check from cfg_rst_n to u_cfg_reset.stage_q[0]$_DFF_P_/D``), and with the
bound cut to 50 ps (``fault: cfg_rst_n misses its bound by 90.0 ps``), and the
stage SDC on an SDC without the port delays (``0 port delays of cfg_rst_n``).

Frozen table
------------

With ``start`` on the frozen DEF the sign-off command's frozen check stopped
with ``error run: frozen.start is the final layout itself``, since the two
DEFs are the same file. The start is therefore the frozen netlist,
``final/gmp.v``, which the check takes for ports, netlist, clock tree and
logic. A run of that check alone on the standard ECO gave:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 54 s
           pass ports: 0 changes
           pass netlist: 0 changes
           pass clock_tree: 0 changes
           pass logic: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0

Placement and wires are not compared by the command from a netlist start.
They rest on the byte comparison of the DEFs in ``make eco``.

Own checks against the two layouts
----------------------------------

With the rows of ``signoff/pending`` removed, the compact power check and the
clock report with its new bound fail on r030 and pass on release 2.3's
layout:

.. code-block:: text

   r030      (make compact-idle-power on build/r030-compact, exit status 2)
   typical: full load: 16.985 mW at a core_clk period of 943 ps, bound 16.94 mW
   typical: full load: FAIL
   r030      (make compact-clock-report-fails, tests/cases/clock_skew_over.txt)
   clock skew: 37.5 ps at SS, bound 33.3 ps: FAIL
   frozen    (make compact-clock-report)
   clock skew: 27.7 ps at SS, bound 33.3 ps: PASS

The compact power check on the frozen layout is given in run v008.

The own checks read the frozen layout with the constraints that it was built
against. The compact clock report at SS was run once by hand under the
patched SDC, with ``cfg_rst_n`` among the bounded ports, on the same tree
database. It differs from the report of ``make compact-clock-report`` in one
line, the ``cfg_clk`` registers on port paths (72 with a spread of 2.5 ps
against 73 with 4.5 ps), since the synchronizer's first stage no longer
counts as a port register. Every ``core_clk`` line, the skew of 27.7 ps among
them, is the same. No other own check was run under the patched SDC.

Not run here: the sign-off of the ECO (runs s049 and s050) and its views
(run v008).
