Ottrelite-ICI specification
===========================

Ottrelite-ICI removes inter-carrier interference (ICI) from 2K and 4K DVB-H
symbols and passes 8K symbols through. For each symbol n it estimates the
time derivative of the channel from the estimates of symbols n+1 and n-1,
multiplies it by the hard decisions of symbol n, turns that product into an
ICI estimate with an IFFT, a centred ramp and an FFT, subtracts the estimate
from the received values and decides again. The block is one flat level in
IHP SG13G2 with twelve SRAMs, clocked at 91.43 MHz (10.937 ns), ten times the
64/7 MHz sample rate.

The ports, registers and reset behaviour seen from outside are in
``interface.rst``. This document gives the arithmetic, the schedule, the units
and the physical plan. The bit-true reference model in ``model/`` implements
every rule of the Arithmetic section, and the testbench compares the RTL with
it word for word.

Data words
----------

Fields are listed MSB first. All values are two's complement unless marked
unsigned.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - fields
   * - equalizer (``eq_data``)
     - 62
     - Y re [61:50], Y im [49:38], H re [37:27], H im [26:16], CSI [15:8]
       (unsigned), class [7:6], decision I [5:3], decision Q [2:0]
   * - buffer
     - 64
     - spare [63:62] (written 0), then the equalizer word, with Y and the
       decision replaced at write-back by Y' and the new decision
   * - work RAM
     - 32
     - sample re [31:16], sample im [15:0]
   * - twiddle
     - 32
     - cos [31:16], sin [15:0]
   * - demapper (``dm_data``)
     - 42
     - Z re [41:29], Z im [28:16], CSI [15:8], class [7:6], decision [5:0]

Scaling. H is held with 256 as unity (``H = 256`` is a gain of one), and Y
uses the same scale, so that ``Y = H X`` for a constellation point X of unit
average power. Z is X with 1024 as unity.

The carrier class is 0 for a data carrier, 1 for a continual pilot, 2 for a
scattered pilot and 3 for a TPS carrier. For a data carrier the decision is a
level index per axis, taken modulo the number of levels M per axis (M = 2, 4
and 8 for QPSK, 16-QAM and 64-QAM), so QPSK uses bit 0 and 16-QAM bits 1 to
0. Index i stands for the level ``2i - (M - 1)``. For a pilot or a TPS carrier
the point is real, positive when bit 0 of decision I is 1 and negative
otherwise, and decision Q is unused.

Symbols are framed by count. The stream carries the active carriers only, in
carrier order: K = 1,705, 3,409 and 6,817 carriers for 2K, 4K and 8K. The
transform length N is 2,048 or 4,096, with L = 11 or 12 radix-2 stages.

Arithmetic
----------

Shifts are arithmetic, and ``x >> s`` rounds towards minus infinity.
``round(x, s)`` is ``(x + 2^(s-1)) >> s``. ``sat_b(x)`` clamps x to the range
of a b-bit signed number.

Constellation points
~~~~~~~~~~~~~~~~~~~~

The derivative unit multiplies by the point X, held per axis with 64 as
unity. These values are ``floor(|level| k 64 + 0.5)`` with the DVB-T
normalization k, and the pilot values are 4/3 and 1.

.. list-table::
   :header-rows: 1

   * - constellation
     - axis values by level magnitude 1, 3, 5, 7
   * - QPSK (k = 1/sqrt 2)
     - 45
   * - 16-QAM (k = 1/sqrt 10)
     - 20, 61
   * - 64-QAM (k = 1/sqrt 42)
     - 10, 30, 49, 69
   * - continual or scattered pilot
     - 85 (real axis only)
   * - TPS carrier
     - 64 (real axis only)

Derivative pass
~~~~~~~~~~~~~~~

For every bin b from 0 to N-1 the derivative unit writes one work RAM sample.
Bin b holds carrier c = b for b < K and zero above. Because a circular
shift of the carriers commutes with the multiplication in time, this mapping
gives the same ICI as the centred one and needs no address arithmetic.

::

   D2 = H(n+1) - H(n-1)                          12 bits per axis
   S  = D2 * X       (complex, X from the table)  20 bits per axis
   w  = S >> 4 rounded:  round(S, 4)              16 bits, never saturates

Each axis of S is at most 2 x 2,047 x 85 = 347,990 in magnitude, so w stays
within 21,750.

Transform
~~~~~~~~~

The work RAM holds the N samples in place. Stage s runs from 0 to L-1.
A sample pair is (a, a + h), where a has bit log2(h) clear.

The IFFT is decimation in frequency with span ``h = 2^(L-1-s)``:

::

   p = x[a] + x[a+h]          q = x[a] - x[a+h]         17 bits
   stages s < L-1:   out[a] = p               out[a+h] = cmul(q, W+)
   stage  s = L-1:   out[a] = rmul(p, rho(t)) out[a+h] = q
                     (t = bit reversal of a over L bits; t < N/2)

