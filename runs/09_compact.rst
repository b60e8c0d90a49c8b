Run 09: the compact derivative and release 3.0
==============================================

A cost-down chip takes the canceller again in a slot of at most 7.0 mm2 of
die, 27% below the 9.60 mm2 of every revision so far, with the same pin
sides and pin layers. The compact derivative (``ici_compact``) has the
function of the release 2.0 derivative (THRESHOLD at 0x01C, its clock gates
and spares) with its own ID, 0x49434904, and is laid out from synthesis in
``build/compact`` with the base's stage scripts, the pin script and settings
of ``compact/`` and the spare stage of ``lp/``. Its pins, pin order and
supply pins are new. The four revisions of release 2.0 are unchanged: the
flow changes that the derivative needed leave their final DEFs and netlists
identical (rebuilt and compared by hash in the development build, and held
to their rows of ``signoff.csv`` in the clean run below).

Outlines tried
--------------

The macros fix the width. The south row is 3,724.4 um of macros, the 120 um
channel and three 20 um gaps, so the core is 3,910.08 um wide, and the
street between the buffer rows is what shrinks, from the base's 920 um.
Each outline was taken to global route (``make compact-global-route`` with
``COMPACT_DIR`` and ``COMPACT_SETTINGS`` set to a trial folder and
``compact/settings.tcl compact/trials/NAME.tcl``) and judged there by the
router's final congestion report, the congestion map and the layout picture,
before a smaller one was tried. Setup is the flow's worst slack of the
functional mode at the slow corner at global route (period 10.937 ns, so 5%
is 0.547 ns); every trial met it.

.. list-table::
   :header-rows: 1

   * - trial
     - core rows, height (um)
     - buffer / work street (um)
     - die (um, mm2)
     - placement density
     - global route: overflow, tightest area
     - setup at global route (ns)
     - routed
   * - A
     - 465, 1,757.70
     - 504.3 / 987.0
     - 3,930.24 x 1,780.38, 6.997
     - 0.60
     - 2 Metal2 edges one track over, 106% at (1,468.8, 748.8)
     - +0.869
     - no
   * - B
     - 457, 1,727.46
     - 474.1 / 956.7
     - 3,930.24 x 1,750.14, 6.878
     - 0.60
     - 1 Metal2 edge one track over, 103% at (3,110.4, 1,123.2)
     - +0.982
     - no
   * - A
     - as above
     - as above
     - as above
     - 0.50
     - none, 91%
     - +0.987
     - no
   * - B
     - as above
     - as above
     - as above
     - 0.50
     - none, 95%
     - +0.977
     - yes: sign-off setup +0.454 ns, hold +0.092 ns, 866 hold cells,
       19.186 mW
   * - C
     - 449, 1,697.22
     - 443.8 / 926.5
     - 3,930.24 x 1,719.90, 6.760
     - 0.50
     - none, 95%
     - +0.992
     - yes: sign-off setup +0.602 ns, hold +0.043 ns, 369 hold cells,
       19.258 mW
   * - D
     - 441, 1,666.98
     - 413.6 / 896.2
     - 3,930.24 x 1,689.66, 6.641
     - 0.50
     - detailed placement failed: the demapper's output-FIFO flops found no
       place in the east port band (86% full at global placement)
     -
     - no
   * - E
     - 433, 1,636.74
     - 383.3 / 866.0
     - 3,930.24 x 1,659.42, 6.522
     - 0.50
     - global placement refused the east port band, 107% full
     -
     - no

The hot spots of A and B at a density of 0.60 were clusters of logic at
about 70% local density (about 4,900 to 5,500 um2 of cells in a
90 x 80 um box) in streets that are 37% full on average; at 0.50 the same
outlines routed with no overflow, so 0.50 is the derivative's density. From
C to D the buffer street is not what fails: the work street shrinks with
it, and the stretch of east edge between the twiddle tables' pin bands,
which holds the demapper port flops, drops from 184 to 154 um. C is the
smallest outline that routed, and it is the derivative's. B and C were
routed without the gate balancing and slew margin below, and their
sign-off figures come from ``--only slack,electrical,clocks,power`` runs of
their own (B also without the 0.50 density in the first two rows). A trial
rebuilds with ``COMPACT_BACKEND_SETTINGS=compact/backend_settings.tcl``
and its settings file; its repair then keeps the slew margin.

