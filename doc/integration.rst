Integration notes
=================

Ottrelite-ICI is delivered as a hard block for the top level of the
demodulator, in seven revisions. The first four have the same outline, pins
and supply pins; the fifth, sixth and seventh share an outline, pins and
supply pins of their own.
The base revision is the frozen design. The ECO revision of release 1.0 adds
the CSI threshold of ``eco.rst`` and is built on the routed base. The base
and an ECO revision are both delivered because the ECO waits for the field
trial, so the top level should be able to take either. The ECO revision of
release 1.1 is the release 1.0 ECO revision with its own ID, changed in
metal only. The low-power derivative of release 2.0 has the function of the
release 1.1 revision with its own ID, and is laid out again from synthesis
with clock gates on the registers that load rarely, for the next tapeout. It
drops in for release 1.1: outline, signal pins, pin order, ports and the
TopMetal1 supply straps are the same. The compact derivative of release 3.0
has the low-power derivative's function with its own ID, laid out from
synthesis in a cost-down chip's slot of 6.76 mm2. It is a new tapeout: its
outline, pins, pin order and supply pins are new, with the same ports, pin
sides and pin layers. The faster speed grade of release 4.0 has the compact
derivative's function with its own ID and ``clk`` at 9.114 ns (109.71 MHz),
laid out again from synthesis, and drops in for the compact derivative. The
metal revision of the speed grade, release 4.1, erases the CSI of weak
carriers at the demapper (ERASE, ``eco.rst``) and is changed in metal only
on the speed grade's routed database. Release 5.0 delivers all seven again
with two faults of the control logic mended (see Release 5.0 below). This
page lists what the top level has to do for the block to work as
specified.

Release 5.0
-----------

Every revision of release 5.0 has the RTL of its earlier release with two
mends in the control logic, which all seven carried (``design_review.rst``,
rows H1 and H2):

- One CONTROL write that changes the mode to 2K or 4K and sets ``enable``
  after an 8K run now starts like any other start. Before, its first symbol
  was cancelled against buffers of the 8K run and reached the demapper
  about 29,000 cycles late with wrong words.
- A CONTROL start and a ``bist_start`` edge that reach the clk domain in the
  same cycle now give the start, and the edge is refused. Before, the write
  completed without PSLVERR while the memory test ran and the canceller
  stayed stopped.

The base and the four derivatives were laid out again from synthesis with
their own scripts and settings, and the three ECO revisions were made
again by their scripts on the new databases: the CSI threshold on the
base, the ID on that ECO revision, and ERASE in metal on the speed grade.
Outlines, macro places, pins, pin order, supply pins, ports and IDs are
those of the earlier releases, so each revision drops in for its earlier
release. Every mask layer changes. The ID does not tell a release 5.0 block
from an earlier one, so software that may meet an earlier block should
keep to a start in two writes after a mode change (the fields with
``enable`` clear, then ``enable``) and raise ``bist_start`` only while the
canceller is stopped and no start is being written.

Revisions
---------

