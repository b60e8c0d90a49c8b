Run 12: control fixes in every revision, and release 5.0
========================================================

Two faults of the control logic were found after release 4.1, and all seven
revisions carried them (``doc/design_review.rst``, rows H1 and H2). Release
5.0 mends both in the base RTL and in every patch that carries the same
logic, lays out the base and the four derivatives again from synthesis, and
makes the three ECO revisions again by their scripts on the new databases.
This run is ``make signoff`` on a clean checkout of commit 16e4882, which
recorded the figures of all seven revisions in ``signoff.csv``.

The faults and the tests
------------------------

The first-symbol flag of the sequencer was cleared by the first carrier of
every symbol, 8K included, but set again only by the release of a held
symbol, which 8K never makes. After an 8K run, one CONTROL write that set
``enable`` and 2K or 4K gave the first symbol ``first`` = 0, and it was
cancelled against buffers of the 8K run. The flag is now cleared only by a
buffered (2K or 4K) symbol, in ``rtl/ici_sequencer.v`` and in the copy of
``lp/power.patch``.

A ``bist_start`` edge was accepted with the registered enable, so in the
cycle in which a CONTROL start was written the test started too, and one
cycle later it cleared the start that the write had already answered
without PSLVERR. ``ici_control`` now gives the memory test the cycle in
which a start is written (``start_written``), and an edge in that cycle is
refused. The enable clear on a test start stays, with its comment
corrected: it can no longer withdraw an answered start. A first version
removed it, since the top can no longer reach it, and the control half's
unit bench failed in CI on exactly that behaviour, so it was put back and
every layout was made again.

``tests/extra/start_tb.sv`` runs in every revision's configuration as an
extra bench run, ``+test=mode_change`` and ``+test=start_race``. On release
4.1's RTL both fail: the first 2K symbol gives no demapper word within 24
cycles of its last carrier (it left about 29,000 cycles later with wrong
words), and at offset 2 of the sweep the write completes without PSLVERR
while CONTROL reads enable 0 under a running test. On the mended RTL both
pass in every revision.

What the new layouts needed
---------------------------

The ECO scripts find every object by name or structure and stop on
anything they do not expect. On the new databases they stopped six times,
and each stop was mended in the script, not in the design:

.. list-table::
   :header-rows: 1

   * - stage
     - stop
     - change
   * - ID metal change (release 1.1)
     - the spare plan written only to its report needs the identifier
       term's inverter, which synthesis had folded into an ``and3``
     - the report says that no spare plan was made; the swap is as before
   * - threshold ECO (release 1.0)
     - ``write_q`` drives eight inputs, so the ECO's buffer made a ninth;
       on the final layout ``iteration_buffer[0]`` also drives eight
     - the buffer taps the nearest copy of ``write_q`` with room; a
       register output with no room hands its scan input to a new buffer
       that takes the new loads (170 cells added, none moved)
   * - ERASE metal change (release 4.1)
     - the write enable of bit 7 comes through a repair buffer; the reset
       nets of the threshold flops all have eight loads; the ID read
       cones are built of other gates
     - enables traced through buffers; ERASE's reset from the nearest
       control reset net with room; a new ID plan for the new cones
   * - ERASE metal change, timing
     - every layout moved the CSI loads, and release 4.1's fixed groups
       gave the compare path -0.739 ns and then -1.346 ns in the flow's
       timing; a plan by distance gave -0.019 ns at sign-off
     - the stage chooses the zeroing and compare groups from the layout,
       bit 0's compare is one gate, and two kill gates drive four zeroing
       gates each: +0.521 ns in the flow, and the grade's +0.124 ns on the
       equalizer inputs stays the worst at sign-off (``doc/eco.rst``)

The first full layouts also moved the pins. ``place_pins`` orders the pins
of a region by the netlist, and with the new netlists 221 of the base's 221
signal pins and 71 of the compact derivative's moved against releases 1.0
and 3.0, which would have made no revision a drop-in for its earlier
release. The pins stages of the base and the compact derivative now place
the pins of tables written by ``scripts/pin_table.py`` from those releases'
layouts (``flow/pins_release_1_0.txt``, ``compact/pins_release_3_0.txt``),
and the final DEFs of all seven equal their earlier releases on every
signal pin and macro (``scripts/check_pins.py``). In the same rebuild the
low-power derivative kept a stale copy of its pin source, which make now
checks on every run.

The low-power derivative laid out again failed sign-off's electrical check
by 1 ps. A buffer capture flop at the end of a 0.15 pF net from an
``o21ai_1`` read 2.508 ns of slew against the slow library's 2.507 ns,
because sign-off takes the slow corner's wires at 1.12 times the nominal
capacitance of the flow's extraction, where the pin reads 2.261 ns. A slew
margin on the repair behind the tree, as the compact derivative has, did
not reach it, since the net only grew that long in routing. The routed ECO
stage now takes an optional slew margin (``routed_slew_margin``), which the
low-power derivative sets to 15%. On the final layout the stage inserted
128 buffers and resized 156 cells (the repair also counts the antenna
diodes as fanout), and no hold repair was needed. Levels without the
setting run the stage as before.