The chosen outline, as built by ``make compact-final``: die 3,930.24 x
1,719.90 um (6,759,620 um2), core 3,910.08 x 1,697.22 um, 74.3% at the
floorplan from the synthesized cells, 76.6% after detailed placement and
77.3% routed. Global route ends with no overflow, its tightest area 94%
full at (1,195.2, 806.4), and setup +1.446 ns there. The floorplan check
passes on the placed and the final DEF: its own ratio (core 2.304, die
2.285 within 2.0 to 2.5), utilization 74.29%, the 7.0 mm2 bound, the
tables 130.0 um from the work macros' pin edges, 14 placement regions with
no overlap, pin sides and layers, 1,856 macro supply shapes each under a
via, and 8 scan chains. It prints the slot as the reason for its own
outline. The specification's floorplan section gives the row lengths,
streets, channel, bands and pins.

.. image:: 09/layout_compact.png
   :width: 900

The congestion map (``make compact-congestion``,
``09/congestion_compact.png``, summary in ``09/congestion_compact.txt``)
counts, per gcell and layer, the nets whose global-route guides cross a
gcell edge against the tracks that the layer adjustments leave, and shows
the fullest layer. It subtracts no macro or supply obstruction, so it is
an estimate beside the router's own report. The red bands run along the
buffer macros' pin bands and through the transform's logic in the work
street; the single gcells over 100% all sit on Metal2 at macro pin edges,
where the guides' via stacks count as crossings and the router reported
nothing.

.. image:: 09/congestion_compact.png
   :width: 900

Changes on the way
------------------

- Placement density 0.50 (see the trials).
- Unturned twiddle tables: the macro, port-band and grid stages serve both
  arrangements. A table's array side is shorter than the 200 um strap
  pitch, so it gets one VDD and VSS Metal5 pair in the middle of it,
  besides the pair in its supply band.
- Gate balancing (review row K1, below).
- Slew margin. The first whole run failed the electrical check: nine
  clock-gate test-enable pins on the ``scan_en`` tree had 2.63 ns of slew
  at the slow corner against the library's 2.507 ns. Sign-off takes that
  corner's wires at 1.12 times the nominal capacitance, the flow's
  extraction the nominal. The repair behind the tree now keeps 15% of the
  slew limits in hand on this level (``compact/backend_settings.tcl``).
  With a capacitance margin as well, global route left one Metal2 edge in
  buffer 1 odd's pin band a track over, so only the slew margin stays. The
  repair stage then added 1,116 cells against 595 in trial C.

Hold cells and the clock tree (review row K1)
---------------------------------------------

The review asked to balance each new gate's subtree to the insertion of
the registers that feed it. ``compact/balance_gates.tcl``, called by the
clock tree stage after the tree is built, takes for each of the 16 new
gates the registers that launch into its registers (the timer's fan-in
from their D pins), and moves the gate's subtree toward their mean arrival:
its clock pin up the tree where late, a delay cell in front where early.
Arrivals are offsets from the mean of their balancing group, because the
SRAM balancing later in the stage shifts whole groups. In this build it
moved the three equalizer entry gates up the tree and left the others
within 0.03 ns of their target or where no move came nearer
(``09/gate_balance_compact.txt``).

Tracing the hold cells showed that the gates were not the main cause of
release 2.0's count. The routed ECO stage (``flow/eco_fix.tcl``) repairs
hold only when some routed endpoint is below zero, but then pads every
endpoint under its 0.03 ns margin: release 2.0's ECO stage found 4 such
endpoints and added 398 cells. In trial B a single port path
(``scan_in[5]`` to ``u_transform.capture_a[83]``, -0.004 ns in shift at the
fast corner) set off 584. Most of the other hold cells sit on scan inputs
between the base's unit gates. The stage is the base's and is left as it
is, since the released revisions are rebuilt with it.

.. list-table::
   :header-rows: 1

   * - revision
     - hold cells inserted by placement and repair
     - inserted by the routed ECO stage
     - hold cells in the final DEF
   * - base (release 1.0)
     - 318
     - 0
     - 318
   * - low-power derivative (release 2.0)
     - 296
     - 398
     - 694
   * - compact derivative, trial B, no balancing
     - 282
     - 584
     - 866
   * - compact derivative
     - 345
     - 0
     - 344

Clock tree against release 2.0 (``make compact-clock-tree``, one session a
corner, ``09/clock_tree_compact_*.txt`` and ``08/clock_tree_lp_*.txt``):

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - release 2.0 derivative
     - compact derivative
   * - ``clk`` registers, min / mean / max arrival (ns)
     - 2.656 / 2.763 / 2.886
     - 2.563 / 2.671 / 2.825
   * - ``clk`` skew over all registers (ns)
     - 0.231
     - 0.261
   * - means of the 15 new ``clk`` gates' registers (ns)
     - 2.658 to 2.821
     - 2.592 to 2.714
   * - ``clk`` tree cells
     - 1,662
     - 1,694
   * - ``pclk`` insertion, mean (ns)
     - 0.816
     - 0.825

