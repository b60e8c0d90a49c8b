Ottrelite-ICI interface
=======================

The canceller sits between the equalizer and the demapper of the DVB-H
demodulator. It takes one carrier word per cycle from the equalizer on a
valid/ready stream, sends one word per carrier to the demapper on another,
and is configured over APB4. This document gives everything that can be seen
at the ports and registers, and the outcome wherever two requests can meet.
The data words and the arithmetic are in ``specification.rst``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - south
     - main clock, 91.43 MHz (109.71 MHz in the faster speed grade)
   * - ``pclk``
     - in
     - 1
     -
     - south
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - reset of the clk domain, active low
   * - ``presetn``
     - in
     - 1
     - async
     - south
     - reset of the pclk domain, active low
   * - ``eq_valid``
     - in
     - 1
     - clk
     - west
     - equalizer word valid
   * - ``eq_ready``
     - out
     - 1
     - clk
     - west
     - canceller accepts the word, straight from a flop
   * - ``eq_data``
     - in
     - 62
     - clk
     - west
     - equalizer word
   * - ``dm_valid``
     - out
     - 1
     - clk
     - east
     - demapper word valid, from a flop
   * - ``dm_ready``
     - in
     - 1
     - clk
     - east
     - demapper accepts the word
   * - ``dm_data``
     - out
     - 42
     - clk
     - east
     - demapper word, from flops
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - south
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - south
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - south
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - pclk
     - south
     - write strobes, all four must be set
   * - ``apb_pprot``
     - in
     - 3
     - pclk
     - south
     - ignored
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - south
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - pclk
     - south
     - transfer done, error
   * - ``bist_start``
     - in
     - 1
     - clk
     - south
     - a rising edge requests a memory test
   * - ``bist_done``, ``bist_fail``
     - out
     - 1 each
     - clk
     - south
     - test finished, test failed or refused
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - scan test mode, takes the resets straight from their ports
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - clk, pclk
     - south
     - scan chains 0 to 6 on ``clk``, chain 7 on ``pclk``

A stream transfer happens in every cycle in which valid and ready are both
high. The equalizer may raise ``eq_valid`` at any time and must hold the word
until it is taken. The canceller holds ``dm_valid`` and ``dm_data`` until the
demapper takes the word. Outside scan test, ``scan_en`` and ``scan_mode`` are
0 and ``scan_in`` is ignored.

Normal operation
----------------

After reset the canceller is stopped with ``eq_ready`` low. Software loads
the twiddle tables (words 0 to 511, in order), writes CONTROL with the mode,
constellation and guard, and then sets ``enable``. The equalizer must be
started at a symbol boundary, because the canceller counts carriers from the
first word it accepts. From then on every symbol of K words is taken, and K
words per symbol leave on the demapper stream in the same order.

In 2K and 4K the first symbol after a start is sent as it came, shortly
after it has arrived. Every later symbol is sent after the next one has
arrived and its iteration has finished, with Y replaced by Y' and the data
decisions by new ones. The last symbol before a stop and a symbol whose
successor does not start within the idle limit are sent as they came. Such a
symbol's first word is offered at most 24 cycles after the later of its last
carrier (for a symbol that timed out, the cycle in which the pause meets the
rule of Requests that meet) and the demapper taking the previous symbol's
last word. In 8K every word is sent as it came, one cycle after another, with
Z computed from Y.

``eq_ready`` is low while the canceller is stopped, during every derivative
pass (2,048 cycles in 4K, 1,024 in 2K), while no buffer is free and while the
demapper holds the output back long enough to fill the buffers.

``eq_ready`` comes from a flop and never depends on ``eq_valid`` in the same
cycle. The canceller decides it as if a word were taken in every cycle with
``eq_ready`` high. Ready therefore falls one cycle earlier than a full buffer
alone would need, and in the cycle after each cycle in which the last carrier
of a symbol could have been taken (``eq_ready`` high) while the next symbol
cannot start. If the last carrier did not come in that cycle, ready rises
again one cycle later. When ``enable`` is cleared in the cycle in which the
first carrier of a symbol is taken, that symbol is still taken whole, with
ready low for one cycle at its second carrier. The equalizer can pause after
any word of a burst, and no word is lost or taken twice. The equalizer may
already offer carrier 0 of a symbol when ``enable`` is set, and while the
canceller is stopped it may withdraw a word that was not taken.

Registers
---------

