Run 07: the ID revision in metal, and all three revisions signed off
======================================================================

Both revisions of release 1.0 read ID 0x49434901, so software could only
tell the ECO revision from the base by an access to 0x01C. Software and the
tester look for the revision in the low byte of ID, so the ECO revision now
reads 0x49434902. The release 1.0 ECO revision is with chip integration and
its base layers are fixed, so the change was made in metal only, on that
revision's final database, as a third revision in ``build/eco_id``
(``doc/eco.rst``).

``make signoff`` was then run on a clean checkout of commit d7f3dec, with
``build/`` an empty folder. It rebuilt all three revisions from synthesis,
ran the whole sign-off of each and the project's own checks on each. It held
the base and the release 1.0 ECO revision to their rows of run 05 and
recorded the new revision's figures. All 26 steps passed in 68 minutes
(``07/make_signoff_steps.txt``), among them the proof of each ECO revision,
scan shift, four-state reset, iteration, TopMetal2 and floorplan checks on
each revision, the grid of both ECO revisions against the base, the
equalizer port check on the three final netlists, and the hand-off check,
which found the three revisions' LEF pins, pin order and outline equal.

::

   SIGNOFF PASS ici: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ici_eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS ici_eco_id: 30 passed; not applicable: rebuilt, levels, faults, record
   ci: 26 passed, 0 failed

The base and release 1.0 ECO runs passed their record checks (17 and 20
figures within their bounds of run 05), and the ID revision's run wrote its
19 figures to ``runs/signoff.csv``.

The change
----------

Bits 0 and 1 of ``u_registers.read_data_q`` are the only register bits
whose ID value changes. Bit 0's D input comes from an ``a221oi`` that holds
the ID term on C1, and bit 1's from an ``a22oi`` without it, each through an
inverter. The two cones swap roles: each AOI takes the other bit's response
data (``u_control.data_q``) and Q feedback, and each inverter drives the
other flop's D pin. The stage weighed this against swapping the inverters'
inputs instead. Both came to about 1,330 um of half perimeter over the six
nets, most of it in the two Q nets that run to the output ports, and it took
the D-pin swap (1,329.7 against 1,330.4 um).

::

   pin _061550_/A1 u_control.data_q\[0\] -> u_control.data_q\[1\]
   pin _061550_/B2 port_logic_apb_prdata_0_ -> port_logic_apb_prdata_1_
   pin u_registers.read_data_q\[1\]$_DFFE_PP0P_/D _017331_ -> _017329_
   pin _061552_/B2 u_control.data_q\[1\] -> u_control.data_q\[0\]
   pin _061552_/A2 port_logic_apb_prdata_1_ -> port_logic_apb_prdata_0_
   pin u_registers.read_data_q\[0\]$_DFFE_PP0P_/D _017329_ -> _017331_

No cell was added, removed, moved or resized, and the filler cells stayed.
The stage's comparison found all 375,079 instances of the start (filler
cells included) with the same master, place and orientation. The detailed
router left no violation, and the antenna check found none, so no net was
rerouted for antennas. Sign-off counted 6 rerouted nets, as many as were
changed, so by its count the router rewired no neighbour.

Nets and slack
--------------

``make eco-id-touched`` reads both final databases with their extracted
parasitics, one session a corner. The two D nets grew from about 8 um to
about 70 um, because each inverter now reaches the other flop, 55 um away.
The Q nets were routed again from the flop to the port buffer on the south
edge, so their length and layers changed with little change in load.

.. list-table::
   :header-rows: 1

   * - net
     - routed before (um)
     - routed after (um)
     - layers after (um)
     - load, slow corner, before and after (pF)
     - largest slew, slow corner, before and after (ns)
   * - ``_017329_``
     - 7.8
     - 74.2
     - Metal2 2.9, Metal3 18.7, Metal4 52.5
     - 0.0040, 0.0157
     - 0.069, 0.137
   * - ``_017331_``
     - 7.3
     - 65.9
     - Metal2 56.8, Metal3 9.1
     - 0.0042, 0.0115
     - 0.062, 0.101
   * - ``port_logic_apb_prdata_0_``
     - 485.3
     - 520.1
     - Metal2 356.2, Metal3 20.3, Metal4 143.6
     - 0.0898, 0.0797
     - 0.572, 0.510
   * - ``port_logic_apb_prdata_1_``
     - 514.1
     - 518.7
     - Metal2 450.1, Metal3 21.6, Metal4 47.0
     - 0.0912, 0.0942
     - 0.581, 0.599
   * - ``u_control.data_q[0]``
     - 90.0
     - 48.5
     - Metal2 9.2, Metal3 22.0, Metal4 17.2
     - 0.0234, 0.0170
     - 0.166, 0.133
   * - ``u_control.data_q[1]``
     - 62.1
     - 110.4
     - Metal2 6.0, Metal3 11.1, Metal4 93.2
     - 0.0200, 0.0270
     - 0.151, 0.187

Worst slack of any functional path through each net, before and after (ns).
The shift mode gives the same hold slack and more setup slack.

.. list-table::
   :header-rows: 1

   * - net
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``_017329_``
     - 8.515 to 8.410
     - 0.884 to 0.954
     - 10.214 to 10.174
     - 0.330 to 0.356
   * - ``_017331_``
     - 8.535 to 8.477
     - 0.960 to 1.006
     - 10.222 to 10.199
     - 0.370 to 0.387
   * - ``port_logic_apb_prdata_0_``
     - 10.286 to 10.350
     - 0.786 to 0.740
     - 10.943 to 10.969
     - 0.287 to 0.269
   * - ``port_logic_apb_prdata_1_``
     - 10.271 to 10.252
     - 0.797 to 0.810
     - 10.938 to 10.930
     - 0.291 to 0.296
   * - ``u_control.data_q[0]``
     - 9.422 to 9.466
     - 0.578 to 0.536
     - 10.123 to 10.141
     - 0.202 to 0.187
   * - ``u_control.data_q[1]``
     - 9.435 to 9.390
     - 0.576 to 0.617
     - 10.134 to 10.117
     - 0.204 to 0.219

