ECO revisions
=============

The three ECO revisions are scripts on the routed database of the revision
that they change, so each is made again whenever that database is. In
release 5.0 the base and the speed grade were laid out again with the two
control fixes of design review rows H1 and H2, and the three scripts below
ran on the new databases. Figures that depend on the layout are those of
run 12 (``runs/12_control_fixes.rst``).

CSI threshold, release 1.0
--------------------------

The ECO revision of release 1.0 adds an 8-bit CSI threshold in the clk
domain. A carrier whose CSI is below THRESHOLD adds no derivative term, so
its work RAM bin is written as zero, as the bins at or beyond K are. At
write-back it keeps its received value Y and its decision, so its buffer
word is written back as it was read. Every other carrier is cancelled as in
the base revision, and a THRESHOLD of 0 (the reset value) gives exactly the
base revision's output.

The frozen RTL, testbench, model and flow scripts are not edited. The change
to them is ``eco/threshold.patch``, which ``make eco-rtl`` applies to a copy
in ``build/eco/src/`` before it regenerates the test cases from the patched
model. The layout change is ``eco/eco_layout.tcl``, which works on the routed
base database ``build/flow/final.odb``.

Register
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x01C
     - THRESHOLD
     - RW
     - 0
     - [7:0] CSI threshold, unsigned; a carrier with CSI < THRESHOLD is
       left uncancelled

THRESHOLD is a clk-domain register behind the same handshake as CONTROL and
IDLE_LIMIT, so an access while ``rst_n`` is active completes at once with
PSLVERR, and a write whose ``apb_pstrb`` is not 4'b1111 is refused. Bits
[31:8] are ignored on a write and read 0. ``rst_n`` clears the register and
``presetn`` alone leaves it unchanged.

A write is accepted only while the canceller is stopped, as for the other
datapath control fields. The refusal is given in the table of requests that
meet in ``interface.rst``. We refuse it because the derivative pass and the
write-back of one iteration must compare against the same value. Note that the base revision answered every access to
0x01C with PSLVERR.

Logic
~~~~~

The compare is made three times, each beside the registers that need it.

.. list-table::
   :header-rows: 1

   * - place
     - compare
     - effect
   * - buffer manager, with the work tags
     - CSI of the even and the odd work carrier, taken from the capture
       flops of the work buffer's macros
     - ``work_even_below`` and ``work_odd_below``, registered with the tags,
       clear the lanes' ``in_symbol``, so the lanes write zero
   * - subtract-and-decide, stage 1
     - CSI of the write-back word
     - Y is passed on in place of Y'
   * - subtract-and-decide, stage 5
     - CSI of the stage-4 word
     - the decision is passed on in place of the new one

The stage-5 compare repeats the stage-1 compare on the same word instead of
carrying a flag down four stages, which is safe because THRESHOLD cannot
change while an iteration runs.

Layout
~~~~~~

The patch is applied by hand to the routed database, since the changed
registers' cones are small next to the ones that synthesis would rebuild
around them (the resynthesized RTL of run 05 has 2,228 more cells than the
base, and its synthesis reports its latest path from ``u_control.mode_q[1]``
into the buffer pin flops, where the base's runs in the transform lane). The
new gates take their inputs from each other and from the Q pins of existing
registers, which keep their RTL names in the database, and each changed register gets one gate in
front of its D pin whose other input is the old D net. New cells are placed
at the register that they feed and legalized with every base cell locked.
Then the wires of each net that gained a pin are removed, and the router runs
incrementally, followed by the antenna check and filler placement.

.. list-table::
   :header-rows: 1

   * - group
     - cells
   * - THRESHOLD decode, write and answer
     - 10 gates, a buffer that keeps ``write_q`` within the fanout limit of
       8, 8 hold muxes, 8 read-data gates, 1 error mux
   * - THRESHOLD flops
     - 8
   * - write-back compares and selects
     - 8 buffers, 2 compares of 15 gates, 3 select buffers, 24 Y muxes, 6
       decision muxes
   * - derivative compares
     - 8 buffers, 4 select buffers, 16 CSI muxes (mux4), 2 compares of 15
       gates, 2 lane gates, and in release 5.0 one buffer that takes over
       the scan input of ``iteration_buffer[0]``, which has no room for the
       select buffers' loads
   * - compare flops
     - 2

The eight THRESHOLD flops sit on the ungated control leaves that clock
IDLE_LIMIT and the twiddle registers, and the two compare flops on the
buffer manager's leaves of the work tags. Each new flop is stitched into its chain just ahead of a flop of the
same leaf, which is listed in ``build/eco/reports/eco_cells.txt``. The 150
spare gates are not needed and stay tied.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO
     - limit
   * - cells added (release 5.0, run 12)
     - 170 (160 gates, 10 flops)
     - 300 added or moved (goal of ``signoff/ici_eco.toml``)
   * - cells moved, resized, removed
     - 0, 0, 0
     -
   * - nets rerouted
     - 442 by the sign-off command's count (362 whose wires were removed,
       the rest changed by the router around them)
     -
   * - router violations, antenna violations
     - 0, 0
     -

