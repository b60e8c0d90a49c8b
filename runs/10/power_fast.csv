unit,class,clock,cells,internal_mw,switching_mw,leakage_mw,total_mw
top,clock tree above the gates,clk,30,0.246733,0.264539,0.000021,0.511293
top,clock tree above the gates,pclk,6,0.031707,0.009969,0.000006,0.041683
top,clock tree below a gate,u_buffers_gate.u_gate,5,0.013078,0.022371,0.000005,0.035454
top,other logic,,519,0.002724,0.016093,0.000055,0.018873
top,repair and port buffers,,2037,0.026050,0.069058,0.000404,0.095513
top,spare cells,,330,0.000000,0.000000,0.000034,0.000034
top,antenna diodes,,2404,-0.000000,0.000000,0.000010,0.000010
top,filler and decap cells,,120195,0.000000,0.000000,0.000000,0.000000
u_buffers,registers behind the unit gates,u_buffers_gate.u_gate,1089,1.280480,0.096885,0.000783,1.378148
u_buffers,registers on free-running clocks,clk,1,0.005190,0.000000,0.000001,0.005191
u_buffers,clock tree below a gate,u_buffers_gate.u_gate,244,0.302737,0.335469,0.000115,0.638321
u_buffers,other logic,,2429,0.021908,0.091161,0.000270,0.113340
u_buffers,buffer RAMs and twiddle tables,u_buffers_gate.u_gate,6,0.346164,0.005880,0.009505,0.361549
u_buffers,repair and port buffers,,919,0.014060,0.095007,0.000111,0.109179
u_buffers,tie cells,,786,0.000000,0.000000,0.000046,0.000046
u_buffers_gate,clock gates,,1,0.002034,0.000821,0.000000,0.002855
u_buffers_gate,clock tree below a gate,u_buffers_gate.u_gate,4,0.004981,0.001393,0.000002,0.006376
u_clk_reset,registers on free-running clocks,clk,2,0.010697,0.000000,0.000001,0.010698
u_clk_reset,repair and port buffers,,2,0.001822,0.001663,0.000001,0.003485
u_clk_reset_in_pclk,registers on free-running clocks,pclk,2,0.005518,0.000000,0.000001,0.005520
u_clk_reset_in_pclk,repair and port buffers,,2,0.001336,0.001871,0.000000,0.003208
u_control,registers behind other gates,u_control.u_register_gate.u_gate,119,0.002768,0.000196,0.000081,0.003045
u_control,registers on free-running clocks,clk,5,0.023408,0.000078,0.000004,0.023489
u_control,clock gates,,1,0.001641,0.000009,0.000000,0.001650
u_control,clock tree below a gate,u_control.u_register_gate.u_gate,27,0.000278,0.000333,0.000010,0.000621
u_control,other logic,,425,0.000069,0.000115,0.000045,0.000229
u_control,repair and port buffers,,54,0.000553,0.000543,0.000006,0.001102
u_control,tie cells,,5,0.000000,0.000000,0.000000,0.000000
u_derivative,registers behind the unit gates,u_buffers_gate.u_gate,1,0.001212,0.000000,0.000001,0.001213
u_derivative,registers behind the unit gates,u_derivative_gate.u_gate,454,0.102699,0.012597,0.000313,0.115609
u_derivative,registers on free-running clocks,clk,2,0.009513,0.000000,0.000001,0.009514
u_derivative,clock tree below a gate,u_derivative_gate.u_gate,93,0.012861,0.016477,0.000039,0.029377
u_derivative,other logic,,4028,0.017816,0.031883,0.000485,0.050184
u_derivative,repair and port buffers,,439,0.002931,0.011178,0.000048,0.014157
u_derivative,spare cells,,6,0.000000,0.000000,0.000000,0.000000
u_derivative_gate,clock gates,,1,0.001661,0.000095,0.000000,0.001756
u_eq_in,registers behind other gates,u_eq_in.u_entry0_gate.u_gate,63,0.011289,0.000658,0.000045,0.011992
u_eq_in,registers behind other gates,u_eq_in.u_entry1_gate.u_gate,63,0.011511,0.000674,0.000045,0.012230
u_eq_in,registers behind other gates,u_eq_in.u_entry2_gate.u_gate,63,0.011189,0.000649,0.000045,0.011882
u_eq_in,registers behind other gates,u_eq_in.u_transfer_gate.u_gate,15,0.007808,0.000411,0.000010,0.008229
u_eq_in,registers on free-running clocks,clk,74,0.456497,0.266525,0.000056,0.723079
u_eq_in,clock gates,,4,0.007264,0.000467,0.000002,0.007732
u_eq_in,clock tree above the gates,clk,18,0.114403,0.087122,0.000010,0.201535
u_eq_in,clock tree below a gate,u_eq_in.u_entry0_gate.u_gate,14,0.003584,0.002178,0.000013,0.005775
u_eq_in,clock tree below a gate,u_eq_in.u_entry1_gate.u_gate,15,0.004004,0.002313,0.000015,0.006333
u_eq_in,clock tree below a gate,u_eq_in.u_entry2_gate.u_gate,14,0.003583,0.002097,0.000013,0.005694
u_eq_in,clock tree below a gate,u_eq_in.u_transfer_gate.u_gate,6,0.003468,0.002146,0.000004,0.005618
u_eq_in,other logic,,477,0.002511,0.002642,0.000049,0.005202
u_eq_in,repair and port buffers,,256,0.108234,0.037509,0.000062,0.145805
u_eq_in,spare cells,,2,0.000000,0.000000,0.000000,0.000000
u_mbist,registers behind other gates,u_mbist.u_buffer_march.u_march_gate.u_gate,26,0.000250,0.000000,0.000017,0.000267
u_mbist,registers behind other gates,u_mbist.u_state_gate.u_gate,16,0.000008,0.000000,0.000011,0.000019
u_mbist,registers behind other gates,u_mbist.u_twiddle_march.u_march_gate.u_gate,24,0.000537,0.000000,0.000017,0.000554
u_mbist,registers behind other gates,u_mbist.u_work_march.u_march_gate.u_gate,29,0.000745,0.000000,0.000019,0.000764
u_mbist,registers on free-running clocks,clk,2,0.009486,0.000000,0.000001,0.009488
u_mbist,clock gates,,4,0.006606,0.000001,0.000002,0.006609
u_mbist,clock tree above the gates,clk,7,0.042133,0.024536,0.000004,0.066673
u_mbist,clock tree below a gate,u_mbist.u_buffer_march.u_march_gate.u_gate,6,0.000003,0.000002,0.000003,0.000008
u_mbist,clock tree below a gate,u_mbist.u_state_gate.u_gate,3,0.000001,0.000001,0.000001,0.000002
u_mbist,clock tree below a gate,u_mbist.u_twiddle_march.u_march_gate.u_gate,5,0.000003,0.000002,0.000003,0.000007
u_mbist,clock tree below a gate,u_mbist.u_work_march.u_march_gate.u_gate,6,0.000003,0.000002,0.000003,0.000008
u_mbist,other logic,,411,0.000000,0.000000,0.000051,0.000052
u_mbist,repair and port buffers,,107,0.000759,0.000356,0.000023,0.001139
u_output,registers behind the unit gates,u_output_gate.u_gate,2085,1.111618,0.075055,0.001431,1.188104
u_output,clock tree below a gate,u_output_gate.u_gate,413,0.129094,0.171279,0.000145,0.300518
u_output,other logic,,10078,0.107904,0.179324,0.001210,0.288438
u_output,repair and port buffers,,1761,0.023962,0.057949,0.000195,0.082107
u_output,spare cells,,2,0.000000,0.000000,0.000000,0.000000
u_output,tie cells,,4,0.000000,0.000000,0.000000,0.000000
u_output_gate,clock gates,,1,0.001787,0.000257,0.000000,0.002045
u_output_gate,repair and port buffers,,1,0.000000,0.000000,0.000000,0.000000
u_pclk_reset,registers on free-running clocks,pclk,2,0.004391,0.000000,0.000001,0.004392
u_preset_in_clk,registers on free-running clocks,clk,2,0.009597,0.000000,0.000001,0.009598
u_registers,registers behind other gates,u_registers.u_access_gate.u_gate,75,0.005710,0.000096,0.000052,0.005857
u_registers,registers on free-running clocks,pclk,10,0.021731,0.000061,0.000007,0.021798
u_registers,clock gates,,1,0.000805,0.000049,0.000000,0.000854
u_registers,clock tree above the gates,pclk,4,0.018175,0.005391,0.000003,0.023569
u_registers,clock tree below a gate,u_registers.u_access_gate.u_gate,17,0.001768,0.001288,0.000010,0.003066
u_registers,other logic,,186,0.000086,0.000149,0.000020,0.000255
u_registers,repair and port buffers,,81,0.000339,0.001057,0.000020,0.001417
u_registers,spare cells,,2,0.000000,0.000000,0.000000,0.000000
u_registers,tie cells,,6,0.000000,0.000000,0.000000,0.000000
u_sequencer,registers behind other gates,u_sequencer.u_arrival_gate.u_gate,14,0.006064,0.000399,0.000009,0.006473
u_sequencer,registers behind other gates,u_sequencer.u_drain_gate.u_gate,15,0.001411,0.000054,0.000010,0.001475
u_sequencer,registers behind other gates,u_sequencer.u_idle_gate.u_gate,16,0.008854,0.000148,0.000011,0.009013
u_sequencer,registers behind other gates,u_sequencer.u_iteration_gate.u_gate,12,0.003416,0.000146,0.000009,0.003571
u_sequencer,registers behind other gates,u_sequencer.u_state_gate.u_gate,36,0.003966,0.000001,0.000025,0.003993
u_sequencer,registers behind other gates,u_sequencer.u_status_gate.u_gate,48,0.004730,0.000000,0.000032,0.004762
u_sequencer,registers on free-running clocks,clk,12,0.065240,0.004647,0.000008,0.069895
u_sequencer,clock gates,,6,0.011157,0.000884,0.000003,0.012043
u_sequencer,clock tree above the gates,clk,5,0.020274,0.014052,0.000002,0.034328
u_sequencer,clock tree below a gate,u_sequencer.u_arrival_gate.u_gate,4,0.000662,0.000776,0.000001,0.001438
u_sequencer,clock tree below a gate,u_sequencer.u_drain_gate.u_gate,3,0.000106,0.000171,0.000001,0.000278
u_sequencer,clock tree below a gate,u_sequencer.u_idle_gate.u_gate,3,0.001083,0.001549,0.000001,0.002632
u_sequencer,clock tree below a gate,u_sequencer.u_iteration_gate.u_gate,2,0.000343,0.000475,0.000001,0.000819
u_sequencer,clock tree below a gate,u_sequencer.u_state_gate.u_gate,7,0.001763,0.001043,0.000006,0.002812
u_sequencer,clock tree below a gate,u_sequencer.u_status_gate.u_gate,12,0.000013,0.000007,0.000010,0.000030
u_sequencer,other logic,,518,0.004455,0.006895,0.000059,0.011410
u_sequencer,repair and port buffers,,49,0.000538,0.000463,0.000007,0.001007
u_sequencer,spare cells,,2,0.000000,0.000000,0.000000,0.000000
u_subtract,registers behind the unit gates,u_subtract_gate.u_gate,978,0.364813,0.031434,0.000679,0.396927
u_subtract,clock tree below a gate,u_subtract_gate.u_gate,196,0.041228,0.052421,0.000074,0.093723
u_subtract,other logic,,6922,0.063509,0.108483,0.000852,0.172844
u_subtract,repair and port buffers,,738,0.012051,0.042137,0.000086,0.054274
u_subtract,spare cells,,2,0.000000,0.000000,0.000000,0.000000
u_subtract,tie cells,,4,0.000000,0.000000,0.000000,0.000000
u_subtract_gate,clock gates,,1,0.001746,0.000156,0.000000,0.001902
u_subtract_gate,clock tree above the gates,clk,2,0.015968,0.003240,0.000001,0.019209
u_subtract_gate,repair and port buffers,,1,0.000000,0.000000,0.000000,0.000000
u_transform,registers behind the unit gates,u_transform_gate.u_gate,1734,5.106233,0.574233,0.001224,5.681690
u_transform,clock tree below a gate,u_transform_gate.u_gate,465,0.882710,1.076861,0.000166,1.959737
u_transform,other logic,,15444,0.913365,1.684461,0.001895,2.599721
u_transform,work RAMs,u_transform_gate.u_gate,4,3.734614,0.025571,0.002551,3.762736
u_transform,buffer RAMs and twiddle tables,u_transform_gate.u_gate,2,0.317193,0.005659,0.000396,0.323248
u_transform,repair and port buffers,,2354,0.128014,0.751054,0.000272,0.879340
u_transform,spare cells,,6,0.000000,0.000000,0.000000,0.000000
u_transform,tie cells,,787,0.000000,0.000000,0.000046,0.000046
u_transform_gate,clock gates,,1,0.002431,0.001590,0.000000,0.004021
u_transform_gate,clock tree below a gate,u_transform_gate.u_gate,3,0.008188,0.002337,0.000002,0.010526
