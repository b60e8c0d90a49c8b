Run 10: the faster speed grade and release 4.0
==============================================

A faster grade of the cost-down chip clocks its demodulator at twelve times
the sample rate, so the canceller must close at 9.114 ns (109.71 MHz) at the
slow corner, with the same OCV, uncertainty, port budgets in nanoseconds and
modes. The speed grade (``ici_fast``) has the compact derivative's function
with ID 0x49434905 and one RTL change, and drops in for release 3.0: its
outline, macro places, pins, pin order and TopMetal1 supply pins come from
the compact derivative's final DEF. It is built from synthesis in
``build/fast`` with the base's stage scripts, the compact derivative's
settings, the pin and spare stages of ``lp/`` and the settings of ``fast/``.
Its functional constraints are ``constraints/ici_fast_func.sdc``, which sets
the period and sources the block's shared file. The five revisions of
release 3.0 are unchanged: the shared-file and flow changes are switches
that they leave off, and their final DEFs and netlists rebuilt identical
(compared by hash in the development build, and held to their rows of
``signoff.csv`` in the clean run below).

Release 3.0 at 9.114 ns
-----------------------

The starting point was release 3.0's final layout timed at the new period
with its own parasitics (``make fast-endpoints``, slow corner, 5% OCV,
grouped by endpoint). 346 endpoints were negative:

.. list-table::
   :header-rows: 1

   * - endpoint group
     - release 3.0 at 9.114 ns: worst (ns), negative
     - speed grade, final: worst (ns), negative
   * - buffer capture registers
     - -0.300, 319
     - +0.387, 0
   * - output FIFO word (``out_data``)
     - -0.240, 7
     - +1.552, 0
   * - output stage (``stage11``)
     - -0.179, 5
     - +0.654, 0
   * - subtract stage 1
     - -0.124, 4
     - +1.525, 0
   * - transform multipliers
     - -0.268, 10
     - +0.639, 0
   * - ``eq_ready`` and other output ports
     - -0.039, 1
     - +0.280, 0
   * - clock gate enables
     - +0.772, 0
     - +0.746, 0
   * - other registers
     - +0.361, 0
     - +0.143 (``eq_data[2]`` into ``u_eq_in.data_q[2]``), 0

These are the flow's own figures on its nominal extraction; sign-off's
slow corner takes 1.12 times the wire capacitance. The flow reads the buffer
reads about 0.07 ns worse than the plan's figures (``capture[63]`` of buffer
2 even: +1.523 ns at 10.937 ns against the plan's +1.597 ns), and most
capture registers lie within that of each other, so it counts 346 negative
endpoints where the plan counted 67 under 1.823 ns of slack. The buffer
captures are the SRAM reads, 9.52 ns derated against the 1.3 ns advance. The other
groups were mostly repair left at the old period: the ``eq_ready`` path ran
through a ``sg13g2_buf_1`` slew buffer with 0.73 ns of slew, and the
multiplier's worst path was 8.67 ns of logic that repair had never been
asked to speed up.

Changes
-------

SRAM clock advance. The advance went from 1.3 to 1.75 ns
(``sram_clock_advance`` in ``fast/backend_settings.tcl``). The clock tree
stage already balances the register trunk, behind the root where the SRAM
branches leave, to lie one advance after the latest macro, so the larger
advance delays the trunk and the ports, timed against the mean register
arrival, keep their budgets. The stage measured advances of 1.747 to
1.847 ns, inside its 0.15 ns window. On the routed layout the macros lead
the mean register arrival by 1.72 to 1.86 ns at the slow corner and by 0.75
to 0.80 ns at the fast one (1.17 to 1.37 and 0.51 to 0.57 ns in release 3.0).
The worst capture register went from -0.300 to +0.387 ns. A trial with
the same flow at 9.114 ns but release 3.0's 1.3 ns advance (to global
route) left 180 of the 384 capture registers negative, the worst at
-0.077 ns, and the repair behind the tree could not reach them, since the
path is the macro's read arc; with 1.75 ns the same registers had +0.344 ns
at global route and none negative.

Output FIFO (``fast/pipeline.patch``). ``dm_ready`` ran through the bypass
and read selects into the 42 output-word enables, 0.240 ns short at
9.114 ns in release 3.0's layout. The FIFO now prepares the next word and
its valid from the storage and the write port alone, and ``dm_ready`` is
the last term of the output word's load enable. Every written word goes to
the slot at the write pointer, which moves only for a word that is kept, so
no storage enable depends on ``dm_ready`` either. The output word's worst
path went to +1.552 ns. A trial without the patch (the same flow at
9.114 ns, to global route) showed that repair alone would also have closed
that path, at +0.62 ns against +1.53 ns with it, and that the patch cuts
the setup TNS that the repair behind the tree starts from (-30.3 to
-12.8 ns). The trial's worst path elsewhere was even a little better at
global route (+0.175 against +0.090 ns), as placement and repair fell
differently. The patch is kept as asked, for the margin at the ``dm_ready``
port. The demapper stream is unchanged cycle by cycle:
``tests/unit/output_fifo`` drives release 3.0's FIFO and the new one from
one random stimulus (five seeds of 60,000 cycles with bypass writes, writes
while stalled, the full FIFO, long stalls and back-to-back transfers) and
compares ``dm_valid`` and ``dm_data`` every cycle, and six broken copies
each fail it.