The FFT is decimation in time with span ``h = 2^s``:

::

   stage  s = 0:     y = rmul(x[a+h], rho(t))  (t = bit reversal of a+h; t >= N/2)
   stages s > 0:     y = cmul(x[a+h], W-)
   out[a] = x[a] + y          out[a+h] = x[a] - y

In both transforms every output of an odd stage is then halved,
``v = round(v, 1)``, and every output is saturated, ``sat_16(v)``. The
halvings come to 2^-12 over a 4K pair of transforms and 2^-10 over a 2K
pair. With the ramp below, the work RAM then holds 16 times the ICI in Y
units in 4K and 32 times in 2K, and the write-back shift of 16 - L removes
that factor.

Twiddle exponents are counted in units of 1/4096 of a turn, so both modes use
one table:

::

   IFFT  P = (a mod h) * 2^s * 4096/N        W+ = exp(+j 2 pi P / 4096)
   FFT   P = (a mod h) * N/(2h) * 4096/N     W- = exp(-j 2 pi P / 4096)

The products round to 16 fractional bits less one:

::

   cmul(q, (c, s)) = ( round(q.re c - q.im s, 15), round(q.re s + q.im c, 15) )
   rmul(p, rho)    = ( round(p.re rho, 15),        round(p.im rho, 15) )

Twiddle folding
~~~~~~~~~~~~~~~

Each table holds 512 words. Word m-1 (m from 1 to 512) is
``(min(floor(32768 cos(2 pi m/4096) + 0.5), 32767), floor(32768 sin(2 pi m/4096) + 0.5))``.
The first word therefore holds a cosine of 32,767, because 1.0 does not fit a
signed 16-bit field, and the last one is the 45 degree point. The table is
loaded by software, and ``model/`` writes the standard contents as a test
case. Each half of a table word must lie in -32,767 to 32,767, because the
folding below negates in 16 bits, so a word of -32,768 on a negated axis
would stay -32,768.

P is split into the octant o = P[11:9] and the remainder r = P[8:0]. When o
is even and r is 0 the angle is a multiple of 90 degrees, and the rotation is
exact (1, j, -1 or -j), with no rounding. Otherwise the index is m = r for an
even octant and m = 512 - r for an odd one, and the table word (C, S) at
m-1 gives W+:

.. list-table::
   :header-rows: 1

   * - octant o
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cos
     - C
     - S
     - -S
     - -C
     - -C
     - -S
     - S
     - C
   * - sin
     - S
     - C
     - C
     - S
     - -S
     - -C
     - -C
     - -S

W- is the conjugate of W+. The exact rotations also pass through the
multiplier's bypass, so a sample that meets a multiple of 90 degrees keeps
all 17 or 18 bits until the final saturation.

Centred ramp
~~~~~~~~~~~~

The ramp is folded into the last IFFT stage and the first FFT stage, whose
twiddles are one. With u = (t - N/2) 4096/N, which runs from -2,048 to 2,047
in 4K and in even steps to 2,046 in 2K,

::

   rho(t) = round(u * G, 10)        G = 15888, 15420, 14564, 13107
                                    for guard 1/32, 1/16, 1/8, 1/4

G is ``floor(2^26/(4096 (1 + guard)) + 0.5)``, so rho/2^15 equals
``2 (t - N/2)/(N + G_samples)``, where G_samples is the guard length in
samples. A channel that drifts by d per sample differs by
``2 (N + G_samples) d`` between symbols n-1 and n+1, so the guard must enter
the ramp, and the guard field of CONTROL selects G. The largest magnitude is
31,776.

Write-back
~~~~~~~~~~

For each active carrier c of symbol n, in carrier order:

::

   ICI  = round(work[c], 16 - L)                     per axis
   Y'   = sat_12(Y - ICI)
   P    = Y' * conj(H)         (P.re = Y're H.re + Y'im H.im,  P.im = Y'im H.re - Y're H.im)
   E    = H.re^2 + H.im^2      unsigned, at most 2^21

For a data carrier the new index per axis counts the thresholds that are
met:

::

   i = number of m in -(M/2-1) .. M/2-1 with 4096 P >= 2 m kq E
   kq = 2896, 1295, 632 for QPSK, 16-QAM and 64-QAM      (floor(4096 k + 0.5))

with P.re for decision I and P.im for decision Q. The unused high index bits
are written 0. Pilot and TPS carriers keep their decision. Y' and the
decision replace Y and the decision in the buffer word, and the rest of the
word is unchanged.

Output
~~~~~~

The output stage computes Z = P/E with a normalized reciprocal. For a
cancelled symbol P is formed from Y', for any other symbol from Y.

::

   E = 0:     Z = 0
   otherwise: s = floor(log2 E)                        0 .. 21
              m = (E << (21 - s)) >> 10                12 bits, 2048 .. 4095
              r = floor((2^23 - 1) / m)                12 bits, 2048 .. 4095
              Z = sat_13(round(P * r, s + 2))          per axis

