.. list-table:: Placed cells of final.def by category, from instance names
   :header-rows: 1

   * - category
     - cells
     - function or implementation
   * - synthesized cells, unchanged
     - 40,714
     - function
   * - flops swapped for scan flops (replaced, not added), 503 of them resized later
     - 7,067
     - function
   * - synthesized cells resized (counted, add nothing)
     - 738
     - function
   * - port buffers (``port_buffer_``)
     - 211
     - implementation
   * - scan-out gates (``scan_out_gate``)
     - 8
     - implementation
   * - clock tree buffers (``clkbuf_``)
     - 1,568
     - implementation
   * - clock tree inverters (``clkbuf_``)
     - 0
     - implementation
   * - repeaters on long clock wires (``wire`` on a clock net)
     - 0
     - implementation
   * - SRAM clock branch heads (``sram_clock_head``)
     - 2
     - implementation
   * - SRAM clock buffers at the macros (``MACRO_clock_buffer``)
     - 12
     - implementation
   * - delay cells behind the macro clock gates (``GATE_delayN``)
     - 7
     - implementation
   * - SRAM clock branch drivers and repeaters (``MACRO_clock_repeaterN``)
     - 27
     - implementation
   * - SRAM clock branch balancing delays (``MACRO_delayN``)
     - 20
     - implementation
   * - register tree balancing delays at the root (``tree_delayN``)
     - 2
     - implementation
   * - delays ahead of balanced clock gates (``GATE_balanceN``)
     - 1
     - implementation
   * - hold cells (``hold``)
     - 806
     - implementation
   * - repair buffers for slew (``load_slew``)
     - 3,625
     - implementation
   * - repair buffers for capacitance (``max_cap``)
     - 328
     - implementation
   * - repair buffers for fanout (``fanout``)
     - 1,419
     - implementation
   * - repair buffers for long wires (``wire`` on a signal net)
     - 0
     - implementation
   * - setup repair buffers and inverters (``rebuffer``)
     - 2,412
     - implementation
   * - tie cells, one for each load (``LOAD_N``)
     - 1,590
     - implementation
   * - spare gates (``spare_``)
     - 374
     - implementation
   * - tie cells of the spare gates (``spare_tie_``)
     - 0
     - implementation
   * - antenna diodes at macro pins (``macro_diode``)
     - 2,404
     - implementation
   * - antenna diodes of antenna repair (``ANTENNA_``)
     - 0
     - implementation
   * - placed cells (sum of the rows above)
     - 63,335
     -
   * - filler cells (not counted as placed)
     - 120,195
     - implementation
   * - decap cells (not counted as placed)
     - 0
     - implementation
   * - tap cells (not counted as placed)
     - 0
     - implementation
   * - macros (not counted as placed)
     - 12
     - function

.. list-table:: From synth.v to final.def, from instance names
   :header-rows: 1

   * - step
     - cells
     - function or implementation
   * - standard cells of synth.v
     - 51,463
     - function
   * - synthesis buffers taken out
     - -2,522
     - implementation
   * - synthesis inverters taken out
     - -414
     - function
   * - synthesis tie cells taken out
     - -8
     - function
   * - cells added by the layout flow
     - +14,816
     - implementation
   * - placed cells of final.def
     - 63,335
     -

.. list-table:: Cells inserted, removed and resized by stage, from the stage logs
   :header-rows: 1

   * - stage
     - step
     - inserted
     - removed
     - resized or replaced
     - limits broken (nets)
   * - scan_swap
     - scan swap
     -
     -
     - 7,067
     -
   * - global_place
     - ``remove_buffers``
     -
     - 2,522
     -
     -
   * - global_place
     - ``repair_design``
     - 6,662
     -
     - 484
     - 220 slew, 736 fanout, 123 capacitance
   * - spares
     - spare groups
     -
     -
     -
     -
   * - detail_place
     - ``repair_design``
     - 380
     -
     - 0
     - 7 fanout
   * - detail_place
     - ``repair_timing -setup``
     - 1,800
     - 1,471
     - 2,680
     -
   * - detail_place
     - hold repair
     - 3
     -
     -
     -
   * - cts
     - port buffers
     - 211
     -
     -
     -
   * - cts
     - ``clock_tree_synthesis``
     - 1,569
     -
     -
     -
   * - cts
     - loadless tree cells
     -
     - 1
     -
     -
   * - repair_timing
     - ``repair_design``
     - 191
     -
     - 147
     - 7 slew, 209 fanout
   * - repair_timing
     - ``repair_timing -setup``
     - 928
     - 1,121
     - 2,484
     -
   * - repair_timing
     - hold repair
     - 382
     -
     -
     -
   * - global_route
     - macro diodes
     - 2,404
     -
     -
     -
   * - fill
     - ``filler_placement``
     - 120,340
     -
     -
     -
   * - eco_fix
     - hold repair
     - 422
     -
     -
     -
   * - eco_fix
     - ``filler_placement``
     - 120,195
     -
     -
     -

51,463 synthesized - 2,944 removed + 14,816 added = 63,335, against 63,335 placed cells in final.def, which counts every component but filler, decap, tap and macro cells. The first two tables come from instance names, LEF classes and the clock nets of the DEF, the third from the stage logs, which leave out steps with nothing to report. A repair buffer's name gives the kind of buffering, and setup repair uses the same names as ``repair_design``, so only the logs tell which command inserted it. The logs count broken limits by net, not by buffer.
