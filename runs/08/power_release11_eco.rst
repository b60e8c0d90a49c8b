.. list-table:: Power by class
   :header-rows: 1

   * - class
     - cells
     - mW
     - share
   * - registers behind the unit gates
     - 6,329
     - 7.34
     - 33.5%
   * - registers on free-running clocks
     - 740
     - 2.79
     - 12.8%
   * - clock gates
     - 5
     - 0.01
     - 0.0%
   * - clock tree above the gates
     - 187
     - 1.51
     - 6.9%
   * - clock tree below a gate
     - 1,507
     - 2.58
     - 11.8%
   * - other logic
     - 40,980
     - 2.59
     - 11.8%
   * - work RAMs
     - 4
     - 3.17
     - 14.5%
   * - buffer RAMs and twiddle tables
     - 8
     - 0.58
     - 2.6%
   * - repair and port buffers
     - 8,662
     - 1.29
     - 5.9%
   * - spare cells
     - 300
     - 0.00
     - 0.0%
   * - tie cells
     - 1,591
     - 0.00
     - 0.0%
   * - antenna diodes
     - 2,407
     - 0.00
     - 0.0%
   * - filler and decap cells
     - 312,359
     - 0.00
     - 0.0%
   * - total
     - 375,079
     - 21.87
     - 100.0%