The demapper word carries Z, CSI, class and the decision.

Symbols and schedule
--------------------

The three symbol buffers rotate in a fixed order. Symbol s is written into
buffer ``s mod 3`` counted from the last reset, so the buffer that is written
next always holds the oldest symbol. A symbol is cancelled only when both
neighbours are in the buffers, and symbols always leave in arrival order.

- The first symbol after a start has no predecessor, whatever mode the
  canceller ran in before. It is sent as it came, as soon as it has arrived,
  and is kept as symbol n-1 for its successor. Only the first carrier of a
  buffered (2K or 4K) symbol clears the first-symbol flag, so an 8K run
  leaves it set for the next start.
- A symbol with a predecessor is held until its successor has arrived. The
  iteration on it then starts, and it is sent after its write-back.
- A held symbol whose successor does not start within the idle limit, or
  that is the last one before a stop, is sent as it came. The next symbol
  then counts as a first symbol.
- A buffer is free again once its symbol has been sent and, if its successor
  is iterated, read by that iteration's derivative pass.

A slot starts in the cycle after the last carrier of symbol n+1 has been
written into its buffer, provided that the previous iteration has finished.
The iteration then runs its passes in order:

.. list-table::
   :header-rows: 1

   * - pass
     - 4K cycles
     - 2K cycles
     - memories
   * - derivative, 2 bins per cycle
     - 2,048
     - 1,024
     - all six buffer macros read, work RAM port B written
   * - IFFT, 1,024 cycles a stage (512 in 2K)
     - 12,288
     - 5,632
     - work RAM and twiddle tables
   * - FFT
     - 12,288
     - 5,632
     - work RAM and twiddle tables
   * - write-back, 1 carrier per cycle
     - 3,409
     - 1,705
     - work buffer, work RAM port A
   * - drains and turnarounds
     - at most 1,200
     - at most 1,100
     -
   * - iteration
     - at most 31,233
     - at most 15,093
     -

The 4K iteration must fit 32,000 cycles of the 42,240-cycle symbol at guard
1/32, and the 2K iteration the 21,120-cycle symbol. The transform engine
drains its pipeline completely between stages, which costs about 12 cycles a
stage and removes every read-after-write hazard between stages.

During the derivative pass every buffer macro is read, so no carrier can be
written and no output word read. The equalizer input stops with its skid
buffer full and ``eq_ready`` low, and the output stage pauses. Its FIFO keeps
``dm_valid`` up while it has words.

In 8K mode the equalizer input feeds the output stage directly, the buffers
and the transform engine stay idle, and symbols are counted only for start
and stop.

The canceller is *stopped* when its input is closed at a symbol boundary,
every accepted symbol has been sent and the output FIFO is empty. This one
state is the STATUS bit and the condition for a mode change, a twiddle
access and a memory test.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - memories
     - rate
   * - equalizer input
     - ``ici_eq_in``
     -
     - 1 carrier per cycle
   * - buffer manager
     - ``ici_buffers``
     - 6 x RM_IHPSG13_1P_2048x64_c2_bm_bist
     - 2 carriers per cycle per buffer
   * - derivative unit
     - ``ici_derivative``
     -
     - 2 bins per cycle
   * - transform engine
     - ``ici_transform``
     - 4 x RM_IHPSG13_2P_1024x32_c2_bm_bist, 2 x RM_IHPSG13_1P_512x32_c2_bm_bist
     - 2 butterflies per cycle
   * - subtract-and-decide
     - ``ici_subtract``
     -
     - 1 carrier per cycle
   * - output stage
     - ``ici_output``
     -
     - 1 carrier per cycle
   * - sequencer
     - ``ici_sequencer``
     -
     -
   * - register file
     - ``ici_registers`` (pclk) and ``ici_control`` (clk)
     -
     -
   * - memory BIST
     - ``ici_mbist``
     -
     -

SRAMs are instantiated only in ``ici_sram_2048x64``, ``ici_sram_1024x32_2p``
and ``ici_sram_512x32``, clock gates only in ``ici_clock_gate`` and
synchronizers only in ``ici_sync`` and ``ici_reset_sync``. Each SRAM has
``A_DLY`` (and ``B_DLY``) tied to 1, and its BIST clock pins on the same net
as its functional clock pins.

Equalizer input
~~~~~~~~~~~~~~~

``eq_valid`` and ``eq_data`` go straight into port flops at the west edge,
and ``eq_ready`` is a flop that is computed from registered state only.
Nothing of ours sits between the equalizer's 7.1 ns and a flop, and the
equalizer sees ready straight from a flop. The data flops need not even the
enable mux that the requirements allow, because the word in them is used only
in the cycle after a transfer.

