unit,class,clock,cells,internal_mw,switching_mw,leakage_mw,total_mw
top,clock tree above the gates,clk,45,0.294645,0.278487,0.000030,0.573162
top,clock tree above the gates,pclk,6,0.031711,0.009934,0.000006,0.041651
top,clock tree below a gate,u_transform_gate.u_gate,7,0.042223,0.050612,0.000010,0.092844
top,other logic,,499,0.001977,0.016988,0.000051,0.019016
top,repair and port buffers,,2093,0.016270,0.052976,0.000325,0.069570
top,spare cells,,330,0.000000,0.000000,0.000034,0.000034
top,antenna diodes,,2405,-0.000001,0.000000,0.000010,0.000010
top,filler and decap cells,,120672,0.000000,0.000000,0.000000,0.000000
u_buffers,registers behind the unit gates,u_buffers_gate.u_gate,1090,1.071720,0.080927,0.000778,1.153425
u_buffers,clock tree below a gate,u_buffers_gate.u_gate,273,0.236176,0.299409,0.000106,0.535691
u_buffers,other logic,,2432,0.018053,0.069948,0.000268,0.088268
u_buffers,buffer RAMs and twiddle tables,u_buffers_gate.u_gate,6,0.290428,0.005052,0.009505,0.304985
u_buffers,repair and port buffers,,801,0.008169,0.075835,0.000087,0.084091
u_buffers,spare cells,,2,0.000000,0.000000,0.000000,0.000000
u_buffers,tie cells,,786,0.000000,0.000000,0.000046,0.000046
u_buffers_gate,clock gates,,1,0.001698,0.000724,0.000000,0.002423
u_buffers_gate,clock tree below a gate,u_buffers_gate.u_gate,3,0.002159,0.000897,0.000001,0.003056
u_clk_reset,registers on free-running clocks,clk,2,0.008916,0.000000,0.000001,0.008917
u_clk_reset,repair and port buffers,,2,0.001117,0.001624,0.000000,0.002741
u_clk_reset_in_pclk,registers on free-running clocks,pclk,2,0.005307,0.000000,0.000001,0.005308
u_clk_reset_in_pclk,repair and port buffers,,1,0.000852,0.001265,0.000000,0.002117
u_control,registers behind other gates,u_control.u_register_gate.u_gate,119,0.003476,0.000153,0.000081,0.003710
u_control,registers on free-running clocks,clk,5,0.019495,0.000023,0.000003,0.019521
u_control,clock gates,,1,0.001405,0.000007,0.000000,0.001412
u_control,clock tree above the gates,clk,2,0.013258,0.004783,0.000001,0.018042
u_control,clock tree below a gate,u_control.u_register_gate.u_gate,24,0.000224,0.000269,0.000009,0.000502
u_control,other logic,,428,0.000064,0.000114,0.000046,0.000224
u_control,repair and port buffers,,52,0.000390,0.000344,0.000006,0.000739
u_control,tie cells,,4,0.000000,0.000000,0.000000,0.000000
u_derivative,registers behind the unit gates,u_derivative_gate.u_gate,454,0.086123,0.009927,0.000314,0.096365
u_derivative,clock tree below a gate,u_derivative_gate.u_gate,93,0.011572,0.013299,0.000042,0.024913
u_derivative,other logic,,3969,0.015403,0.025015,0.000486,0.040903
u_derivative,repair and port buffers,,400,0.002043,0.008448,0.000042,0.010533
u_derivative,spare cells,,2,0.000000,0.000000,0.000000,0.000000
u_derivative_gate,clock gates,,1,0.001427,0.000078,0.000000,0.001505
u_derivative_gate,clock tree above the gates,clk,2,0.009975,0.004550,0.000001,0.014526
u_eq_in,registers behind other gates,u_eq_in.u_entry0_gate.u_gate,63,0.009658,0.000574,0.000045,0.010277
u_eq_in,registers behind other gates,u_eq_in.u_entry1_gate.u_gate,63,0.009412,0.000553,0.000045,0.010009
u_eq_in,registers behind other gates,u_eq_in.u_entry2_gate.u_gate,63,0.009795,0.000562,0.000045,0.010403
u_eq_in,registers behind other gates,u_eq_in.u_transfer_gate.u_gate,15,0.006095,0.000331,0.000010,0.006437
u_eq_in,registers on free-running clocks,clk,74,0.378803,0.219238,0.000055,0.598096
u_eq_in,clock gates,,4,0.006156,0.000386,0.000002,0.006544
u_eq_in,clock tree above the gates,clk,15,0.051567,0.046632,0.000005,0.098204
u_eq_in,clock tree below a gate,u_eq_in.u_entry0_gate.u_gate,14,0.002340,0.001701,0.000010,0.004052
u_eq_in,clock tree below a gate,u_eq_in.u_entry1_gate.u_gate,15,0.002827,0.001878,0.000013,0.004717
u_eq_in,clock tree below a gate,u_eq_in.u_entry2_gate.u_gate,14,0.002644,0.001758,0.000012,0.004413
u_eq_in,clock tree below a gate,u_eq_in.u_transfer_gate.u_gate,6,0.001752,0.001708,0.000003,0.003463
u_eq_in,other logic,,477,0.003520,0.002127,0.000049,0.005696
u_eq_in,repair and port buffers,,250,0.067508,0.034184,0.000045,0.101738
u_eq_in,spare cells,,2,0.000000,0.000000,0.000000,0.000000
u_mbist,registers behind other gates,u_mbist.u_buffer_march.u_march_gate.u_gate,26,0.000219,0.000000,0.000017,0.000236
u_mbist,registers behind other gates,u_mbist.u_state_gate.u_gate,16,0.000006,0.000000,0.000011,0.000016
u_mbist,registers behind other gates,u_mbist.u_twiddle_march.u_march_gate.u_gate,24,0.000739,0.000000,0.000016,0.000755
u_mbist,registers behind other gates,u_mbist.u_work_march.u_march_gate.u_gate,29,0.000458,0.000000,0.000019,0.000477
u_mbist,registers on free-running clocks,clk,4,0.017633,0.000000,0.000003,0.017635
u_mbist,clock gates,,4,0.005473,0.000001,0.000002,0.005476
u_mbist,clock tree above the gates,clk,10,0.027585,0.025067,0.000003,0.052655
u_mbist,clock tree below a gate,u_mbist.u_buffer_march.u_march_gate.u_gate,6,0.000004,0.000002,0.000005,0.000011
u_mbist,clock tree below a gate,u_mbist.u_state_gate.u_gate,4,0.000001,0.000001,0.000001,0.000002
u_mbist,clock tree below a gate,u_mbist.u_twiddle_march.u_march_gate.u_gate,6,0.000002,0.000001,0.000003,0.000006
u_mbist,clock tree below a gate,u_mbist.u_work_march.u_march_gate.u_gate,6,0.000002,0.000002,0.000003,0.000007
u_mbist,other logic,,409,0.000000,0.000000,0.000048,0.000048
u_mbist,repair and port buffers,,51,0.000286,0.000123,0.000008,0.000417
u_mbist,spare cells,,2,0.000000,0.000000,0.000000,0.000000
u_output,registers behind the unit gates,u_output_gate.u_gate,2083,0.919586,0.064289,0.001428,0.985303
u_output,registers behind the unit gates,u_transform_gate.u_gate,2,0.003785,0.000000,0.000001,0.003787
u_output,clock tree below a gate,u_output_gate.u_gate,418,0.107209,0.144833,0.000144,0.252186
u_output,other logic,,9867,0.089195,0.148005,0.001203,0.238402
u_output,repair and port buffers,,1696,0.015857,0.053316,0.000219,0.069391
u_output,spare cells,,4,0.000000,0.000000,0.000000,0.000000
u_output,tie cells,,3,0.000000,0.000000,0.000000,0.000000
u_output_gate,clock gates,,1,0.001485,0.000199,0.000000,0.001684
u_output_gate,other logic,,1,0.000000,0.000000,0.000000,0.000000
u_output_gate,repair and port buffers,,1,0.000000,0.000000,0.000000,0.000000
u_pclk_reset,registers on free-running clocks,pclk,2,0.004392,0.000000,0.000001,0.004393
u_preset_in_clk,registers on free-running clocks,clk,2,0.008022,0.000000,0.000001,0.008024
u_preset_in_clk,tie cells,,1,0.000000,0.000000,0.000000,0.000000
u_registers,registers behind other gates,u_registers.u_access_gate.u_gate,75,0.005184,0.000071,0.000052,0.005306
u_registers,registers on free-running clocks,pclk,10,0.021733,0.000056,0.000007,0.021796
u_registers,clock gates,,1,0.000800,0.000045,0.000000,0.000846
u_registers,clock tree above the gates,pclk,4,0.018178,0.005438,0.000003,0.023619
u_registers,clock tree below a gate,u_registers.u_access_gate.u_gate,16,0.001552,0.001126,0.000010,0.002688
u_registers,other logic,,183,0.000064,0.000105,0.000019,0.000189
u_registers,repair and port buffers,,92,0.000280,0.000971,0.000020,0.001271
u_registers,spare cells,,2,0.000000,0.000000,0.000000,0.000000
u_registers,tie cells,,6,0.000000,0.000000,0.000000,0.000000
u_sequencer,registers behind other gates,u_sequencer.u_arrival_gate.u_gate,14,0.005020,0.000305,0.000009,0.005335
u_sequencer,registers behind other gates,u_sequencer.u_drain_gate.u_gate,15,0.001181,0.000049,0.000010,0.001241
u_sequencer,registers behind other gates,u_sequencer.u_idle_gate.u_gate,16,0.007453,0.000165,0.000011,0.007629
u_sequencer,registers behind other gates,u_sequencer.u_iteration_gate.u_gate,12,0.002759,0.000125,0.000009,0.002892
u_sequencer,registers behind other gates,u_sequencer.u_state_gate.u_gate,36,0.003610,0.000001,0.000025,0.003636
u_sequencer,registers behind other gates,u_sequencer.u_status_gate.u_gate,48,0.000864,0.000000,0.000032,0.000896
u_sequencer,registers on free-running clocks,clk,13,0.058869,0.004781,0.000009,0.063659
u_sequencer,clock gates,,6,0.009250,0.000683,0.000003,0.009935
u_sequencer,clock tree above the gates,clk,4,0.015007,0.008408,0.000002,0.023417
u_sequencer,clock tree below a gate,u_sequencer.u_arrival_gate.u_gate,3,0.000421,0.000687,0.000001,0.001109
u_sequencer,clock tree below a gate,u_sequencer.u_drain_gate.u_gate,3,0.000089,0.000148,0.000001,0.000237
u_sequencer,clock tree below a gate,u_sequencer.u_idle_gate.u_gate,3,0.000707,0.001231,0.000001,0.001938
u_sequencer,clock tree below a gate,u_sequencer.u_iteration_gate.u_gate,2,0.000287,0.000406,0.000001,0.000693
u_sequencer,clock tree below a gate,u_sequencer.u_state_gate.u_gate,7,0.001478,0.000922,0.000006,0.002406
u_sequencer,clock tree below a gate,u_sequencer.u_status_gate.u_gate,11,0.000010,0.000006,0.000010,0.000026
u_sequencer,other logic,,515,0.003501,0.006599,0.000058,0.010159
u_sequencer,repair and port buffers,,46,0.000212,0.003763,0.000005,0.003980
u_sequencer,spare cells,,2,0.000000,0.000000,0.000000,0.000000
u_subtract,registers behind the unit gates,u_subtract_gate.u_gate,978,0.305012,0.026767,0.000679,0.332458
u_subtract,clock tree below a gate,u_subtract_gate.u_gate,194,0.034432,0.044714,0.000074,0.079220
u_subtract,other logic,,6713,0.052495,0.090390,0.000830,0.143714
u_subtract,repair and port buffers,,732,0.006005,0.048677,0.000074,0.054757
u_subtract,spare cells,,2,0.000000,0.000000,0.000000,0.000000
u_subtract,tie cells,,4,0.000000,0.000000,0.000000,0.000000
u_subtract_gate,clock gates,,1,0.001449,0.000130,0.000000,0.001579
u_subtract_gate,repair and port buffers,,1,0.000000,0.000000,0.000000,0.000000
u_transform,registers behind the unit gates,u_transform_gate.u_gate,1732,4.270213,0.505637,0.001221,4.777072
u_transform,clock tree below a gate,u_transform_gate.u_gate,502,0.768773,0.887398,0.000173,1.656344
u_transform,other logic,,15195,0.747812,1.323262,0.001873,2.072947
u_transform,work RAMs,u_transform_gate.u_gate,4,3.149854,0.021126,0.002551,3.173531
u_transform,buffer RAMs and twiddle tables,u_transform_gate.u_gate,2,0.267647,0.005041,0.000396,0.273084
u_transform,repair and port buffers,,2070,0.099686,0.644405,0.000230,0.744320
u_transform,spare cells,,4,0.000000,0.000000,0.000000,0.000000
u_transform,tie cells,,789,0.000000,0.000000,0.000046,0.000046
u_transform_gate,clock gates,,1,0.002029,0.001302,0.000000,0.003332
u_transform_gate,clock tree below a gate,u_transform_gate.u_gate,2,0.002928,0.001333,0.000001,0.004262
