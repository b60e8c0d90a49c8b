Functional ECO: CSI threshold
=============================

The ECO revision adds an 8-bit CSI threshold in the clk domain. A carrier
whose CSI is below THRESHOLD adds no derivative term, so its work RAM bin is
written as zero, as the bins at or beyond K are. At write-back it keeps its
received value Y and its decision, so its buffer word is written back as it
was read. Every other carrier is cancelled as in the base revision, and a
THRESHOLD of 0 (the reset value) gives exactly the base revision's output.

The frozen RTL, testbench, model and flow scripts are not edited. The change
to them is ``eco/threshold.patch``, which ``make eco-rtl`` applies to a copy
in ``build/eco/src/`` before it regenerates the test cases from the patched
model. The layout change is ``eco/eco_layout.tcl``, which works on the routed
base database ``build/flow/final.odb``.

Register
--------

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
-----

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
------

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
       gates, 2 lane gates
   * - compare flops
     - 2

The eight THRESHOLD flops sit on the ungated control leaves that clock
IDLE_LIMIT and the twiddle registers (leaves 85, 94, 95, 103, 106, 117 and
120 in run 05, two of them on leaf 106), and the two compare flops on the
buffer manager's leaves of the work tags (244 and 245). Each new flop is stitched into its chain just ahead of a flop of the
same leaf, which is listed in ``build/eco/reports/eco_cells.txt``. The 150
spare gates are not needed and stay tied.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO
     - limit
   * - cells added
     - 169 (159 gates, 10 flops)
     - 300 added or moved (goal of ``signoff/ici_eco.toml``)
   * - cells moved, resized, removed
     - 0, 0, 0
     -
   * - nets rerouted
     - 468 by the sign-off command's count (364 whose wires were removed,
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
-----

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
-----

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