.. list-table::
   :header-rows: 1

   * -
     - base
     - ECO, release 1.0
     - ECO, release 1.1
     - low-power derivative, release 2.0
     - compact derivative, release 3.0
     - faster speed grade, release 4.0
     - speed grade with ERASE, release 4.1
   * - source
     - RTL in ``rtl/``
     - ``eco/threshold.patch`` on a copy of the RTL in ``build/eco/src/``
     - ``eco/threshold.patch``, then ``eco/id.patch``, on a copy of its own
       in ``build/eco_id/src/``
     - as release 1.1, then ``lp/id.patch`` and ``lp/power.patch``, in
       ``build/lp/src/``
     - as release 2.0 with ``compact/id.patch`` before ``lp/power.patch``,
       in ``build/compact/src/``
     - as release 3.0 with ``fast/id.patch`` and ``fast/pipeline.patch``
       before ``lp/power.patch``, in ``build/fast/src/``
     - as release 4.0, then ``eco/erase.patch`` and
       ``eco/erase_tests.patch``, in ``build/fast_eco/src/``
   * - layout
     - the scripts in ``flow/`` with release 1.0's pins
       (``flow/pins_release_1_0.txt``), built in ``build/flow/``
     - ``eco/eco_layout.tcl`` on the routed base, built in ``build/eco/``
     - ``eco/eco_id_layout.tcl`` on ``build/eco/final.odb``, which it reads
       and never writes, built in ``build/eco_id/``
     - the scripts in ``flow/`` from synthesis, with those of ``lp/``, built
       in ``build/lp/``
     - the scripts in ``flow/`` from synthesis, with the settings and pin
       script of ``compact/``, release 3.0's pins
       (``compact/pins_release_3_0.txt``) and the spares of ``lp/``, built
       in ``build/compact/``
     - the scripts in ``flow/`` from synthesis at 9.114 ns, with the
       settings of ``compact/`` and ``fast/``, the pins of release 3.0's
       DEF and the spares of ``lp/``, built in ``build/fast/``
     - ``eco/erase_layout.tcl`` on ``build/fast/final.odb``, which it reads
       and never writes, with spare cells only, built in ``build/fast_eco/``
   * - hand-off views
     - ``build/flow/handoff/``
     - ``build/eco/handoff/``
     - ``build/eco_id/handoff/``
     - ``build/lp/handoff/``
     - ``build/compact/handoff/``
     - ``build/fast/handoff/``
     - ``build/fast_eco/handoff/``
   * - sign-off configuration (release 5.0 in run 12)
     - ``signoff/ici.toml``
     - ``signoff/ici_eco.toml``
     - ``signoff/ici_eco_id.toml``
     - ``signoff/ici_lp.toml``
     - ``signoff/ici_compact.toml``
     - ``signoff/ici_fast.toml``
     - ``signoff/ici_fast_eco.toml``
   * - offset 0x01C
     - not a register, any access completes with PSLVERR
     - THRESHOLD, RW, reset 0, [7:0] CSI threshold (unsigned)
     - THRESHOLD, as release 1.0
     - THRESHOLD, as release 1.0
     - THRESHOLD, as release 1.0
     - THRESHOLD, as release 1.0
     - THRESHOLD, [7:0] as release 1.0, [8] ERASE
   * - ID at 0x000
     - 0x49434901
     - 0x49434901
     - 0x49434902
     - 0x49434903
     - 0x49434904
     - 0x49434905
     - 0x49434906
   * - ``clk`` period
     - 10.937 ns
     - 10.937 ns
     - 10.937 ns
     - 10.937 ns
     - 10.937 ns
     - 9.114 ns
     - 9.114 ns
   * - outline (die)
     - 4,371.84 x 2,196.18 um
     - as the base
     - as the base
     - as the base
     - 3,930.24 x 1,719.90 um
     - as the compact derivative
     - as the compact derivative
   * - cells
     -
     - 170 added to the base (160 gates and 10 flops), none moved
     - those of the ECO revision of release 1.0, in the same places
     - a layout of its own, with the twelve macros where release 1.1 has
       them
     - a layout of its own, with the twiddle tables unturned in the work
       street
     - a layout of its own, with the twelve macros where release 3.0 has
       them
     - those of the speed grade, in the same places, 34 spare cells
       connected

The ports, pins, pin order and outline are the same in the first four
revisions. The compact derivative has the same ports, on the same sides and
layers, in its own places (see Compact derivative below), and the faster
speed grade and its metal revision have exactly the compact derivative's.
``make check-handoff`` compares the views of both ECO revisions with those
of the base, and the frozen check of each ECO revision holds them, with the
TopMetal1 grid, to its start (the base for release 1.0, the release 1.0 ECO
revision for release 1.1). The frozen check of the low-power derivative
starts at the release 1.1 DEF and holds its pins, pin order, outline, ports
and TopMetal1 to it, and its grid equals the base's on every layer (``make
check-grid-frozen``). The figures on this page are those of release 5.0,
from run 12 (``runs/12_control_fixes.rst``).

Software tells the revisions apart by ID and, where ID is 0x49434901, by an
access to 0x01C, as ``interface.rst`` gives under ID.

The release 1.1 revision changes metal only. Its cells, their places and the
filler cells are those of the release 1.0 ECO revision, whose base layers
chip integration has already fixed, so every mask below the changed metal
layers stays and only the rewired metal and via layers need new masks. Only
the read data of ID differs, and every other register and port behaves as in
release 1.0.