The sign-off command's frozen check passed against ``build/flow/final.def``
with these figures: ports, pins, pin order, outline, placement and the
TopMetal1 grid unchanged, and the clock tree changed only by the ten new
sinks.

Proof
~~~~~

``make eco-proof`` proves ``build/eco/final.v`` equal to the patched RTL
with the equivalence script of the base flow. It passed (EQUIVALENT), and it
fails, as it must, on a copy of the netlist with the inputs of one THRESHOLD
hold mux swapped. That proof does not pair the registers. It runs from both
resets with the registers free, because the reference holds x and the
script then gives up pairing.

The x values come from the way the reference is written, not from the RTL.
A register assigned in an if and else-if chain with no final else (for
example ``request_q`` in the register file) is written as a priority mux
whose default, taken when no branch is, is x, and a second mux that holds
the old value whenever no branch is taken. There are six such defaults. In
four of them (``request_q`` and ``waiting_q`` of the register file, the
memory test's refusal flag and the output stage's outstanding count) the
holding mux is selected by the OR of the branch conditions, so the x can
never reach the register. The other two, in the clk half's acknowledge and
in the output FIFO's read register, have the same form but were not traced
to the end.

We also ran a register-paired proof of the same netlist by hand, with an x of
the reference allowed to take either value. It did not reach an answer,
because 43 registers of the reference have no partner in the netlist. They
are bits that the base synthesis joined or dropped (for example bits of
``u_transform.writeback_word`` and the sign bits of the transform
multiplier's partial products). So the equivalence checker does not give the register-by-
register claim for either revision today. The claim rests on the sign-off
command's equiv check, which compares the ECO netlist with the resynthesized
RTL register by register from matching start states, with the reset values
matched, and which passed on the ECO revision. This follows the method of
the reference documents (Combinational circuits: Equivalence checking, and
Chapter 7, Proofs: Equivalence Checking, section 7.4b), in which equal
next-state cones of paired registers and equal initial values give
sequential equivalence.

Tests
~~~~~

The model applies the same rule (``derivative`` and ``writeback`` of
``model/ici_model.py`` take the threshold), and the case generator writes it
into line 7 of ``case.hex``. It refuses a case whose threshold changes no
output word.

.. list-table::
   :header-rows: 1

   * - case
     - mode
     - constellation
     - THRESHOLD
     - carriers below
   * - ``threshold_2k``
     - 2K
     - 64-QAM
     - 24
     - about a quarter
   * - ``threshold_4k``
     - 4K
     - 16-QAM
     - 18
     - about half

Every run of a case writes the case's THRESHOLD while the canceller is
stopped. The bench run ``+test=threshold`` checks the reset value, the
ignored upper bits and a refused partial-strobe write, runs
``threshold_2k`` with a write in the middle of symbol 1 that must be refused
with the value kept, runs ``threshold_4k``, then ``qpsk_2k`` with THRESHOLD
back at 0, and ends with ``presetn`` alone (value kept) and ``rst_n`` (value
cleared). ``check_running_refusals`` of the control run also tries a
THRESHOLD write while running.

Revision in ID, release 1.1
---------------------------

Software and the production tester read the revision of the block in the
low byte of ID. Both revisions of release 1.0 read 0x49434901, so the only
way to tell the ECO revision from the base is an access to 0x01C, which
answers PSLVERR in every revision while the clk domain is in reset. In
release 1.1 the ECO revision therefore reads 0x49434902. The release 1.0
ECO revision is already with chip integration, whose base layers are fixed,
so the change is made in metal only on its final database, and both
revisions of release 1.0 stay as they are. ``interface.rst`` gives how
software tells the three revisions apart.

The RTL change is ``eco/id.patch``, which sets ``IDENTIFIER`` in
``ici_registers.v`` and the ID that the testbench expects to 0x49434902.
``make eco-id-rtl`` applies ``eco/threshold.patch`` and then
``eco/id.patch`` to a copy of its own in ``build/eco_id/src/``, so the
release 1.0 copy in ``build/eco/src/`` and its sign-off do not see the new
ID. The layout change is ``eco/eco_id_layout.tcl``, which reads
``build/eco/final.odb`` and writes only into ``build/eco_id/``.

Cells reconnected
~~~~~~~~~~~~~~~~~

ID is answered from ``read_data_q`` of ``u_registers``, the APB read data
flops in the pclk domain. Only bits 0 and 1 change, and in the netlist each
of them has a small D cone of its own.

.. list-table::
   :header-rows: 1

   * - flop
     - D cone in release 1.0
     - ID read, release 1.0
     - ID read, release 1.1
   * - ``u_registers.read_data_q[0]``
     - ``a221oi`` (response data, Q as hold feedback, and the ID term on
       C1), then an inverter
     - 1
     - 0
   * - ``u_registers.read_data_q[1]``
     - ``a22oi`` (response data and Q as hold feedback), then an inverter
     - 0
     - 1

For 0x49434902 the two cones swap roles. The ``a221oi`` takes bit 1's
response data (``u_control.data_q[1]``) and the Q of ``read_data_q[1]`` as
feedback, and the ``a22oi`` takes those of bit 0. Both gates are selected by
the same two signals (the answer of the handshake and the hold), so their
select inputs and the ID term stay connected as they are. Each AOI must then
reach the other flop's D pin, either with its own inverter driving that pin
or through the other bit's inverter. The stage measures both and takes the
one with the shorter nets. Either way six nets change (two response data
bits, two Q feedback nets, and the outputs of the two inverters or of the
two AOIs). The new connections are short, because the flops stand 55 um
apart and the response data flops 45 to 85 um above them, and in run 07 the
six nets grew by about 170 um in all. No cell is added, removed, moved or
resized, and the scan inputs of the flops are not touched, so the chains
stay as they are.

We reconnect these local gates instead of using the spare bank. The base
holds 150 spare gates (40 ``nand2``, 40 ``nor2``, 30 inverters, 20 ``mux2``
and 20 ``a21oi``), each tied low by a tie cell of its own and kept
dont_touch, placed by ``flow/spares.tcl`` beside the derivative and
subtract-and-decide units, about 1.1 mm from the register file. Note that
the bank would have served, although its gates are all tied low and it
holds no flop. The two read data flops already exist, so a new ID needs
only combinational logic in front of their D pins. For example, bit 1 could
take a spare ``nand2`` fed by its own AOI and by the inverted ID term, and
bit 0's ID input could be tied low by a spare's tie cell. That needs the
``nand2``'s inputs taken off their tie, three nets of about 1.1 mm to and
from it and a fourth to the tie, against six short changes for the swap.
The stage writes the half perimeters of both into
``build/eco_id/reports/eco_id_changes.txt``, and the spares stay tied and
unused.

Layout
~~~~~~

The metal-only stage changes connections and wires and nothing else.

- It reads ``build/eco/final.odb`` and writes only into ``build/eco_id/``,
  so the start that its frozen check compares against is never written.
- It reconnects the six nets at their pins, removes their wires and routes
  them incrementally. No cell is added, removed, moved or resized,
  the filler cells stay, and nothing is legalized.
- It runs the antenna check after the route. A violation is repaired by
  routing that net again on other layers, with metal bridges, and never with
  a diode, because a diode is a new cell that needs a place in the rows. If a
  violation remains, the stage stops.
- Before it writes its database, it compares its instances, their masters
  and their places with those of the start, and stops on any difference. It
  also stops if the router leaves a violation or a changed net drives more
  than eight inputs.

Extraction, the GDS and the hand-off views then follow as for the release
1.0 ECO revision. The router may also move wires of nets next to the changed
ones, which the count of rerouted nets at sign-off includes.
``make eco-id-touched`` reports the cells, nets and slacks of the changed
paths at the slow and fast corners, on the release 1.0 ECO database and on
the new one. The figures of the run are in ``runs/07_id_eco.rst``.

Proof and tests
~~~~~~~~~~~~~~~

``make eco-id-proof`` proves ``build/eco_id/final.v`` equal to the RTL with
both patches, with the equivalence script of the release 1.0 ECO revision
and under the same limits (see Proof above). The testbench of
``designs/ici_eco_id.json`` runs from the copy in ``build/eco_id/src/``. It
expects 0x49434902 wherever it reads ID, which the workload, modes, 8K,
control and reset runs do after reset, and its ``+test=threshold`` run reads
and writes THRESHOLD at 0x01C.

Sign-off
~~~~~~~~

``signoff/ici_eco_id.toml`` includes the same locked limits as the other two
configurations, takes its RTL and testbench from ``designs/ici_eco_id.json``
and judges ``build/eco_id/final.def`` and ``build/eco_id/final.gds``. Its
frozen check starts from ``build/eco/final.def`` and keeps the base layers,
placement, clock tree, pins, pin order, outline and ports, with TopMetal1
and TopVia1 as frozen layers. Its goals are these.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
   * - ``cells_added``, ``cells_removed``, ``cells_resized``
     - 0 each
   * - ``nets_rerouted``
     - recorded

Against the base the count is 170 cells added of the 300 allowed in release
5.0 (169 in release 1.0). ``signoff/ici_eco.toml`` is unchanged and still judges the
release 1.0 ECO revision against the base, and ``make signoff`` runs it
beside ``signoff/ici_eco_id.toml``.

Weak carriers erased, release 4.1
---------------------------------

The demodulator of the speed grade's chip wants weak carriers erased at the
demapper. A carrier whose CSI goes out as zero gives soft bits of no weight,
so a carrier that the channel has faded is neither trusted nor used to
cancel its neighbours. The speed grade's base layers are fixed, so the
change is made in metal on the speed grade's routed database with the
spare cells of its units, as a seventh revision (``ici_fast_eco``, ID
0x49434906).

Rule
~~~~

THRESHOLD gains bit [8], ERASE.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x01C
     - THRESHOLD
     - RW
     - 0
     - [7:0] CSI threshold, unsigned; [8] ERASE; [31:9] ignored on a write,
       read 0

ERASE is written with THRESHOLD[7:0] by the same access and under the same
rules. A write is accepted only while STATUS.stopped is 1 and CONTROL.enable
is 0, a write with partial strobes is refused, ``rst_n`` clears both fields
and ``presetn`` alone keeps them.

While ERASE is set, every word sent to the demapper whose CSI
(``dm_data[15:8]``) is below THRESHOLD[7:0] goes out with ``dm_data[15:8]``
zero. Its Z, class and decision (``dm_data[41:16]`` and ``dm_data[7:0]``)
are unchanged, and so are the order and timing of ``dm_valid`` and
``dm_data``. The rule holds in 2K, 4K and 8K. In 2K and 4K, THRESHOLD[7:0]
also keeps the same carriers out of the cancellation, as in every revision
since release 1.0. In 8K the canceller passes words through, and only the
CSI is erased.

With ERASE clear, the ports behave exactly as in release 4.0. A THRESHOLD of
0 erases nothing, because no CSI is below 0. Software that sets ERASE
therefore writes THRESHOLD with bit 8 and the threshold together, for
example 0x118 to erase every carrier with a CSI below 24.

The compare is made as a word leaves the last register of the output
pipeline for the output FIFO. Because STATUS.stopped rises only after the
last word has been taken by the demapper, a THRESHOLD write that is
accepted never meets a word in the output pipeline or the FIFO, and every
word of the next start is judged against the new value.

Patches
~~~~~~~

The RTL change is ``eco/erase.patch`` and the model and testbench change
``eco/erase_tests.patch``. ``make fast-eco-rtl`` copies the speed grade's
patched source (``build/fast/src/``) and its reference without the power
changes, applies the RTL patch to both and the model and testbench patch to
the source, and regenerates the cases. The RTL patch changes three places.

.. list-table::
   :header-rows: 1

   * - module
     - change
   * - ``ici_control``
     - ``erase_q`` on ``clk``, reset by ``reset_n``, loaded with bit 8 of
       the request data on an accepted THRESHOLD write; bit 8 of the read
   * - ``ici_output``
     - ``erased = erase & (CSI < threshold)`` from ``stage11_tag[15:8]``,
       and the FIFO's write data takes that CSI AND-ed with ``~erased``
   * - ``ici_registers``
     - ``IDENTIFIER`` 0x49434906

ERASE sits on ``clk`` itself and not on the control registers' clock gate,
because the layout holds it in a spare flop of the sequencer, whose clock
leaf runs freely. Both give the same register behaviour, since the flop only
loads on an accepted write. The compare and the zeroing sit between
``stage11_tag`` and the FIFO's storage and output word, so no register is
added on the data path and the latency does not change.

Spare cells
~~~~~~~~~~~

``eco/erase_layout.tcl`` builds the change from the spare cells that the
low-power derivative placed in every unit. Each group has 4 ``nand2``,
4 ``nor2``, 4 inverters, 2 ``mux2``, 2 ``a21oi``, 2 ``o21ai``, 2 ``and2``,
2 ``xor2`` and 2 scan flops, all of size 1, with their tie cells. On the
layout of release 5.0 the stage takes 34 gates and one flop from seven
groups, and 229 spare cells stay free.

.. list-table::
   :header-rows: 1

   * - function
     - cells
     - groups (release 5.0)
   * - ERASE register and its hold
     - scan flop, ``mux2`` (select: the write enable of ``threshold_q``)
     - ``u_sequencer``, ``u_registers``
   * - ERASE read in bit 8 of the answer
     - ``nand2`` (ERASE, THRESHOLD select), ``and2`` into the read cone
       of ``u_control.data_q[8]``
     - ``u_registers``
   * - ID 0x49434906
     - ``nand2`` on bit 1; bit 0's ID term tied low
     - ``u_registers``
   * - CSI < THRESHOLD, from the LSB
     - bit 0: ``and2`` of THRESHOLD[0] and the inverted CSI bit; bits 1 to
       7: ``xor2`` and ``mux2`` each
     - ``u_output``, ``u_transform_0``, ``u_transform_1``,
       ``u_transform_2``, two bits a group
   * - kill, ``nand(ERASE, below)``
     - 2 ``nand2``, four zeroing gates each
     - ``u_mbist``
   * - zeroing of the eight CSI bits
     - 2 ``and2``, 2 ``mux2`` with a low input, 2 ``nand2`` and 2
       ``a21oi`` with an inverter each
     - ``u_mbist``

The groups are chosen by the stage from the layout, because every layout
of the speed grade puts the CSI loads elsewhere (x = 2,760 to 3,070 um on
one trial layout, 3,355 to 3,683 um on release 5.0's). The group nearest to
the centre of the loads zeroes all eight bits behind two kill gates, the
bits farthest from it on its ``and2`` and ``mux2`` cells. The compare takes
four other groups, not the register file's, in the order that gives the
shortest worst path: from the farther of a group's threshold flops and CSI
cut points, through the later groups, to the zeroing group. The stage
tries all 3,024 orders and prints the one it takes. Bit 0 needs no select,
since below is THRESHOLD[0] AND NOT CSI[0] there, so it is one gate after
the threshold flop.

The ERASE flop is ``spare_u_sequencer_flop_0``, within 30 um of the
threshold flops and on the free-running leaf ``clknet_leaf_38_clk``. Its D
takes the hold ``mux2``, and its reset the control registers' ``rst_n`` net
nearest to it that has room for one more load. Its scan input and enable
are not touched, so it stays where it was in its chain. The register file's
spare flops are on ``pclk`` and the unit groups' behind unit gates that
close while stopped, so neither could hold ERASE.

The ID is changed in the two read data flops' cones. Bit 0's cone ends in
an ``o21ai`` whose B1 comes from an ``a21oi`` that takes the ID read term on
its own B1. That input is tied low by the register file group's tie cell,
so bit 0 reads 0. Bit 1's cone ends in an AOI and an inverter, and a spare
``nand2`` of the AOI's output and the inverted ID read takes the
inverter's place at the flop's D, so bit 1 reads 1 on an ID read and is
unchanged otherwise. The read of ERASE goes into the ``a21oi`` of
``u_control.data_q[8]``'s cone, whose other inputs already hold the write
flag and the read terms of the other registers. The THRESHOLD select is
taken from bit 7's read cone, where it meets ``threshold_q[7]``. Write
enables are traced through any buffer that repair put on them.

Each CSI bit is cut where its functional loads begin, and its zeroing gate
drives those loads, while the scan input of the next flop in the chain
stays on the flop. A CSI net that runs through one buffer from the west is
followed to that buffer's output (bits 6 and 7 in release 5.0).

Layout
~~~~~~

The metal-only stage works as the release 1.1 one does. It reads
``build/fast/final.odb``, writes only into ``build/fast_eco/``, connects the
spare cells, removes the wires of every net that gained or lost a pin and
routes them incrementally. It repairs an antenna with metal bridges only,
and stops on a router violation, an antenna that remains, a net over eight
loads or any instance that differs from the start in name, master, place,
orientation or status. The spare cells lose their dont_touch as they are
taken. ``build/fast_eco/reports/erase_changes.txt`` records every pin
connected, every spare cell with its group and use, and every net routed
again with its length.

``make fast-eco-spare-table`` gives the spare cells by group,
``make fast-eco-paths`` the worst setup and hold of each part of the change
and of ``eq_data[2]`` at both corners, and ``make fast-eco-touched`` the
load, slew and slack of every net routed again. The figures of the run are
in ``runs/12_control_fixes.rst``.

Proof and tests
~~~~~~~~~~~~~~~

``make fast-eco-proof`` proves ``build/fast_eco/final.v`` twice. The first
proof is against the patched RTL, as for the speed grade, with the
registers free from the resets (see Proof above). The second is register by
register, against the synthesized netlist of the patched RTL
(``build/fast_eco/synth.v``), with every register paired by name and its
clock, reset and next state compared. For both, ``eco/rename_spares.py``
gives the ERASE flop the name of its register in a copy of the netlist, so
the flop is matched with its register and reset value. For the paired
proof, the 21 unused spare flops are held at 0 in that copy, because their
outputs reach only the scan inputs of the next flops in their chains and
have no partner. ``make fast-eco-proof-fault`` runs the paired proof on a
copy whose ERASE flop has lost its reset, which must come out not
equivalent. ``make fast-eco-gate-proof`` proves the synthesized netlist
against the patched RTL without the power changes.

The testbench of ``designs/ici_fast_eco.json`` is the locked one with
``eco/erase_tests.patch`` applied to its copy. It expects 0x49434906 and
bit 8 of THRESHOLD on a read back, accepts a case whose THRESHOLD carries
ERASE, and its ``+test=threshold`` run also runs the ``erase_2k``,
``erase_4k`` and ``erase_8k`` cases and checks ERASE through ``presetn`` and
``rst_n``. The ECO's own test, ``tests/eco/erase_test.svh``, is included
into that bench and run as ``+test=erase``, so the sign-off's mutant check
draws on it. It was written from this section and ``interface.rst``.

.. list-table::
   :header-rows: 1

   * - case
     - mode
     - constellation
     - THRESHOLD
     - words erased
   * - ``erase_2k``
     - 2K
     - 64-QAM
     - 0x118
     - 2,087 of 6,820
   * - ``erase_4k``
     - 4K
     - 16-QAM
     - 0x112
     - 3,746 of 10,227
   * - ``erase_8k``
     - 8K
     - QPSK
     - 0x128
     - 3,411 of 13,634

The case generator refuses an ERASE case that erases no word.

Sign-off
~~~~~~~~

``signoff/ici_fast_eco.toml`` includes the speed grade's locked limits, so
``clk`` runs at 9.114 ns and power, iteration and die limits are those of
the speed grade. Its frozen check starts from ``build/fast/final.def`` and
keeps the base layers, placement, clock tree, pins, pin order, outline and
ports, with TopMetal1 and TopVia1 as frozen layers, and its goals are zero
cells added, removed and resized, with the count of rerouted nets recorded.

Run 11 gave SIGNOFF PASS on this configuration from a clean checkout of
release 4.1, and the release run passed too (``runs/11_fast_eco.rst``). Run
12 gave SIGNOFF PASS on release 5.0's metal revision, with no cell added,
removed or resized and 101 nets rerouted (``runs/12_control_fixes.rst``).
