Run 13: whole sign-off with the cell accounting mended
======================================================

``make signoff`` on a clean checkout of commit c2b002c stopped with exit 2:
83 of its 84 steps passed, and ``fast-reports`` failed in the speed grade's
cell accounting (``scripts/cell_accounting.py``). Commit d5503a9 mends the
accounting and the flow's counts behind it; this run is ``make signoff`` on
a clean checkout of commit d2c6581, which holds that change.

The accounting
--------------

The accounting sorts every placed cell of a final DEF by its name and
matches each category to the stage logs. For the speed grade it found two
counts apart:

.. list-table::
   :header-rows: 1

   * - check
     - logs
     - names
     - cause
   * - clock tree cells
     - 1,664
     - 1,662
     - gate balancing (``compact/balance_gates.tcl``) moved the clock pins of
       the twiddle and work memory tests' clock gates up the tree and
       removed the tree buffer that each left without loads; the accounting
       did not read those removals
   * - repair and hold cells, less the synthesized cells that repair took
       out
     - 8,114
     - 8,273
     - in the ``repair_timing`` stage the setup repair's own summary gave
       1,592 buffers removed and 1,482 inserted, where the names before and
       after it show 1,525 removed and 1,576 inserted (``tools/README.rst``)

The figures of the second row were found by running the stage's commands
again on the stage's input database, with the instance names listed after
each command; the stage repeats exactly at its fixed thread count.

Every ``repair_design`` and ``repair_timing`` call of the stage scripts now
runs through ``counted`` (``flow/settings.tcl``), which prints the cells
inserted and removed by instance name, and the tie cells among them. The
accounting takes its repair counts from these ``cells:`` lines, reads the
gate-balance removals from the cts log, and has one check more: the tie
cells that ``repair_design`` gives each load (1,593 in the speed grade),
which its own count of inserted buffers leaves out, against the tie cells
named in the DEF. Broken limits and resized cells still come from the
repair commands' messages. The change only reads the databases: the final
DEF and netlist of all seven revisions, rebuilt with it, hash-equal those
built before it. The accounting's new figures were seen to fail on bad
inputs (``own_checks.rst``).

Whole run
---------

``make signoff`` ran from 04:25 to 06:18 UTC (114 min), beside a CI run
(``.ci/run``, empty HOME) on another clean checkout of the same commit,
which passed 23 of 23 steps in 22 min. All 84 steps passed
(``13/make_signoff_steps.txt``), among them the four cell accounting
reports (``13/cell_accounting_checks.txt``; the speed grade's tables are
``13/cell_accounting_fast.rst``). No record switch was on, so every
revision was held to its rows of ``signoff.csv`` from run 12, and every
configuration gave SIGNOFF PASS (``13/signoff_runs.txt``). Their figures
equal run 12's, and the final DEFs and netlists equal those of the
development build on which the change was made.

.. list-table::
   :header-rows: 1

   * - revision
     - verdict
     - setup (ns)
     - hold (ns)
     - port skew (ns)
     - power (mW)
     - IR drop
   * - ``ici``
     - PASS, 30 checks
     - +1.614
     - +0.087
     - 0.101
     - 21.68
     - 0.056%
   * - ``ici_eco``
     - PASS, 31 checks
     - +1.612
     - +0.087
     - 0.085
     - 21.73
     - 0.056%
   * - ``ici_eco_id``
     - PASS, 31 checks
     - +1.612
     - +0.087
     - 0.085
     - 21.73
     - 0.056%
   * - ``ici_lp``
     - PASS, 31 checks
     - +0.957
     - +0.016
     - 0.130
     - 19.10
     - 0.088%
   * - ``ici_compact``
     - PASS, 30 checks
     - +0.503
     - +0.086
     - 0.167
     - 19.26
     - 0.041%
   * - ``ici_fast``
     - PASS, 31 checks
     - +0.125
     - +0.083
     - 0.086
     - 22.66
     - 0.045%
   * - ``ici_fast_eco``
     - PASS, 31 checks
     - +0.124
     - +0.083
     - 0.086
     - 22.66
     - 0.045%

Each count of checks includes the record check, which run 12, recording,
did not count. The GDS files differ from the development build's only in
the time stamps of their library and cell records (1,492 bytes in the
base's, all at those fields); their DEFs do not differ.

The design sources, settings and scripts that shape the layouts are those
of run 12 (commit 16e4882); no commit after it changed them, and d5503a9
added only the counting. Run 12's own DEFs were not kept, so this run
compares figures with it, not files.

What was not run: the release runs (``--release``), the kit's extra DRC
rules, and new layout pictures; the pictures in the README are run 12's.