Because ``eq_valid`` is only seen a cycle later, the unit knows of a
transfer in cycle t only in cycle t+1, when the word is in the port flops
and is pushed into the skid buffer. Ready for cycle t+1 is therefore decided
as if a word came in every cycle in which ready is high. The skid buffer
must hold the word in the port flops, one that may be accepted in cycle t and
one that may be accepted in cycle t+1, so it has three entries. Ready for the
next cycle is high when the buffer holds, after the current cycle's push and
pop, at most two words with ready low in the current cycle, or at most one
word with ready high. At
one word taken a cycle this keeps the input at full rate, with one word in
the buffer.

The unit counts the known transfers. In a cycle with ready high in which
the next carrier is the last of its symbol, the unit cannot know whether the
carrier comes, so ready for the next cycle follows ``allow_after``, the
sequencer's answer to whether the next symbol may start. When the next symbol
may not start, ready is low for one cycle. If the last carrier came, the
port stays closed at the boundary until ``allow_now`` rises. If it did not
come, ready rises again in the following cycle, and so on until it comes.
At a boundary ready follows ``allow_now``, and within a symbol the port is
open. When ``enable`` falls in a boundary cycle in which ready is high and the
first carrier of a symbol comes, that symbol is taken whole, but ready is low
for one cycle at its second carrier, because the unit learns of the first
carrier only then. The skid buffer never holds a carrier of a symbol that will not
be taken.

For example, at 4K with the next buffer occupied, room in the skid buffer
and carrier 3,408 still to come, ready is high only in every other cycle. It is high in cycle 10
with ``eq_valid`` low, low in cycle 11, high in cycle 12, when the carrier is
taken, and then low until the next buffer is free.

The latency from a transfer to the head of the skid buffer is two cycles,
one for the port flops and one for the skid buffer. The iteration figures do not
include the input latency, because ITERATION counts from the first cycle of
the derivative pass.

Buffer manager
~~~~~~~~~~~~~~

Each symbol buffer is two macros, even carriers in one and odd carriers in
the other, both at address c/2. Every macro input comes from a flop placed at
the macro's pins, and every macro output is registered in flops at its pins,
because the 2048x64 read takes 9.1 ns of the 10.94 ns period at the slow
corner. A read request issued in cycle t reaches the macro pins at the end of
cycle t+1 and returns data from the capture flops in cycle t+3, and from the
buffer manager's output registers in cycle t+4. The single port of each macro
serves, by priority, the memory test, the derivative pass, the write-back,
the arrival write and the output read. The sequencer never schedules two of
these on one macro in the same cycle. The priority only fixes what the
hardware does if it ever did.

Derivative unit
~~~~~~~~~~~~~~~

The unit runs over address a = 0 .. N/2 - 1, reads carriers 2a and 2a+1 of all
three buffers in the same cycle and writes bins 2a and 2a+1 through work RAM
port B. Carrier pairs at or beyond K are not read, and their bins are written
as zero. The constellation products are small multiplications by the point
values of the table above.

Transform engine
~~~~~~~~~~~~~~~~

The 4,096 samples are held in four banks of 1,024. The bank of address a is
``{parity of a's odd bits, parity of a's even bits}``, and the address inside
the bank is a[11:2]. In a stage whose pair bit is k, the engine takes two
pairs per cycle, (a, a + 2^k) and the same pair with bit j set, where
j = k xor 1 (j = 9 for k = 10 in 2K). Bits k and j have different parity
classes, so the four points fall in four banks, and each bank sees exactly one
read on port A and one write on port B per cycle.

Each lane has an adder before and after its complex multiplier, each with a
bypass, and a mux at the multiplier's input: the IFFT multiplies the
difference and the FFT the odd input, and the ramp stages multiply the sum
(last IFFT stage) or the odd input (first FFT stage) by rho. Each lane reads
its twiddle from its own table and folds it into the right octant. The path
from a work RAM read to its write is about nine cycles (capture flop,
pre-adder, two multiplier stages, post-adder and round, write flop). The
engine waits for its pipeline to drain after every stage.

Subtract-and-decide
~~~~~~~~~~~~~~~~~~~

The unit reads each active carrier and its ICI estimate, forms Y' and the
decision and writes the word back to the same address. The even and odd
macros alternate between read and write, so the pipeline from read request
to write request must be odd, and one carrier per cycle uses each
single-port macro fully. The slicer compares ``4096 P`` with multiples of
``2 kq E``, so no divider is needed.

Output stage
~~~~~~~~~~~~

The output stage reads a finished symbol from its buffer, or takes the
equalizer word in 8K, computes Z with the reciprocal above and sends it
through a small FIFO with registered outputs. It issues reads only while the
FIFO has room for every word in flight, so ``dm_ready`` can stay low for any
time without loss.

Sequencer and control
~~~~~~~~~~~~~~~~~~~~~

