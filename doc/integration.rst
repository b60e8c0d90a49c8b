Integration notes
=================

Ottrelite-ICI is delivered as a hard block for the top level of the
demodulator: GDS, LEF, Liberty for the slow and fast corners, the final
netlist, SPEF, the SDC of each mode and the pin order. ``make handoff``
builds them into ``build/flow/handoff/``. This page lists what the top level has to do for the
block to work as specified.

Starting the canceller
----------------------

The canceller frames symbols by counting carriers, and the equalizer gives no
symbol start. It must therefore be enabled while the equalizer is idle
between two symbols, and the first word that it accepts must be carrier 0 of
a symbol. After every ``rst_n`` software must load the twiddle tables again
(words 0 to 511 in order) before it sets CONTROL.enable, and it must do the
same after every memory test. Mode, constellation and guard can only be
changed while STATUS.stopped is 1.

DVB-H time slicing stops the equalizer stream for long periods. IDLE_LIMIT
must be set above one symbol at guard 1/4 of the mode in use (51,200 cycles
in 4K, 102,400 in 8K), and its reset value of 131,072 cycles suits every
mode.

Clocks and resets
-----------------

``clk`` runs at 91.43 MHz and ``pclk`` at 50 MHz with no phase relation. Both
resets may be asserted at any time, alone or together, and must stay low for
at least 160 ns. The block synchronizes them itself. A reset of one domain
alone leaves the other running.

Ports and timing
----------------

The budgets in the SDC are those the neighbours were given: the equalizer
stream has 7.1 ns of input and output delay, the demapper stream 4.4 ns of
input delay and 4.9 ns of output delay, APB 8 ns on ``pclk`` and the BIST
ports 5.5 ns on ``clk``. Inputs are taken as driven by ``sg13g2_buf_4``
(clocks by ``sg13g2_buf_8``) and outputs as loaded with 10 fF. The
equalizer ports are on the west edge, the demapper ports on the east edge,
and APB, clocks, resets, BIST and scan on the south edge. The pin order is
written by the flow to ``build/flow/handoff/ici_pins.txt`` and is frozen
with the ECO.

Power
-----

The supply pins are the TopMetal1 straps, VDD and VSS, running north to
south over the whole block, 43 of each. TopMetal2 is left free for the
chip's grid. On the 4K workload the block draws 23.4 mW, and its own static
drop is 0.10% (1.19 mV) with ideal supplies at every TopMetal1 pin, so the
chip's grid may take almost all of the 3% budget.

Scan
----

Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 are on
``clk`` and chain 7 on ``pclk``. Shift runs both clocks at 25 MHz with
``scan_en`` and ``scan_mode`` high. ``scan_mode`` high takes the internal
resets straight from the reset ports. Each ``scan_out`` is gated by
``scan_en``, so it stays low in functional mode, and the functional SDC
takes ``scan_in`` as held low outside test, which the chip must ensure.
