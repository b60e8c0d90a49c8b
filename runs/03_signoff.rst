Run 03: rebuild from the frozen RTL and the whole sign-off
==========================================================

The flow of commit 613d301, with the two fixes of run 02, was run from a
clean checkout (``make final``, then ``make handoff``). Its RTL is that of
commit c1c95e6, which is the frozen RTL, and
the whole sign-off run (``signoff run signoff/ici.toml --record``) gave
SIGNOFF PASS with 29 checks passed and frozen, rebuilt, levels, faults and
record not applicable. Its summary lines are in ``03/signoff_summary.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 02 (older RTL)
     - run 03
   * - setup slack, func slow
     - +1.038 ns
     - +0.784 ns
   * - worst hold slack (shift, fast)
     - +0.099 ns
     - +0.091 ns
   * - placed cells
     - 61,816
     - 61,836
   * - utilization after routing
     - 54.06%
     - 54.09%
   * - global route overflow, router violations
     - 0, 0
     - 0, 0
   * - DRC (main rules), LVS
     - pass, pass
     - pass, pass
   * - structure, equiv, rtl, gatesim, power, ir
     - failed (output port loops)
     - pass

The rest of the sign-off figures of run 03: clock latency 2.09 ns and skew
0.69 ns at the slow corner, clock slew 59 ps at the typical corner, port
skew 0.44 ns, power 23.4 mW on the 4K workload (4.2 mW of it in the clock
tree), static IR drop 0.10% (1.19 mV), wire length 4.25 m, 1,013 crossings
all listed, line and branch coverage 99.6% and 99.5%, mutants 27 of 30 and
20 of 20.

Repair after the clock tree added 1,041 cells, 415 of them hold cells (76 in
the pin bands), and the ECO fix stage added 222 and resized or moved 35,
rerouting 476 nets (``03/cells_added.txt``). The SRAM clock advance at the
slow corner is 0.45 to 1.27 ns (``03/sram_advance.txt``); twiddle 0 gets
only 0.45 ns, and its input hold is met by hold cells at its launching
flops.

What this run leaves unchecked
------------------------------

The whole run left out the kit's extra DRC rules (``[decks] extra_rules =
false``); a separate ``--only drc`` run with them passed on the same GDS in
66 minutes. The density rules were not run, because no metal fill is drawn. The IR drop is computed with
ideal supplies at all 43 TopMetal1 pin shapes of each rail, so the chip's
own grid drop comes on top of the block's 0.10%. The rtl check rests 979 of
24,179 compare points on 20,000 random cycles instead of a proof. The kit's
extraction rules are nominal only, so the sign-off command takes the slow and
fast RC as 1.12 and 0.88 times the nominal capacitance. Three mutants
survive with reasons in ``README.rst``.