The sequencer keeps the state of the three buffers, opens and closes the
input at symbol boundaries, starts the passes, counts the idle time and
measures each iteration. ``ici_control`` holds the clk-domain registers and
answers the clk half of the register handshake. ``ici_registers`` is the APB
target in the pclk domain.

Clock gates
~~~~~~~~~~~

Each unit has its own ``sg13g2_slgcp_1`` gate, with the test enable on
``scan_en``. A gate's enable covers every activity that touches the unit,
with its pipeline drain:

.. list-table::
   :header-rows: 1

   * - gate
     - enabled for
   * - buffers
     - arrival, derivative pass, write-back, output reads, memory test
   * - derivative
     - derivative pass
   * - transform (work RAM and twiddle tables)
     - derivative pass, transforms, write-back, twiddle load, memory test
   * - subtract-and-decide
     - write-back
   * - output
     - any output word, 8K included, and while the FIFO holds words

In the base and the ECO revisions the equalizer input, the sequencer and the
clk-domain registers are on ungated leaves, so a register written through
the handshake always lands.

The low-power derivative (release 2.0) adds 16 gates below the unit level,
on registers that load in few cycles. Each is an ``ici_clock_gate`` in the
module that owns the registers, with the test enable on ``scan_en``, and
each enable is open in every cycle in which a register behind it loads, and
while the module's reset is asserted. The reset term is there because the
registers behind a closed gate would otherwise take their reset values only
at the first open edge. The equalizer's capture flops (``data_q``,
``valid_q``), ``ready_q``, the synchronizers and the reset synchronizers stay
on clocks that never stop, so requirement 4 and every crossing are as in
release 1.1. Register names are unchanged.

.. list-table::
   :header-rows: 1

   * - gate
     - registers
     - bits
     - open for
   * - ``u_eq_in.u_entry0_gate``, ``u_entry1_gate``, ``u_entry2_gate``
     - one skid entry and its last flag each
     - 63 each
     - a transfer into that entry (``transfer_q`` with ``write_pointer`` at
       its index)
   * - ``u_eq_in.u_transfer_gate``
     - ``write_pointer``, ``carrier``
     - 15
     - a transfer
   * - ``u_sequencer.u_state_gate``
     - buffer states, ``state``, buffer pointers, ``sending``
     - 36
     - a buffer freed, the first or last carrier at the port, the last
       carrier written, a release while the newest symbol is held, the start
       and end of each pass, the start of sending and the last output read
   * - ``u_sequencer.u_arrival_gate``
     - ``write_buffer``, ``write_carrier``
     - 14
     - an arrival write
   * - ``u_sequencer.u_idle_gate``
     - ``idle_count[19:4]``
     - 16
     - a port transfer (clear), or a carry out of ``idle_count[3:0]`` while
       counting
   * - ``u_sequencer.u_iteration_gate``
     - ``iteration_count[15:4]``
     - 12
     - the start of an iteration (clear), or a carry out of
       ``iteration_count[3:0]``
   * - ``u_sequencer.u_status_gate``
     - ``iteration_length``, ``sent_count``, ``cancelled_count``
     - 48
     - the end of an iteration, the last output read, the last 8K carrier
   * - ``u_sequencer.u_drain_gate``
     - the five drain counters
     - 15
     - a change of any drain count
   * - ``u_control.u_register_gate``
     - CONTROL fields, IDLE_LIMIT, THRESHOLD, twiddle write registers, the
       response payload (``data_q``, ``error_q``)
     - 119
     - a handshake access, or the start of a memory test
   * - ``u_mbist.u_state_gate``
     - ``running_q``, ``refused_q``, ``done_q``, ``fail_q``, ``result_q``
     - 16
     - a rising edge of ``bist_start``, or a test running
   * - ``u_mbist.u_buffer_march.u_march_gate``, ``u_work_march``,
       ``u_twiddle_march``
     - the state and BIST pin registers of each March generator
     - 26, 29, 24
     - start or abort, a test in progress, or pin registers not yet at rest
   * - ``u_registers.u_access_gate`` (``pclk``)
     - ``read_data_q``, ``write_q``, ``address_q``, ``data_q``
     - 75
     - ``apb_psel``, a waiting access or an open request

Two checks show that no enable is too narrow. Every gate has an assertion in
the RTL that fires when the gate is closed while a register behind it would
take a new value. And the derivative's synthesized netlist is proved equal,
from reset, to the RTL of release 1.1 with the derivative's ID (``make
lp-gate-proof``). On the 4K workload the gates are open in 0.1% (status,
memory test) to 13% (idle count) of the cycles.

Clocks, resets and test
-----------------------

``clk`` clocks everything but the APB target and the pclk halves of the
handshakes. The SRAM clock pins, ``A_CLK``, ``B_CLK`` and the BIST clock
pins alike, are taken from an earlier point of the tree than the register
leaves, 1.3 ns ahead at the slow corner. This helps the 9.1 ns read and
covers the SRAM input hold of up to 1.07 ns at the slow corner and 0.41 ns at
the fast corner. Where the advance falls short, hold is fixed with delay
cells at the launching flops, outside the pin band.

