unit,class,clock,cells,internal_mw,switching_mw,leakage_mw,total_mw
top,clock tree above the gates,clk,37,0.275624,0.242767,0.000028,0.518419
top,clock tree above the gates,pclk,5,0.019056,0.008472,0.000004,0.027532
top,clock tree below a gate,u_buffers_gate.u_gate,8,0.018368,0.027030,0.000008,0.045406
top,other logic,,500,0.002229,0.015304,0.000052,0.017586
top,repair and port buffers,,1948,0.022610,0.073367,0.000397,0.096373
top,spare cells,,330,0.000000,0.000000,0.000034,0.000034
top,antenna diodes,,2406,-0.000000,0.000000,0.000010,0.000010
top,filler and decap cells,,312554,0.000000,0.000000,0.000000,0.000000
u_buffers,registers behind the unit gates,u_buffers_gate.u_gate,1088,1.069178,0.081192,0.000778,1.151149
u_buffers,clock tree below a gate,u_buffers_gate.u_gate,267,0.216486,0.269657,0.000097,0.486240
u_buffers,other logic,,2427,0.017603,0.056218,0.000269,0.074090
u_buffers,buffer RAMs and twiddle tables,u_buffers_gate.u_gate,6,0.290428,0.005023,0.009505,0.304956
u_buffers,repair and port buffers,,1039,0.016287,0.110007,0.000140,0.126434
u_buffers,tie cells,,786,0.000000,0.000000,0.000046,0.000046
u_buffers_gate,clock gates,,1,0.001700,0.000733,0.000000,0.002433
u_buffers_gate,clock tree below a gate,u_buffers_gate.u_gate,3,0.003230,0.001088,0.000001,0.004319
u_clk_reset,registers on free-running clocks,clk,2,0.008890,0.000000,0.000001,0.008892
u_clk_reset,repair and port buffers,,2,0.001518,0.001421,0.000001,0.002940
u_clk_reset_in_pclk,registers on free-running clocks,pclk,2,0.005319,0.000000,0.000001,0.005321
u_clk_reset_in_pclk,repair and port buffers,,1,0.000860,0.001533,0.000000,0.002393
u_control,registers behind other gates,u_control.u_register_gate.u_gate,119,0.001876,0.000110,0.000082,0.002067
u_control,registers on free-running clocks,clk,6,0.023388,0.000042,0.000004,0.023434
u_control,clock gates,,1,0.001401,0.000007,0.000000,0.001408
u_control,clock tree below a gate,u_control.u_register_gate.u_gate,24,0.000252,0.000278,0.000010,0.000540
u_control,other logic,,430,0.000061,0.000123,0.000046,0.000230
u_control,repair and port buffers,,54,0.000050,0.000260,0.000005,0.000316
u_control,spare cells,,2,0.000000,0.000000,0.000000,0.000000
u_control,tie cells,,4,0.000000,0.000000,0.000000,0.000000
u_derivative,registers behind the unit gates,u_derivative_gate.u_gate,454,0.086707,0.009113,0.000313,0.096133
u_derivative,clock tree below a gate,u_derivative_gate.u_gate,92,0.009784,0.012339,0.000035,0.022158
u_derivative,other logic,,3974,0.015381,0.024055,0.000488,0.039924
u_derivative,repair and port buffers,,380,0.001093,0.005105,0.000037,0.006235
u_derivative,spare cells,,2,0.000000,0.000000,0.000000,0.000000
u_derivative_gate,clock gates,,1,0.001427,0.000079,0.000000,0.001506
u_derivative_gate,clock tree above the gates,clk,1,0.006601,0.000879,0.000001,0.007480
u_eq_in,registers behind other gates,u_eq_in.u_entry0_gate.u_gate,63,0.009492,0.000533,0.000045,0.010070
u_eq_in,registers behind other gates,u_eq_in.u_entry1_gate.u_gate,63,0.009314,0.000555,0.000045,0.009914
u_eq_in,registers behind other gates,u_eq_in.u_entry2_gate.u_gate,63,0.013634,0.000745,0.000045,0.014423
u_eq_in,registers behind other gates,u_eq_in.u_transfer_gate.u_gate,15,0.006040,0.000376,0.000010,0.006426
u_eq_in,registers on free-running clocks,clk,74,0.373828,0.166443,0.000053,0.540325
u_eq_in,clock gates,,4,0.006141,0.000395,0.000002,0.006538
u_eq_in,clock tree above the gates,clk,26,0.101212,0.086910,0.000010,0.188132
u_eq_in,clock tree below a gate,u_eq_in.u_entry0_gate.u_gate,15,0.002823,0.001665,0.000013,0.004501
u_eq_in,clock tree below a gate,u_eq_in.u_entry1_gate.u_gate,15,0.002824,0.001729,0.000013,0.004566
u_eq_in,clock tree below a gate,u_eq_in.u_entry2_gate.u_gate,14,0.001516,0.001446,0.000007,0.002969
u_eq_in,clock tree below a gate,u_eq_in.u_transfer_gate.u_gate,6,0.001757,0.002001,0.000003,0.003760
u_eq_in,other logic,,479,0.002612,0.002104,0.000048,0.004764
u_eq_in,repair and port buffers,,276,0.089944,0.028111,0.000063,0.118119
u_eq_in,spare cells,,2,0.000000,0.000000,0.000000,0.000000
u_mbist,registers behind other gates,u_mbist.u_buffer_march.u_march_gate.u_gate,26,0.001696,0.000000,0.000018,0.001714
u_mbist,registers behind other gates,u_mbist.u_state_gate.u_gate,16,0.000007,0.000000,0.000010,0.000018
u_mbist,registers behind other gates,u_mbist.u_twiddle_march.u_march_gate.u_gate,24,0.000649,0.000000,0.000016,0.000664
u_mbist,registers behind other gates,u_mbist.u_work_march.u_march_gate.u_gate,29,0.000436,0.000000,0.000020,0.000455
u_mbist,registers on free-running clocks,clk,4,0.015731,0.000000,0.000003,0.015734
u_mbist,clock gates,,4,0.005509,0.000001,0.000002,0.005512
u_mbist,clock tree above the gates,clk,13,0.024392,0.009045,0.000003,0.033439
u_mbist,clock tree below a gate,u_mbist.u_buffer_march.u_march_gate.u_gate,6,0.000002,0.000002,0.000003,0.000006
u_mbist,clock tree below a gate,u_mbist.u_state_gate.u_gate,4,0.000001,0.000001,0.000001,0.000002
u_mbist,clock tree below a gate,u_mbist.u_twiddle_march.u_march_gate.u_gate,6,0.000002,0.000001,0.000003,0.000006
u_mbist,clock tree below a gate,u_mbist.u_work_march.u_march_gate.u_gate,6,0.000002,0.000002,0.000003,0.000007
u_mbist,other logic,,401,0.000000,0.000000,0.000049,0.000049
u_mbist,repair and port buffers,,86,0.000118,0.000184,0.000018,0.000321
u_mbist,spare cells,,2,0.000000,0.000000,0.000000,0.000000
u_output,registers behind the unit gates,u_output_gate.u_gate,2083,0.920495,0.066874,0.001426,0.988796
u_output,clock tree below a gate,u_output_gate.u_gate,411,0.107458,0.144187,0.000145,0.251790
u_output,other logic,,9899,0.088076,0.143813,0.001195,0.233084
u_output,repair and port buffers,,1602,0.011783,0.044664,0.000168,0.056616
u_output,spare cells,,2,0.000000,0.000000,0.000000,0.000000
u_output,tie cells,,4,0.000000,0.000000,0.000000,0.000000
u_output_gate,clock gates,,1,0.001498,0.000203,0.000000,0.001701
u_output_gate,clock tree above the gates,clk,1,0.006571,0.000766,0.000001,0.007338
u_output_gate,repair and port buffers,,1,0.000000,0.000000,0.000000,0.000001
u_pclk_reset,registers on free-running clocks,pclk,2,0.004389,0.000000,0.000001,0.004390
u_preset_in_clk,registers on free-running clocks,clk,2,0.007988,0.000000,0.000001,0.007989
u_registers,registers behind other gates,u_registers.u_access_gate.u_gate,75,0.005224,0.000083,0.000052,0.005360
u_registers,registers on free-running clocks,pclk,10,0.021717,0.000054,0.000007,0.021778
u_registers,clock gates,,1,0.000800,0.000048,0.000000,0.000848
u_registers,clock tree above the gates,pclk,2,0.014320,0.003210,0.000003,0.017533
u_registers,clock tree below a gate,u_registers.u_access_gate.u_gate,16,0.002361,0.001284,0.000015,0.003660
u_registers,other logic,,184,0.000082,0.000111,0.000020,0.000213
u_registers,repair and port buffers,,79,0.000305,0.000909,0.000020,0.001234
u_registers,spare cells,,2,0.000000,0.000000,0.000000,0.000000
u_registers,tie cells,,7,0.000000,0.000000,0.000000,0.000000
u_sequencer,registers behind other gates,u_sequencer.u_arrival_gate.u_gate,14,0.005214,0.000325,0.000009,0.005549
u_sequencer,registers behind other gates,u_sequencer.u_drain_gate.u_gate,15,0.001044,0.000045,0.000010,0.001099
u_sequencer,registers behind other gates,u_sequencer.u_idle_gate.u_gate,16,0.007447,0.000153,0.000011,0.007611
u_sequencer,registers behind other gates,u_sequencer.u_iteration_gate.u_gate,12,0.003310,0.000147,0.000009,0.003465
u_sequencer,registers behind other gates,u_sequencer.u_state_gate.u_gate,36,0.006959,0.000001,0.000025,0.006985
u_sequencer,registers behind other gates,u_sequencer.u_status_gate.u_gate,48,0.002342,0.000000,0.000032,0.002374
u_sequencer,registers on free-running clocks,clk,12,0.054083,0.005905,0.000008,0.059996
u_sequencer,clock gates,,6,0.009376,0.000763,0.000003,0.010141
u_sequencer,clock tree above the gates,clk,5,0.026446,0.004274,0.000003,0.030723
u_sequencer,clock tree below a gate,u_sequencer.u_arrival_gate.u_gate,3,0.000423,0.000647,0.000001,0.001070
u_sequencer,clock tree below a gate,u_sequencer.u_drain_gate.u_gate,3,0.000089,0.000138,0.000001,0.000228
u_sequencer,clock tree below a gate,u_sequencer.u_idle_gate.u_gate,14,0.008773,0.007515,0.000008,0.016296
u_sequencer,clock tree below a gate,u_sequencer.u_iteration_gate.u_gate,3,0.000296,0.000353,0.000001,0.000649
u_sequencer,clock tree below a gate,u_sequencer.u_state_gate.u_gate,7,0.003071,0.001797,0.000006,0.004874
u_sequencer,clock tree below a gate,u_sequencer.u_status_gate.u_gate,12,0.000012,0.000006,0.000012,0.000029
u_sequencer,other logic,,503,0.003725,0.005425,0.000057,0.009207
u_sequencer,repair and port buffers,,36,0.000010,0.000006,0.000004,0.000020
u_subtract,registers behind the unit gates,u_buffers_gate.u_gate,2,0.001937,0.000000,0.000001,0.001938
u_subtract,registers behind the unit gates,u_subtract_gate.u_gate,978,0.301290,0.030396,0.000682,0.332368
u_subtract,clock tree below a gate,u_subtract_gate.u_gate,197,0.029403,0.040374,0.000063,0.069840
u_subtract,other logic,,6703,0.053112,0.088172,0.000829,0.142113
u_subtract,repair and port buffers,,772,0.003995,0.016736,0.000077,0.020809
u_subtract,spare cells,,4,0.000000,0.000000,0.000000,0.000000
u_subtract,tie cells,,5,0.000000,0.000000,0.000000,0.000000
u_subtract_gate,clock gates,,1,0.001439,0.000135,0.000000,0.001575
u_transform,registers behind the unit gates,u_transform_gate.u_gate,1734,4.270880,0.543734,0.001227,4.815841
u_transform,clock tree below a gate,u_transform_gate.u_gate,394,0.747286,0.905429,0.000168,1.652883
u_transform,other logic,,15178,0.738789,1.277183,0.001852,2.017823
u_transform,work RAMs,u_transform_gate.u_gate,4,3.149854,0.020139,0.002551,3.172544
u_transform,buffer RAMs and twiddle tables,u_transform_gate.u_gate,2,0.267647,0.004382,0.000396,0.272425
u_transform,repair and port buffers,,2314,0.099506,0.695392,0.000252,0.795150
u_transform,spare cells,,6,0.000000,0.000000,0.000000,0.000000
u_transform,tie cells,,789,0.000000,0.000000,0.000046,0.000046
u_transform_gate,clock gates,,1,0.002032,0.001347,0.000000,0.003380
u_transform_gate,clock tree below a gate,u_transform_gate.u_gate,2,0.003127,0.001282,0.000001,0.004410