Addresses are byte offsets on ``apb_paddr``. Every register is 32 bits wide,
and unlisted bits read 0 and ignore writes. ID is in the pclk domain. Every
other register is in the clk domain and is reached through the register
handshake, so an access to it takes the wait states below, with ``pclk`` at
20 ns. ID answers with none.

.. list-table::
   :header-rows: 1

   * - access to a clk-domain register
     - ``clk`` at 10.937 ns
     - ``clk`` at 9.114 ns
   * - starting two or more ``pclk`` cycles after the previous clk-domain
       access ended
     - 4
     - 3 or 4
   * - starting one ``pclk`` cycle after it
     - 5
     - 4 or 5
   * - starting in the ``pclk`` cycle right after it
     - 6
     - 5 or 6

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - by revision
     - [31:8] block identifier 0x494349 (``ICI`` in ASCII), [7:0] revision
   * - 0x004
     - CONTROL
     - RW
     - 0
     - [0] enable, [2:1] mode (0 2K, 1 4K, 2 8K), [4:3] constellation (0
       QPSK, 1 16-QAM, 2 64-QAM), [6:5] guard (0 1/32, 1 1/16, 2 1/8, 3 1/4)
   * - 0x008
     - IDLE_LIMIT
     - RW
     - 0x20000
     - [19:0] idle limit (see Requests that meet)
   * - 0x00C
     - STATUS
     - RO
     - 0x2
     - [0] enable, [1] stopped, [2] twiddle tables valid, [3] memory test
       running, [4] last ``bist_start`` refused, [5] last completed test
       failed, [6] iteration running
   * - 0x010
     - ITERATION
     - RO
     - 0
     - [15:0] cycles of the last iteration, from the first cycle of its
       derivative pass to the last write of its write-back
   * - 0x014
     - SYMBOLS
     - RO
     - 0
     - [15:0] symbols sent, [31:16] symbols cancelled, both wrapping; a
       symbol counts as sent when its last word has been read from its
       buffer (in 8K, when its last word enters the output stage), and a
       cancelled symbol counts in both fields at that moment
   * - 0x018
     - BIST_RESULT
     - RO
     - 0
     - [11:0] fail bit per macro, buffers 0 even, 0 odd, 1 even, 1 odd, 2
       even, 2 odd, work 0 to 3, twiddle 0 and 1
   * - 0x800 to 0xFFC
     - TWIDDLE
     - WO
     -
     - word (offset - 0x800)/4 of both twiddle tables, cos [31:16], sin
       [15:0]

An access to any other offset, a read of TWIDDLE, a write to a read-only
register and a write whose ``apb_pstrb`` is not 4'b1111 complete with
PSLVERR, read 0 and change nothing.

ID
~~

The block is delivered in seven revisions. The two ECO revisions, the two
derivatives and the speed grade with its metal revision add the THRESHOLD
register at 0x01C
(``eco.rst``), and the base answers an access to that offset as to any other
unlisted one.

.. list-table::
   :header-rows: 1

   * - revision
     - release
     - ID
     - offset 0x01C
   * - base
     - 1.0
     - 0x49434901
     - not a register
   * - ECO, CSI threshold
     - 1.0
     - 0x49434901
     - THRESHOLD
   * - ECO with its own ID
     - 1.1
     - 0x49434902
     - THRESHOLD
   * - low-power derivative
     - 2.0
     - 0x49434903
     - THRESHOLD
   * - compact derivative
     - 3.0
     - 0x49434904
     - THRESHOLD
   * - faster speed grade
     - 4.0
     - 0x49434905
     - THRESHOLD
   * - speed grade, weak carriers erased
     - 4.1
     - 0x49434906
     - THRESHOLD with ERASE

Software tells the seven apart by reading ID and, where ID is 0x49434901,
by reading 0x01C:

- 0x49434906: the metal revision of the faster speed grade (release 4.1).
  THRESHOLD has bit [8], ERASE (below). Every other register and port
  behaves as in release 4.0.
- 0x49434905: the faster speed grade of release 4.0, the compact
  derivative's function with ``clk`` at 9.114 ns. Every register and port
  behaves as in the compact derivative.
- 0x49434904: the compact derivative of release 3.0, the low-power
  derivative's function in a smaller outline. Every register and port
  behaves as in the low-power derivative.
- 0x49434903: the low-power derivative of release 2.0. Every register and
  port behaves as in the ECO revision of release 1.1.
