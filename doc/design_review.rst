Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each row gives the failing case that was
shown, how severe it was, the fix now in the specification, and the test or
run that covers it. Rows R1 to B5 come from the first review of the plan,
rows C1 to C5 from a second one. Rows D1 to D7 come from a review of the
signed-off implementation (RTL, constraints, sign-off configurations, flow
and run records). Rows M1 to M5 come from a review of the plan for the
metal-only ID change of release 1.1, and rows P1 to P5 from a review of the
plan for the low-power derivative of release 2.0. Rows K1 and K2 come from a
review of release 2.0, and rows K3 to K6 from a review of the plan for the
compact derivative of release 3.0. Rows F1 to F3 come from a review of
release 3.0, and rows F4 and F5 from a review of the plan for the faster
speed grade of release 4.0, which recomputed its budgets and found no
serious fault. Rows G1 and G2 come from a review of release 4.0, and rows
E1 to E4 from a review of the plan for its metal revision, release 4.1.
Rows H1 and H2 are faults of the control logic that were found after
release 4.1 in every revision, and mended in release 5.0.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A lane that only reads, multiplies and adds is a decimation-in-time
       butterfly. The first IFFT stage, pair (1, 2049) with W^-1, must
       subtract before it multiplies, and the ramp then scaled the odd
       address twice and the even address never.
     - high
     - Adders before and after the multiplier, each with a bypass. The last
       IFFT stage scales the sum (even address), the first FFT stage input b
       (odd address).
     - model against its floating-point reference (``model/gain.py``);
       bench runs ``workload`` and ``modes`` (cases ``qpsk_2k`` and
       ``qam16_4k``), bit-exact against the model; transform unit bench
       after every stage
   * - R2
     - Boosted pilots and TPS carriers entered the derivative as QAM points.
       In QPSK carrier 0 (4/3 + 0j) became (0.707, +-0.707), about 9% of the
       ICI source energy wrong.
     - high
     - A 2-bit carrier class in the equalizer word (H narrowed to 11 bits).
       The derivative unit uses the pilot's known value, and write-back keeps
       pilot and TPS decisions.
     - model cases with pilots in QPSK, 16-QAM and 64-QAM and the gain table
       of ``model/gain.py``; bench runs on those cases
   * - R3
     - With symbols back to back, ``iter_cycles_4k`` counted queueing (about
       53,600) while each iteration took 31,233 cycles.
     - medium
     - The workload is paced at one symbol per 42,240 cycles, and the bench
       checks the ITERATION register against the figure.
     - bench run ``workload``, FIGURE iter_cycles_4k
   * - R4
     - An octant has 513 points. k = 512 (45 degrees) folded to index 512,
       which wrapped to 0, and cos 0 = 1.0 does not fit a signed 16-bit
       field.
     - medium
     - Tables hold angles 1 to 512, and multiples of 90 degrees are exact
       rotations. One APB window writes both tables.
     - model and bench use the real table; case ``twiddle_4k`` in bench
       run ``twiddle``, and ``model/twiddle_coverage.py``
   * - R5
     - Clock gates enabled by their unit's pass alone would stop arrival
       writes during the FFT, the output stage after write-back and in 8K,
       and the work RAM during the derivative pass and write-back.
     - medium
     - Each gate's enable covers every activity that touches its unit.
     - bench run ``pass8k`` and the clock-gated RTL in every run;
       gate-level simulation of every run in the whole sign-off run
   * - L1
     - ``rst_n`` alone while firmware writes: the pclk half waited for a clk
       half in reset and ``apb_pready`` stayed low. ``presetn`` alone
       mid-handshake: the clk half saw a toggle and wrote address 0, data 0.
     - high
     - Each reset is taken into the other domain, both halves of the
       handshake are reset while either reset is active, clk-domain accesses
       during ``rst_n`` answer at once with PSLVERR, and the interface gives
       the minimum reset length.
     - bench run ``resets``
   * - L2
     - ``bist_start`` during an IFFT switched the macros to their BIST pins,
       dropped carriers, sent BIST data as valid and left the twiddle tables
       at zero.
     - high
     - The test runs only while stopped. A start at any other time is
       refused with ``bist_done`` and ``bist_fail`` raised at once. A test
       clears the twiddle-valid bit, and a start is refused until the tables
       are loaded again.
     - bench run ``bist``
   * - L3
     - Framing by count: a pause in the stream left symbol 100 waiting for
       101 and cancelled it against a symbol 200 ms later. ``rst_n`` alone at
       carrier 1,000 misframed every later symbol.
     - high
     - An idle limit ends a symbol that has no successor, and it is sent as
       it came. The canceller leaves reset stopped with ``eq_ready`` low and
       acts only at symbol boundaries. The integration notes say that it
       must be started at a symbol boundary.
     - bench runs ``control`` (gap beyond the idle limit) and ``resets``
   * - L4
     - The ECO's threshold flops were planned on leaves gated by their
       unit's pass, so a threshold written while stopped never landed.
     - high for the ECO
     - Control registers sit on ungated leaves, with room for eight more
       flops.
     - ECO bench writes the threshold while stopped and while running
   * - B1
     - The south row (three buffers, channel, two work macros, a twiddle
       table) was 4,261 um against a core of 4,280 to 4,370 um, leaving under
       20 um for six gaps.
     - high
     - Both twiddle tables stand turned at the east edge of the work street,
       pins west, above and below the demapper pins.
     - floorplan check in CI (macros legal, orientation, pin sides)
   * - B2
     - An SRAM clock advance of 0.6 ns left SRAM input hold at -0.24 ns
       (DIN) at the slow corner, about 1,300 pins needing delay cells in the
       pin band.
     - medium-high
     - An advance of about 1.0 ns at the slow corner, and any remaining hold
       fixed with delay cells at the launching flops.
     - routed timing at the slow and fast corners; hold cells counted in
       ``runs/``
   * - B3
     - The BIST compare at the channel mouth saw a 9.5 ns read plus 3.3 mm of
       wire, about 11.3 ns against 10.8 ns, on a path that the SRAM Liberty
       does not time.
     - high
     - Compare in the capture flops at the pins, one cycle after the read;
       BIST clock pins on the ``A_CLK`` net.
     - sign-off timing of the capture paths; bench run ``bist`` on the
       netlists
   * - B4
     - Most ``VDD!`` shapes of a macro are Metal4 stubs 38.8 um tall at the
       pin edge (47.0 um on the two-port). Straps spaced for IR drop alone
       miss them while the IR check still passes.
     - high
     - One VDD and one VSS Metal5 strap per macro inside the pin-edge band,
       placed by geometry.
     - ``make check-floorplan`` (every macro supply shape under a via);
       sign-off grid and LVS
   * - B5
     - The cell table was too low: one complex multiplier is about 4,300
       cells, the output stage about 6,500, and clock-tree and hold cells
       were missing.
     - medium
     - Table rebased to about 32,000 cells; the first synthesis sets the
       planned size.
     - first synthesis count in ``runs/``
   * - C1
     - The ramp ignored the guard interval. At guard 1/4 the symbols are
       5,120 samples apart, not 4,224, so one fixed divisor made the ICI
       estimate 21% too large and capped cancellation near 13.5 dB even with
       perfect inputs.
     - high
     - A guard field in CONTROL, changed only while stopped, selects the ramp
       constant G = 2^26/(N + G_samples) scaled to 4K.
     - ``model/gain.py`` at guard 1/32 and 1/4; case ``qam16_4k``
       (guard 1/4) in bench run ``modes``
   * - C2
     - "Stopped" was reached when the input closed, while two symbols were
       still unprocessed or unsent. A constellation change or a memory test
       then corrupted them.
     - high
     - Stopped means input closed, every accepted symbol sent and the FIFO
       empty. One state serves the status bit and every interlock.
     - bench run ``control`` (mode change refused until the last word has
       left)
   * - C3
     - A memory test during twiddle loading overwrote the words already
       written, and software then set the valid bit over a corrupt table.
     - high
     - Table writes and starts are refused during a test, and the hardware
       sets the valid bit only after words 0 to 511 have been written in
       order since the last test.
     - bench runs ``twiddle`` and ``bist``
   * - C4
     - ``presetn`` during a register write cleared the pclk half's address
       and data while the clk half was about to write, so a mixed value
       could land in the running clk domain.
     - high
     - Payload flops without reset, a level request that idles low, and
       ``presetn`` synchronized into clk, so a write completes whole or is
       dropped.
     - bench run ``resets`` (presetn in every cycle of a write)
   * - C5
     - ``rst_n`` asserted during an IFFT can disturb the twiddle SRAMs, and
       the valid bit in the pclk domain stayed set.
     - medium
     - The valid bit is in the clk domain and is cleared by ``rst_n``;
       software reloads the tables after every ``rst_n``.
     - bench run ``resets`` (twiddle_valid low after ``rst_n``)
   * - D1
     - ``eq_valid`` reached flops through the transfer AND, the occupancy
       adder, the write pointer and the open and ready logic, against
       requirement 4. On the netlists of run 03 it entered a ``nor2b``
       gate, and synthesis had also built the ``eq_data`` enable mux from
       ``a22oi`` gates and driven ``eq_ready`` through an inverter pair.
     - high
     - Port flops for ``eq_valid`` and ``eq_data`` with no logic ahead of
       them, ``eq_ready`` decided from registered state as if every ready
       cycle carried a word, and a three-entry skid buffer to keep full
       rate. The RTL changed after freeze for this reason.
     - ``make check-eq-port`` on the placed netlist in CI and on both final
       netlists in ``make signoff``; unit bench ``tests/unit/eq_in``; bench
       runs ``stalls`` and ``workload``
   * - D2
     - ``signoff/ici_eco.toml`` had a frozen table but no goals, so an ECO
       of 400 added cells would still have passed.
     - high
     - A goal on ``cells_added + cells_moved`` of at most 300, and the
       removed and resized counts recorded.
     - whole sign-off of the ECO revision (goals); a copy with the bound at
       100 fails at 168 cells
   * - D3
     - The frozen check of the ECO compared only TopMetal1 and TopVia1, so a
       moved Metal5 strap or a cut Metal1 rail would have passed.
     - medium
     - Our own check that every special wire and via of VDD and VSS in the
       ECO's final DEF equals the base's, layer by layer.
     - ``make check-grid-frozen`` in ``make signoff``; fails on a copy with
       one Metal5 strap moved 2 um
   * - D4
     - Scan shift, four-state, iteration, TopMetal2 and floorplan checks ran
       on the base only, while the ECO adds ten flops to chains and leaves.
     - medium
     - Each check also runs on the ECO's final netlist, DEF and GDS, the
       iteration at THRESHOLD 0 and at a non-zero threshold.
     - ``eco-*`` targets in ``make signoff``
   * - D5
     - The extra DRC rules of the kit had run on the base GDS only.
     - low
     - A separate DRC run with the extra rules on both final GDS.
     - run record of this pass
   * - D6
     - The run records gave no paths and no account of the cells between
       synthesis and the placed design.
     - medium
     - A paths report a corner (five worst setup paths, worst hold path of
       each mode) and a cell accounting script, whose table goes into the
       run record and whose split into function and implementation goes
       into the size table.
     - ``flow/report_paths.tcl``, ``scripts/cell_accounting.py``; run record
       of this pass
   * - D7
     - Twiddle 0 got 0.45 ns of SRAM clock advance against 0.88 to 1.27 ns
       on the others, its input hold was met by hold cells, and 76 of 415
       hold cells stood in pin bands.
     - low
     - All transform macros hung on one branch net from a gate near the
       root, repeated for slew only, and the advance was measured against a
       register latency taken before the branches existed. Each macro now
       has its own driver and repeaters, and the tree is balanced on
       measured arrivals to 1.3 ns, because 1.0 ns leaves the SRAM input
       hold short at the fast corner. The clock tree stage fails beyond
       0.15 ns of the target.
     - ``build/flow/reports/sram_advance.txt``; run record of this pass
   * - M1
     - The plan had the metal-only stage write ``build/eco/final.def``,
       which is also the start of its frozen check. The check then compares
       the final DEF with itself, and any added cell passes.
     - high
     - The release 1.1 revision is built in ``build/eco_id/``, and the stage
       reads the release 1.0 ECO database without writing it.
     - the run record gives the start and final paths of the frozen check
       (``runs/07_id_eco.rst``)
   * - M2
     - The ID patch was planned in the copy of the release 1.0 ECO
       revision, so ``signoff/ici_eco.toml`` would fail its bench and proof
       on the release 1.0 layout, which still reads 0x49434901.
     - high
     - A copy of its own in ``build/eco_id/src/``, with its own design file
       and ``signoff/ici_eco_id.toml``. The files of release 1.0 are not
       changed.
     - ``make signoff``, which must pass ``signoff/ici_eco.toml`` unchanged
       beside ``signoff/ici_eco_id.toml``
   * - M3
     - The plan allowed only the spare gates, about 1.1 mm from the register
       file. A spare needs its tie removed and three nets of about 1.1 mm,
       where the two read data bits' own AOI gates can swap roles over six
       nets of about 100 um.
     - medium
     - Any placed cell may be reconnected. The ``a221oi`` and ``a22oi``
       cones of ``read_data_q[0]`` and ``read_data_q[1]`` swap roles.
     - the run record's table of cells, nets and slacks before and after
       (``make eco-id-touched``)
   * - M4
     - The antenna repair of the release 1.0 ECO stage inserts diodes and
       places them, so the cells added fail the frozen check of the base
       layers.
     - medium
     - The metal-only stage repairs a violation by routing the net again on
       other layers with metal bridges and inserts no cell. It stops if a
       violation remains, and compares its instances with the start before
       it writes.
     - the stage's instance comparison; the goal of 0 on ``cells_added`` in
       the whole sign-off run
   * - M5
     - Read by ID alone, 0x49434901 is the base, so software written that
       way never uses THRESHOLD on the ECO revision of release 1.0.
     - medium
     - ``interface.rst`` gives three cases: 0x49434902, 0x49434901 with an
       access to 0x01C that completes without PSLVERR, and 0x49434901 with
       PSLVERR at 0x01C.
     - the testbench reads 0x01C in each revision (run ``control`` on the
       base, run ``threshold`` on both ECO revisions) and checks ID after
       reset
   * - P1
     - The base's pin stage places pins by its macro regions and the
       netlist, so a new netlist can land on other slots, and the frozen
       ``pins`` and ``pin_order`` items fail only hours later at sign-off.
     - high
     - The derivative's pin stage (``lp/pins.tcl``) takes every signal pin,
       with its layer and box, from the release 1.1 final DEF. A check
       right after the stage compares the pins and the macro places with
       that DEF, and the grid stage waits for it.
     - ``build/lp/reports/pins_check.txt``; frozen ``pins`` and
       ``pin_order`` in the whole run of ``signoff/ici_lp.toml``
   * - P2
     - The TopMetal1 straps follow the macros, since the strap offset
       comes from a twiddle table's supply band. A moved macro moves the
       straps and TopVia1, so the block's supply pins change under the
       chip's grid.
     - high
     - The twelve macros stay where release 1.1 has them, and the grid
       script is the base's. The pin check also compares the macro places.
     - frozen layer ``TopMetal1`` in the whole run; ``make
       check-grid-frozen`` on the derivative
   * - P3
     - The flow's own power report has no workload activity and runs every
       clock free, so a new gate shows only its own cost and good changes
       are dropped.
     - high
     - Gating and tree changes are judged by the sign-off command's power
       check on a routed trial layout (``--only power``, own output), which
       simulates the workload on the netlist. The run record names the
       source of each figure.
     - ``runs/08_low_power.rst``
   * - P4
     - The patched benches add ``+cases=...`` to every run, so a workload
       run named ``test=workload`` alone would match no run.
     - medium
     - The power check's default pick, the first run whose name holds
       ``workload``, which is the first run of ``designs/ici_lp.json``. The
       record names the run that the check used.
     - the power item of the whole run's report
   * - P5
     - A power goal that stays missed and is listed as pending gives SIGNOFF
       OPEN, and the release run fails on it.
     - medium
     - The release record states the result as it is, and the README says
       whether the derivative is signed off on power.
     - ``runs/08_low_power.rst``
   * - K1
     - Hold cells doubled: the release 2.0 derivative has 694 hold cells
       against 318, and its new gates' registers arrive up to 0.23 ns
       apart (arrival gate 2.656 ns, unit gates up to 2.886 ns, slow
       corner).
     - medium
     - The clock tree stage of the compact derivative moves each new gate's
       subtree toward the mean arrival of the registers that launch into
       its registers (``compact/balance_gates.tcl``; up the tree where
       late, behind a delay cell where early). Tracing the hold cells
       showed where the doubling came from: in release 2.0 the routed ECO
       stage found 4 endpoints below zero, and its hold repair then padded
       every endpoint under its 0.03 ns margin, 398 cells. In the first
       compact trial one port path from ``scan_in[5]`` did the same (584
       cells). Most other hold cells sit on scan inputs between the base's
       unit gates.
     - ``build/compact/reports/gate_balance.txt``; clock tree report and
       hold-cell counts against both releases in ``runs/09_compact.rst``
   * - K2
     - The sequencer state gate's buffer-freed term survives the mutant
       check, because the workload always meets it together with another
       term.
     - low
     - The premise does not hold: the term is the only one of the enable
       in 4 cycles of the workload run and in the modes, stalls, resets,
       threshold and BIST runs, when a derivative pass unpins a buffer
       that was already sent. The mutant frees that buffer only at the
       next state event, so ``eq_ready`` rises later and the data are
       unchanged; the locked bench does not time ``eq_ready``, so no run
       of it can catch the mutant. An extra bench run binds a port checker
       (``tests/extra/eq_ready_check.sv``) that holds ``eq_ready`` to the
       buffer rules and catches it. A release run counts the design's own
       bench alone, so the mutant still survives there. The design is not
       changed.
     - mutant check of ``signoff/ici_compact.toml`` (whole and release runs
       in ``runs/09_compact.rst``)
   * - K3
     - Twiddle tables on the work macros' pin edges: a table flush against
       work 3 covers at least 227 of its 380 signal pins, which must escape
       west through 63 derated tracks, with no room for the pin band or
       the clock buffer.
     - high
     - Each table stands 130 um clear of the pin edge of the work macro
       behind it (``table_clearance``), its own pins facing the middle of
       the work street. The floorplan check holds the clearance.
     - ``make compact-check-floorplan``; congestion map at global route and
       0 router violations at detailed route (``runs/09_compact.rst``)
   * - K4
     - The east port band over the tables' pin bands: two 40 x 40 um
       overlaps of placement regions, the fault of run 02 at the west end.
     - high
     - The east port band stops at each table's pin band (50 um from the
       table's pin edge), and so do the east pins. The floorplan check
       fails on any two placement regions that overlap.
     - ``make compact-check-floorplan`` (bands); the placement check of the
       whole run
   * - K5
     - Outline figures against the checks: 75% is the placed figure, the
       floorplan check uses the synthesized area (about 73%) and one ratio,
       and requirement 3's 2:1 at 52% needs over 9.4 mm2.
     - medium
     - The level's own ratio (core 2.30, die 2.0 to 2.5), utilization at the
       floorplan (74.3%) and die-area bound in ``compact/settings.tcl``,
       with the slot as the reason the floorplan check prints.
     - ``make compact-check-floorplan``
   * - K6
     - Little street to give back: the goal leaves about 30 um of buffer
       street to add back if it overflows.
     - medium
     - Each outline was judged at global route before a smaller one was
       tried, from 504 um of street down to 383 um, and every trial is
       kept as a settings file in ``compact/trials/``.
     - the record of outlines tried in ``runs/09_compact.rst``
   * - F1
     - A clock buffer drives nothing: ``clkbuf_leaf_0_clk``
       (``sg13g2_buf_16``) stays on the ``clk`` root with no load in every
       revision's final netlist once the macro gates move to the root.
     - low
     - The speed grade's clock tree stage removes every tree cell that the
       move leaves without loads, and the cells above it that then have
       none (``remove_loadless_tree_cells``; one ``sg13g2_buf_4`` in run
       10). The released revisions keep theirs, and the integration notes
       name them: ``sg13g2_buf_8`` in the base and both ECO revisions,
       ``sg13g2_buf_2`` in the low-power derivative, ``sg13g2_buf_16`` in
       the compact derivative.
     - ``make fast-clock-loads`` (``scripts/check_clock_loads.py``) on the
       final netlist: none on ``ici_fast``, and seen failing on release
       3.0's netlist with ``clkbuf_leaf_0_clk``
   * - F2
     - Routed hold repair is all or nothing: it runs only when some routed
       endpoint is below zero and then pads every endpoint under 0.03 ns
       (0 cells in release 3.0, 398 in release 2.0, 584 in a compact trial
       set off by one path at -0.004 ns).
     - medium
     - The speed grade's routed ECO stage repairs hold on every endpoint
       under 0.03 ns, the margin of the repair behind the tree, in every
       build (``routed_hold_margin``), and its report gives the margin, the
       worst routed hold before repair and the cells it added. In run 10 the
       repair behind the tree added 382 hold cells and the routed stage 422,
       with the worst routed hold at -0.001 ns before it.
     - ``build/fast/reports/eco_cells.txt``; hold cells by stage in
       ``runs/10_fast.rst``
   * - F3
     - The sequencer state gate's buffer-freed term (mutant 90) survives a
       release run, because the locked bench never times ``eq_ready``.
     - low
     - Stays listed, as for release 3.0 (row K2). The speed grade has the
       same RTL there and the same extra bench run with the ``eq_ready``
       checker.
     - mutant check of ``signoff/ici_fast.toml`` in the whole and release
       runs (``runs/10_fast.rst``)
   * - F4
     - The IR drop at the higher power: release 3.0's 0.033% scales to about
       0.04% at 9.114 ns, on the same grid.
     - low
     - No change to the grid, which is release 3.0's and held to it. The
       static drop is measured on the speed grade's workload power.
     - IR check of the whole run, 0.048% on the worst rail
       (``runs/10_fast.rst``)
   * - F5
     - The larger SRAM advance makes every register arrive 0.4 to 0.5 ns
       later while the ports' timing does not move, so the chip must
       balance its tree to the new insertion.
     - medium
     - The hand-off views carry the new latency in every arc of the Liberty
       models, and the integration notes give the mean and range of the
       register arrivals at both corners against release 3.0.
     - ``make fast-clock-tree`` (one session a corner) and ``make
       check-handoff`` on the speed grade's views
   * - G1
     - The speed grade's worst setup path, ``eq_data[2]`` into
       ``u_eq_in.data_q[2]`` at +0.197 ns, spends 0.643 of its 0.772 ns in
       one ``sg13g2_dlygate4sd3_1`` from hold repair, while its hold slack
       at the fast corner is about +0.20 ns and about -0.04 ns without the
       cell.
     - medium
     - Stays listed. The metal revision may change no cell, so the path is
       as in release 4.0. In the speed grade's next layout, hold repair at
       the input ports takes the smallest delay that meets the margin.
     - both slacks of ``eq_data[2]`` in the metal revision's path excerpts
       (``make fast-eco-paths``, ``runs/11_fast_eco.rst``)
   * - G2
     - The integration notes give the speed grade's slow-corner ``clk``
       insertion as 3.232 ns (the flow's report) and 3.159 ns (sign-off's
       mean arrival), 0.073 ns apart, and the difference was not traced,
       while the chip balances its tree to one figure.
     - low
     - Traced with ``flow/report_clock_arrival.tcl``. The flow's report
       gives the late arrival, which the 5% late derate lengthens, from the
       flow's nominal extraction. The port budgets count from the midpoint
       of early and late (3.042 ns on the flow's extraction), and sign-off
       computes it on its own extraction, whose slow corner has 1.12 times
       the capacitance (3.154 ns there, 3.159 ns in sign-off). The chip
       balances to sign-off's figure, and the notes explain the others.
     - the insertion table of ``integration.rst`` for releases 4.0 and
       4.1 (``make fast-eco-clock-arrival``)
   * - E1
     - CSI bit 4 (``stageN_tag[12]``) of every output stage sits at x =
       1,380 to 1,600 um, and the other seven CSI bits of stages 10 and 11
       at x = 2,740 to 2,810 um. One kill net to eight zeroing gates over
       both places would load a size-1 spare with about 0.37 pF against
       0.3 pF, and the compare could arrive 8.2 to 8.7 ns after the clock.
     - high
     - Each CSI bit is cut where its functional loads begin (in release
       4.1, bit 4 after its first buffer at x = 2,145 um), and the zeroing
       gates sit in the spare group nearest to the loads. In release 5.0's
       layout the loads lie between x = 2,760 and 3,070 um, and one kill
       gate in ``u_transform_0``'s group drives all eight zeroing gates
       beside it. Timing rests on the routed metal revision.
     - the metal revision's path excerpts at both corners and sign-off's
       slew, capacitance and timing checks (``runs/11_fast_eco.rst``,
       ``runs/12_control_fixes.rst``)
   * - E2
     - The locked bench fails as it stands: its threshold test writes
       0xFFFF_FF5A and expects 0x5A, which now reads 0x15A and sets ERASE,
       and it expects ID 0x49434905.
     - high
     - ``eco/erase_tests.patch`` gives the copy the new ID and bit 8 read
       back, accepts cases with ERASE, and adds the three ERASE cases to the
       threshold run; the patched model follows ERASE. The locked file is
       not changed.
     - the bench check of ``signoff/ici_fast_eco.toml``
   * - E3
     - The plan named slew as the binding limit of every size-1 cell. AND2,
       MUX2, inverter and flop reach only 1.9 ns at their 0.3 pF limit, so
       capacitance binds for them, while XOR2, NOR2, AOI21 and OAI21 reach
       2.507 ns at 0.17 to 0.2 pF.
     - low
     - Nets are judged by the type of their driver. No net of the change
       needed a repeater: the largest loads are on flops (0.165 pF on
       ``threshold_q[6]``, 0.146 pF on the ERASE flop), each ``xor2``
       drives a ``mux2`` in its own group over less than 20 um, and the
       largest on a gate is 0.068 pF on an inverter.
     - sign-off's slew and capacitance checks, and the loads in ``make
       fast-eco-touched``
   * - E4
     - The gate count left out the hold mux for ERASE, its read term in
       ``u_control.data_q[8]``'s cone and the ID bits, about 33 gates in
       all against about 30.
     - low
     - Counted: 32 gates and one flop, with the ID's bit 0 tied by a spare
       tie cell.
     - the spare table in ``runs/11_fast_eco.rst``
   * - H1
     - One CONTROL write that sets enable and 2K or 4K after an 8K run
       (no ``rst_n`` between) gave the first symbol ``first`` = 0. The
       first-symbol flag was cleared by the first carrier of every symbol,
       8K included, and set again only by the release of a held symbol,
       which 8K never makes. The symbol was held, iterated against buffers
       of the 8K run and sent about 29,000 cycles later with wrong words.
     - high
     - The flag is cleared only by the first carrier of a buffered (2K or
       4K) symbol, in ``ici_sequencer.v`` and in the low-power patch's copy.
     - ``tests/extra/start_tb.sv`` ``+test=mode_change`` in every
       revision's sign-off configuration; it fails on release 4.1's RTL
   * - H2
     - A CONTROL start and a ``bist_start`` edge that reach the clk domain
       in the same cycle: the memory test was accepted with the registered
       enable still clear, the start was taken without PSLVERR, and one
       cycle later the test start cleared enable. The canceller stayed
       stopped under a running test and software saw no error.
     - high
     - The control half tells the memory test which cycle writes a start,
       and an edge in that cycle is refused, so the start is taken. The
       enable clear on a test start stays, and can no longer withdraw an
       answered start.
     - ``tests/extra/start_tb.sv`` ``+test=start_race`` in every
       revision's sign-off configuration; it fails on release 4.1's RTL