Everything else was left to synthesis and repair at the new period. After
the repair behind the tree no other path fell short, at global route, on
the routed database or at sign-off, so no other stage was pipelined, and
the 4K iteration stays at 30,266 cycles.

Clock tree cells without loads. The tree stage now removes the tree cells
that the move of the macro gates to the root leaves without loads
(``remove_loadless_tree_cells``): one ``sg13g2_buf_4``
(``clkbuf_leaf_1_clk``). ``make fast-clock-loads`` finds none in the final
netlist, and finds ``clkbuf_leaf_0_clk`` in release 3.0's.

Routed hold repair. The routed ECO stage repairs hold on every endpoint
under the 0.03 ns margin of the repair behind the tree, in every build
(``routed_hold_margin``). Hold cells by stage:

.. list-table::
   :header-rows: 1

   * - stage
     - margin
     - speed grade
     - release 3.0
   * - detailed placement
     - 0
     - 3
     - 1
   * - repair behind the tree (estimated wires)
     - 0.03 ns
     - 382
     - 344
   * - routed ECO stage (extracted wires)
     - 0.03 ns, worst before -0.001 ns
     - 422
     - 0 (ran only below zero)
   * - final layout
     -
     - 806
     - 344

The stage counts come from the logs and add up to one cell more than the
final layout holds, in both levels. The routed stage rerouted 1,022 nets,
and the router reported no violation after it.

Placement and routing
---------------------

The flow met 9.114 ns on its first run at every stage where it is judged:
setup -0.585 ns behind the tree before repair, +0.058 ns after it, +0.090
ns at global route and +0.096 ns on the routed database, all at the slow
corner with estimated or extracted wires. Global route ended with one
Metal2 gcell edge one track over its adjusted capacity, with free tracks
left (release 3.0 had none), and detailed routing ended with no violation.
The repair behind the tree added 1,477 cells against 1,116 in release 3.0.
Utilization is 74.3% at the floorplan, the pins check against release 3.0's
DEF passed after the pin stage, and the floorplan check passed on the placed
and the final DEF.

.. image:: 10/layout_fast.png
   :width: 900

The congestion map (``make fast-congestion``, ``10/congestion_fast.png``
and ``.txt``) is release 3.0's pattern: the fullest edges lie on Metal2 at
the buffer macros' pin edges, 26 edges over 100% of adjusted tracks by this
estimate, where the router reports one.

Clock tree
----------

``make fast-clock-tree`` reports each corner in a session of its own
(``10/clock_tree_fast_slow.txt`` and ``_fast.txt``, release 3.0's beside
them):

.. list-table::
   :header-rows: 1

   * - ``clk`` registers
     - release 3.0
     - speed grade
   * - slow corner: mean (min to max), skew
     - 2.671 ns (2.563 to 2.825), 0.261 ns
     - 3.232 ns (3.158 to 3.359), 0.201 ns
   * - fast corner: mean (min to max), skew
     - 1.176 ns (1.115 to 1.224), 0.109 ns
     - 1.425 ns (1.391 to 1.470), 0.078 ns
   * - tree cells on ``clk``
     - 1,694
     - 1,612
   * - ``pclk`` registers, slow and fast
     - 0.825 and 0.361 ns
     - 0.833 and 0.364 ns

Every ``clk`` register arrives 0.561 ns later at the slow corner and
0.249 ns later at the fast one. The integration notes give these figures,
and the Liberty models carry them (``clk`` to ``eq_ready`` 3.90 ns against
3.42 ns in the slow models).

Power
-----

The power check's workload run at 9.114 ns gives 22.887 mW against the
23.5 mW goal. Release 3.0's 19.237 mW scaled by 12/10 would be 23.08 mW:

.. list-table::
   :header-rows: 1

   * - class (``make fast-power-table``)
     - release 3.0 (mW)
     - release 3.0 times 1.2
     - speed grade (mW)
   * - registers behind the unit gates
     - 7.35
     - 8.82
     - 8.76
   * - registers on free-running clocks
     - 0.75
     - 0.90
     - 0.89
   * - clock tree above the gates
     - 0.85
     - 1.02
     - 0.90
   * - clock tree below a gate
     - 2.67
     - 3.20
     - 3.11
   * - other logic
     - 2.62
     - 3.14
     - 3.26
   * - work RAMs
     - 3.17
     - 3.80
     - 3.76
   * - buffer RAMs and twiddle tables
     - 0.58
     - 0.70
     - 0.68
   * - repair and port buffers
     - 1.15
     - 1.38
     - 1.39
   * - total (with gates and the rest)
     - 19.24
     - 23.09
     - 22.89

