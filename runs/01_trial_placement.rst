Run 01: trial netlist to detailed placement
===========================================

The first synthesis of the full RTL gave 50,387 cells, of which 12 are the
macros and 6,927 are registers. The standard cells take 751,436 um2 and the
macros 4,165,911 um2, so a core at 52% utilization is 4,350.7 x 2,173.5 um,
within 1% of the plan's 4,370 x 2,185 um. The cell count is about 58% above
the plan's first estimate of 32,000. The transform engine alone is about
17,500 cells, where one complex multiplier is about 5,100 cells against the
planned 4,300, and the output stage with its 17-word FIFO and pipelined
reciprocal is about 11,500 cells against 6,500. The planned size in the
documents is corrected to the synthesized count, with no function cut.

Placement
---------

The first detailed placement missed the slow corner by 1.86 ns (TNS
-237 ns). The worst path ran from ``u_control.mode_q[1]`` through about 25
levels into the transform engine's write data. The path report showed
weak nand2 and nand3 gates driving 0.13 to 0.15 pF of long nets into the
flops at the macro pins, and the picture showed the logic pooled in the
middle of the street, with the equalizer flops far from the west pins (mean
x about 1,000 um).

Two changes followed. Flops on a port, or one cell behind one, are held in a
40 um band at the west and east ends of the street (124 and 84 flops), and
flops that load or capture exactly one macro are held in a 40 um band along
that macro's pin edge (75 to 141 per macro). One ``repair_timing -setup``
pass was added at detailed placement.

.. list-table::
   :header-rows: 1

   * - figure
     - 01a
     - 01b
   * - WNS (ns)
     - -1.86
     - +0.60
   * - TNS (ns)
     - -237
     - 0
   * - slew, capacitance, fanout violations
     - not read
     - 0
   * - utilization after placement
     - 53.6%
     - 53.6%

The worst setup path after the change is the 2048x64 read (9.53 ns) from
``u_buffers.u_buffer0_even.u_sram`` into its capture flop. A trial global
route over Metal2 to Metal5 showed one overflowing gcell edge, with the
tightest spot at 107%. The static drop estimate at a flat activity of 0.2
(about 72 mW) was 1.08% on VDD and 0.92% on VSS.

Deviations from the plan
------------------------

Metal5 straps over the street are left out. The rails on Metal1 and the
straps on Metal5 both run horizontally, so a Metal5 strap over the street
cuts the rails below it off from their via stacks to TopMetal1 (PDN-0179).
Two offsets failed the same way. The street is fed by the TopMetal1 straps
through via stacks to the rails, and Metal5 straps stand only over the
macros, a pair in each macro's supply stub band and array straps every
200 um.

The twiddle tables are turned so that their pins face west, which puts
their Metal4 supply stubs parallel to Metal5. They are fed by a TopMetal1
VDD and VSS pair placed over their stub band, and the core's TopMetal1
pitch is offset from it. All 1,856 Metal4 supply shapes of the twelve macros
lie under a via.

The equivalence proof of the stitched netlist against the RTL passes in
about 20 s, from reset with free registers, because the reference holds x
at the unreachable defaults of complete selects, and an x can only be
matched with free registers. A register-paired run was refused for that
reason. Not checked in this run: clock tree, routing and hold with
propagated clocks.
