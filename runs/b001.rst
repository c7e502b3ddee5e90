b001: the Makefile split by purpose
===================================

The Makefile of release 2.2 held every goal in one file of 1,389 lines. Commit
3f4538a splits it. The top Makefile keeps the shared settings (kit views,
layouts, sources, the design description, the release list, the flow's call)
and the goals ``all``, ``ci``, ``ci-signoff``, ``ci-flow``, ``flow-ci``,
``spare-checks``, ``compact-%``, ``signoff`` and ``own-checks``, and includes
``mk/flow.mk``, ``checks.mk``, ``reports.mk``, ``bench.mk``, ``power.mk``,
``views.mk``, ``releases.mk`` and ``proofs.mk``. Every rule and definition was
moved as text. Three ``.PHONY`` lines were split by file and the label
``# checks`` was left out. No stage stamp reads a makefile, so no stage of the
flow is redone by the split.

``scripts/makefile_compare.sh 0ccdaa3 3f4538a`` checks out each commit in turn
in one clone at one path, empties its build folder before every goal, and runs
``make -n`` and ``make -pn`` of ten goals with an empty ``HOME`` and only
``PATH`` set. ``scripts/rule_database.py`` reads each database that make and
its sub-makes print, leaves out comments (and with them file names and line
numbers), ``MAKEFILE_LIST`` and the entries of the makefiles themselves,
replaces the names that make gives its job server and output lock on each run,
sorts the prerequisites of ``.PHONY``, keeps every variable, define and rule
whole with its recipe, and sorts the entries. The dry runs are compared as
text, with make's own error lines stripped of the makefile and line that they
name.

Two exceptions come from ``ci`` itself. It starts ``ci-signoff`` and
``ci-flow`` under ``-j 4``, so its sub-makes print their databases at the same
time and the output cannot be split. Its database is taken from ``make -pn
ci-signoff ci-flow``, the goals that it starts, run one job at a time. Its dry
run comes out in the order in which the jobs end, and three dry runs of commit
0ccdaa3 gave two orders, so its lines are compared sorted.

.. code-block:: text

   ci: database equal, 6 databases, 11755 lines, dry run 367 lines (sorted)
   final: database equal, 1 databases, 1954 lines, dry run 52 lines
   compact-final: database equal, 2 databases, 3913 lines, dry run 53 lines
   views: database equal, 1 databases, 1954 lines, dry run 1 lines
   compact-views: database equal, 2 databases, 3913 lines, dry run 3 lines
   own-checks: database equal, 4 databases, 7822 lines, dry run 71 lines
   compact-own-checks: database equal, 5 databases, 9779 lines, dry run 73 lines
   eco: database equal, 1 databases, 1956 lines, dry run 1 lines
   signoff: database equal, 2 databases, 1980 lines, dry run 7 lines
   release-layout RELEASE=2.2: database equal, 1 databases, 1960 lines, dry run 11 lines

The script exits 0. Both dry runs of ``ci`` were also equal unsorted in this
run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (0ccdaa3)
     - After (3f4538a)
   * - files
     - ``Makefile``, 1,389 lines
     - ``Makefile``, 150 lines, and eight files in ``mk/``, 1,236 lines
   * - rule database of the ten goals, normalized
     - 46,986 lines
     - equal
   * - dry runs of the ten goals
     - 639 lines
     - equal (``ci`` sorted)
   * - default goal
     - ``all``
     - ``all``

What the dry runs from an empty build folder reach differs by goal. ``ci``,
``final`` and ``compact-final`` run to their last recipe line. ``views`` and
``compact-views`` stop at once, since the final database is made only by
``make final``. ``own-checks`` and ``compact-own-checks`` stop at
``idle-power``, which needs the final netlist. ``signoff`` and
``release-layout`` stop at their first sub-make, whose clone a dry run does not
make. ``eco`` has no rule on this branch, before or after, since release 1.4's
fix is built from its own commit by ``make release-layout RELEASE=1.4``.
Recipes past those points are compared through the rule database alone.
Goals other than these ten were compared through the same databases, not by
dry runs of their own.

The comparison was seen to fail once. In the raw database of ``make -pn
final`` after the split, the prerequisite ``build/flow/stamps/final`` was
removed from the GDS rule:

.. code-block:: text

   -build/flow/final/gmp.gds: build/flow/stamps/final
   +build/flow/final/gmp.gds:
   rule database: 2 lines differ

and the script exited 1. On a file with no database it exits 2 ("no database
found"). The first version of the comparison resolved its second commit
inside the clone after checking out the first, and so compared 0ccdaa3 with
itself. The script now resolves both commits in the repository first and
writes each side's commit beside its results, and the run above read
0ccdaa3 and 3f4538a.
