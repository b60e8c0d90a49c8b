.. list-table:: Placed cells of final.def by category, from instance names
   :header-rows: 1

   * - category
     - cells
     - function or implementation
   * - synthesized cells, unchanged
     - 40,244
     - function
   * - flops swapped for scan flops (replaced, not added), 241 of them resized later
     - 7,065
     - function
   * - synthesized cells resized (counted, add nothing)
     - 357
     - function
   * - port buffers (``port_buffer_``)
     - 211
     - implementation
   * - scan-out gates (``scan_out_gate``)
     - 8
     - implementation
   * - clock tree buffers (``clkbuf_``)
     - 1,610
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
     - 5
     - implementation
   * - SRAM clock branch drivers and repeaters (``MACRO_clock_repeaterN``)
     - 31
     - implementation
   * - SRAM clock branch balancing delays (``MACRO_delayN``)
     - 25
     - implementation
   * - register tree balancing delays at the root (``tree_delayN``)
     - 2
     - implementation
   * - hold cells (``hold``)
     - 694
     - implementation
   * - repair buffers for slew (``load_slew``)
     - 4,415
     - implementation
   * - repair buffers for capacitance (``max_cap``)
     - 573
     - implementation
   * - repair buffers for fanout (``fanout``)
     - 1,250
     - implementation
   * - repair buffers for long wires (``wire`` on a signal net)
     - 0
     - implementation
   * - setup repair buffers and inverters (``rebuffer``)
     - 1,968
     - implementation
   * - tie cells, one for each load (``LOAD_N``)
     - 1,591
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
     - 1
     - implementation
   * - placed cells (sum of the rows above)
     - 62,842
     -
   * - filler cells (not counted as placed)
     - 312,356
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
     - 51,220
     - function
   * - synthesis buffers taken out
     - -3,423
     - implementation
   * - synthesis inverters taken out
     - -123
     - function
   * - synthesis tie cells taken out
     - -8
     - function
   * - cells added by the layout flow
     - +15,176
     - implementation
   * - placed cells of final.def
     - 62,842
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
     - 7,065
     -
   * - global_place
     - ``remove_buffers``
     -
     - 3,423
     -
     -
   * - global_place
     - ``repair_design``
     - 7,493
     -
     - 227
     - 421 slew, 934 fanout, 326 capacitance
   * - spares
     - spare groups
     -
     -
     -
     -
   * - detail_place
     - ``repair_design``
     - 310
     -
     - 0
     - 8 slew, 10 fanout
   * - detail_place
     - ``repair_timing -setup``
     - 2,015
     - 1,974
     - 2,628
     -
   * - detail_place
     - hold repair
     - 5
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
     - 1,610
     -
     -
     -
   * - repair_timing
     - ``repair_design``
     - 239
     -
     - 194
     - 5 slew, 1 capacitance
   * - repair_timing
     - hold repair
     - 291
     -
     -
     -
   * - global_route
     - macro diodes
     - 2,404
     -
     -
     -
   * - detail_route
     - ``repair_antennas``
     - 1
     -
     -
     -
   * - fill
     - ``filler_placement``
     - 312,447
     -
     -
     -
   * - eco_fix
     - hold repair
     - 398
     -
     -
     -
   * - eco_fix
     - ``filler_placement``
     - 312,356
     -
     -
     -

51,220 synthesized - 3,554 removed + 15,176 added = 62,842, against 62,842 placed cells in final.def, which counts every component but filler, decap, tap and macro cells. The first two tables come from instance names, LEF classes and the clock nets of the DEF, the third from the stage logs, which leave out steps with nothing to report. A repair buffer's name gives the kind of buffering, and setup repair uses the same names as ``repair_design``, so only the logs tell which command inserted it. The logs count broken limits by net, not by buffer.