- 0x49434902: the ECO revision of release 1.1.
- 0x49434901 and an access to 0x01C that completes without PSLVERR: the ECO
  revision of release 1.0.
- 0x49434901 with PSLVERR at 0x01C: the base.

ID is in the pclk domain and answers at any time, while THRESHOLD is behind
the register handshake. During ``rst_n`` and shortly after it (see Resets)
every revision answers 0x01C with PSLVERR, so software must wait until the
clk-domain registers answer normally, or it will take an ECO revision of
release 1.0 for the base. The probe must be a read, because a write
changes THRESHOLD and is refused with PSLVERR while the canceller runs.

THRESHOLD and ERASE
~~~~~~~~~~~~~~~~~~~

In release 4.1, THRESHOLD holds the CSI threshold in [7:0] and ERASE in
[8]. Bits [31:9] are ignored on a write and read 0, and both fields reset
to 0 on ``rst_n`` and keep their value through ``presetn`` alone. While
ERASE is set, a word whose CSI (``dm_data[15:8]``) is below THRESHOLD[7:0]
leaves with ``dm_data[15:8]`` zero and every other bit and its timing
unchanged (``eco.rst``). Earlier revisions read bit 8 as 0 and ignore it
on a write.

.. list-table::
   :header-rows: 1

   * - access or setting
     - outcome
   * - write while STATUS.stopped is 1 and CONTROL.enable is 0
     - both fields take the written value, and every word sent after the
       next start is judged against it
   * - write while the canceller runs, or while it is stopping
     - PSLVERR, both fields keep their value, and the words in flight keep
       the rule in force
   * - write with partial strobes
     - PSLVERR, both fields keep their value
   * - ERASE set with THRESHOLD[7:0] at 0
     - no word is erased, so the output is that of ERASE clear
   * - ERASE set with THRESHOLD[7:0] at 255
     - every word with a CSI of 254 or less is erased
   * - accepted write while words of an earlier start are still in the
       output pipeline or the FIFO
     - cannot occur, because STATUS.stopped rises only after the demapper
       has taken the last word, and a write is accepted only then

CONTROL
~~~~~~~

A write while the canceller is stopped updates every field. Setting
``enable`` starts the canceller, and the start is refused unless the twiddle
tables are valid (except in 8K mode) and no memory test runs. A write while
the canceller is not stopped may only clear ``enable``, which stops the
canceller at the next symbol boundary. It is refused if it changes mode,
constellation or guard, or sets ``enable`` again before the canceller has
stopped. A write that keeps every field and sets ``enable`` while the
canceller runs with ``enable`` set is accepted and changes nothing. Mode 3
and constellation 3 are refused. A refused write completes with PSLVERR and
changes nothing.

Twiddle tables
~~~~~~~~~~~~~~

A TWIDDLE write writes the same word into both tables. It is accepted only
while the canceller is stopped and no memory test runs, and is refused with
PSLVERR otherwise. The hardware sets STATUS.twiddle_valid when words 0 to 511
have been written in that order since the last memory test or ``rst_n``, and
any other accepted TWIDDLE write clears it. Writing word 0 always starts a
new sequence. A memory test and ``rst_n`` clear the bit, so software must
reload the tables after every ``rst_n`` and every test.

Memory test
~~~~~~~~~~~