.. list-table:: Power by unit and class
   :header-rows: 1

   * - unit
     - class
     - cells
     - mW
     - share
   * - u_transform
     - registers behind the unit gates
     - 1,728
     - 4.77
     - 21.8%
   * - u_transform
     - clock tree below a gate
     - 427
     - 1.63
     - 7.4%
   * - u_transform
     - other logic
     - 15,259
     - 2.03
     - 9.3%
   * - u_transform
     - work RAMs
     - 4
     - 3.17
     - 14.5%
   * - u_transform
     - buffer RAMs and twiddle tables
     - 2
     - 0.27
     - 1.2%
   * - u_transform
     - repair and port buffers
     - 2,115
     - 0.82
     - 3.8%
   * - u_transform
     - tie cells
     - 788
     - 0.00
     - 0.0%
   * - u_transform
     - all
     - 20,323
     - 12.69
     - 58.0%
   * - u_buffers
     - registers behind the unit gates
     - 1,088
     - 1.15
     - 5.3%
   * - u_buffers
     - clock tree below a gate
     - 335
     - 0.59
     - 2.7%
   * - u_buffers
     - other logic
     - 2,453
     - 0.09
     - 0.4%
   * - u_buffers
     - buffer RAMs and twiddle tables
     - 6
     - 0.30
     - 1.4%
   * - u_buffers
     - repair and port buffers
     - 996
     - 0.10
     - 0.5%
   * - u_buffers
     - tie cells
     - 786
     - 0.00
     - 0.0%
   * - u_buffers
     - all
     - 5,664
     - 2.24
     - 10.2%
   * - u_eq_in
     - registers on free-running clocks
     - 276
     - 1.19
     - 5.4%
   * - u_eq_in
     - clock tree above the gates
     - 57
     - 0.35
     - 1.6%
   * - u_eq_in
     - other logic
     - 471
     - 0.00
     - 0.0%
   * - u_eq_in
     - repair and port buffers
     - 306
     - 0.12
     - 0.5%
   * - u_eq_in
     - all
     - 1,110
     - 1.66
     - 7.6%
   * - u_output
     - registers behind the unit gates
     - 2,085
     - 0.98
     - 4.5%
   * - u_output
     - clock tree below a gate
     - 412
     - 0.26
     - 1.2%
   * - u_output
     - other logic
     - 9,988
     - 0.24
     - 1.1%
   * - u_output
     - repair and port buffers
     - 1,795
     - 0.07
     - 0.3%
   * - u_output
     - tie cells
     - 3
     - 0.00
     - 0.0%
   * - u_output
     - all
     - 14,283
     - 1.55
     - 7.1%
   * - top
     - clock tree above the gates
     - 70
     - 0.82
     - 3.8%
   * - top
     - other logic
     - 588
     - 0.03
     - 0.1%
   * - top
     - repair and port buffers
     - 2,093
     - 0.11
     - 0.5%
   * - top
     - spare cells
     - 300
     - 0.00
     - 0.0%
   * - top
     - antenna diodes
     - 2,407
     - 0.00
     - 0.0%
   * - top
     - filler and decap cells
     - 312,359
     - 0.00
     - 0.0%
   * - top
     - all
     - 317,817
     - 0.96
     - 4.4%
   * - u_sequencer
     - registers on free-running clocks
     - 152
     - 0.55
     - 2.5%
   * - u_sequencer
     - clock tree above the gates
     - 20
     - 0.10
     - 0.5%
   * - u_sequencer
     - other logic
     - 495
     - 0.01
     - 0.0%
   * - u_sequencer
     - repair and port buffers
     - 49
     - 0.00
     - 0.0%
   * - u_sequencer
     - all
     - 716
     - 0.66
     - 3.0%
   * - u_subtract
     - registers behind the unit gates
     - 976
     - 0.33
     - 1.5%
   * - u_subtract
     - clock tree below a gate
     - 216
     - 0.07
     - 0.3%
   * - u_subtract
     - other logic
     - 6,732
     - 0.16
     - 0.7%
   * - u_subtract
     - repair and port buffers
     - 676
     - 0.05
     - 0.2%
   * - u_subtract
     - tie cells
     - 3
     - 0.00
     - 0.0%
   * - u_subtract
     - all
     - 8,603
     - 0.61
     - 2.8%
   * - u_control
     - registers on free-running clocks
     - 124
     - 0.48
     - 2.2%
   * - u_control
     - clock tree above the gates
     - 11
     - 0.06
     - 0.3%
   * - u_control
     - other logic
     - 422
     - 0.00
     - 0.0%
   * - u_control
     - repair and port buffers
     - 58
     - 0.00
     - 0.0%
   * - u_control
     - tie cells
     - 4
     - 0.00
     - 0.0%
   * - u_control
     - all
     - 619
     - 0.54
     - 2.5%
   * - u_mbist
     - registers on free-running clocks
     - 97
     - 0.38
     - 1.7%
   * - u_mbist
     - clock tree above the gates
     - 14
     - 0.08
     - 0.3%
   * - u_mbist
     - other logic
     - 406
     - 0.00
     - 0.0%
   * - u_mbist
     - repair and port buffers
     - 77
     - 0.00
     - 0.0%
   * - u_mbist
     - all
     - 594
     - 0.46
     - 2.1%
   * - u_registers
     - registers on free-running clocks
     - 83
     - 0.16
     - 0.8%
   * - u_registers
     - clock tree above the gates
     - 14
     - 0.09
     - 0.4%
   * - u_registers
     - other logic
     - 182
     - 0.00
     - 0.0%
   * - u_registers
     - repair and port buffers
     - 80
     - 0.00
     - 0.0%
   * - u_registers
     - tie cells
     - 7
     - 0.00
     - 0.0%
   * - u_registers
     - all
     - 366
     - 0.25
     - 1.2%
   * - u_derivative
     - registers behind the unit gates
     - 452
     - 0.10
     - 0.4%
   * - u_derivative
     - clock tree below a gate
     - 112
     - 0.02
     - 0.1%
   * - u_derivative
     - other logic
     - 3,977
     - 0.04
     - 0.2%
   * - u_derivative
     - repair and port buffers
     - 413
     - 0.01
     - 0.0%
   * - u_derivative
     - all
     - 4,954
     - 0.17
     - 0.8%
   * - u_output_gate
     - clock gates
     - 1
     - 0.00
     - 0.0%
   * - u_output_gate
     - clock tree above the gates
     - 1
     - 0.02
     - 0.1%
   * - u_output_gate
     - other logic
     - 1
     - 0.00
     - 0.0%
   * - u_output_gate
     - repair and port buffers
     - 1
     - 0.00
     - 0.0%
   * - u_output_gate
     - all
     - 4
     - 0.02
     - 0.1%
   * - u_preset_in_clk
     - registers on free-running clocks
     - 2
     - 0.01
     - 0.0%
   * - u_preset_in_clk
     - repair and port buffers
     - 2
     - 0.00
     - 0.0%
   * - u_preset_in_clk
     - all
     - 4
     - 0.01
     - 0.1%
   * - u_clk_reset
     - registers on free-running clocks
     - 2
     - 0.01
     - 0.0%
   * - u_clk_reset
     - all
     - 2
     - 0.01
     - 0.0%
   * - u_transform_gate
     - clock gates
     - 1
     - 0.00
     - 0.0%
   * - u_transform_gate
     - clock tree below a gate
     - 2
     - 0.00
     - 0.0%
   * - u_transform_gate
     - other logic
     - 2
     - 0.00
     - 0.0%
   * - u_transform_gate
     - all
     - 5
     - 0.01
     - 0.0%
   * - u_clk_reset_in_pclk
     - registers on free-running clocks
     - 2
     - 0.01
     - 0.0%
   * - u_clk_reset_in_pclk
     - repair and port buffers
     - 1
     - 0.00
     - 0.0%
   * - u_clk_reset_in_pclk
     - all
     - 3
     - 0.01
     - 0.0%
   * - u_buffers_gate
     - clock gates
     - 1
     - 0.00
     - 0.0%
   * - u_buffers_gate
     - clock tree below a gate
     - 3
     - 0.00
     - 0.0%
   * - u_buffers_gate
     - other logic
     - 2
     - 0.00
     - 0.0%
   * - u_buffers_gate
     - all
     - 6
     - 0.01
     - 0.0%
   * - u_pclk_reset
     - registers on free-running clocks
     - 2
     - 0.00
     - 0.0%
   * - u_pclk_reset
     - all
     - 2
     - 0.00
     - 0.0%
   * - u_subtract_gate
     - clock gates
     - 1
     - 0.00
     - 0.0%
   * - u_subtract_gate
     - other logic
     - 1
     - 0.00
     - 0.0%
   * - u_subtract_gate
     - all
     - 2
     - 0.00
     - 0.0%
   * - u_derivative_gate
     - clock gates
     - 1
     - 0.00
     - 0.0%
   * - u_derivative_gate
     - other logic
     - 1
     - 0.00
     - 0.0%
   * - u_derivative_gate
     - all
     - 2
     - 0.00
     - 0.0%