Each macro has its own branch: a driver beside its clock gate, repeaters
at most 800 um apart along the street and a buffer at its clock pins, so no
branch's delay depends on another's wires. Once the branches are built, the
tree is balanced on measured arrivals. The latest macro sets the target,
each register group is delayed to lie one advance behind it, and earlier
macros get a delay cell behind their driver. The clock tree stage fails when
a macro lies more than 0.15 ns from the target. We take 1.3 ns and not the
plan's 1.0 ns because with 5% OCV a slow-corner advance of 1.0 ns leaves only
0.3 to 0.4 ns at the fast corner, which is below the 0.4 ns that the SRAM
input hold needs there. At 1.0 ns, 339 SRAM inputs needed hold cells, and at
1.3 ns two do, for 24 ps of setup slack.

Each reset asserts asynchronously in its own domain and is released through a
two-flop synchronizer. ``rst_n`` is also taken into the pclk domain, with
asynchronous assertion, and ``presetn`` into the clk domain through a
two-flop synchronizer on both edges, so that a register write from the
handshake either completes whole or is dropped. The pclk half is reset by
``presetn``, and during ``rst_n`` alone it answers clk-domain accesses with
PSLVERR. The clk half is reset by ``rst_n`` and is cleared while it sees
``presetn`` low. The payload flops of the
handshake have no reset and change only while the request is low.

Full scan uses eight chains, seven on ``clk`` and one on ``pclk``, so no chain
crosses a domain. The chains are stitched by placement after global
placement, and none ends on a synchronizer's first stage. In scan mode
(``scan_mode`` = 1) the synchronized resets are taken from their ports, so the
tester controls them.

The memory BIST runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down
r1 w0; up r0) with solid data on all twelve macros through their BIST pins at
full speed. An edge of ``bist_start`` starts a test only while the canceller
is stopped with enable clear and no CONTROL write sets enable in that cycle,
so a start and an edge in the same cycle give the start and refuse the edge. The six 2048x64 macros run together, the two-port macros run the
test on port A and then on port B, and the twiddle tables run once. A test
takes 20,480 cycles plus a few cycles of pipeline. Read data is compared in
the capture flops at each macro's pins, one cycle after the read, so only
twelve fail bits cross the die and the 9.1 ns read is timed by the ``A_CLK``
arcs. The BIST controller drives the compare enable and the expected bit two
cycles after it drives the read on the macro's BIST pins.

Floorplan
---------

Every SRAM has its pins on one long edge and blocks Metal1 to Metal4, so the
macros stand in two rows along the north and south core edges with their pin
edges facing a central street that runs west to east. Every bus stays in the
street, and no signal crosses a macro.

.. list-table::
   :header-rows: 1

   * - place
     - west to east
   * - north row, pins down
     - buffer 0 even, buffer 1 even, buffer 2 even, work 0, work 1
   * - south row, flipped, pins up
     - buffer 0 odd, buffer 1 odd, buffer 2 odd, a channel of about 120 um,
       work 2, work 3
   * - east edge, turned, pins west
     - twiddle 0 above and twiddle 1 below the demapper pins

The outline was fixed at RTL freeze from the frozen netlist. Its cells took
751,436 um2 and the twelve macros 4,165,911 um2, so 52% utilization needed a
core of 9.46 mm2, which at 2:1 is 4,351.7 x 2,173.5 um, in a die of
4,371.8 x 2,196.2 um. The chip holds that footprint, so later netlists keep
it. With the equalizer port flops the cells take 765,279 um2, and the
utilization at the floorplan is 52.1%. The north row is 3,724 um
long (three 784.5 um buffers and two 685.5 um work macros), which leaves
about 430 um at the east end of the north row for the twiddle table's
191 um and the demapper's output logic. The street is 920 um high between
the buffer rows (2,173.5 - 2 x 626.7) and 1,403 um between the work rows
(2,173.5 - 2 x 385.4). The south pins enter through the channel between
buffer 2 odd and work 2, and the sequencer, the register file and the BIST
controller stand at its mouth. Equalizer pins are on the west edge (Metal3
and Metal5), demapper pins on the east edge, and APB, clocks, resets, BIST
and scan on the south edge (Metal2 and Metal4). Soft blockages keep logic out
of the gaps between macros and out of the channel mouth.

The flops of the port interfaces are held in a 40 um band at the west and
east ends of the street, and the flops at each macro's pins in a 40 um band
along its pin edge, so that the 9.1 ns SRAM reads and the port budgets have
short wires.

Compact derivative floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact derivative (release 3.0, ``ici_compact``) has the release 2.0
derivative's netlist in a cost-down chip's slot of at most 7.0 mm2, with the
same pin sides and pin layers. The macros fix the width, so the buffer street
is what shrinks. The outline is the smallest of five tried at global route
that routed with no overflow (``runs/09_compact.rst``); its figures come from
``compact/settings.tcl`` and the build's reports.