A rising edge of ``bist_start`` while the canceller is stopped and no test
runs starts a test: ``bist_done`` and ``bist_fail`` fall, the test runs for
about 20,500 cycles, and then ``bist_done`` rises with ``bist_fail`` high if
any macro failed. BIST_RESULT shows which. Both outputs hold until the next
accepted start or ``rst_n``. A rising edge at any other time is refused:
``bist_done`` and ``bist_fail`` rise in the next cycle, STATUS bit 4 is set,
and a test in progress is abandoned. An accepted start clears BIST_RESULT,
so a test abandoned by a refused edge leaves it 0. A test clears
STATUS.twiddle_valid when it starts, because it overwrites the tables, and
leaves the canceller stopped. ``bist_start`` is first sampled at the third
``clk`` edge after ``rst_n`` rises, and a level that is high there counts as
a rising edge.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - APB access to a clk-domain register while ``rst_n`` is low, or
       before its release has reached the pclk domain
     - completes in the access cycle with PSLVERR, reads 0; an access that
       starts at the first or second ``pclk`` edge after ``rst_n`` falls may
       take one wait state first
   * - CONTROL write that changes mode, constellation or guard while the
       canceller is not stopped
     - PSLVERR, no change
   * - one CONTROL write that changes the mode and sets ``enable`` after a
       run in another mode (8K to 2K or 4K, say), with no ``rst_n`` between
     - a start like any other: the first symbol is sent as it came, and no
       buffer of the earlier run is used
   * - stop (``enable`` cleared) in the middle of a symbol
     - the symbol is completed, then ``eq_ready`` stays low; a held symbol
       is sent as it came; STATUS.stopped rises when the last word has left
   * - TWIDDLE write while not stopped or during a memory test
     - PSLVERR, no write
   * - THRESHOLD write (ECO revisions) unless STATUS.stopped is 1 and
       CONTROL.enable is 0
     - PSLVERR, THRESHOLD keeps its value
   * - start while a memory test runs or the tables are not valid
     - PSLVERR, stays stopped
   * - ``bist_start`` while not stopped or during a test
     - refused, ``bist_done`` and ``bist_fail`` high the next cycle
   * - CONTROL write that sets ``enable`` and a ``bist_start`` rising edge
       close together
     - one of the two is refused: either the canceller starts and the edge
       is refused as above, or the test starts and the write ends with
       PSLVERR and changes nothing; when the write lands in the clk domain
       in the cycle that samples the edge, the start is taken
   * - ``dm_ready`` low for any time
     - no word is lost; ``eq_ready`` falls once the buffers are full, and
       the idle count stops while ``eq_ready`` is low, so cancellation is
       unchanged
   * - equalizer pause after a complete symbol
     - that symbol is sent as it came if the pause lasts at least two cycles
       and ``eq_ready`` is high in at least IDLE_LIMIT of its cycles other
       than its first and last; the next one is then a first symbol
   * - equalizer pause inside a symbol
     - no effect; the symbol continues with the next word
   * - IDLE_LIMIT written while running
     - takes effect at once
   * - two APB accesses
     - APB allows one at a time; each completes before the next starts
   * - ``apb_psel`` falls before ``apb_pready`` in an access that has been
       taken up (``apb_psel`` high while the target is idle), with the
       address, data and strobes held
     - the access is completed, with ``apb_pready`` high for one cycle; a
       write lands and a read returns its data

As an example of the idle rule, take IDLE_LIMIT = L and ``eq_ready`` high
throughout, with symbols S0 and S1 sent at full rate. After a pause of
L + 1 cycles S2 still cancels S1, while a pause of L + 2 cycles sends S1 as
it came. After a derivative pass, which keeps ``eq_ready`` low in the
pause's first cycle, a pause with L + 1 cycles of ``eq_ready`` high is
enough.

Resets
------

Both resets assert asynchronously and are released through two-flop
synchronizers. Each must be held low for at least 160 ns, which is eight
``pclk`` cycles and fourteen ``clk`` cycles, so that the synchronizers of
both domains see it.

.. list-table::
   :header-rows: 1

   * - reset
     - clk domain
     - pclk domain
   * - ``rst_n`` alone
     - stopped, buffers and FIFO emptied, twiddle_valid, BIST result and
       counters cleared, ``eq_ready`` and ``dm_valid`` low, ``bist_done``
       and ``bist_fail`` low
     - keeps running; clk-domain accesses answer PSLVERR at once; an access
       in progress when ``rst_n`` falls ends with PSLVERR, unless the clk
       domain's answer has already reached the pclk half, which can happen
       only when ``rst_n`` falls in the last three ``pclk`` cycles of the
       access
   * - ``presetn`` alone
     - keeps running; a register write in flight is either completed whole
       or dropped
     - APB target reset, ``apb_pready`` and ``apb_pslverr`` low, no transfer
       accepted until ``presetn`` is high
   * - both
     - as ``rst_n`` alone
     - as ``presetn`` alone

After ``rst_n`` rises, clk-domain registers answer normally to every access
that starts 6 ``pclk`` cycles or more later. An earlier access may complete
with PSLVERR. The APB target leaves reset at the second ``pclk`` edge after
``presetn`` rises, so an access that starts at the first edge after the rise
has one or two more wait states than the table in Registers gives, and one
that starts at the second edge up to one more.
The contents of the SRAMs are not cleared by either reset, and the canceller
never reads a buffer that has not been written since reset.
