Own checks seen failing
=======================

Each check that the project writes was run once on a bad input and failed,
as below. The bad inputs were made in the build folder and are not kept.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``make check-floorplan``
     - placed DEF with ``u_transform.u_work0.u_sram`` turned from N to S
     - ``u_transform.u_work0.u_sram is R180, not R0``, FAIL, exit 1
   * - ``make check-floorplan``
     - placed DEF with work 0 moved 40 um west
     - a ``VSS!`` shape with no via, FAIL
   * - ``make ci-checks``
     - a macro moved 3 nm, one cell's VDD cut, an SDC naming missing ports,
       the ``dm_ready`` budget deleted
     - all four checks FAIL, exit 1
   * - ``make equivalence``
     - a nand2 swapped for an and2
     - NOT EQUIVALENT, exit 1
   * - ``make scan-shift``
     - two adjacent links of chain 3 swapped; one flop's scan enable tied
       to 0
     - pattern after 977 of 978 shifts, 1,093 mismatches, FAIL
   * - ``make four-state``
     - ``rtl/ici_mbist.v`` without its ``done_q`` reset
     - ``bist_done`` unknown after reset, FAIL, exit 1
   * - ``make check-iteration``
     - figure above 32,000, 2K value above 21,120, missing lines, an
       unparsed figure, a missing log, a crash, a time-out
     - FAIL in each case
   * - ``make check-topmetal2``
     - GDS with two 10 um TopMetal2 lines 3 um apart over 100 um; an
       unreadable file
     - one marker, FAIL; cannot read, FAIL
   * - ``make cases-check``
     - one digit changed on line 3000 of ``workload_4k/dm.hex``
     - ``differs: workload_4k/dm.hex from line 3000``, CASES FAIL
   * - testbench
     - a corrupted word in ``dm.hex`` and in ``twiddle.hex``
     - BENCH FAIL
   * - unit benches
     - a changed rounding constant in the multiplier; a corrupted expected
       word; pilots that lose their decision
     - TRANSFORM FAIL, compare exits 1, all subtract cases fail
   * - ``make check-eq-port``
     - the placed and final netlists of run 03 (``eq_valid`` into a
       ``nor2b``, ``eq_data`` through ``a22oi`` enable muxes, ``eq_ready``
       behind an inverter pair); ``tests/check_eq_port/bad.v`` with eleven
       planted faults; a missing file, a positional pin list, an unknown
       cell
     - 126 and 63 problems, 11 problems, FAIL in each case, exit 1
   * - ``make check-grid-frozen``
     - the ECO's final DEF with one VDD Metal5 strap moved 2 um; one Metal1
       rail segment deleted; no SPECIALNETS section; VSS missing; an
       unparsed ``+ WIGGLE``; a changed DIEAREA or via definition
     - ``VDD Metal5: 1 missing, 1 added``, ``VDD Metal1: 1 missing``, FAIL
       in each case, exit 1
   * - ``make eco-scan-shift``
     - the ECO netlist with two links of chain 4 swapped; the SCE of
       ``threshold_q[3]`` tied to 0
     - ``the flops of ... are not in their order there``, FAIL; chain 3
       mismatches on all 1,206 bits, FAIL
   * - ``make eco-four-state``
     - the ECO's ``ici_control.v`` without the THRESHOLD reset
     - ``register 01c reads 000000xx``, FAIL
   * - ``make eco-check-iteration``
     - a log with 32,001 cycles; the THRESHOLD 0 logs given to the
       non-zero run; a bench that ignores the plusargs
     - above 32,000, FAIL; comes from a case at THRESHOLD 0, FAIL;
       THRESHOLD not printed, FAIL
   * - ``make eco-check-topmetal2``
     - two 10 um TopMetal2 lines 3 um apart over 100 um added to the ECO
       GDS; a GDS older than its DEF
     - one marker, FAIL; stale GDS, FAIL
   * - ``make eco-check-floorplan``
     - the ECO's DEF with work 0 turned N to S and one SCD cut
     - ``is R180, not R0``, chain 3 broken, FAIL
   * - ``make check-handoff``
     - copies of the ECO views with one LEF pin moved, one Liberty port
       deleted, a port direction changed, an unparsed Liberty line, a
       missing SPEF, ``source`` and a variable in an SDC, an SDC without a
       load and without case analysis, two pin-order lines swapped, the
       LEF height changed
     - the fault named in each case, FAIL, exit 1
   * - ``make cell-accounting``
     - a DEF with one cell renamed; a hold cell deleted with the counts
       fixed up; a missing ``cts.log``; the final DEF of the new clock
       tree before its cell names were known
     - unknown prefix, balance off by one, log missing, FAIL in each case
   * - ``flow/report_paths.tcl``, ``flow/report_hold_cells.tcl``
     - a wrong corner, an unknown mode, a missing SPEF; a database without
       hold cells, one without macros, a missing file
     - exit 1 and no report in each case
   * - ``make path-excerpts``
     - a report without paths
     - ``no path``, FAIL, exit 1
   * - clock tree stage (``flow/cts.tcl``)
     - balancing turned off by a tolerance of 1.0 ns in a scratch copy
     - the advance lies 0.83 to 1.27 ns, the stage stops with exit 1 and
       writes no database
   * - ECO layout stage (``eco/eco_layout.tcl``)
     - the ECO without the buffer on ``write_q``
     - ``nets over the fanout limit: u_registers.write_q (9)``, exit 1
   * - ``tests/unit/eq_in``
     - the skid buffer's space rule at 3 instead of 2; ready computed from
       ``eq_valid``; ``empty`` without the port flops; the last carrier on
       ``allow_now``; eight other single faults
     - every run fails in each case (``4 words for the three skid
       entries``, ``eq_ready moved between the edges`` and so on)
   * - testbench, run ``resets``
     - ``ici_registers.v`` with the parked access dropped (the mutant of
       ``hold_access``)
     - ``apb_pready never rose``, IDLE_LIMIT kept the first value, FAIL

