Run 08: the low-power derivative and release 2.0
=================================================

The handset maker's next chip takes the block again and asks for less power
on the same 4K workload, at most 19.6 mW against the 21.8 to 21.9 mW of the
release 1.x revisions, as a drop-in with the same outline, pins, pin order
and supply straps. The derivative (``ici_lp``) has the function of the
release 1.1 ECO revision with its own ID, 0x49434903, and is laid out again
from synthesis in ``build/lp``, with the base's stage scripts and those of
``lp/`` where the derivative needs its own (pins, spares). The twelve macros
stay where release 1.1 has them.

Every power figure below comes from the sign-off command's power check,
which simulates the testbench's workload run on the routed netlist and
reads its activity on every pin at the typical corner. Trials were run as
``signoff run CONFIG --only power`` on a routed trial layout, each with an
output folder of its own. The check took the first run of the design file,
which it names ``test=workload,cases=cases`` (``+test=workload
+cases=build/lp/src/tests/cases``, 2,842,717 ns at 10.938 ns a cycle). The flow's own power report was not used, because it
runs every clock free and cannot see a gate's gain. ``make power-table``
(``scripts/power_table.py``) splits each run's ``instances.tsv`` by class,
unit and clock gate, tracing every register's and macro's clock to its gate
or port.

Where the power went
--------------------

The release 1.1 ECO revision's whole run (run 07, 21.87 mW) gives
(``08/power_release11_eco.rst``):

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - mW
   * - registers behind the five unit gates
     - 6,329
     - 7.34
   * - registers on clocks that never stop
     - 740
     - 2.79
   * - clock tree above the gates
     - 187
     - 1.51
   * - clock tree below a gate
     - 1,507
     - 2.58
   * - other logic
     - 40,980
     - 2.59
   * - work RAMs
     - 4
     - 3.17
   * - buffer RAMs and twiddle tables
     - 8
     - 0.58
   * - repair and port buffers
     - 8,662
     - 1.29
   * - clock gates, ties, spares, diodes, fill
     -
     - 0.01

The registers on running clocks cost about 3.8 uW each whether they load
or not, and their leaves are most of the 1.51 mW of tree above the gates.
Of the 740, only the equalizer's capture flops, ``ready_q`` and the
synchronizers must run every cycle.

Trials
------

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - power (mW)
     - against
   * - t0
     - release 1.1 function with the derivative's ID, laid out again from
       synthesis with the base's scripts and pins taken from release 1.1
     - 21.678
     - release 1.1, 21.871
   * - t1
     - t0 with tree leaves of 8 sinks instead of 6
     - 22.022
     - t0, +0.344
   * - t3
     - first draft of the clock gates, spares in every unit
     - 19.114
     - t0, -2.564
   * - t4
     - t3 with the tree built without ``buf_16``
     - 19.439
     - t3, +0.325
   * - lp
     - committed RTL and flow (``lp/power.patch``, ``lp/``)
     - 19.243
     - t0, -2.435

By class, from the power tables of the same runs:

.. list-table::
   :header-rows: 1

   * - class (mW)
     - release 1.1
     - t0
     - t1
     - t3
     - t4
     - lp
   * - registers behind the unit gates
     - 7.336
     - 7.344
     - 7.368
     - 7.386
     - 7.394
     - 7.353
   * - registers behind the new gates
     - 0
     - 0
     - 0
     - 0.078
     - 0.078
     - 0.071
   * - registers on clocks that never stop
     - 2.794
     - 2.794
     - 2.796
     - 0.688
     - 0.679
     - 0.677
   * - clock gates
     - 0.010
     - 0.010
     - 0.010
     - 0.035
     - 0.035
     - 0.035
   * - clock tree above the gates
     - 1.515
     - 1.434
     - 1.511
     - 0.831
     - 0.991
     - 0.826
   * - clock tree below a gate
     - 2.585
     - 2.559
     - 2.769
     - 2.580
     - 2.707
     - 2.709
   * - other logic
     - 2.586
     - 2.564
     - 2.563
     - 2.539
     - 2.547
     - 2.537
   * - repair and port buffers
     - 1.294
     - 1.223
     - 1.254
     - 1.227
     - 1.257
     - 1.286
   * - work RAMs
     - 3.172
     - 3.172
     - 3.173
     - 3.173
     - 3.173
     - 3.172
   * - buffer RAMs and twiddle tables
     - 0.577
     - 0.577
     - 0.577
     - 0.577
     - 0.577
     - 0.577
   * - total
     - 21.871
     - 21.678
     - 22.022
     - 19.114
     - 19.439
     - 19.243

