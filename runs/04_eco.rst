Run 04: the CSI threshold ECO on the routed base
=================================================

The ECO of ``doc/eco.rst`` was built on the routed database of run 03
(``make eco-rtl eco-synth eco-layout eco-final``) and proved with
``make eco-proof``. The first whole sign-off run of ``signoff/ici_eco.toml``
failed on a case path, and the second, after the fix, gave SIGNOFF PASS
(``04/signoff_summary.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 03 (base)
     - run 04 (ECO)
   * - setup slack, func slow
     - +0.784 ns
     - +0.776 ns
   * - worst hold slack
     - +0.091 ns
     - +0.091 ns
   * - cells added, moved, resized, removed
     -
     - 168, 0, 0, 0
   * - nets rerouted
     -
     - 446
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - wire length
     - 4.25 m
     - 4.31 m
   * - power, 4K workload
     - 23.4 mW
     - 23.5 mW

The whole run gave 26 checks passed, among them frozen, equiv, rtl,
structure, crossings, slack, corners, electrical, clocks, routing, antenna,
grid, ir, drc and lvs. It failed bench, gatesim, coverage and mutants, all
on the new run ``+test=threshold``, with this line::

   ERROR 84137.100 ns, cycle 7692: tests/cases/threshold_2k/case.hex has no field 0

The testbench reads its cases from ``tests/cases`` unless ``+cases`` names
another folder, and the new cases exist only in the patched copy. Every run
of ``designs/ici_eco.json`` and the extra run now pass
``+cases=build/eco/src/tests/cases``. With that, ``--only bench`` passed
(14 of 14 runs, ``threshold_2k`` 6,820 words and ``threshold_4k`` 10,227
words with 0 differing). The record check failed because
``runs/signoff.csv`` has no row for ``ici_eco`` yet, which needs a run with
``--record``.

The ECO testbench run ``+test=threshold`` was also run on the base RTL, where
it fails at its first THRESHOLD access (``read of offset 01c ... PSLVERR is
1, expected 0``). The equivalence proof fails (NOT-EQUIVALENT) on a copy of
the ECO netlist with the inputs of one THRESHOLD hold mux swapped.

After the fix, ``--only gatesim`` passed (20 of 20, every run on the
synthesized and the ECO netlist) and ``--only coverage`` passed (lines 99.6%,
branches 99.5%), and so did ``--only mutants`` (27 of 30 and 20 of 20
caught). Its three survivors are the three of the base revision that the
README lists. The whole run was then repeated with ``--record`` on the fixed configuration
and gave SIGNOFF PASS with 30 checks passed (rebuilt, levels, faults and
record not applicable), frozen included: setup +0.776 ns, hold +0.091 ns,
50,626 cells synthesized from the changed RTL, 23.45 mW.