Checks of both ECO revisions
----------------------------

Release 1.1 is a metal-only change on the release 1.0 ECO database, so we run
every own check of the ECO on both revisions. Each check of
``scripts/checks.mk`` takes the revision's build folder and design file as
``ECO_REVISION_DIR`` and ``ECO_DESIGN``, which default to ``build/eco`` and
``designs/ici_eco.json``. The ``eco-id-`` targets run the same rules on
``build/eco_id``, and the targets ending in ``-both`` run them on the two
revisions.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0 ECO (``build/eco``)
     - release 1.1 (``build/eco_id``)
   * - ``eco-scan-shift``
     - chains of the base's final netlist in their order, added flops allowed
     - chains exactly those of ``build/eco/final.v`` (``--unchanged``)
   * - ``eco-four-state``
     - THRESHOLD reads 0, ID reads 0x49434901
     - THRESHOLD reads 0, ID reads 0x49434902
   * - ``eco-check-iteration``, ``eco-check-topmetal2``,
       ``eco-check-floorplan``
     - ``designs/ici_eco.json``, views of ``build/eco``
     - ``designs/ici_eco_id.json``, views of ``build/eco_id``

The checks that compare revisions take lists of folders and cover all three
revisions by default: ``check-grid-frozen`` (``GRID_FROZEN_DIRS`` against
``GRID_BASE_DEF``), ``check-eq-port-final`` (``EQ_PORT_FINAL_DIRS``),
``path-excerpts`` (``PATH_EXCERPT_RUNS``) and ``check-handoff``
(``HANDOFF_CHECK_DIRS``). The hand-off check now takes two or more views
folders and holds the LEF pins, pin order and outline of each to the first.