Each change, with what it gained
--------------------------------

Clock gates below the unit gates. ``lp/power.patch`` puts 634 flops on 16
new gates (``doc/specification.rst``, Clock gates): the skid entries, the
port counters, the sequencer's state, counters and drains, the clk-domain
registers, the memory test controller and the APB target's registers.
Counters that count most cycles keep their low four bits on the running
clock and gate the upper bits on the carry. The registers behind the new
gates cost 0.07 mW in place of about 2.1 mW, and their leaves left the tree
above the gates (176 to 80 cells, 1.43 to 0.83 mW). The 16 gates cost
0.025 mW. Net gain against t0: 2.44 mW. 114 flops stay on running clocks
(0.68 mW), most of them the equalizer's 62 capture flops, which requirement
4 keeps behind an enable mux alone.

Clock tree. Filling leaves toward the fanout limit (t1) cost 0.34 mW: with
8 sinks the tree builder drives each leaf with a ``buf_4`` in place of a
``buf_2`` (1,007 ``buf_2`` and 236 ``buf_4`` became 42 and 855), and the
leaf nets grew. A tree without ``buf_16`` (t4) cost 0.33 mW, in more and
longer stages below the gates. Both were dropped, and the derivative keeps
the base's tree settings. The tree above the gates shrank by the gating
alone. ``make lp-clock-tree`` (``flow/report_clock_tree.tcl``) measures
insertion delay and skew at every register of each gate, one session a
corner:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - derivative
   * - ``clk`` insertion, slow corner, min / mean / max (ns)
     - 2.552 / 2.664 / 2.813
     - 2.656 / 2.763 / 2.886
   * - ``clk`` skew over all registers, slow / fast (ns)
     - 0.261 / 0.098
     - 0.231 / 0.124
   * - ``pclk`` insertion, slow corner, mean (ns)
     - 0.429
     - 0.816
   * - ``pclk`` skew, slow / fast (ns)
     - 0.003 / 0.002
     - 0.013 / 0.011
   * - tree cells, ``clk`` / ``pclk``
     - 1,675 / 19
     - 1,662 / 25

The ``pclk`` tree now passes a gate and two more levels, which raised its
insertion by 0.39 ns. The block's ``pclk`` ports have 8 ns budgets and the
APB timing passed with margin.

Work RAMs. Their enables are already asserted only on cycles that access
them, and the kit's Liberty gives no clock energy with ``A_MEN``, ``A_WEN``
and ``A_REN`` low, so idle cycles cost nothing. The four RAMs draw
3.172 mW in every run above, which is the energy of the transforms'
accesses. No change was made.

Repair buffers. The 4,349 slew, 1,254 fanout, 569 capacitance, 1,961 setup
and 318 hold buffers of release 1.1 were traced to their nets on the base
databases:

.. list-table::
   :header-rows: 1

   * - cause
     - buffers
     - mW in the table
     - mW a removal could save
   * - reset nets (one select drives 6,935 reset pins over 5.7 mm)
     - 1,471
     - 0
     - 0
   * - ``scan_en`` (7,064 SCE pins)
     - 1,274
     - 0
     - 0
   * - memory test data and address to the macros
     - 469
     - 0
     - 0
   * - data nets with a fanout over 8 (multiplier operands, wide selects)
     - 3,429
     - 0.52
     - 0.12
   * - nets of 600 um and more with 8 loads or fewer
     - 816
     - 0.47
     - 0.05
   * - macro inputs, short nets, ports
     - 674
     - 0.13
     - 0.04
   * - hold cells (66 behind the equalizer port buffers)
     - 318
     - 0.08
     - 0.07