In both ECO revisions a carrier whose CSI is below THRESHOLD is left
uncancelled. A THRESHOLD of 0, the reset value, gives the output of the base
revision. The cases in which a THRESHOLD write is refused are given in
``interface.rst``, in the ECO row of the table of requests that meet.
Software written for an ECO revision also runs on the base, where its
THRESHOLD accesses end with PSLVERR and the output is that of THRESHOLD 0.

Compact derivative
------------------

The compact derivative is a new block for the cost-down chip, not a drop-in
for the others. Its die is 3,930.24 x 1,719.90 um (6.760 mm2, ratio 2.29),
against 4,371.84 x 2,196.18 um (9.601 mm2), with the core 10.08 um inside
the die on the west and east and 11.34 um on the south and north, as in the
other revisions. The ports are the same, on the same sides and layers:

.. list-table::
   :header-rows: 1

   * - side
     - ports, in order along the edge
     - layers
     - span (um from the south-west corner)
   * - west
     - ``eq_valid``, ``eq_ready``, ``eq_data[0]`` to ``[61]``
     - Metal3, Metal5
     - y 648.0 to 1,071.9, in the street between the buffer rows
   * - east
     - ``dm_valid``, ``dm_ready``, ``dm_data[0]`` to ``[41]``
     - Metal3, Metal5
     - y 768.1 to 951.9, between the twiddle tables
   * - south
     - scan ports, BIST, ``clk`` and ``rst_n``, ``pclk`` and
       ``presetn``, APB
     - Metal2, Metal4
     - x 2,413.5 to 2,513.4, in the channel of the south row

The exact place, layer and order of every pin are in ``ici_pins.txt`` of
``build/compact/handoff/``, and the LEF there is the abstract. Each interface
is one group with its bus in bit order; ``make check-handoff`` holds the
compact views to their own LEF and their ports to the base's.

The supply pins are TopMetal1 straps as in the other revisions, 4 um wide at
a pitch of 100 um with 10 um between the VDD and the VSS strap of a pair,
running north to south over the whole core: 39 of each, VDD from x = 49.08
um and VSS from x = 63.08 um, the last pair at x = 3,849.08 and 3,863.08 um.
The chip grid on TopMetal2 should reach every strap. On the 4K workload the
compact derivative draws 19.26 mW, and its static drop with ideal supplies
at all 39 pins of each rail is 0.042% (0.50 mV) on the worst rail.

Its eight scan chains hold 999, 1,001, 997, 1,001, 1,001, 999 and 1,000
flops on ``clk`` and 89 on ``pclk``, its 22 spare flops included; the shift
is as for the other revisions (see Scan). Its figures are those of run 12.

Faster speed grade
------------------

The faster speed grade is a drop-in for the compact derivative. Its outline,
macro places and orientations, signal pins, pin order and TopMetal1 supply
pins are those of the compact derivative's final DEF, and the frozen check
of its sign-off holds pins, pin order, outline, ports and TopMetal1 to that
DEF, so the compact derivative's pin table above holds for it too. Only the
clock differs for the top level: ``clk`` runs at 9.114 ns (109.71 MHz), with
the same uncertainty, OCV, port budgets in nanoseconds, modes and ``pclk``.

The SRAMs lead the registers by 1.75 ns at the slow corner, against 1.3 ns,
and the register trunk is delayed to give that lead, so every register of
``clk`` arrives later than in the compact derivative. The top level must
balance its clock tree to the mean arrival from which the port budgets
count. That is each rising-edge register's arrival midway between early and
late, averaged over the registers (macros and clock gates left out), as the
constraints take it, and the figures below are sign-off's, on its own
extraction of the routed block (run 12):

.. list-table::
   :header-rows: 1

   * - ``clk`` mean arrival at the registers
     - compact derivative
     - faster speed grade
     - speed grade with ERASE
   * - slow corner (1.08 V, 125 C)
     - 2.643 ns
     - 3.194 ns
     - 3.198 ns
   * - fast corner (1.32 V, -40 C)
     - 1.143 ns
     - 1.397 ns
     - 1.398 ns
   * - ``pclk``, slow and fast
     - 0.777 ns, 0.334 ns
     - 0.795 ns, 0.343 ns
     - 0.795 ns, 0.343 ns

