unit,class,clock,cells,internal_mw,switching_mw,leakage_mw,total_mw
top,clock tree above the gates,clk,44,0.282717,0.274132,0.000029,0.556878
top,clock tree above the gates,pclk,5,0.019880,0.008476,0.000004,0.028359
top,clock tree below a gate,u_buffers_gate.u_gate,8,0.021638,0.029224,0.000010,0.050872
top,other logic,,491,0.002175,0.014559,0.000052,0.016787
top,repair and port buffers,,2031,0.023961,0.072280,0.000349,0.096590
top,spare cells,,330,0.000000,0.000000,0.000034,0.000034
top,antenna diodes,,2405,-0.000001,0.000000,0.000010,0.000010
top,filler and decap cells,,312356,0.000000,0.000000,0.000000,0.000000
u_buffers,registers behind the unit gates,u_buffers_gate.u_gate,1088,1.070087,0.079711,0.000773,1.150571
u_buffers,clock tree below a gate,u_buffers_gate.u_gate,276,0.242236,0.285704,0.000109,0.528048
u_buffers,other logic,,2414,0.017927,0.063259,0.000268,0.081454
u_buffers,buffer RAMs and twiddle tables,u_buffers_gate.u_gate,6,0.290428,0.005073,0.009505,0.305006
u_buffers,repair and port buffers,,1184,0.014358,0.109077,0.000163,0.123598
u_buffers,tie cells,,786,0.000000,0.000000,0.000046,0.000046
u_buffers_gate,clock gates,,1,0.001688,0.000706,0.000000,0.002395
u_buffers_gate,clock tree below a gate,u_buffers_gate.u_gate,3,0.003230,0.000984,0.000001,0.004215
u_clk_reset,registers on free-running clocks,clk,2,0.008023,0.000000,0.000001,0.008024
u_clk_reset_in_pclk,registers on free-running clocks,pclk,2,0.005302,0.000000,0.000001,0.005303
u_clk_reset_in_pclk,repair and port buffers,,1,0.000865,0.001713,0.000000,0.002579
u_clk_reset_in_pclk,tie cells,,1,0.000000,0.000000,0.000000,0.000000
u_control,registers behind other gates,u_control.u_register_gate.u_gate,119,0.002470,0.000125,0.000081,0.002676
u_control,registers on free-running clocks,clk,5,0.019484,0.000035,0.000003,0.019523
u_control,clock gates,,1,0.001389,0.000007,0.000000,0.001396
u_control,clock tree below a gate,u_control.u_register_gate.u_gate,24,0.000233,0.000277,0.000009,0.000519
u_control,other logic,,434,0.000067,0.000100,0.000046,0.000214
u_control,repair and port buffers,,63,0.001869,0.001766,0.000007,0.003642
u_control,tie cells,,4,0.000000,0.000000,0.000000,0.000000
u_derivative,registers behind the unit gates,u_derivative_gate.u_gate,454,0.085604,0.008728,0.000313,0.094645
u_derivative,registers on free-running clocks,clk,1,0.003950,0.000000,0.000001,0.003951
u_derivative,clock tree below a gate,u_derivative_gate.u_gate,91,0.011259,0.012468,0.000041,0.023768
u_derivative,other logic,,3950,0.015350,0.024192,0.000485,0.040027
u_derivative,repair and port buffers,,445,0.002456,0.007068,0.000045,0.009569
u_derivative,spare cells,,4,0.000000,0.000000,0.000000,0.000000
u_derivative_gate,clock gates,,1,0.001427,0.000089,0.000000,0.001516
u_derivative_gate,clock tree above the gates,clk,1,0.006571,0.000766,0.000001,0.007337
u_eq_in,registers behind other gates,u_eq_in.u_entry0_gate.u_gate,63,0.013033,0.000695,0.000045,0.013773
u_eq_in,registers behind other gates,u_eq_in.u_entry1_gate.u_gate,63,0.010177,0.000611,0.000045,0.010832
u_eq_in,registers behind other gates,u_eq_in.u_entry2_gate.u_gate,63,0.009331,0.000524,0.000045,0.009901
u_eq_in,registers behind other gates,u_eq_in.u_transfer_gate.u_gate,15,0.005859,0.000311,0.000010,0.006180
u_eq_in,registers on free-running clocks,clk,74,0.373991,0.155967,0.000053,0.530011
u_eq_in,clock gates,,4,0.006095,0.000383,0.000002,0.006480
u_eq_in,clock tree above the gates,clk,15,0.079991,0.053121,0.000008,0.133120
u_eq_in,clock tree below a gate,u_eq_in.u_entry0_gate.u_gate,15,0.001862,0.001535,0.000008,0.003406
u_eq_in,clock tree below a gate,u_eq_in.u_entry1_gate.u_gate,14,0.002555,0.001634,0.000011,0.004200
u_eq_in,clock tree below a gate,u_eq_in.u_entry2_gate.u_gate,15,0.001693,0.001484,0.000007,0.003184
u_eq_in,clock tree below a gate,u_eq_in.u_transfer_gate.u_gate,6,0.001757,0.002000,0.000003,0.003760
u_eq_in,other logic,,476,0.001325,0.001761,0.000048,0.003134
u_eq_in,repair and port buffers,,286,0.090323,0.028579,0.000064,0.118966
u_eq_in,spare cells,,2,0.000000,0.000000,0.000000,0.000000
u_mbist,registers behind other gates,u_mbist.u_buffer_march.u_march_gate.u_gate,26,0.000082,0.000000,0.000017,0.000099
u_mbist,registers behind other gates,u_mbist.u_state_gate.u_gate,16,0.000005,0.000000,0.000010,0.000015
u_mbist,registers behind other gates,u_mbist.u_twiddle_march.u_march_gate.u_gate,24,0.000626,0.000000,0.000016,0.000641
u_mbist,registers behind other gates,u_mbist.u_work_march.u_march_gate.u_gate,29,0.000389,0.000000,0.000019,0.000408
u_mbist,registers on free-running clocks,clk,3,0.011832,0.000000,0.000002,0.011834
u_mbist,clock gates,,4,0.005518,0.000001,0.000002,0.005521
u_mbist,clock tree above the gates,clk,7,0.033632,0.017319,0.000003,0.050954
u_mbist,clock tree below a gate,u_mbist.u_buffer_march.u_march_gate.u_gate,6,0.000002,0.000001,0.000003,0.000007
u_mbist,clock tree below a gate,u_mbist.u_state_gate.u_gate,4,0.000001,0.000001,0.000001,0.000002
u_mbist,clock tree below a gate,u_mbist.u_twiddle_march.u_march_gate.u_gate,5,0.000002,0.000002,0.000003,0.000008
u_mbist,clock tree below a gate,u_mbist.u_work_march.u_march_gate.u_gate,6,0.000004,0.000002,0.000006,0.000011
u_mbist,other logic,,413,0.000000,0.000000,0.000048,0.000048
u_mbist,repair and port buffers,,70,0.000435,0.000182,0.000009,0.000625
u_output,registers behind the unit gates,u_output_gate.u_gate,2083,0.914509,0.058663,0.001426,0.974599
u_output,clock tree below a gate,u_output_gate.u_gate,460,0.110031,0.145860,0.000148,0.256039
u_output,other logic,,9854,0.088236,0.147881,0.001186,0.237304
u_output,repair and port buffers,,1822,0.012234,0.051972,0.000189,0.064395
u_output,spare cells,,2,0.000000,0.000000,0.000000,0.000000
u_output,tie cells,,4,0.000000,0.000000,0.000000,0.000000
u_output_gate,clock gates,,1,0.001483,0.000198,0.000000,0.001681
u_output_gate,clock tree above the gates,clk,1,0.003324,0.003500,0.000000,0.006824
u_pclk_reset,registers on free-running clocks,pclk,2,0.004389,0.000000,0.000001,0.004391
u_preset_in_clk,registers on free-running clocks,clk,2,0.008007,0.000000,0.000001,0.008008
u_registers,registers behind other gates,u_registers.u_access_gate.u_gate,75,0.005210,0.000081,0.000052,0.005343
u_registers,registers on free-running clocks,pclk,10,0.021698,0.000049,0.000007,0.021754
u_registers,clock gates,,1,0.000799,0.000046,0.000000,0.000846
u_registers,clock tree above the gates,pclk,2,0.014321,0.003597,0.000003,0.017920
u_registers,clock tree below a gate,u_registers.u_access_gate.u_gate,18,0.001502,0.001087,0.000009,0.002599
u_registers,other logic,,184,0.000065,0.000117,0.000019,0.000201
u_registers,repair and port buffers,,78,0.000268,0.000866,0.000019,0.001152
u_registers,spare cells,,2,0.000000,0.000000,0.000000,0.000000
u_registers,tie cells,,6,0.000000,0.000000,0.000000,0.000000
u_sequencer,registers behind other gates,u_sequencer.u_arrival_gate.u_gate,14,0.004908,0.000217,0.000009,0.005135
u_sequencer,registers behind other gates,u_sequencer.u_drain_gate.u_gate,15,0.001068,0.000044,0.000010,0.001123
u_sequencer,registers behind other gates,u_sequencer.u_idle_gate.u_gate,16,0.007472,0.000168,0.000011,0.007651
u_sequencer,registers behind other gates,u_sequencer.u_iteration_gate.u_gate,12,0.002559,0.000177,0.000009,0.002745
u_sequencer,registers behind other gates,u_sequencer.u_state_gate.u_gate,36,0.003341,0.000001,0.000025,0.003367
u_sequencer,registers behind other gates,u_sequencer.u_status_gate.u_gate,48,0.000881,0.000000,0.000032,0.000914
u_sequencer,registers on free-running clocks,clk,13,0.057971,0.006263,0.000009,0.064244
u_sequencer,clock gates,,6,0.009246,0.000606,0.000003,0.009855
u_sequencer,clock tree above the gates,clk,5,0.015308,0.009494,0.000002,0.024803
u_sequencer,clock tree below a gate,u_sequencer.u_arrival_gate.u_gate,3,0.000423,0.000672,0.000001,0.001096
u_sequencer,clock tree below a gate,u_sequencer.u_drain_gate.u_gate,3,0.000089,0.000146,0.000001,0.000236
u_sequencer,clock tree below a gate,u_sequencer.u_idle_gate.u_gate,3,0.000708,0.001237,0.000001,0.001945
u_sequencer,clock tree below a gate,u_sequencer.u_iteration_gate.u_gate,2,0.000203,0.000377,0.000000,0.000581
u_sequencer,clock tree below a gate,u_sequencer.u_state_gate.u_gate,7,0.000922,0.000757,0.000004,0.001683
u_sequencer,clock tree below a gate,u_sequencer.u_status_gate.u_gate,13,0.000009,0.000005,0.000009,0.000024
u_sequencer,other logic,,520,0.003170,0.005524,0.000059,0.008754
u_sequencer,repair and port buffers,,47,0.001781,0.028294,0.000006,0.030080
u_sequencer,spare cells,,2,0.000000,0.000000,0.000000,0.000000
u_subtract,registers behind the unit gates,u_buffers_gate.u_gate,2,0.002033,0.000000,0.000001,0.002035
u_subtract,registers behind the unit gates,u_subtract_gate.u_gate,978,0.302923,0.028492,0.000680,0.332095
u_subtract,clock tree below a gate,u_subtract_gate.u_gate,216,0.031965,0.042183,0.000068,0.074216
u_subtract,other logic,,6667,0.052348,0.098715,0.000824,0.151887
u_subtract,repair and port buffers,,789,0.006774,0.027204,0.000083,0.034060
u_subtract,spare cells,,4,0.000000,0.000000,0.000000,0.000000
u_subtract,tie cells,,4,0.000000,0.000000,0.000000,0.000000
u_subtract_gate,clock gates,,1,0.001418,0.000146,0.000000,0.001565
u_transform,registers behind the unit gates,u_transform_gate.u_gate,1734,4.276441,0.521369,0.001222,4.799032
u_transform,clock tree below a gate,u_transform_gate.u_gate,407,0.829885,0.913991,0.000188,1.744064
u_transform,other logic,,15183,0.741458,1.254202,0.001853,1.997513
u_transform,work RAMs,u_transform_gate.u_gate,4,3.149854,0.019741,0.002551,3.172146
u_transform,buffer RAMs and twiddle tables,u_transform_gate.u_gate,2,0.267647,0.004386,0.000396,0.272429
u_transform,repair and port buffers,,2295,0.104973,0.695319,0.000260,0.800553
u_transform,spare cells,,6,0.000000,0.000000,0.000000,0.000000
u_transform,tie cells,,788,0.000000,0.000000,0.000046,0.000046
u_transform_gate,clock gates,,1,0.002018,0.001326,0.000000,0.003345
u_transform_gate,clock tree below a gate,u_transform_gate.u_gate,2,0.003128,0.001334,0.000001,0.004463