Most of each buffer's figure is the switching of the load it drives, which
its driver would switch without it, so a removal saves only the buffer's
internal power and input load: at most 0.28 mW for all of them. The nets
that need most buffers do not switch in the workload. About 4,800 buffers
are the least that the fanout limit of 8 allows on those nets as
synthesized, and the trials on copies of the base's databases (keeping the
synthesis buffers, no setup rebuffering, a placement density of 0.75,
no crosstalk cures, no hold margin) moved the total of buffers and
inverters by at most 2.2%. We made no change here: the causes are the
netlist's fanout and the floorplan's distances, and the saving is below the
spread between two trees.

Spares. ``lp/spares.tcl`` puts a group in each unit's region and beside the
register file (``build/lp/reports/spares.txt``):

.. list-table::
   :header-rows: 1

   * - per group
     - count
   * - groups (the transform has three)
     - 11
   * - gates: nand2, nor2, inv 4 each; mux2, a21oi, o21ai, and2, xor2 2 each
     - 22 (11 on a low tie, 11 on a high tie)
   * - tie cells, 6 loads at most
     - 10 (5 low, 5 high)
   * - spare scan flops on the unit's clock, in a scan chain
     - 2

In all, 242 gates, 110 tie cells and 22 flops (374 cells). The flops of the
free-running units take ``clk`` or ``pclk``, those of the gated units the
unit gate's clock, never a clock behind a gate that serves some registers
only. Each spare flop is stitched between the nearest flop of its clock and
the next, so the block stays full scan and a change that uses one keeps
its chain.

Drop-in
-------

The pin stage places every signal pin from the release 1.1 DEF, and
``scripts/check_pins.py`` compares pins and macro places with it right
after that stage (221 pins and 12 macros, PASS; it fails on a moved pin, a
changed direction and a moved macro). The grid script is the base's, and
the derivative's supply wiring equals the base's on every layer (``make
check-grid-frozen``, 42,525 vias compared). The sign-off frozen check starts
at ``build/eco_id/final.def`` and keeps pins, pin order, outline, ports and
TopMetal1 (5 of 5 items). ``make check-handoff`` found the LEF pins, outline
and pin order of all four revisions equal.

Gate safety
-----------

Each new gate has an assertion in the RTL that fires when the gate is closed
while a register behind it would take a new value. Each was seen failing on
a bad input: 18 copies of the RTL, each with one enable term removed or
wrong, failed the testbench runs on the assertion, six of them with the
bench's own checks still passing. ``make lp-gate-proof`` proves the
synthesized netlist with the 16 gates equal, from reset, to the RTL without
the power changes. A copy whose ``u_entry0_gate`` closed on every other
carrier was found not equivalent at ``dm_data[0]``.

Sign-off
--------

``make signoff`` was run on a clean checkout of commit 82fb24e, with
``build/`` an empty folder. It rebuilt all four revisions from synthesis,
ran the whole sign-off of each and the project's own checks on each, held
the three release 1.x revisions to their rows of ``runs/signoff.csv`` and
recorded the derivative's 15 figures. All 37 steps passed in 98 minutes
(``08/make_signoff_steps.txt``, ``08/signoff_lp_whole.txt``)::

   SIGNOFF PASS ici: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ici_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ici_eco_id: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ici_lp: 30 passed; not applicable: rebuilt, levels, faults, record
   ci: 37 passed, 0 failed

The derivative's figures:

.. list-table::
   :header-rows: 1

   * - figure
     - derivative
     - release 1.1
   * - power on the 4K workload (goal at most 19.6 mW)
     - 19.243 mW
     - 21.871 mW
   * - setup slack, func, slow corner
     - +1.385 ns
     - +1.810 ns
   * - hold slack, worst mode and corner
     - +0.088 ns (shift, fast)
     - +0.051 ns (func, fast)
   * - port skew
     - 0.092 ns
     - 0.084 ns
   * - 4K and 2K iteration
     - 30,266 and 14,188 cycles
     - 30,266 and 14,188 cycles
   * - cells after synthesis, placed
     - 51,220, 62,842
     - 50,979, 62,708
   * - cell area, utilization
     - 961,383 um2, 54.2%
     - 962,234 um2, 54.2%
   * - static IR drop, worst rail
     - 0.061% (0.73 mV)
     - 0.068% (0.82 mV)
   * - rtl check, registers proved
     - 6,088 of 7,067
     - 6,083 of 7,071
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - lines covered
     - 99.87%
     - 99.86%

