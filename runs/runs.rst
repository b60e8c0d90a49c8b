Runs
====

Each row is a run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.33 ns setup uncertainty. Placement runs
have ideal clocks and estimated wires.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 01a
     - detailed placement
     - -1.86
     - -237
     - not judged
     - not routed
     - not routed
     - 751,436 (synthesis)
     - ``01_trial_placement.rst``
   * - 01b
     - detailed placement
     - +0.60
     - 0
     - +1.02 (removal, ideal clocks)
     - 1 gcell edge in a trial global route
     - not routed
     - 751,436 (synthesis)
     - ``01_trial_placement.rst``
   * - 02
     - GDS (older RTL)
     - +1.038
     - 0
     - +0.099 (shift, fast)
     - 0
     - 0 router violations
     - 61,816 placed cells, 54.06%
     - ``02_first_route.rst``
   * - 03
     - GDS, whole sign-off PASS
     - +0.784
     - 0
     - +0.091 (shift, fast)
     - 0
     - 0
     - 61,836 placed cells, 54.09%
     - ``03_signoff.rst``
   * - 04
     - ECO revision GDS, whole sign-off PASS
     - +0.776
     - 0
     - +0.091 (shift, fast)
     - 0
     - 0
     - 168 cells added, 0 moved
     - ``04_eco.rst``
   * - 05
     - both revisions to GDS from a clean checkout, both whole sign-off runs
       PASS
     - +1.810 (ECO +1.810)
     - 0
     - +0.049 (func and shift, fast; ECO +0.051)
     - 0
     - 0
     - 62,539 placed cells, 54.2%; ECO 169 added, 0 moved
     - ``05_closure.rst``
   * - 06
     - release runs of both revisions
     - +1.810 (ECO +1.810)
     - 0
     - +0.049 (ECO +0.051)
     - 0
     - 0
     - as run 05
     - ``06_release.rst``
   * - 07
     - ID revision of release 1.1 in metal only; all three revisions from a
       clean checkout, whole sign-off PASS; release run of the ID revision
     - +1.810 (all three)
     - 0
     - +0.049 (base), +0.051 (both ECO revisions)
     - 0
     - 0
     - as run 05; ID revision 0 cells added, removed, resized or moved, 6
       nets rerouted
     - ``07_id_eco.rst``
   * - 08
     - low-power derivative from synthesis (trials t0 to t4, then the
       committed flow); all four revisions from a clean checkout, whole
       sign-off PASS; release run of the derivative
     - +1.385 (derivative), +1.810 (release 1.x)
     - 0
     - +0.088 (derivative, shift, fast)
     - 0
     - 0
     - 961,383 (derivative, 62,842 placed cells); power 19.24 mW against
       21.87 mW
     - ``08_low_power.rst``
   * - 09
     - compact derivative from synthesis (outlines A to E judged at global
       route, C chosen); all five revisions from a clean checkout, whole
       sign-off PASS; release run of the compact derivative
     - +1.388 (compact), +1.385 (release 2.0 derivative), +1.810 (release
       1.x)
     - 0
     - +0.060 (compact, fast)
     - 0 at global route (C); A and B at a density of 0.60 one or two
       Metal2 edges a track over
     - 0
     - 956,327 (compact, 62,154 placed cells); die 6.76 mm2; power
       19.24 mW
     - ``09_compact.rst``
   * - 10
     - faster speed grade from synthesis at 9.114 ns (one flow run, two
       trials at global route); all six revisions from a clean checkout,
       whole sign-off PASS; release run of the speed grade
     - +0.197 (speed grade at 9.114 ns), +1.388 (compact), +1.385 (release
       2.0 derivative), +1.810 (release 1.x)
     - 0
     - +0.094 (speed grade, fast)
     - 1 Metal2 edge one track over the adjusted capacity, with free
       tracks left
     - 0
     - 968,262 (speed grade, 63,335 placed cells); power 22.89 mW at
       9.114 ns
     - ``10_fast.rst``
   * - 11
     - metal revision of the speed grade on 33 spare cells (one metal-only
       stage on release 4.0's database); all seven revisions from a clean
       checkout, whole sign-off PASS; release run of the metal revision
     - +0.195 (metal revision, the untouched equalizer inputs; +0.684 on
       the new compare in the flow's timing), +0.197 (speed grade)
     - 0
     - +0.093 (metal revision, fast)
     - incremental route of 93 nets, 95 rerouted in all
     - 0
     - 968,262 (no cell added, removed, resized or moved); power 22.89 mW
       at 9.114 ns
     - ``11_fast_eco.rst``
   * - 12
     - control fixes in every revision (release 5.0): base and derivatives
       from synthesis with the pins of releases 1.0 and 3.0, the three ECO
       revisions by their scripts; all seven from a clean checkout, whole
       sign-off PASS
     - +0.124 (metal revision and speed grade, equalizer inputs at 9.114 ns),
       +0.503 (compact), +0.957 (low-power), +1.612 to +1.614 (base, ECO
       revisions)
     - 0
     - +0.016 (low-power, shift, fast); +0.083 to +0.087 in the others
     - 0 at detailed route
     - 0
     - 950,693 (base) to 966,558 (speed grade); power 19.10 (low-power) to 22.66 mW
       (speed grade)
     - ``12_control_fixes.rst``
   * - 13
     - release 5.0's seven revisions rebuilt from a clean checkout of the
       mended cell accounting (d2c6581), from run 12's sources: sign-off
       figures equal to run 12's, all 84 steps of ``make signoff`` passed,
       whole sign-off PASS
     - as run 12
     - 0
     - as run 12
     - 0 at detailed route
     - 0
     - as run 12
     - ``13_cell_accounting.rst``