.. list-table::
   :header-rows: 1

   * - item
     - compact derivative
   * - die
     - 3,930.24 x 1,719.90 um, 6.760 mm2, ratio 2.29
   * - core
     - 3,910.08 x 1,697.22 um (449 rows), ratio 2.30
   * - north row, pins down
     - buffer 0 even to work 1, 3,804.1 um from the west core edge with four
       20 um gaps
   * - south row, flipped, pins up
     - buffer 0 odd to work 3, 3,903.9 um with two 20 um gaps, the 120 um
       channel and one more gap; 6.2 um to spare at the east edge
   * - buffer street
     - 443.8 um (1,697.22 - 2 x 626.7), against 920 um in the base
   * - work street
     - 926.5 um (1,697.22 - 2 x 385.4)
   * - twiddle tables
     - unturned at the east end of the work street: twiddle 0 under work 1
       with its pins down, twiddle 1 over work 3 with its pins up, each
       130.0 um clear of the work macro's pin edge behind it, so that the
       work macro's 380 signal pins escape west with its pin band and clock
       buffers
   * - east edge between the tables
     - 283.8 um
   * - macro pin bands
     - 40 um deep, 10 um from each pin edge, the twiddle tables' included
   * - west port band
     - 40 um deep, 343.8 um long, between the buffer macros' pin bands
   * - east port band
     - 40 um deep, 183.8 um long, stopping at each table's pin band
   * - pins
     - west 648.0 to 1,071.9 um (equalizer, 64 pins), east 768.1 to 951.9
       um (demapper, 44 pins), south 2,413.5 to 2,513.4 um in the channel
       (113 pins)
   * - utilization
     - 74.3% at the floorplan (764,321 um2 of synthesized cells and
       4,165,911 um2 of macros in 6,636,339 um2 of core), 76.6% after
       detailed placement, 77.3% routed
   * - placement density
     - 0.50, against 0.60 in the base

Requirement 3's 2:1 outline at 52% needs over 9.4 mm2 of core, so this level's
floorplan check holds its own ratio (2.30 for the core, 2.0 to 2.5 for the
die), its own utilization (74.3%) and the 7.0 mm2 bound, and prints the slot
as its reason. Eight rows fewer (414 um of street), the demapper's port flops
no longer fit between the tables' pin bands; the trials record that.

The pins are placed anew. Each interface is one group in bit order: the
equalizer's ``eq_valid``, ``eq_ready``, ``eq_data[0]`` to ``[61]``; the
demapper's ``dm_valid``, ``dm_ready``, ``dm_data[0]`` to ``[41]``; in the
channel the scan ports, BIST, ``clk`` with ``rst_n``, ``pclk`` with
``presetn``, and APB. The pin order is a hand-off view (``ici_pins.txt``).

Faster speed grade
~~~~~~~~~~~~~~~~~~

The faster speed grade (release 4.0, ``ici_fast``) clocks ``clk`` at
9.114 ns, 109.71 MHz, twelve times the 64/7 MHz sample rate. It has the
compact derivative's function with ID 0x49434905 and one RTL change, and it
drops in for the compact derivative: outline, macro places and orientations,
pins, pin order and TopMetal1 supply pins are taken from that revision's
final DEF. The layout is built again from synthesis at the new period with
the compact derivative's settings and a few of its own (``fast/``).

The port budgets stay in nanoseconds, because the neighbours' memories and
logic set them. What the faster clock leaves inside the block is this:

.. list-table::
   :header-rows: 1

   * - path
     - 10.937 ns
     - 9.114 ns
   * - equalizer inputs and ``eq_ready``, 7.1 ns outside
     - 3.51 ns
     - 1.68 ns
   * - ``dm_ready`` in, 4.4 ns outside
     - 6.21 ns
     - 4.38 ns
   * - ``dm_valid`` and ``dm_data`` out, 4.9 ns outside
     - 5.71 ns
     - 3.88 ns
   * - BIST ports, 5.5 ns outside
     - 5.11 ns
     - 3.28 ns

Each figure is the period less the outside delay and the 0.33 ns setup
uncertainty, counted from the mean register arrival.

The buffer macros read in 9.52 ns at the slow corner with 5% OCV, so their
capture registers need the SRAM clock advance. The speed grade takes it from
1.3 to 1.75 ns. The register trunk is delayed behind the point where the
SRAM branches leave the root, so the registers arrive later and the ports,
which are timed against the mean register arrival, keep their budgets. The
paths into the macros pay for the larger advance, and they had 3.46 ns and
more at 10.937 ns. On the routed speed grade the macros lead the mean
register arrival by 1.72 to 1.86 ns at the slow corner and by 0.75 to 0.80 ns
at the fast one (0.51 to 0.57 ns in the compact derivative), well inside the
fast corner's read time, so the capture registers keep their hold. The
registers' clock insertion grows with the trunk: the mean arrival of the
``clk`` registers is 3.23 ns at the slow corner and 1.43 ns at the fast one,
0.56 and 0.25 ns later than in the compact derivative, and the integration
notes give the figures that the chip's tree must meet.