The own checks of the derivative all passed in the same run: the proof of
its final netlist against its RTL and the gate proof, scan shift through its
eight chains (999, 1,001, 999, 999, 1,001, 1,003, 996 and 89 flops, the
spare flops among them), four-state reset with THRESHOLD 0 and ID
0x49434903, iteration at THRESHOLD 0 and at a non-zero threshold,
TopMetal2, the floorplan checks on the placed and final DEF (52.14% at the
floorplan), the grid against the base, the equalizer port on all four final
netlists, the hand-off views of all four revisions, the clock tree report
and the power table (``08/power_lp.rst``, equal to the lp row above).

Worst paths of the whole run (``08/paths_lp.txt``): setup is set by the
output stage's reciprocal into the product registers (+1.385 ns, 41 steps)
and by the memory test data into a buffer macro (+1.398 ns). The worst hold
paths are a spare flop into the next flop of its chain in func mode
(+0.100 ns) and ``scan_in[7]`` into the first flop of the ``pclk`` chain in
shift mode (+0.088 ns).

Cell accounting (``08/cell_accounting_lp.rst``): 51,220 synthesized cells,
less 3,423 synthesis buffers, 123 inverters and 8 tie cells taken out, plus
15,176 cells of the layout, give 62,842 placed cells. Among the added cells
are 1,610 tree buffers, 694 hold cells, 4,415 slew, 573 capacitance and
1,250 fanout buffers, 1,968 setup rebuffers, 1,591 tie cells, 374 spare
cells and 2,405 antenna diodes.

The kit's extra DRC rules (``[decks] extra_rules = true``, ``--only drc``,
own output) passed on the derivative's GDS with no marker in 5,178 s
(``08/drc_extra_lp.txt``). That GDS came from the development build, whose
DEF and netlist equal those of the clean build and whose layout KLayout
found identical to it. Density was not checked, as for every revision.

``signoff run signoff/ici_lp.toml --release`` with its own output folder, on
the same clean build, gave SIGNOFF PASS with 31 checks passed, the record
check among them (17 of 17 figures within their bounds), mutants 27 of 30
and 18 of 20 on the bench's own runs, and 99.87% of lines
(``08/signoff_lp_release.txt``). The power goal was met, so nothing was
listed as pending and ``signoff/pending`` stays empty.

CI (``.ci/run`` on a clean clone beside the lock, empty HOME) passed 15 of
15 steps in 17 minutes at commit 82fb24e, the locked testbench on the
derivative's RTL and its gate proof among them.

The layout of the derivative (``08/layout_lp.png``) shows the same macros,
pins and straps as release 1.1.

.. image:: 08/layout_lp.png
   :width: 600

What failed or went unchecked
-----------------------------

- The first build of ``build/lp`` reached the release 1.1 rules from the
  make of the stages, whose FLOW_DIR is the derivative's, and started to
  synthesize the release 1.0 ECO from wrong paths. It stopped at the missing
  files and no release output changed (their final DEFs were compared). The
  derivative's make now leaves those rules out.
- The spare stage first found no open place within 100 um of the east part
  of the transform, whose cells crowd the pin bands. Groups now take the
  nearest open place within 300 um (121 um there).
- The derivative has 694 hold cells against 318, because the new gates put
  registers on later leaves than the registers that feed them. They are in
  the repair class above.
- The unit benches of ``tests/unit/control`` were patched for the new ports,
  but its handshake benches still expect the base's ID and no THRESHOLD, as
  on the release 1.1 RTL. They run on ``rtl/`` only.
- The trials are records, not builds of the committed files: t0 and t1 ran
  the base's spare stage, and t3 and t4 a draft of ``lp/power.patch``
  without the reset term in the enables. Their power tables are in
  ``08/power_trial_*.csv``. Only the layout ``lp`` is built by ``make``.
- The sign-off mutant check runs without assertions, so the gate
  assertions do not count there. Three of the derivative's survivors
  differ from release 1.1's: a March generator's compare enable and its
  port order, which only a failing macro shows, and the buffer-freed term
  of the sequencer's state gate, which the workload always meets together
  with another term. The gate's assertion catches the last one in the
  workload run.
- The power check's activity comes from a simulation without cell delays,
  so glitch power is left out, as in every run before.
- The repair-buffer figures rest on the typical corner's pin capacitances
  and were not simulated; no trial of them was routed.