Both revisions passed every check of ``scripts/checks.mk``, the grid check and
the equalizer port check. The hand-off check passed on the views of both ECO
revisions, written by ``flow/handoff.tcl`` into a scratch folder. With the
base's views first it found the ECO revisions' pins, pin order and outline
equal, and failed only because the base's GDS had not been merged at the time.
The path excerpts were read from the timing reports of the ID revision's whole
run, because neither of the other two whole runs was in the build folder. The
bad inputs below were made in a scratch folder and are not kept.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``make eco-id-scan-shift``
     - ``build/eco`` checked against the base's netlist
     - ``chain 2: 2 flops added to a chain that must stay as it was``, and 8
       on chain 3, FAIL
   * - ``make eco-id-four-state``
     - ``build/eco`` with its own design file, expecting ID 0x49434902; and
       ``build/eco_id`` expecting 0x49434901
     - ``register 000 reads 49434901 ... expected 49434902`` and the reverse,
       FAIL
   * - ``make eco-id-check-iteration``
     - the base's design file, whose testbench prints no THRESHOLD
     - ``comes from a case whose THRESHOLD the bench did not print``, FAIL
   * - ``make eco-id-check-topmetal2``
     - the ECO's GDS with two 10 um TopMetal2 lines 3 um apart over 100 um; a
       GDS older than its DEF
     - one marker, FAIL; stale GDS, FAIL
   * - ``make eco-id-check-floorplan``
     - the ECO's DEF with work 0 turned N to S
     - ``u_transform.u_work0.u_sram is R180, not R0``, FAIL
   * - ``make check-grid-frozen``
     - a second DEF with one VDD Metal5 strap moved 2 um
     - first DEF PASS, second ``VDD Metal5: 1 missing, 1 added``, FAIL
   * - ``make check-eq-port-final``
     - ``tests/check_eq_port/bad.v`` as the third revision's netlist
     - two PASS, third ``FAIL (11 problems)``
   * - ``make check-handoff``
     - a third views folder with two pin-order lines swapped; one folder only
     - ``pin order entry 10 is south scan_in[4] ...`` and entry 11, FAIL;
       usage error
   * - ``make path-excerpts``
     - a missing run folder ahead of a run whose reports hold no path
     - ``no run``, then ``no path`` for each report, FAIL

Guards of the metal-only stage
------------------------------

``eco/eco_id_layout.tcl`` stops before it writes its database when an
instance differs from the start, and refuses a start database that lies in its
own output folder. Both were run once on bad inputs, from scratch copies that
write into a scratch folder.

.. list-table::
   :header-rows: 1

   * - guard
     - bad input
     - result
   * - instance comparison
     - a copy of the stage that places an ``sg13g2_antennanp`` beside
       ``read_data_q[0]`` and moves one filler cell by 0.48 um after routing
     - ``added probe_diode``, ``changed FILLER_0_5032``, then
       ``eco_id: 2 instances differ from the start database``, exit 1, no
       database written
   * - start outside the output folder
     - ``ECO_DIR=build/eco`` with the start ``build/eco/final.odb``
     - ``the start database build/eco/final.odb lies in the output folder
       build/eco``, exit 1

The antenna stop (a violation left after rerouting with metal bridges) was
not seen to fail, because no changed net broke an antenna rule and no bad
input for it was built.

Checks of the low-power derivative
----------------------------------

Each check that the derivative added was run once on a bad input, by hand,
from scratch copies.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``scripts/check_pins.py --macros`` (after the derivative's pin stage)
     - copies of the release 1.1 DEF with ``eq_valid`` moved by 1 nm, with
       ``eq_valid`` made an output, and with ``u_work0``'s macro moved
     - ``eq_valid: place ...``, ``eq_valid: direction ['OUTPUT'] against
       ['INPUT']`` and ``macro u_transform.u_work0.u_sram: ...``, each
       ``FAIL: 1 differences``, exit 1
   * - ``scripts/power_table.py``
     - a power table with an unparsable figure, one without the leakage
       column, one with a renamed and one with a dropped instance, a netlist
       whose register clock is driven by a flop, a table whose total
       disagrees with its parts, and a report whose power_mw disagrees
     - ``power is not a number``, ``column missing: leakage_w``, ``1
       instance in the power table but not in the netlist``, ``1 instance in
       the netlist but not in the power table``, ``clock of ... cannot be
       traced``, ``totals disagree`` twice, each exit 1
   * - gate assertions in ``lp/power.patch``
     - 18 copies of the RTL, each with one enable term of a new gate removed
       or wrong
     - each fails a testbench run on its gate's assertion (all 22 assertion
       statements fired), six of them with the bench's own checks passing
   * - ``make lp-gate-proof``
     - a copy whose ``u_eq_in.u_entry0_gate`` opens only on even carriers,
       synthesized and proved against the RTL without the power changes
     - ``NOT-EQUIVALENT (exit 1)``, a difference at ``dm_data[0]``
   * - ``lp/spares.tcl``
     - a unit pattern that matches no cell, a unit without a clocked
       register, and a room factor of 1,000
     - ``no placed cells match``, ``no register with a clock net`` and
       ``4074 um2 free ... group needs 399``, each exit 1 with no database
       written
   * - ``make lp-scan-shift`` (chains traced from the final netlist, every
       scan flop in a chain)
     - a copy of the derivative's final netlist whose spare flop
       ``spare_u_eq_in_flop_0`` takes its scan data from a tie cell, which
       cuts its chain
     - ``chain 0 ends after 570 flops on no port``, ``6658 of 7087 scan
       flops of the netlist are in chains``, the simulation fails, FAIL,
       exit 1

