unit,class,clock,cells,internal_mw,switching_mw,leakage_mw,total_mw
top,clock tree above the gates,clk,55,0.236666,0.218919,0.000024,0.455609
top,clock tree above the gates,pclk,7,0.021881,0.007650,0.000004,0.029535
top,clock tree below a gate,u_buffers_gate.u_gate,7,0.015103,0.020370,0.000007,0.035480
top,other logic,,502,0.002206,0.013936,0.000053,0.016195
top,repair and port buffers,,2056,0.025545,0.076202,0.000425,0.102171
top,spare cells,,330,0.000000,0.000000,0.000034,0.000034
top,antenna diodes,,2405,-0.000000,0.000000,0.000010,0.000010
top,filler and decap cells,,311460,0.000000,0.000000,0.000000,0.000000
u_buffers,registers behind the unit gates,u_buffers_gate.u_gate,1088,1.071031,0.081380,0.000779,1.153191
u_buffers,clock tree below a gate,u_buffers_gate.u_gate,350,0.281472,0.305435,0.000127,0.587035
u_buffers,other logic,,2425,0.017639,0.056611,0.000269,0.074519
u_buffers,buffer RAMs and twiddle tables,u_buffers_gate.u_gate,6,0.290428,0.005002,0.009505,0.304934
u_buffers,repair and port buffers,,1104,0.013665,0.108086,0.000152,0.121903
u_buffers,tie cells,,786,0.000000,0.000000,0.000046,0.000046
u_buffers_gate,clock gates,,1,0.001673,0.000720,0.000000,0.002394
u_buffers_gate,clock tree below a gate,u_buffers_gate.u_gate,3,0.003133,0.001094,0.000001,0.004229
u_clk_reset,registers on free-running clocks,clk,2,0.008876,0.000000,0.000001,0.008877
u_clk_reset,repair and port buffers,,2,0.001812,0.001634,0.000001,0.003446
u_clk_reset_in_pclk,registers on free-running clocks,pclk,2,0.005319,0.000000,0.000001,0.005320
u_clk_reset_in_pclk,repair and port buffers,,1,0.000882,0.002285,0.000000,0.003168
u_control,registers behind other gates,u_control.u_register_gate.u_gate,119,0.001892,0.000114,0.000082,0.002089
u_control,registers on free-running clocks,clk,6,0.023416,0.000049,0.000004,0.023469
u_control,clock gates,,1,0.001403,0.000007,0.000000,0.001410
u_control,clock tree below a gate,u_control.u_register_gate.u_gate,28,0.000549,0.000332,0.000023,0.000904
u_control,other logic,,430,0.000061,0.000121,0.000046,0.000228
u_control,repair and port buffers,,54,0.000260,0.000343,0.000006,0.000609
u_control,spare cells,,2,0.000000,0.000000,0.000000,0.000000
u_control,tie cells,,4,0.000000,0.000000,0.000000,0.000000
u_derivative,registers behind the unit gates,u_derivative_gate.u_gate,454,0.087192,0.009198,0.000313,0.096704
u_derivative,clock tree below a gate,u_derivative_gate.u_gate,98,0.020077,0.014180,0.000074,0.034331
u_derivative,other logic,,3974,0.015385,0.024098,0.000488,0.039972
u_derivative,repair and port buffers,,388,0.001852,0.005397,0.000038,0.007287
u_derivative,spare cells,,2,0.000000,0.000000,0.000000,0.000000
u_derivative_gate,clock gates,,1,0.001416,0.000079,0.000000,0.001495
u_eq_in,registers behind other gates,u_eq_in.u_entry0_gate.u_gate,63,0.009495,0.000527,0.000045,0.010067
u_eq_in,registers behind other gates,u_eq_in.u_entry1_gate.u_gate,63,0.009314,0.000554,0.000045,0.009912
u_eq_in,registers behind other gates,u_eq_in.u_entry2_gate.u_gate,63,0.013679,0.000749,0.000045,0.014473
u_eq_in,registers behind other gates,u_eq_in.u_transfer_gate.u_gate,15,0.006050,0.000363,0.000010,0.006423
u_eq_in,registers on free-running clocks,clk,74,0.373831,0.158103,0.000053,0.531987
u_eq_in,clock gates,,4,0.006169,0.000406,0.000002,0.006577
u_eq_in,clock tree above the gates,clk,63,0.204870,0.121792,0.000021,0.326683
u_eq_in,clock tree below a gate,u_eq_in.u_entry0_gate.u_gate,17,0.003172,0.001689,0.000014,0.004876
u_eq_in,clock tree below a gate,u_eq_in.u_entry1_gate.u_gate,16,0.003001,0.001780,0.000013,0.004795
u_eq_in,clock tree below a gate,u_eq_in.u_entry2_gate.u_gate,17,0.003176,0.001793,0.000014,0.004983
u_eq_in,clock tree below a gate,u_eq_in.u_transfer_gate.u_gate,6,0.001880,0.002143,0.000003,0.004025
u_eq_in,other logic,,479,0.002597,0.002141,0.000048,0.004786
u_eq_in,repair and port buffers,,293,0.091245,0.030698,0.000063,0.122006
u_eq_in,spare cells,,2,0.000000,0.000000,0.000000,0.000000
u_mbist,registers behind other gates,u_mbist.u_buffer_march.u_march_gate.u_gate,26,0.001697,0.000000,0.000018,0.001715
u_mbist,registers behind other gates,u_mbist.u_state_gate.u_gate,16,0.000007,0.000000,0.000010,0.000018
u_mbist,registers behind other gates,u_mbist.u_twiddle_march.u_march_gate.u_gate,24,0.000654,0.000000,0.000016,0.000670
u_mbist,registers behind other gates,u_mbist.u_work_march.u_march_gate.u_gate,29,0.000438,0.000000,0.000020,0.000458
u_mbist,registers on free-running clocks,clk,4,0.015718,0.000000,0.000003,0.015721
u_mbist,clock gates,,4,0.005526,0.000001,0.000002,0.005529
u_mbist,clock tree above the gates,clk,19,0.066478,0.048806,0.000007,0.115290
u_mbist,clock tree below a gate,u_mbist.u_buffer_march.u_march_gate.u_gate,6,0.000003,0.000002,0.000004,0.000008
u_mbist,clock tree below a gate,u_mbist.u_state_gate.u_gate,4,0.000001,0.000001,0.000001,0.000002
u_mbist,clock tree below a gate,u_mbist.u_twiddle_march.u_march_gate.u_gate,6,0.000004,0.000002,0.000006,0.000011
u_mbist,clock tree below a gate,u_mbist.u_work_march.u_march_gate.u_gate,6,0.000004,0.000002,0.000006,0.000012
u_mbist,other logic,,401,0.000000,0.000000,0.000049,0.000049
u_mbist,repair and port buffers,,85,0.000343,0.000248,0.000016,0.000607
u_mbist,spare cells,,2,0.000000,0.000000,0.000000,0.000000
u_output,registers behind the unit gates,u_output_gate.u_gate,2083,0.921215,0.067495,0.001427,0.990136
u_output,clock tree below a gate,u_output_gate.u_gate,534,0.124971,0.152285,0.000169,0.277425
u_output,other logic,,9893,0.088463,0.144115,0.001200,0.233778
u_output,repair and port buffers,,1751,0.018097,0.047025,0.000192,0.065315
u_output,spare cells,,2,0.000000,0.000000,0.000000,0.000000
u_output,tie cells,,4,0.000000,0.000000,0.000000,0.000000
u_output_gate,clock gates,,1,0.001497,0.000205,0.000000,0.001702
u_output_gate,clock tree above the gates,clk,1,0.006530,0.000831,0.000001,0.007361
u_output_gate,repair and port buffers,,1,0.000000,0.000000,0.000000,0.000001
u_pclk_reset,registers on free-running clocks,pclk,2,0.004393,0.000000,0.000001,0.004395
u_preset_in_clk,registers on free-running clocks,clk,2,0.007976,0.000000,0.000001,0.007977
u_registers,registers behind other gates,u_registers.u_access_gate.u_gate,75,0.005226,0.000079,0.000052,0.005357
u_registers,registers on free-running clocks,pclk,10,0.021737,0.000045,0.000007,0.021789
u_registers,clock gates,,1,0.000796,0.000025,0.000000,0.000822
u_registers,clock tree above the gates,pclk,4,0.014552,0.004618,0.000003,0.019173
u_registers,clock tree below a gate,u_registers.u_access_gate.u_gate,23,0.002987,0.001457,0.000019,0.004462
u_registers,other logic,,184,0.000075,0.000099,0.000020,0.000194
u_registers,repair and port buffers,,81,0.000280,0.000919,0.000020,0.001219
u_registers,spare cells,,2,0.000000,0.000000,0.000000,0.000000
u_registers,tie cells,,7,0.000000,0.000000,0.000000,0.000000
u_sequencer,registers behind other gates,u_sequencer.u_arrival_gate.u_gate,14,0.005214,0.000323,0.000009,0.005547
u_sequencer,registers behind other gates,u_sequencer.u_drain_gate.u_gate,15,0.001043,0.000045,0.000010,0.001099
u_sequencer,registers behind other gates,u_sequencer.u_idle_gate.u_gate,16,0.007437,0.000149,0.000011,0.007598
u_sequencer,registers behind other gates,u_sequencer.u_iteration_gate.u_gate,12,0.003312,0.000149,0.000009,0.003470
u_sequencer,registers behind other gates,u_sequencer.u_state_gate.u_gate,36,0.006959,0.000001,0.000025,0.006985
u_sequencer,registers behind other gates,u_sequencer.u_status_gate.u_gate,48,0.002342,0.000000,0.000032,0.002374
u_sequencer,registers on free-running clocks,clk,12,0.053997,0.005878,0.000008,0.059884
u_sequencer,clock gates,,6,0.009378,0.000764,0.000003,0.010144
u_sequencer,clock tree above the gates,clk,12,0.025818,0.011115,0.000003,0.036936
u_sequencer,clock tree below a gate,u_sequencer.u_arrival_gate.u_gate,3,0.000423,0.000645,0.000001,0.001069
u_sequencer,clock tree below a gate,u_sequencer.u_drain_gate.u_gate,3,0.000089,0.000139,0.000001,0.000228
u_sequencer,clock tree below a gate,u_sequencer.u_idle_gate.u_gate,17,0.008265,0.007679,0.000007,0.015951
u_sequencer,clock tree below a gate,u_sequencer.u_iteration_gate.u_gate,3,0.000380,0.000354,0.000001,0.000735
u_sequencer,clock tree below a gate,u_sequencer.u_state_gate.u_gate,7,0.003070,0.001798,0.000006,0.004875
u_sequencer,clock tree below a gate,u_sequencer.u_status_gate.u_gate,13,0.000008,0.000005,0.000008,0.000021
u_sequencer,other logic,,504,0.003785,0.006004,0.000058,0.009846
u_sequencer,repair and port buffers,,70,0.000083,0.000039,0.000008,0.000131
u_subtract,registers behind the unit gates,u_buffers_gate.u_gate,2,0.001948,0.000000,0.000001,0.001950
u_subtract,registers behind the unit gates,u_subtract_gate.u_gate,978,0.301354,0.030311,0.000682,0.332347
u_subtract,clock tree below a gate,u_buffers_gate.u_gate,1,0.000437,0.000267,0.000000,0.000704
u_subtract,clock tree below a gate,u_subtract_gate.u_gate,195,0.030866,0.041361,0.000066,0.072294
u_subtract,other logic,,6703,0.053125,0.089183,0.000830,0.143138
u_subtract,repair and port buffers,,850,0.005482,0.017641,0.000087,0.023210
u_subtract,spare cells,,4,0.000000,0.000000,0.000000,0.000000
u_subtract,tie cells,,5,0.000000,0.000000,0.000000,0.000000
u_subtract_gate,clock gates,,1,0.001450,0.000125,0.000000,0.001575
u_transform,registers behind the unit gates,u_transform_gate.u_gate,1734,4.272060,0.546765,0.001229,4.820054
u_transform,clock tree below a gate,u_transform_gate.u_gate,441,0.749307,0.892135,0.000169,1.641612
u_transform,other logic,,15180,0.741117,1.280969,0.001860,2.023946
u_transform,work RAMs,u_transform_gate.u_gate,4,3.149854,0.020204,0.002551,3.172608
u_transform,buffer RAMs and twiddle tables,u_transform_gate.u_gate,2,0.267647,0.004510,0.000396,0.272553
u_transform,repair and port buffers,,2290,0.100838,0.704830,0.000259,0.805927
u_transform,spare cells,,6,0.000000,0.000000,0.000000,0.000000
u_transform,tie cells,,789,0.000000,0.000000,0.000046,0.000046
u_transform_gate,clock gates,,1,0.002005,0.001511,0.000000,0.003517
u_transform_gate,clock tree below a gate,u_transform_gate.u_gate,2,0.005019,0.001746,0.000001,0.006766