Two of the project's own checks failed on correct layouts and were mended:
the floorplan check took the last gate of the scan-out gate's type on a
chain's nets, which was a functional ``and2`` on chain 1's last flop, and
the start bench ended without the BENCH PASS line that the sign-off
command's coverage and mutant checks require. Each fix was seen to fail on
a bad input (``runs/own_checks.rst``).

Whole run
---------

``make signoff`` started on a clean checkout of 16e4882 with every
revision's record switch on. It ran the layouts (660 s) and the first two
pairs of whole runs: the base with the release 1.0 ECO revision (2,534 s)
and the release 1.1 ECO revision with the low-power derivative (2,247 s).
It was then stopped, just after it had started the compact derivative and
the speed grade, and the remaining steps were started by hand from the same
checkout and build, to finish sooner: those two whole runs side by side
(2,007 s) and then the metal revision's (1,484 s), beside them the
project's checks that need none of these three runs, and then the checks
that do (power tables, clock arrival, path excerpts). Every step of
``SIGNOFF_STEPS`` ran once, in 154 min in all, and every configuration gave
SIGNOFF PASS with its figures recorded (``12/signoff_runs.txt``). 80 of the
81 steps passed. ``fast-reports`` failed in its cell accounting, a
bookkeeping report that matches the flow's logs to the names of the final
netlist: for the speed grade it found clock tree cells 1,664 logged against
1,662 named, and repair and hold cells 8,114 against 8,273. It was not
traced.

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
     - PASS, 29 checks
     - +1.614
     - +0.087 (shift, fast)
     - 0.101
     - 21.68
     - 0.056%
   * - ``ici_eco``
     - PASS, 30 checks
     - +1.612
     - +0.087 (shift, fast)
     - 0.085
     - 21.73
     - 0.056%
   * - ``ici_eco_id``
     - PASS, 30 checks
     - +1.612
     - +0.087 (shift, fast)
     - 0.085
     - 21.73
     - 0.056%
   * - ``ici_lp``
     - PASS, 30 checks
     - +0.957
     - +0.016 (shift, fast)
     - 0.130
     - 19.10
     - 0.088%
   * - ``ici_compact``
     - PASS, 29 checks
     - +0.503
     - +0.086 (shift, fast)
     - 0.167
     - 19.26
     - 0.041%
   * - ``ici_fast``
     - PASS, 30 checks
     - +0.125
     - +0.083 (shift, fast)
     - 0.086
     - 22.66
     - 0.045%
   * - ``ici_fast_eco``
     - PASS, 30 checks
     - +0.124
     - +0.083 (shift, fast)
     - 0.086
     - 22.66
     - 0.045%

Before and after, from ``signoff.csv`` of release 4.1 and of this run:

.. list-table::
   :header-rows: 1

   * - revision
     - setup (ns), 4.1 / 5.0
     - hold (ns), 4.1 / 5.0
     - power (mW), 4.1 / 5.0
     - cell area (um2), 4.1 / 5.0
     - cells after synthesis, 4.1 / 5.0
   * - base
     - +1.810 / +1.614
     - +0.049 / +0.087
     - 21.82 / 21.68
     - 958,803 / 950,693
     - 51,294 / 50,784
   * - ECO, 1.0
     - +1.810 / +1.612
     - +0.051 / +0.087
     - 21.87 / 21.73
     - 962,234 / 954,133
     - 53,522 / 51,077
   * - ECO, 1.1
     - +1.810 / +1.612
     - +0.051 / +0.087
     - 21.87 / 21.73
     - 962,234 / 954,133
     - 50,979 / 51,047
   * - low-power
     - +1.385 / +0.957
     - +0.088 / +0.016
     - 19.24 / 19.10
     - 961,383 / 959,032
     - 51,220 / 51,218
   * - compact
     - +1.388 / +0.503
     - +0.060 / +0.086
     - 19.24 / 19.26
     - 956,327 / 959,696
     - 51,211 / 51,126
   * - speed grade
     - +0.197 / +0.125
     - +0.094 / +0.083
     - 22.89 / 22.66
     - 968,262 / 966,558
     - 51,463 / 51,514
   * - speed grade with ERASE
     - +0.195 / +0.124
     - +0.093 / +0.083
     - 22.89 / 22.66
     - 968,262 / 966,558
     - 51,405 / 51,434

The metal revision's frozen check held its base layers, placement, clock
tree, pins, pin order, outline, ports, TopMetal1 and TopVia1 to the speed
grade's final DEF, with no cell added, removed or resized and 101
nets rerouted; the GDS layer compare found the changed layers to be
Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5, as in release 4.1.

What was not run
----------------

- The release runs (``--release``) of the seven configurations.
- The kit's extra DRC rules on every GDS but the metal revision's
  (pass in 5,753 s on the development build's GDS, which ``scripts/compare_gds_layers.py`` found equal to run 12's on every layer and placed cell).
- Fill and density, as before.