Two other figures can be met, and neither is the one to balance to. The
flow's clock tree report (``make fast-clock-tree``) gives the late arrival,
which the 5% OCV late derate lengthens, on the flow's nominal extraction:
3.252 ns at the slow corner (early 2.877 ns) and 1.434 ns at the fast one for
the speed grade, whose midway figures on that extraction are 3.064 ns and
1.347 ns. Sign-off's slow corner scales the wire capacitance by 1.12
(see Hand-off views), which makes the tree slower there: the same midway
figure on sign-off's extraction is 3.189 ns, within 5 ps of sign-off's
3.194 ns
(``make fast-eco-clock-arrival`` gives all of them, for the speed grade and
its metal revision, at both corners and on both extractions).

The port budgets count from the mean register arrival and not from the
``clk`` pin, and the Liberty models give every arc from the pin with the
latency in it, on the flow's extraction. In the slow models, at the
smallest load and input slew, ``clk`` to ``eq_ready`` rises in 4.01 ns
against 3.64 ns in the compact derivative, and the inputs' setup and hold
move with it. The chip should drive the block's ``clk`` pin earlier by the
change against the compact derivative (+0.551 ns slow, +0.254 ns fast), so
that the registers inside see the clock when the neighbours' do and the
budgets hold as signed off.

The RTL differs from the compact derivative's in one place. The output FIFO
prepares its next word without ``dm_ready``, which only selects and enables
the output word, so ``dm_ready`` drives one gate level into the block. The
demapper stream behaves exactly as before, cycle by cycle, and every other
register and port behaves as in the compact derivative.

Metal revision of the speed grade
---------------------------------

Release 4.1 is the speed grade changed in metal only, and so is its
release 5.0, on release 5.0's speed grade. Its cells, their places, the
filler cells, the clock tree, the pins, pin order, outline and TopMetal1
supply straps are those of the speed grade, held to its final DEF by the
frozen check. The GDS files of the two differ on these mask layers only
(``make fast-eco-gds-layers``, run 12):

.. list-table::
   :header-rows: 1

   * - layers
     - the metal revision against the speed grade
   * - Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
     - changed (new masks)
   * - base layers (Activ, GatPoly, Cont, implants, NWell), Metal1, TopVia1,
       TopMetal1
     - unchanged

The change connects 35 of the 264 spare cells (34 gates and one scan flop,
listed in ``runs/12_control_fixes.rst``) and reroutes 101 nets. Every
register and port behaves as in the speed grade except that ID reads
0x49434906 and THRESHOLD has ERASE in bit 8 (``eco.rst``,
``interface.rst``). Software that never sets ERASE sees the outputs of the
speed grade. Software that does must write THRESHOLD with bit 8 and the
threshold together while the canceller is stopped, and write it again after
every ``rst_n``.

The scan chains are the speed grade's, with the ERASE flop in the place
that its spare flop held, and the clock insertion is the speed grade's
within 4 ps (see the table above). 229 spare cells stay unused
for a later change.

Hand-off views
--------------

``make handoff`` writes the same set of views for each revision, into the
folders given under Revisions.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed block with the cells and SRAMs of the kit merged in
   * - abstract LEF
     - outline, signal pins with their antenna figures, the TopMetal1
       supply pins and obstructions over the layers in use
   * - Liberty, slow
     - timing model at 1.08 V and 125 C
   * - Liberty, fast
     - timing model at 1.32 V and -40 C, with the fast SRAM views of the
       kit, which are at 1.32 V and -55 C
   * - netlist
     - Verilog of the routed block, without the filler cells
   * - SPEF, slow and fast
     - parasitics of the routed block
   * - SDC, functional and shift
     - the constraints of each mode as they were signed off
   * - pin order
     - side, port, layer and position of each pin, counterclockwise from
       the south-west corner

Each Liberty model is written in a separate layout session with one corner
loaded, so that neither model takes delays from the other corner. The
models are written without input drivers, since a driving cell would be
counted into each arc. The top level times the inputs of the block with its
actual driving cells. The SDC views still hold the drivers and loads of the
port table below.

