Own checks seen failing
=======================

Each check that the project writes was run once on a bad input and failed,
as below. The bad inputs were made in the build folder and are not kept.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - ``make check-floorplan``
     - placed DEF with ``u_transform.u_work0.u_sram`` turned from N to S
     - ``u_transform.u_work0.u_sram is R180, not R0``, FAIL, exit 1
   * - ``make check-floorplan``
     - placed DEF with work 0 moved 40 um west
     - a ``VSS!`` shape with no via, FAIL
   * - ``make ci-checks``
     - a macro moved 3 nm, one cell's VDD cut, an SDC naming missing ports,
       the ``dm_ready`` budget deleted
     - all four checks FAIL, exit 1
   * - ``make equivalence``
     - a nand2 swapped for an and2
     - NOT EQUIVALENT, exit 1
   * - ``make scan-shift``
     - two adjacent links of chain 3 swapped; one flop's scan enable tied
       to 0
     - pattern after 977 of 978 shifts, 1,093 mismatches, FAIL
   * - ``make four-state``
     - ``rtl/ici_mbist.v`` without its ``done_q`` reset
     - ``bist_done`` unknown after reset, FAIL, exit 1
   * - ``make check-iteration``
     - figure above 32,000, 2K value above 21,120, missing lines, an
       unparsed figure, a missing log, a crash, a time-out
     - FAIL in each case
   * - ``make check-topmetal2``
     - GDS with two 10 um TopMetal2 lines 3 um apart over 100 um; an
       unreadable file
     - one marker, FAIL; cannot read, FAIL
   * - ``make cases-check``
     - one digit changed on line 3000 of ``workload_4k/dm.hex``
     - ``differs: workload_4k/dm.hex from line 3000``, CASES FAIL
   * - testbench
     - a corrupted word in ``dm.hex`` and in ``twiddle.hex``
     - BENCH FAIL
   * - unit benches
     - a changed rounding constant in the multiplier; a corrupted expected
       word; pilots that lose their decision
     - TRANSFORM FAIL, compare exits 1, all subtract cases fail