The state gate survivor (review row K2)
---------------------------------------

The review asked for a bench run whose case frees a buffer alone. The term
``freed != 0`` of the sequencer's state gate enable is already the only term
in 4 cycles of the workload run, and in the modes, stalls, resets, threshold
and BIST runs, when a derivative pass unpins a buffer that was already sent.
Mutant 90 (that term stuck at 0) then frees the buffer only at the next
state event, the end of the transform pass: the data are unchanged and
``eq_ready`` rises later (symbol 3 of the modes run starts 11,441 cycles
late). The locked bench never times ``eq_ready``, so no run of it catches the
mutant; 103 configurations of its tests with assertions off passed on the
mutant. The design was not changed.

``tests/extra/eq_ready_check.sv`` is a port checker, bound into the block in
an extra bench run of ``signoff/ici_compact.toml`` (``+test=modes
+eq_ready_check``). It frames symbols by count from the ports and holds
``eq_ready`` high within 64 cycles of the cycle in which the interface and
specification say a buffer is free: symbol m - 3 has left on the demapper
stream and the derivative pass of m - 2 is over. Every assumption it makes
can only move that cycle later. The clean design needs 14 cycles in every
run tried; with the bound at 13 it fails, and on mutant 90 it fails at
symbol 3. The sign-off mutant check then catches 90 (control draw 15 of
20 in a scratch run of the configuration). A release run counts the
design's own bench alone, so there 90 still survives.

Power against release 2.0
-------------------------

From the whole runs' power checks (``make compact-power-table``, the first
run of the design file, ``test=workload``; ``09/power_compact.rst`` and
``08/power_lp.rst``):

.. list-table::
   :header-rows: 1

   * - class
     - release 2.0 derivative, cells
     - mW
     - compact derivative, cells
     - mW
   * - registers behind the unit gates
     - 6,339
     - 7.35
     - 6,339
     - 7.35
   * - registers behind the new gates
     - 634
     - 0.07
     - 634
     - 0.07
   * - registers on clocks that never stop
     - 114
     - 0.68
     - 114
     - 0.75
   * - clock tree above the gates
     - 80
     - 0.83
     - 88
     - 0.85
   * - clock tree below a gate
     - 1,607
     - 2.71
     - 1,632
     - 2.67
   * - other logic
     - 40,586
     - 2.54
     - 40,688
     - 2.62
   * - work RAMs
     - 4
     - 3.17
     - 4
     - 3.17
   * - buffer RAMs and twiddle tables
     - 8
     - 0.58
     - 8
     - 0.58
   * - repair and port buffers
     - 9,111
     - 1.29
     - 8,288
     - 1.15
   * - clock gates, spares, ties, diodes, fillers
     -
     - 0.03
     -
     - 0.03
   * - total
     -
     - 19.243
     -
     - 19.237

The shorter streets save about 0.14 mW of repair buffers, and the logic and
the registers on free-running clocks take 0.15 mW more, so the two
derivatives draw the same within 0.01 mW, 0.36 mW under the goal. The
trial routes without the gate balancing and the slew margin drew 19.186 mW
(B) and 19.258 mW (C).

Worst paths
-----------

From run 09's whole run (``make path-excerpts``, ``09/paths_compact.txt``):
the five worst setup paths of the functional mode at the slow corner all
start at ``dm_ready`` and end at the output FIFO's ``out_data`` registers,
+1.388 to +1.539 ns, each with its port budget; the worst hold paths of both
modes at the fast corner start at ``u_mbist.started_q`` and end at
``u_transform.u_lane0.u_multiplier.bypass_re[0]``, +0.060 ns.

Cell accounting
---------------

``make compact-reports`` (``09/cell_accounting_compact.rst``): of the 51,211
synthesized cells the layout took out 3,200 buffers, 235 inverters and 8
tie cells, which leaves 47,768 function cells (7,065 of them scan flops, 750
resized). The layout adds 1,720 clock tree and SRAM-branch cells, 344 hold
cells, 7,733 repair and setup buffers, 219 port buffers and scan-out
gates, 374 spare cells, 1,591 tie cells and 2,405 antenna diodes: 62,154
placed cells.

Sign-off
--------

Run 09 was ``make signoff`` on a clean checkout of commit 63ee39f
(``09/make_signoff_steps.txt``). It rebuilt all five revisions from the
sources and passed all 49 steps in 122 minutes:

- ``signoff/ici.toml``: SIGNOFF PASS, 30 checks, held to its row.
- ``signoff/ici_eco.toml``: SIGNOFF PASS, 31 checks, held to its row.
- ``signoff/ici_eco_id.toml``: SIGNOFF PASS, 31 checks, held to its row.
- ``signoff/ici_lp.toml``: SIGNOFF PASS, 31 checks, held to its row.
- ``signoff/ici_compact.toml``: SIGNOFF PASS, 29 checks, with its 15
  figures recorded into ``signoff.csv`` (``09/signoff_compact_whole.txt``).

The compact derivative's figures in that run: setup +1.388 ns (functional
mode, slow corner), hold +0.060 ns (fast corner, both modes), clock skew
0.234 ns, port skew 0.100 ns, 4K iteration 30,266 cycles and 2K 14,188,
51,211 synthesized and 62,154 placed cells, power 19.237 mW, static IR
drop 0.033% (0.395 mV) with ideal supplies at its 39 TopMetal1 pins a rail,
die 6,759,620 um2 against the 7,000,000 um2 goal. Mutants: 27 of 30 and
19 of 20 caught, 90% and 90% by the design's own bench alone; the
survivors are 3, 26 and 34, and 104 in the control draw, and 90 where the
extra bench run does not count. Lines 99.9% and branches 98.7% by the
design's own bench.

The project's own checks in the same run, on the compact derivative: proof
of the final netlist against its RTL and of the synthesized netlist against
the RTL without the power changes (both EQUIVALENT), scan shift through all
eight chains (999, 1,001, 997, 1,001, 1,001, 1,001, 998 and 89 flops, no
mismatch), four-state reset with ID 0x49434904 and THRESHOLD 0, iteration
at THRESHOLD 0 and at a non-zero threshold, nothing on TopMetal2, the
floorplan check on the placed and the final DEF, the clock tree report
against release 2.0, the power table, the reports, the congestion map, the
equalizer port check on all five final netlists, the grid check of the
release 2.0 revisions against the base, and the hand-off check of all five
revisions' views (the compact one against its own LEF and its ports against
the base's).

``signoff run signoff/ici_compact.toml --release`` with its own output
folder, on the development build (equal to run 09's) at commit 7a0eec1,
which holds the recorded row, gave SIGNOFF PASS with 30 checks in 19
minutes: record 17 of 17 within 2% of the row, mutants 27 of 30 and 18 of
20 counting the design's own bench alone (survivors 3, 26 and 34, and 90
and 104 in the control draw), and every other check as in the whole run
(``09/signoff_compact_release.txt``).

DRC with the kit's extra rules (``--only drc`` of a copy of the
configuration with ``[decks] extra_rules = true``, own output folder) passed
on the compact derivative's GDS with no marker, 862 rules against the 590 of
the whole run, in 2,962 s (``09/drc_extra_compact.txt``). That GDS came from
the development build; its DEF and netlist equal run 09's by hash, and
KLayout's layout comparison found the two GDS files identical.

CI (``.ci/run`` on a clean clone beside the lock, empty ``HOME``) passed 19
of 19 steps in 19 minutes at commit f49e874, the compact derivative's
locked bench, flow through global placement with its constraint checks,
early sign-off run and floorplan check among them. Later commits change
records and documents only.

What failed or went unchecked
-----------------------------

- The first whole run of the compact derivative failed the electrical
  check (slew on nine test-enable pins, above); the slew margin fixed it.
  The first margin, on capacitance too, left a Metal2 edge one track over
  at global route and was not kept.
- Trials B and C were routed and signed off only in part, without the
  balancing and the margin; A, D and E were not routed.
- The congestion map is an estimate (no obstructions subtracted, guides
  per gcell); the judgement of each outline rests on the router's report.
- The gate balancing measures on placement estimates; routed offsets came
  out up to about 0.06 ns different. Moving a gate up one level can
  overshoot, and no delay cell is smaller than about 0.1 ns, so four gates
  stay 0.04 to 0.09 ns late after routing. The drop of hold cells from 866
  to 344 comes from the routed ECO stage having nothing to fix in this
  build; a negative routed hold on any path would set off the same padding.
- One clock tree buffer (``clkbuf_leaf_0_clk``, a ``buf_16``) drives
  nothing in the final netlist. It is the buffer that fed the macro gates
  before the clock tree stage moved them to the root, and the base's
  netlist has the same one.
- The eq_ready checker checks few symbols a run (none while symbol m - 3
  still waits in the output FIFO, none in 8K) and must not run with a stop
  in mid-stream. It counts at a whole run only.
- Metal fill and density were not run; IR assumes ideal supplies at the 39
  TopMetal1 pins of each rail; the SPEF carries nominal wires at both
  corners, as for every revision.
- The east port band was 72% full at global placement, so an ECO there has
  little room.