The extraction rules of the kit hold one nominal model, so the slow and the
fast SPEF carry the same wires, and the Liberty models were written with
them. Sign-off takes the slow corner's wires as 1.12 times and the fast
corner's as 0.88 times the nominal capacitance, and the top level should
scale these files in the same way.

Starting the canceller
----------------------

The canceller frames symbols by counting carriers, and the equalizer gives no
symbol start. It must therefore be enabled while the equalizer is between
two symbols, and the first word that it accepts must be carrier 0 of
a symbol. After every ``rst_n`` software must load the twiddle tables again
(words 0 to 511 in order) before it sets CONTROL.enable, and it must do the
same after every memory test. Mode, constellation and guard can only be
changed while STATUS.stopped is 1. In the ECO revisions software writes
THRESHOLD with them, before the start, because ``rst_n`` clears it.

DVB-H time slicing stops the equalizer stream for long periods. IDLE_LIMIT
must be set above one symbol at guard 1/4 of the mode in use: 25,600 cycles
in 2K and 51,200 in 4K at 91.43 MHz, 30,720 and 61,440 at 109.71 MHz. The
limit has no effect in 8K, and its reset value of 131,072 cycles suits every
mode and both clocks.

Clocks and resets
-----------------

``clk`` runs at 91.43 MHz (109.71 MHz in the faster speed grade) and ``pclk``
at 50 MHz with no phase relation. Both
resets may be asserted at any time, alone or together, and must stay low for
at least 160 ns. The block synchronizes them itself. A reset of one domain
alone leaves the other running.

APB
---

The APB4 target does not read ``apb_penable``, ``apb_pprot`` or the two low
address bits ``apb_paddr[1:0]``. For a master this means the following:

- A byte address reaches the register of its word, so 0x005 to 0x007 alias
  to CONTROL at 0x004. A write still needs all four strobes, so a byte or
  halfword store from a processor is refused with PSLVERR and changes
  nothing.
- An access is served whatever ``apb_pprot`` says. Any protection of the
  registers must be in the chip interconnect.
- A transfer is taken up in the first ``pclk`` cycle in which ``apb_psel``
  is high while the target is idle, and it ends with ``apb_pready`` high for
  one cycle. That cycle comes at the earliest in the cycle after the setup
  phase, which is the first access cycle of a master that follows APB4, so
  such a master sees the protocol unchanged.

A master that drives ``apb_penable`` wrongly is not refused, and its
transfers still take place. For example, a master that stretches the setup
phase can see ``apb_pready`` before it raises ``apb_penable``, and if
``apb_psel`` is still high in the cycle after ``apb_pready`` the target takes
it as the next transfer and repeats the access. A repeated TWIDDLE write of
any word but 0 breaks the in-order load, and STATUS.twiddle_valid then stays
clear until the tables are loaded again from word 0. A transfer that has
been taken up is completed even if ``apb_psel`` falls, so the master must
hold ``apb_psel`` and the address, data and strobes until ``apb_pready``, as
APB4 requires.

Ports and timing
----------------

The views assume the budgets that the neighbours were given, with the driver
of each input and the load of each output below. All minimum delays are 0,
and all seven revisions have the same budgets in nanoseconds.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay (ns)
     - output delay (ns)
     - modes
     - driver
     - load
   * - ``clk``, ``pclk``
     -
     -
     -
     - functional, shift
     - ``sg13g2_buf_8``
     -
   * - ``eq_valid``, ``eq_data``, ``eq_ready``
     - ``clk``
     - 7.1
     - 7.1
     - functional, shift
     - ``sg13g2_buf_4``
     - 10 fF
   * - ``dm_ready``, ``dm_valid``, ``dm_data``
     - ``clk``
     - 4.4
     - 4.9
     - functional, shift
     - ``sg13g2_buf_4``
     - 10 fF
   * - ``apb_*``
     - ``pclk``
     - 8.0
     - 8.0
     - functional, shift
     - ``sg13g2_buf_4``
     - 10 fF
   * - ``bist_start``, ``bist_done``, ``bist_fail``
     - ``clk``
     - 5.5
     - 5.5
     - functional, shift
     - ``sg13g2_buf_4``
     - 10 fF
   * - ``scan_in``, ``scan_out``
     - ``clk`` for chains 0 to 6, ``pclk`` for chain 7
     - 16.0
     - 16.0
     - shift only
     - ``sg13g2_buf_4``
     - 10 fF
   * - ``scan_en``, ``scan_mode``
     - ``clk`` and ``pclk``
     - 16.0
     -
     - shift only
     - ``sg13g2_buf_4``
     -
   * - ``rst_n``, ``presetn``
     - ``clk``, ``pclk``
     - 0, release within one ``clk`` period
     -
     - functional, shift
     - ``sg13g2_buf_4``
     -

