Run 11: the speed grade's metal revision and release 4.1
========================================================

The speed grade's chip gets a metal revision in which ERASE, bit 8 of
THRESHOLD, sends the CSI of weak carriers to the demapper as zero
(``doc/eco.rst``). It is the level ``ici_fast_eco`` (ID 0x49434906), made in
metal only on release 4.0's routed database with the spare cells of its
units, and built in ``build/fast_eco``. The six revisions of release 4.0
are unchanged and were held to their rows of ``signoff.csv`` in the clean
run below.

The change
----------

The RTL patch puts the compare and the zeroing between ``stage11_tag`` and
the output FIFO, holds ERASE in a register on ``clk``, reads it back in bit 8
and sets the ID. The metal-only stage (``eco/erase_layout.tcl``) found every
connection by structure on release 4.0's netlist and stops on any
surprise. It stopped twice before it ran to the end: on two copies of the
threshold write enable that synthesis had made (it now takes the one that
most threshold flops share), and on spare cells that are dont_touch until
taken. Its choice of cells then changed once, as described below.

A first version took each gate from the nearest free spare. The compare then
ran through the groups out of bit order and its last net ran 1.39 mm to two
kill gates, the zeroing gates of bits 3 and 4 went to a group 600 um east of
their loads, and the ERASE flop drove 1.62 mm of wire. The stage now takes a
plan by group: control and ID in the register file's group, the compare two
bits a group from beside the threshold flops toward the output stage
(``u_derivative``, ``u_sequencer``, ``u_output``, ``u_transform_0``), and the
zeroing beside each bit's loads, with a ``nand2`` and an inverter where a
group's ``and2`` were taken. The longest new nets fell to 0.52 mm and the
ERASE net to 1.05 mm.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - spare cells used
     - 33 of 264 (32 gates, one flop) from six groups; 231 left
   * - pins connected
     - 148, on 93 nets; 95 nets rerouted in all (sign-off's count)
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0 (the stage's own compare and the frozen check)
   * - router violations, antenna violations
     - 0, 0
   * - largest load on a net of the change (slow corner)
     - 0.165 pF on ``threshold_q[6]`` (a flop), 0.146 pF on the ERASE flop,
       0.068 pF on a gate
   * - mask layers changed against release 4.0
     - Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5; Metal1, the
       base layers, TopVia1 and TopMetal1 unchanged

The spare table is ``11/spare_table.rst``, from ``make
fast-eco-spare-table``. The picture ``11/change_map.png`` (``make
fast-eco-change-map``) shows the routed wires of the change over the
outline and macros; the layout itself looks as release 4.0's
(``10/layout_fast.png``), since only wires changed.

.. image:: 11/change_map.png
   :width: 600

Paths
-----

The flow's timing of the routed metal revision, on its own extraction,
mode func (``make fast-eco-paths``, ``11/paths_fast_eco.txt``):

.. list-table::
   :header-rows: 1

   * - path
     - setup, slow corner (ns)
     - hold, fast corner (ns)
   * - compare into the output FIFO
     - +0.684 (``threshold_q[0]`` to ``out_data[9]``)
     - +0.737
   * - CSI zeroing, ``u_output`` side
     - +1.245
     - +0.636
   * - CSI zeroing, ``u_transform_0`` side
     - +0.684
     - +0.728
   * - ERASE register
     - +4.526
     - +0.526
   * - ERASE read into the answer
     - +5.370
     - +0.513
   * - ID bit 1
     - +8.323
     - +0.383
   * - ``eq_data[2]`` (review row G1)
     - +0.143
     - +0.203

The compare's worst path runs through eight ``mux2`` in four groups
(2.78 ns), the kill ``nand2`` and a zeroing gate, and then through the
FIFO's existing bypass into its output word, about 3 ns more, so the new
logic leaves +0.684 ns on a path that had more than 1.5 ns before. The
speed grade's worst path, an equalizer input, is not touched, and sign-off
gives the same setup slack as release 4.0 within 2 ps. The equalizer input
keeps its hold cell: ``eq_data[2]`` has +0.203 ns of hold at the fast
corner, so a smaller delay there would give back setup in the grade's next
layout (review row G1).

Clock insertion
---------------

``make fast-eco-clock-arrival`` traces the two insertion figures of the
integration notes (review row G2), on release 4.0 and on this revision, with
the flow's extraction and with the whole sign-off run's.

.. list-table::
   :header-rows: 1

   * - ``clk``, 7,016 registers, slow corner
     - early
     - late
     - midway
   * - flow's extraction (nominal)
     - 2.855 ns
     - 3.228 ns
     - 3.042 ns
   * - sign-off's extraction (1.12 times the capacitance)
     - 2.960 ns
     - 3.347 ns
     - 3.154 ns

The flow's clock tree report gives the mean late arrival (3.232 ns, over
the tree walk's sinks), which the 5% late derate lengthens. The port
budgets count from the midpoint between early and late, which the
constraints take from ``mean_clock_arrival``; on the flow's extraction that
is 3.042 ns, and on sign-off's, whose slow corner scales the wire
capacitance by 1.12, it is 3.154 ns, within 5 ps of sign-off's own figure
(3.159 ns). The fast corner gives 1.336 ns and 1.373 ns (sign-off
1.376 ns). The metal revision's figures are the same within 2 ps. The
chip balances to sign-off's figure.

Whole run
---------

``make signoff`` on a clean checkout of 6c58767 passed all 83 steps in
139 min (``11/make_signoff_steps.txt``). Every revision gave SIGNOFF PASS:
``ici`` 30 checks, ``ici_eco`` 31, ``ici_eco_id`` 31, ``ici_lp`` 31,
``ici_compact`` 30, ``ici_fast`` 31, each held to its row of
``signoff.csv``, and ``ici_fast_eco`` 30, whose 19 figures were recorded
(``11/signoff_fast_eco_whole.txt``). The speed grade and the compact
derivative now run side by side, and the metal revision alone.

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.0
     - release 4.1
   * - setup slack, slow corner
     - +0.197 ns
     - +0.195 ns (``eq_data[2]``, untouched)
   * - hold slack, fast corner
     - +0.094 ns
     - +0.093 ns
   * - port skew, ``clk`` skew
     - 0.057, 0.171 ns
     - 0.058, 0.171 ns
   * - power, 4K workload
     - 22.887 mW
     - 22.892 mW
   * - IR drop
     - 0.048% (0.579 mV)
     - 0.048% (0.579 mV)
   * - cells added, removed, resized; nets rerouted
     - (laid out from synthesis)
     - 0, 0, 0; 95
   * - mutants (all, control), whole run
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20 (survivors 3, 26, 34 and 104)

The frozen check passed 9 of 9 items against release 4.0's DEF: base
layers, placement, clock tree, pins, pin order, outline, ports, TopMetal1
and TopVia1. The power figure comes from the workload run, in which ERASE is
clear.

Release run and extra DRC
-------------------------

``signoff run signoff/ici_fast_eco.toml --release`` with its own ``--out``
on run 11's build gave SIGNOFF PASS with 31 checks in 18 min, record 21 of
21 against the row just written, mutants 27 of 30 and 18 of 20 (mutant 90,
the sequencer state gate's buffer-freed term, survives there as in releases
3.0 and 4.0, review row F3), and rtl with no difference in 64 random runs
(``11/signoff_fast_eco_release.txt``).

DRC with the kit's extra rules (a copy of the configuration with
``extra_rules = true``, ``--only drc``, its own ``--out``) passed in
3,503 s (``11/drc_extra_fast_eco.txt``). It ran on the development build's
GDS, started before run 11 ended. That build's final DEF equals run 11's
byte for byte, and ``scripts/compare_gds_layers.py`` with nothing allowed
found the two GDS files equal on every layer and every placed cell; only
their timestamps differ.

CI (``.ci/run`` on a clean clone, empty HOME) passed 23 of 23 in 21 min 34 s
at f909246, with the metal revision's case check and its RTL bench (11 runs,
the own test included) beside the base's and the speed grade's benches.