In the output FIFO, ``dm_ready`` only selects and enables the output word,
with the next word and its valid prepared from the storage and the write port
alone. Every written word goes into the slot at the write pointer, and the
pointer moves only for a word that is kept, so a word that bypasses the
storage leaves its slot free. No storage enable then depends on
``dm_ready``. At 10.937 ns the path from ``dm_ready`` ran through the
bypass and read selects into the output word, 0.24 ns short of 9.114 ns.
The demapper stream behaves exactly as before (``tests/unit/output_fifo``
compares the two FIFOs cycle by cycle), and no other stage changed, so the
latencies and the 4K iteration (30,266 cycles) are those of the compact
derivative.

Power grid
----------

The grid has Metal1 rails and TopMetal1 straps running north to south over
the whole core, which are also the block's supply pins. Metal5 straps run
west to east over each macro, where they meet its Metal4 supply pins. Most of
a macro's ``VDD!`` pins are Metal4 stubs only 38.8 um tall (47.0 um on the
two-port macros) at the pin edge, so every macro gets one VDD and one VSS
Metal5 strap inside that band, placed by the stubs' geometry and not by the
drop. ``VDDARRAY!`` joins VDD. The twiddle tables are turned, so their stubs
run parallel to Metal5 and are fed by a TopMetal1 pair over their stub band.
In the compact derivative the tables are unturned and get a Metal5 pair in
their band like the other macros, and one more pair over their array side,
which is shorter than the 200 um strap pitch. Its TopMetal1 pairs start half
a pitch into the core.

The street has no Metal5 straps. Metal5 runs in the same direction as the
Metal1 rails, so a Metal5 strap over the street would cut the rails below it
off from their via stacks to TopMetal1. The street's cells are fed from
TopMetal1 through those via stacks. Nothing is drawn on TopMetal2, which
belongs to the chip.

Sizes
-----

The first synthesis sets the planned size. There is no sizing parameter, so
the count below is what the function needs.

.. list-table::
   :header-rows: 1

   * - unit
     - cells after synthesis (estimate from unit runs)
   * - transform engine (two lanes with a complex multiplier each)
     - about 17,500
   * - output stage (reciprocal, 17-word FIFO)
     - about 11,500
   * - subtract-and-decide
     - about 7,300
   * - derivative unit
     - about 4,400
   * - buffer manager and equalizer input
     - about 4,200 (6 macros aside)
   * - sequencer
     - about 730
   * - registers, handshake, memory BIST
     - not synthesized alone (about 300 flops)
   * - whole block, synthesized
     - 51,294 standard cells, of which 7,059 registers, and 12 macros

The unit figures come from synthesis of each unit alone and are only a
guide. The whole block's count is the planned size.

The layout adds cells that the function does not ask for. The table below
splits the placed cells of the base revision (``make reports``, which
writes ``scripts/cell_accounting.py``'s table) into the two kinds. Function
cells are the synthesized cells that stay, resized or not, and the scan
flops that replace the synthesized flops one for one. Everything else is
implementation, the spare gates for an ECO included.

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - kind
   * - synthesized cells kept (688 of them resized), scan flops included
     - 47,879
     - function
   * - spare gates and their tie cells
     - 300
     - implementation
   * - port buffers and scan-out gates
     - 219
     - implementation
   * - clock tree, SRAM branches and their balancing delays
     - 1,694
     - implementation
   * - hold cells
     - 318
     - implementation
   * - repair buffers (slew 4,349, capacitance 569, fanout 1,254) and
       setup repair (1,961)
     - 8,133
     - implementation
   * - tie cells, one for each load
     - 1,589
     - implementation
   * - antenna diodes
     - 2,407
     - implementation
   * - placed cells
     - 62,539
     -

Synthesis gave 3,239 buffers, 168 inverters and 8 tie cells that the layout
took out again, so 51,294 - 3,415 + 14,660 = 62,539.

The low-power derivative synthesizes to 51,220 cells, of which 7,065
registers, and places 62,842. Its spare stage (``lp/spares.tcl``) adds a
group in each unit's region and beside the register file, 11 groups in all
with three in the transform engine. Each group has 22 gates (nand2, nor2 and
inv four each, mux2, a21oi, o21ai, and2 and xor2 two each), half on a
low tie and half on a high tie, its own tie cells with at most six loads,
and two spare scan flops in the scan chains. The spare flops of a gated unit
are on the unit gate's clock, those of the other units on ``clk`` or
``pclk``. In all that is 242 gates, 110 tie cells and 22 flops.