Each delay counts from the clock as it reaches the registers of the block, at
the mean arrival of the routed tree, and not from the clock pin. The latency
of that tree is 2.55 ns at the slow corner in the base (run 12).

The equalizer ports are on the west edge and the demapper ports on the east
edge, both on Metal3 and Metal5. APB, clocks, resets, BIST and scan are on the
south edge, on Metal2 and Metal4. The pin order was frozen with the ECO of
release 1.0.

Power
-----

The supply pins are the TopMetal1 straps VDD and VSS, running north to south
over the whole block, 43 of each (39 in the compact derivative). They are 4 um wide at a pitch of 100 um,
with 10 um between the VDD and the VSS strap of a pair. TopMetal2 is left
free for the chip grid, which joins the straps through TopVia2 where it
crosses them.

On the 4K workload the block draws 21.68 mW, the release 1.0 ECO revision
21.73 mW, the low-power derivative 19.10 mW, the compact derivative
19.26 mW and the speed grade 22.66 mW at 9.114 ns (run 12). The static drop
inside the base is 0.056% (0.68 mV) on VSS and 0.045% (0.54 mV) on VDD,
with ideal supplies at all 43 TopMetal1 pins of each rail. The 3% budget covers that drop and the drop of
the chip grid to the pins together, so the chip may use the rest of it. This
figure holds only if each strap is fed, so the chip grid on TopMetal2 should
reach all of them.

Layout
------

Nothing of the block is drawn on TopMetal2, so the chip may route and strap
over the whole block on that layer. Rule TM2.bR of the kit applies to those
lines. Two TopMetal2 lines must be at least 5 um apart where one of them is
wider than 5 um and they run side by side for more than 50 um, and this
holds for power straps and rings too. The block adds no TopMetal2 shape, so
the rule is only between lines of the chip. Our check
``scripts/check_topmetal2.py`` judges the rule on a GDS, and with
``--allow-shapes`` it can be run on the chip GDS.

No metal fill is drawn in the block, and the density rules of the kit were
not run on it. The rows are filled with plain filler cells
(``sg13g2_fill_1`` to ``sg13g2_fill_8``) and no decap cells. The metal fill
of the chip must cover the block, and the density check on the chip GDS is
the first to include it.

The five revisions of releases 1.0 to 3.0 each hold one clock tree buffer
that drives nothing: ``clkbuf_leaf_0_clk`` (``sg13g2_buf_8``) in the base
and both ECO revisions, ``clkbuf_leaf_1_clk`` (``sg13g2_buf_2``) in the
low-power derivative and ``clkbuf_leaf_0_clk`` (``sg13g2_buf_16``) in the
compact derivative. Each was left without loads when the macro clock gates
were moved to the root, and it stays because those revisions are delivered
as they are. It adds only its input load on the root and its leakage, and the
sign-off runs include it. The faster speed grade's tree stage removes such
cells, and ``make fast-clock-loads`` finds none in its final netlist.

The macro LEFs state no antenna values, so the flow places an
``sg13g2_antennanp`` diode beside each SRAM input and each gate that an SRAM
output drives. Antennas are then repaired after global and after detailed
routing, with a 10% margin on the antenna ratios. The ECO of release 1.0 is
checked again after its incremental route and repaired where needed. The
metal-only stage of release 1.1 repairs a violation by routing the net again
on other layers, never with a diode, because a new cell would change the
base layers. The results of the sign-off antenna check are in the table
below. The abstract LEF gives each signal pin its antenna figures (gate area
and partial metal areas), so the router of the top level can account for the
part of each net inside the block. A net that crosses the edge of the block
is checked whole only on the chip GDS.