Proofs and tests
----------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - final netlist against the patched RTL, registers free
     - EQUIVALENT
   * - final netlist against the synthesized netlist, register by register,
       ERASE flop paired to ``u_control.erase_q``
     - EQUIVALENT (mode strict); the copy without the ERASE reset: NOT
       EQUIVALENT
   * - synthesized netlist against the patched RTL without the power
       changes
     - EQUIVALENT
   * - locked bench with the patch, on the RTL (11 runs)
     - all pass, including ``+test=threshold`` with the three ERASE cases
   * - own test ``+test=erase``
     - passes; fails on a copy with ``<=`` in the compare (417 errors) and
       on one whose ERASE is reset by ``presetn`` (3,342 errors)
   * - scan shift, eight chains against release 4.0's
     - unchanged, 0 mismatches
   * - four-state reset
     - no control output unknown; 0x01C reads 0, ID 0x49434906
   * - iteration
     - 4K 30,266 cycles, 2K 14,188
   * - TopMetal2, floorplan, grid against release 4.0, loadless clock cells
     - pass; grid equal on every layer; 0 loadless tree cells
   * - mask layers against release 4.0
     - metal and vias only (above); fails on a copy with one inverter
       moved by 2 um

The own test was written from ``doc/eco.rst`` and ``doc/interface.rst``
without the RTL patch. It found the patch's first RTL naming a signal
``weak``, a SystemVerilog keyword, which Verilator refused; the signal was
renamed ``erased`` before any of the runs above.

What failed or went unchecked
-----------------------------

- The interface says that the first access after ``presetn`` rises takes
  one or two extra wait states. The own test measured the same count as a
  normal read, so it checks only an upper bound; the statement was not
  traced and stays as written.
- An access in the first cycles after ``rst_n`` may complete with PSLVERR,
  so the own test accepts either answer there, with data that agrees with
  it.
- The timing of ``dm_valid`` with ERASE set is compared with ERASE clear in
  8K only (latency and one word a cycle). In 2K and 4K the bench's exact
  compare of every word holds the order, and the RTL adds no register.
- No mutant of the draw falls in the compare or the zeroing, whose draw
  comes from the expressions' text; the own test's fault copies stand in
  for them.
- The antenna stop of the metal-only stage did not run, as no net broke a
  rule.