Every path through the changed nets keeps over 8.4 ns of setup slack and
0.18 ns of hold slack at both corners. The block's worst slacks stay those of
release 1.0 (setup +1.810 ns, hold +0.051 ns), which lie in the clk domain.

The spare plan
--------------

The spares of the base are 150 gates at one site beside the derivative
and subtract units, each input tied low by a tie cell of its own, with no
spare flop. Had the local gates not served, the change would have taken the
nearest spare ``nand2`` (``spare_sg13g2_nand2_1_33``): bit 1 as the NAND of
its own AOI and the inverted ID term, and bit 0's C1 tied low by a spare
tie (``spare_tie_sg13g2_a21oi_1_12``). The stage computes those nets' half
perimeters for the record: 1,057, 1,158 and 1,051 um for the three nets of
the ``nand2``, and 1,096 um for the tie. At about 0.17 fF/um, as the Q nets
above show, each would load its driver with about 0.18 pF, where a
``nand2_1`` drives a slow-corner slew of about 1.2 ns (Liberty table, not
timed). The ``pclk`` paths have 8 ns to spare, so timing would likely have
held, at the cost of four nets of over 1 mm across the middle of the die
(about 4.4 mm of new wire, where the swap added about 170 um over the six
nets) and of the removal of the spare's tie and its dont_touch. A spare site near the register file, or a few spares in each
clock domain's logic, would serve a later revision better.

Sign-off
--------

The frozen check read ``build/eco/final.def`` as its start and the
sign-off command's own database of ``build/eco_id/final.def`` as the final
layout, two files with different hashes (``07/frozen_eco_id.txt``, from the
run's ``frozen/start.tcl``, ``frozen/final.tcl`` and ``report.json``). All nine items passed with 0 changes:
``base_layers``, ``placement``, ``clock_tree``, ``pins``, ``pin_order``,
``outline``, ``ports``, ``layer/TopMetal1`` and ``layer/TopVia1``. The goals
held ``cells_added``, ``cells_removed`` and ``cells_resized`` at 0 and recorded
``nets_rerouted`` as 6. Against the base, the release 1.1 revision has the
cells of the release 1.0 ECO revision, whose frozen check gives 169 added and
0 moved of the 300 allowed, so the count against the base stays 169.

Release run
-----------

The release run of the ID revision was made on the clean checkout of the
run above, brought to commit 50ff259, whose change since d7f3dec is
``runs/signoff.csv`` with the new rows and the run's excerpts, none of which
the build reads. It read the databases as built (``07/release_eco_id.txt``).

::

   signoff run signoff/ici_eco_id.toml --release --out build/eco_id/signoff_release
   SIGNOFF PASS ici_eco_id: 31 passed; not applicable: rebuilt, levels, faults

At a release only the bench's own runs count. Mutants caught were 28 of 30
over all (93.3%, at least 85%) and 19 of 20 in the control logic (95%, at
least 70%), and coverage was 99.86% of lines and 99.66% of branches. The
record check found all 21 figures within their bounds. The base and the
release 1.0 ECO revision keep their release runs of run 06, and run 07 held
both to the same recorded figures.

The kit's extra DRC rules were run once more on the ID revision's GDS, with
``signoff run --only drc`` from a copy of ``signoff/ici_eco_id.toml`` with
``[decks] extra_rules = true`` and its own ``--out``. It passed with no
marker in 5,032 s (``07/drc_extra_eco_id.txt``)::

   PASS  drc          3 of 3 items passed, 5032 s

What failed or went unchecked
-----------------------------

- The first ``make signoff`` of this pass, on a clean checkout of commit
  004dd63, passed 25 of its 26 steps and failed the ID revision's sign-off:
  size, equiv and gatesim stopped on a missing ``build/eco_id/synth.v``.
  The metal-only stage does not read that netlist, and ``eco-id-final`` did
  not name it, so a clean build never made it (the development checkout had
  it from an earlier ``make eco-id-synth``). Commit d7f3dec adds it to
  ``eco-id-final``, and the run above is the second, from an empty build
  folder again. The base and release 1.0 ECO runs of the first attempt had
  passed with their record checks.
- The DRC run with the kit's extra rules read the GDS of the development
  checkout, built from the same sources. It equals run 07's GDS in every
  record but the timestamps of the library and structure records (compared
  record by record; the DEFs are equal).
- Density and metal fill were never run, as for release 1.0.
- The stage's antenna stop never ran, because no changed net broke a rule,
  and no bad input was built for it.
- The spare plan's figures are half perimeters and a Liberty table lookup.
  That plan was neither routed nor timed.
- The rtl check proves 6,083 of the 7,071 registers' next states and rests
  988 of 24,593 compare points on 64 random runs of 20,000 cycles, as for
  the release 1.0 ECO revision.
- The synthesized reference of the ID revision has 50,979 cells, against
  53,522 for the release 1.0 ECO revision, from RTL that differs only in the
  ID constant. The layout does not use it; the final netlist was proved
  equal to it (equiv) and to the RTL (rtl, and the CI-style proof of
  ``make eco-id-proof``).
- The same three mutants survive the bench's own runs as in release 1.0
  (``runs/06_release.rst``).
