e004: release 1.5's RTL proved against release 1.4's patched RTL
================================================================

``make release-proof-1.5`` takes release 1.3's RTL and release 1.4's
``eco/rtl.patch`` from release 1.4's commit (through ``releases.csv``),
applies the patch to the copy, and proves ``rtl/`` against it register by
register in mode ``strict``, with the settings of runs e002 and e003: both
designs start from one state with registers of one name equal, the kit's
clock gates are taken as the enables of their flip-flops, scan is held off and
the scan outputs are taken off. ``make release-proof-1.5-fails`` runs the same
job on a copy of ``rtl/`` whose flag flip-flop is tied to 0
(``tests/cases/saturated_tied.patch``), which must differ at ``cfg_rdata[14]``.

.. list-table::
   :header-rows: 1

   * - Job
     - Reference
     - Netlist
     - Registers (stores)
     - Compared
     - Result
     - Wall
   * - ``proof/jobs/release_1.5``
     - release 1.4's patched RTL
     - ``rtl/``
     - 10,166 / 10,163
     - 1,054
     - exit 0
     - 11.7 s
   * - ``proof/jobs/fails_1.5``
     - release 1.4's patched RTL
     - ``rtl/``, flag tied to 0
     - 10,166 / 10,158
     - 1,054
     - exit 1 at ``cfg_rdata[14]``
     - 119.5 s

The checker's own lines for both jobs are kept in ``tools/log_excerpts.rst``.
The roll-in therefore changes nothing at any port in any cycle. Not proved
here: glitches, crossings and scan, which the mode leaves out, as in e002.
