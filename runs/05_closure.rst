Run 05: closure after review, both revisions rebuilt and signed off
===================================================================

A review of runs 03 and 04 found seven faults (``doc/design_review.rst``,
rows D1 to D7). Each was fixed at its cause, and then ``make signoff`` was
run on a clean checkout of commit e10a5bc, with ``build/`` an empty folder.
It rebuilt both revisions from synthesis to GDS, ran the whole sign-off of
each with ``--record``, and ran the project's own checks on both. All 18
steps passed in 47 minutes.

::

   SIGNOFF PASS ici: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS ici_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   ci: 18 passed, 0 failed

The locked limits gained a goal on the die area at the start of this pass.
The floorplan now takes the die and core fixed at freeze (4,371.84 x
2,196.18 um and 4,351.68 x 2,173.50 um), and the new netlist fills the core
to 52.1%, within the floorplan check's 0.5 points of 52%.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - runs 03 and 04
     - run 05
   * - RTL
     - frozen at c1c95e6
     - 74ae3b4 (equalizer port stage)
   * - cells after synthesis, base
     - 50,388
     - 51,294 (7,059 registers)
   * - placed cells, base
     - 61,836
     - 62,539
   * - utilization, floorplan and routed
     - 52.0%, 54.1%
     - 52.1%, 54.2%
   * - 4K iteration at the ports (ITERATION)
     - 30,265 (30,244)
     - 30,266 (30,244)
   * - 2K iteration
     - 14,188
     - 14,188
   * - setup slack, func slow, base and ECO
     - +0.784, +0.776 ns
     - +1.810, +1.810 ns
   * - worst hold slack, base and ECO
     - +0.091, +0.091 ns
     - +0.049, +0.051 ns
   * - SRAM clock advance, slow corner
     - 0.45 to 1.27 ns
     - 1.28 to 1.34 ns
   * - hold cells, of them in pin bands
     - 415, 76
     - 318, 0
   * - clock latency, port skew
     - 2.09 ns, 0.44 ns
     - 2.62 ns, 0.08 ns
   * - static IR drop, worst rail
     - 0.10%
     - 0.068%
   * - power, 4K workload, base and ECO
     - 23.4, 23.5 mW
     - 21.8, 21.9 mW
   * - ECO cells added, moved, removed, resized
     - 168, 0, 0, 0
     - 169, 0, 0, 0 (goal at most 300 added or moved)
   * - mutants caught, all and control
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20 (the bench's own runs alone, 28 and 19)
   * - line and branch coverage
     - 99.6%, 99.5%
     - 99.9%, 99.7%

Findings and fixes
------------------

D1, the equalizer port. ``scripts/check_eq_port.py`` failed on the placed
and final netlists of run 03 (``eq_valid: sg13g2_nor2b_2 _057616_ pin B_N``,
126 problems). A first RTL with an enable mux on ``eq_data`` still failed,
because synthesis built the mux from ``a22oi`` gates and drove ``eq_ready``
through an inverter pair (63 problems). The port flops now take ``eq_data``
and ``eq_valid`` with no logic ahead of them, which the mux would only have
held, and ``eq_ready`` is a flop decided from registered state. A review of
the change against the specification worked the stall, last-carrier and
reset cases through it and found three sentences of the specification wrong,
which were corrected. The new unit bench ``tests/unit/eq_in`` measures
1.000 cycles a word at full rate. The check now passes on the placed
netlist in CI and on both final netlists.

D2 and D3. The ECO configuration has a goal on ``cells_added +
cells_moved`` (169 of 300), and ``make check-grid-frozen`` compares every
layer of VDD and VSS (Metal1 340 shapes, Metal5 6,662, TopMetal1 43 for
VDD, all equal).

D4. The own checks ran on the ECO revision too. The ECO's chains are 996,
996, 998, 1,004, 996, 996, 996 and 87 flops long, with the base chains in
their order. The iteration check ran at THRESHOLD 0 and at THRESHOLD 18
(4K) and 24 (2K) with the same figures.

D7, the SRAM clock. Every macro now has its own branch, and the tree is
balanced on measured arrivals to 1.3 ns. The clock stage fails beyond
0.15 ns of the target.

.. list-table::
   :header-rows: 1

   * - macro
     - advance, run 03 (ns)
     - advance, run 05 (ns)
   * - buffer 0 even, odd
     - 0.881, 0.939
     - 1.338, 1.278
   * - buffer 1 even, odd
     - 0.925, 0.983
     - 1.321, 1.320
   * - buffer 2 even, odd
     - 1.208, 1.266
     - 1.314, 1.313
   * - twiddle 0, twiddle 1
     - 0.453, 0.886
     - 1.297, 1.340
   * - work 0, 1, 2, 3
     - 0.938, 0.901, 1.223, 0.907
     - 1.321, 1.344, 1.305, 1.336

Two faults were found on the way and fixed. The ECO's THRESHOLD decode took
``u_registers.write_q`` to nine loads, which the sign-off fanout limit
failed (``fail fanout/func/slow_1p08V_125C: 1 pins over; worst
u_registers.write_q$_DFFE_PP_/Q 9 (at most 8)``). Its three new loads now
share a buffer, and the ECO stage stops on any net over eight loads. After
that fix, make left the ECO GDS of the previous layout beside the new DEF,
because its rule compared dates, and the ECO run failed LVS and DRC
(``4168 shapes of the database are missing from the GDS``). Every ECO step
now runs on content hashes. A first working run of both revisions, before
the clean checkout, failed only the record check, because the figures had
moved from those recorded in run 03.

Worst paths
-----------

From the whole runs' own reports (``make path-excerpts``, base revision).
The setup paths are the SRAM reads, whose clock-to-output of the macro is
9.5 of the path's 9.5 ns. The hold paths are scan data inputs next to the
launching flop. The ECO revision's worst setup path is ``dm_ready`` to
``u_output.u_fifo.out_data[15]`` at +1.810 ns, and its worst hold path
``u_subtract.stage3_word[9]`` to ``u_buffers.writeback_word[42]`` (SCD) at
+0.051 ns.

::

   setup, func, slow
   1  slack 1.810 ns  u_buffers.u_buffer0_odd.u_sram to u_buffers.u_buffer0_odd.capture[0]
      largest step 9.515 of 9.517 ns, at u_buffers.u_buffer0_odd.u_sram/A_DOUT[0]
   2  slack 1.812 ns  u_buffers.u_buffer2_odd.u_sram to u_buffers.u_buffer2_odd.capture[63]
      largest step 9.538 of 9.542 ns, at u_buffers.u_buffer2_odd.u_sram/A_DOUT[63]
   3  slack 1.813 ns  dm_ready to u_output.u_fifo.out_data[15]
      largest step 0.435 of 3.703 ns over 18 steps, at _056982_/Y sg13g2_nand4_1
   4  slack 1.816 ns  u_buffers.u_buffer0_odd.u_sram to u_buffers.u_buffer0_odd.capture[1]
      largest step 9.510 of 9.512 ns, at u_buffers.u_buffer0_odd.u_sram/A_DOUT[1]
   5  slack 1.820 ns  u_buffers.u_buffer0_odd.u_sram to u_buffers.u_buffer0_odd.capture[3]
      largest step 9.507 of 9.508 ns, at u_buffers.u_buffer0_odd.u_sram/A_DOUT[3]
   hold, func, fast
   1  slack 0.049 ns  u_sequencer.iteration_buffer[0] to u_buffers.kept_odd_channel[1] (SCD)
      largest step 0.145 of 0.147 ns, the launching flop's clock to Q
   hold, shift, fast
   1  slack 0.049 ns  the same path

Cells from synthesis to layout
------------------------------

From ``make reports`` (``scripts/cell_accounting.py``), base revision. Every
name and every stage log agrees, and 51,294 - 3,415 + 14,660 = 62,539.

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - kind
   * - synthesized cells kept (688 resized), scan flops included
     - 47,879
     - function
   * - port buffers, scan-out gates
     - 211, 8
     - implementation
   * - clock tree buffers
     - 1,622
     - implementation
   * - SRAM branches (heads, drivers and repeaters, pin buffers, balancing
       delays) and delays behind the macro gates and at the root
     - 2, 25, 12, 25, 8
     - implementation
   * - hold cells
     - 318
     - implementation
   * - repair buffers for slew, capacitance, fanout and long wires
     - 4,349, 569, 1,254, 0
     - implementation
   * - setup repair buffers
     - 1,961
     - implementation
   * - tie cells, one a load
     - 1,589
     - implementation
   * - spare gates and their tie cells
     - 150, 150
     - implementation
   * - antenna diodes at macro pins, from antenna repair
     - 2,404, 3
     - implementation
   * - placed cells
     - 62,539
     -

The stage logs give the repair by reason. At global placement
``repair_design`` inserted 7,276 buffers for 355 slew, 898 fanout and 287
capacitance violations (counted by net), after ``remove_buffers`` had taken
out 3,239 buffers of synthesis.

Hand-off views
--------------

``make handoff`` wrote the views of both revisions, and ``make
check-handoff`` passed on them (last lines)::

   check handoff: build/eco/handoff/ici.lef: 221 signal pins, 2 supply pins, outline 4371.84 x 2196.18 um
   check handoff: build/eco/handoff/ici_slow.lib: library ici_slow, 221 ports
   check handoff: build/eco/handoff/ici_fast.lib: library ici_fast, 221 ports
   check handoff: build/eco/handoff/ici_func.sdc: 648 commands, clocks clk pclk
   check handoff: build/eco/handoff/ici_shift.sdc: 680 commands, clocks clk pclk
   check handoff: build/eco/handoff against build/flow/handoff: 223 LEF pins compared, outline equal
   check handoff: build/eco/handoff against build/flow/handoff: 221 pin order entries compared
   PASS: check handoff

The Liberty models of earlier runs were written without the SPEF, because a
scene defined after a plain ``read_spef`` is timed without it. They now
read it (clk to ``eq_ready`` at the slow corner 1.73 ns before, 2.60 ns
after, on the netlist of run 03). The check was seen to fail on ten bad
copies of the views (``runs/own_checks.rst``).

Not run or not checked
----------------------

The kit's extra DRC rules and its density rules are left out of the whole
runs. The separate DRC runs with the extra rules are recorded below. No metal
fill is drawn, so density was not run. Every other check of both whole runs
ran.

Extra DRC rules
---------------

The main and extra rules of the kit were run once more on the final GDS of
each revision, ``signoff run --only drc`` from a copy of each configuration
with ``[decks] extra_rules = true``, each with its own ``--out``. The GDS
that they read was built in the development checkout from the same sources,
and differs from run 05's only in the timestamps of its library and
structure records (checked byte by byte; the DEFs are equal). Both passed with no marker
(``05/drc_extra_base.txt``, ``05/drc_extra_eco.txt``)::

   PASS  drc          3 of 3 items passed, 5898 s     (base)
   PASS  drc          3 of 3 items passed, 5700 s     (ECO)

Each run took about 95 minutes, most of it in the latch-up rules (LU.c and
LU.c1). A first attempt on the base ended without a verdict or a report
while run 05 and CI were going on, and was run again. Density was not checked.