.. list-table::
   :header-rows: 1

   * - check
     - base
     - ECO, release 1.0
     - derivative
     - compact derivative
   * - DRC, main rules of the kit, SRAMs as black boxes
     - pass
     - pass
     - pass
     - pass
   * - DRC, extra rules of the kit
     - not run on release 5.0 (passed on release 1.0)
     - not run on release 5.0 (passed on release 1.0)
     - not run on release 5.0 (passed on release 2.0)
     - not run on release 5.0 (passed on release 3.0)
   * - density
     - not run
     - not run
     - not run
     - not run
   * - LVS
     - pass
     - pass
     - pass
     - pass
   * - antennas
     - 0 violations
     - 0 violations
     - 0 violations
     - 0 violations
   * - nothing on TopMetal2 (``make check-topmetal2`` on the GDS)
     - pass
     - pass
     - pass
     - pass
   * - static IR drop, worst rail
     - 0.056% (0.68 mV)
     - 0.056% (0.68 mV)
     - 0.088% (1.06 mV)
     - 0.042% (0.50 mV)

The results are those of run 12 (``runs/12_control_fixes.rst``), apart
from the extra DRC rules, which ran on the earlier releases' GDS.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are on
``clk`` and chain 7 on ``pclk``, so no chain crosses a domain. The ten flops
of the ECO were stitched into the existing chains, each just ahead of a flop
of the same clock leaf. The release 1.1 revision changes no scan connection
and has the chains of the release 1.0 ECO revision.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - base (flops)
     - ECO, release 1.0 (flops)
     - derivative (flops)
     - compact derivative (flops)
   * - 0
     - ``clk``
     - 996
     - 996
     - 999
     - 999
   * - 1
     - ``clk``
     - 996
     - 997
     - 1,001
     - 1,001
   * - 2
     - ``clk``
     - 996
     - 997
     - 997
     - 997
   * - 3
     - ``clk``
     - 996
     - 999
     - 1,001
     - 1,001
   * - 4
     - ``clk``
     - 996
     - 1,001
     - 1,001
     - 1,001
   * - 5
     - ``clk``
     - 996
     - 996
     - 1,001
     - 999
   * - 6
     - ``clk``
     - 996
     - 996
     - 998
     - 1,000
   * - 7
     - ``pclk``
     - 87
     - 87
     - 89
     - 89

The lengths are those of release 5.0 (run 12), traced in the final DEFs.
The ECO adds one flop to chains 1 and 2, three to chain 3 and five to chain
4. The derivatives' chains are stitched anew by placement and hold their 22
spare flops, two in each spare group, so that a metal-only change that uses
one keeps the block full scan; the speed grade's hold 1,000, 1,002, 1,000,
1,000, 1,000, 1,002 and 996 on ``clk`` and 89 on ``pclk``.

To shift, the tester sets ``scan_mode`` and ``scan_en`` high and runs ``clk``
and ``pclk`` at 25 MHz (40 ns). Chains 0 to 6 shift on ``clk`` and chain 7 on
``pclk``, with ``scan_in`` driven and ``scan_out`` sampled within the 16 ns
budgets of the port table. The clocks need no phase relation, and our shift
simulation runs ``pclk`` a quarter period behind ``clk``. A load takes as
many cycles as the longest chain, and chain 7 can be padded or given fewer
``pclk`` cycles.

While it shifts, the tester must hold the following:

- ``rst_n`` and ``presetn`` high, because with ``scan_mode`` high the resets
  act straight from their ports, and a low reset would clear flops in the
  middle of a load.
- ``bist_start``, ``eq_valid``, ``dm_ready`` and ``apb_psel`` low, as the
  shift simulation holds them. No flop takes its functional input while
  ``scan_en`` is high, but these inputs act in the first cycle after it
  falls.

The SRAMs are clocked during the shift, because ``scan_en`` opens all clock
gates, and their enables follow the shifted data, so their contents may be
lost.
After a test the chip lowers ``scan_en`` and ``scan_mode``, then asserts both
resets for at least 160 ns, and software loads the twiddle tables again.
Only the shift is constrained. Capture cycles (``scan_en`` low with
``scan_mode`` high) have no constraint set and were not timed.

Outside test the chip holds ``scan_en``, ``scan_mode`` and all of ``scan_in``
low, which the functional SDC assumes. Each ``scan_out`` is gated by
``scan_en``, so it stays low in functional mode.
