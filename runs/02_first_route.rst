Run 02: clock tree, routing and GDS
===================================

The placed block of run 01 was taken through the clock tree, repair, global
and detailed routing, fill, the ECO fix stage and GDS. The figures below are
from the sign-off command's timing and layout checks on that layout, which
was built from the RTL before the last two RTL fixes (sequencer flag select
and memory-test start interlock), so its netlist does not match the current
RTL. Run 03 rebuilds it.

Clock tree
----------

The plan asks for the SRAM clock pins about 1.0 ns ahead of the register
leaves at the slow corner. The tree builder, left alone, put the SRAMs on the
register tree with a skew of 0.92 ns and no advance. Five trials followed.

.. list-table::
   :header-rows: 1

   * - trial
     - SRAM advance (slow)
     - result
   * - SRAM pins tapped on tree ancestors, one buffer each
     - -1.2 to +0.9 ns
     - hold -2.81 ns, TNS -1,668 ns: long unbuffered wires on upper tree nets
   * - branch from each clock gate output
     - 0.19 to 0.29 ns
     - the subtree below a gate is 1.1 ns deep
   * - pin latency of -1.0 ns given to the tree builder
     - none
     - the latency was dropped
   * - delay cell behind the macro gates
     - 0.59 to 0.97 ns
     - gates left late, skew 0.62 ns, hold -0.48 ns
   * - gates clocked from the root, ``sg13g2_dlygate4sd3_1`` ahead of the
       register tree
     - 0.73 to 1.07 ns
     - kept: hold -0.19 ns before repair, setup +0.59 ns

Only 2 of the 12 macros reach 1.0 ns, the rest 0.73 to 0.82 ns. The
remaining SRAM input hold was fixed at the launching flops: 798 hold cells,
of which 170 stand in pin bands, 26 in port bands and 602 elsewhere, and
183 drive SRAM pins directly. The registers behind the macro gates end 0.2 to
0.3 ns later than the rest, which gives a clock skew of 0.69 ns.

A script fault in one trial left every SRAM ``A_CLK`` and ``B_CLK`` pin
unconnected, and only the BIST clock pins were joined again. The sign-off
``constrained`` check found 16 clock pins with no clock and 1,652
unconstrained endpoints, so the slack of that trial and the ones before it
left the SRAM paths out. This was fixed before the final run.

Routing
-------

With Metal2 derated to 0.65, one gcell edge in the street beside the buffer
capture flops stayed one track over, and 100 congestion iterations did not
clear it. At 0.6 the global route had no overflow. The detailed route ended
with no router violations, and antenna repair placed 2,404 diodes beside the
macro inputs and the gates that the macros drive.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (func, slow)
     - +1.038 ns
   * - hold slack (shift, fast)
     - +0.099 ns
   * - global route overflow
     - 0
   * - router violations, antenna violations
     - 0, 0
   * - placed cells
     - 61,816
   * - utilization
     - 54.06%
   * - wire length
     - 4.28 m
   * - clock latency, skew, slew at typical
     - 2.02 ns, 0.69 ns, 69 ps
   * - SRAM read path slack
     - 1.57 ns

What failed
-----------

A whole sign-off run on this layout failed structure, equiv, rtl, gatesim,
power and ir. Every output port was joined in a combinational loop with its
own port buffer: the port buffering step had moved each output port to a new
net, but the logic's net kept the port's name, so a netlist written from the
DEF joined the two again. The flow now renames the logic's net. The
placement check failed on one flop, because the west port band overlapped
the pin bands of the two westmost buffer macros; the band now stops short of
them. Both fixes are in run 03.