The spare stage's error for a group with no open place within reach was
seen once on a real input (the transform's east part at 100 um) before the
reach became 300 um.

Checks of the compact derivative
--------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``scripts/check_floorplan.tcl`` (the level's own outline)
     - the compact trial C's placed DEF with settings that ask for a table
       clearance of 150 um, a die ratio of 2.4 to 2.5 and a die of at most
       6.5 mm2
     - ``twiddle0 ... stands 130.0 um from the pin edge of ...work1 ...,
       planned 150.0`` (and twiddle1), ``ratio 2.285 outside 2.4 to 2.5``,
       ``die 6759620 um2 over 6500000 um2``, ``FAIL: 2 floorplan checks``,
       exit 1
   * - ``scripts/check_floorplan.tcl`` (placement regions)
     - the same DEF with the east port band stretched 60 um down into the
       lower twiddle table's pin band
     - ``pins_u_transform.u_twiddle1.u_sram overlaps east_ports``, FAIL,
       exit 1
   * - ``scripts/check_handoff.py --new-outline``
     - a copy of the compact views with ``dm_ready`` an output in the LEF,
       and one whose pin order lacks ``dm_data[3]``
     - ``LEF pin dm_ready differs in its direction`` with each model's
       port against the LEF (10 faults), and ``port dm_data[3] is
       missing`` with ``pin order has 220 entries for 221 signal pins``,
       each FAIL, exit 1
   * - ``scripts/congestion_map.tcl`` and ``.py``
     - no database, a database saved before global routing, one with its
       guides cleared, bad layer adjustments, a missing or empty table and
       an unknown layer
     - an error naming each, exit 1, no table or picture written
   * - ``compact/balance_gates.tcl``
     - a gate whose registers have no launching register (first seen on a
       real input, when the timer's names lost their escapes and nothing
       matched)
     - the clock tree stage stops with the gate's name
   * - ``tests/extra/eq_ready_check.sv``
     - its bound set to 13 and 12 cycles (the clean design needs 14), and
       a copy of the RTL with the sequencer state gate's buffer-freed term
       stuck at 0 (mutant 90)
     - an ``$error`` naming the symbol and the cycles in each; in the
       sign-off mutant check run 90 fails on it

Checks of the faster speed grade
--------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``scripts/check_clock_loads.py`` (``make fast-clock-loads``)
     - the final netlists of releases 1.0 to 3.0; a netlist with an
       unparsed statement; a missing file
     - ``loadless clock tree cell: clkbuf_leaf_0_clk (sg13g2_buf_16)`` in
       release 3.0 (and one in each earlier revision), FAIL, exit 1; the
       statement named, exit 1; exit 1
   * - ``tests/unit/output_fifo`` (``run.sh --mutants``)
     - six broken copies of the new FIFO: the bypassed word not stored,
       the output word loaded without ``dm_ready``, valid dropped a cycle
       late, the write pointer moved by a bypassed word, a full FIFO read
       as empty, an empty output word filled only with ``dm_ready`` high;
       and a 100-cycle run that hits no long stall
     - every mutant fails on all five seeds; ``FAIL ... no long stall``
   * - ``scripts/ci_steps.sh`` (side-by-side steps)
     - ``cases-check+no-such-target``
     - ``ci step no-such-target FAILED``, ``1 passed, 1 failed``, exit 1
   * - ``scripts/cell_accounting.py``
     - the speed grade's layout before the gate-balance category and the
       log step of removed loadless cells were added
     - ``cells with no category`` (``u_sequencer.u_idle_gate.u_gate_balance0``)
       and ``clock buffers created ... 1,569 against 1,568``, FAIL, exit 1
   * - ``scripts/cell_accounting.py`` (``cells:`` lines of the repair
       commands, gate-balance removals, tie cells)
     - copies of the speed grade's stage logs of release 5.0's layout: with
       the ``tree buffers removed`` figures taken out of the cts log; with
       the first ``cells: repair_timing -setup`` line taken out of the
       repair_timing log; with global placement's tie count set to 0
     - ``clock buffers created ... 1,664 against 1,662``; ``cells inserted
       less cells removed ... 8,222 against 8,273``; that check and ``tie
       cells inserted ... 0 against 1,593``; each FAIL, exit 1

The speed grade's pins check (``scripts/check_pins.py`` inside its flow),
its grid check against release 3.0 (``scripts/check_grid_frozen.py``,
``make fast-grid-placed`` and ``make fast-check-grid``) and its hand-off
comparison with release 3.0 (``scripts/check_handoff.py``) are the checks
that the earlier revisions use, each seen failing above.

Checks of the speed grade's metal revision
------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``scripts/compare_gds_layers.py`` (``make fast-eco-gds-layers``,
       ``make fast-eco-gds-layers-fault``)
     - release 4.1's GDS with one inverter moved by 2 um; a GDS with one
       Activ box added inside ``sg13g2_inv_1`` and a top-cell label
       renamed; a missing file, a truncated GDS, a DEF given as a GDS,
       ``--allow Metal9``, no ``PDK_ROOT``
     - ``changed and not allowed: Activ.drawing GatPoly.drawing
       Cont.drawing pSD.drawing NWell.drawing``, ``1 moved or changed``,
       FAIL, exit 1; Activ changed by 88.89 um2 and Metal2.text changed,
       FAIL; each FAIL, exit 1
   * - register-paired proof with ``eco/rename_spares.py``
       (``make fast-eco-proof-fault``)
     - a copy of the final netlist whose ERASE flop has its reset tied
       inactive
     - ``NOT-EQUIVALENT (exit 1)``, ``u_control.erase_q$_DFFE_PP0P_:clear``
   * - ``tests/eco/erase_test.svh`` (``+test=erase``)
     - copies of the patched RTL with ``<=`` in the CSI compare, and with
       ERASE cleared by ``presetn``
     - BENCH FAIL with 417 and 3,342 errors
   * - ``scripts/check_iteration.py`` with include folders
     - a design file whose bench names a missing include folder
     - ``missing include folders: tests/no_such_folder``, FAIL, exit 1

The metal-only stage of release 4.1 carries the guards of the release 1.1
stage (start folder, instance comparison, router and antenna stops, fanout),
which were seen failing there; they were not given a bad input again. On
its way it stopped twice on the start itself: on two copies of the
threshold write enable, where it expected one, and on a spare cell that was
still dont_touch.

Checks of release 5.0
---------------------

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``tests/extra/start_tb.sv`` ``+test=mode_change``
     - release 4.1's RTL (commit 12809fe), in Verilator and in the
       simulator, at 10.937 and 9.114 ns
     - ``the first symbol was held: no demapper word within 24 cycles of
       its last carrier``, exit 1
   * - ``tests/extra/start_tb.sv`` ``+test=start_race``
     - the same RTL
     - ``offset 2: write completed without PSLVERR, CONTROL reads
       00000014 ... STATUS reads 0000000a``, exit 1
   * - scan check of ``scripts/check_floorplan.tcl``, now taking any
       scan-out gate on a chain's last net
     - a copy of the speed grade's final DEF whose ``scan_out[1]`` lost
       its port buffer
     - ``chain 1 does not run from scan_in[1] to scan_out[1]``, FAIL
   * - pin tables (``place_pins_from_table`` in the pins stage)
     - the base's table without ``eq_data[5]``, in a copy of the stage's
       folder
     - ``pins: the ports differ from those of ...``, the stage stops before
       it saves