.. list-table:: Power by clock gate
   :header-rows: 1

   * - gate or clock
     - kind
     - clocked from
     - registers
     - registers mW
     - tree cells
     - tree mW
     - RAMs
     - RAMs mW
   * - u_buffers_gate.u_gate
     - unit gate
     - clk
     - 1,088
     - 1.15
     - 338
     - 0.60
     - 6
     - 0.30
   * - u_derivative_gate.u_gate
     - unit gate
     - clk
     - 452
     - 0.10
     - 112
     - 0.02
     - 0
     - 0.00
   * - u_output_gate.u_gate
     - unit gate
     - clk
     - 2,085
     - 0.98
     - 412
     - 0.26
     - 0
     - 0.00
   * - u_subtract_gate.u_gate
     - unit gate
     - clk
     - 976
     - 0.33
     - 216
     - 0.07
     - 0
     - 0.00
   * - u_transform_gate.u_gate
     - unit gate
     - clk
     - 1,728
     - 4.77
     - 429
     - 1.63
     - 6
     - 3.44
   * - clk
     - free-running clock
     - port
     - 653
     - 2.62
     - 168
     - 1.39
     - 0
     - 0.00
   * - pclk
     - free-running clock
     - port
     - 87
     - 0.17
     - 19
     - 0.13
     - 0
     - 0.00