The clock tree is smaller (72 cells above the gates against 88, 1,567
below against 1,632) and saves about 0.2 mW against the scaled figure. The
larger and faster logic, the 462 more hold cells and the repair buffers cost
about 0.12 mW more than scaling gives. The static drop on the release 3.0
grid is 0.048% on VSS and 0.036% on VDD (0.579 and 0.427 mV).

Sign-off
--------

Run 10 is ``make signoff`` on a clean checkout of commit fd7b464, beside the
lock, with ``build`` on an empty folder. It passed all 65 steps in 113 min
(``10/make_signoff_steps.txt``). Every layout was built first, then the
whole runs went two at a time (the base with the release 1.0 ECO, the
release 1.1 ECO with the release 2.0 derivative) and the compact derivative
and the speed grade alone. The six runs gave SIGNOFF PASS, the five of
release 3.0 held to their rows of ``signoff.csv`` and the speed grade's 15
figures recorded. The speed grade's final DEF and netlist equal those of
the development build by hash, so the figures above are run 10's.

.. list-table::
   :header-rows: 1

   * - item
     - release 3.0 (run 10)
     - speed grade (run 10)
   * - setup slack, slow corner
     - +1.388 ns at 10.937 ns
     - +0.197 ns at 9.114 ns (``eq_data[2]`` into ``u_eq_in.data_q[2]``)
   * - hold slack, fast corner
     - +0.060 ns
     - +0.094 ns
   * - port skew, clock skew
     - 0.100 ns, 0.234 ns
     - 0.057 ns, 0.171 ns
   * - power, 4K workload
     - 19.237 mW
     - 22.887 mW (goal 23.5 mW)
   * - static IR drop, worst rail
     - 0.033%
     - 0.048% (0.579 mV)
   * - cells, synthesized and placed
     - 51,211 and 62,154
     - 51,463 and 63,335
   * - cell area, utilization routed
     - 956,327 um2, 77.3%
     - 968,262 um2, 77.4%
   * - mutants caught, whole run (all, control)
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

The first whole run of the speed grade, in the development build, failed
only its record check, because ``signoff.csv`` had no row for it yet; every
other check passed with the figures above. The speed grade's own checks
passed in run 10: the proof of the final netlist against its RTL and the
gate proof, scan shift through all eight chains (1,000, 1,002, 998, 1,003,
1,003, 998 and 996 flops on ``clk``, 89 on ``pclk``), four-state reset with
ID 0x49434905 and THRESHOLD 0, the iteration at THRESHOLD 0 and non-zero
(30,266 cycles), TopMetal2, the floorplan check on the placed and final
DEFs, the grid against release 3.0's final DEF, no loadless clock tree cell,
the equalizer port, the clock tree and power tables against release 3.0,
the endpoint table, the path excerpts, the cell accounting, and the hand-off
views (the speed grade's LEF pins, outline and pin order against release
3.0's, each model against its own LEF). The frozen check of the whole run
held pins, pin order, outline, ports and TopMetal1 to release 3.0's final
DEF with no change.

DRC with the kit's extra rules (``--only drc`` of a copy of the
configuration with ``[decks] extra_rules = true``, its own output folder)
passed on run 10's GDS with no marker in 3,039 s
(``10/drc_extra_fast.txt``).

``signoff run signoff/ici_fast.toml --release`` with its own output
folder, in run 10's build after ``make signoff``, gave SIGNOFF PASS with 31
checks in 20 min, the record check 17 of 17 against the new row
(``10/signoff_fast_release.txt``). Counting the design's own bench alone,
as a release does, 27 of 30 mutants and 18 of 20 control mutants were
caught (survivors 3, 26 and 34, and 90 and 104), lines 99.87% and branches
98.67%. Mutant 90 is caught in the whole run by the extra bench run with
the ``eq_ready`` checker, as in release 3.0.

CI (``.ci/run`` on a clean clone of 6886c1f beside the lock, with an empty
``HOME``) passed 21 of 21 steps in 17 min 41 s, and again at 7b97a15 in
17 min 21 s. The later commits change documents only.

What failed or went unchecked
-----------------------------

The first clean run, at commit aede491, started three whole runs side by
side after the first two. It was stopped by hand 36 minutes in, when two
whole runs in their DRC step and the extra-rule DRC run beside them held 42
of the machine's 47 GB, so that the third would have run the machine out of
memory. Commit fd7b464 runs at most two at a time; run 10 is the second
clean run. The first CI run of this work (at d426e0c, 20 of 21 steps
passed) failed the compact derivative's floorplan check, which had lost the
step that placed its DEF; it now follows the speed grade's flow, which
builds that layout.

The speed grade's setup margin is +0.197 ns at sign-off, about 2% of the
period, so an ECO on this layout has little room. The output FIFO change
buys margin rather than closure (the trial above). The routed hold repair
added 422 hold cells. Mutant 90 still survives the release run, which
counts the design's own bench alone. The clock insertion figures of the
flow's report and of sign-off differ by 0.05 to 0.07 ns in both releases,
which was not traced. Density and metal fill are left to the chip, as for
every revision.
