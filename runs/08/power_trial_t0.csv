unit,class,clock,cells,internal_mw,switching_mw,leakage_mw,total_mw
top,clock tree above the gates,clk,58,0.311618,0.378337,0.000032,0.689987
top,clock tree above the gates,pclk,6,0.032904,0.019093,0.000006,0.052004
top,other logic,,596,0.005120,0.020241,0.000064,0.025425
top,repair and port buffers,,2119,0.023852,0.086958,0.000356,0.111166
top,spare cells,,300,0.000000,0.000000,0.000022,0.000022
top,antenna diodes,,2405,-0.000001,0.000000,0.000010,0.000010
top,filler and decap cells,,312480,0.000000,0.000000,0.000000,0.000000
u_buffers,registers behind the unit gates,u_buffers_gate.u_gate,1088,1.069276,0.081346,0.000772,1.151395
u_buffers,clock tree below a gate,u_buffers_gate.u_gate,278,0.266068,0.309485,0.000120,0.575674
u_buffers,other logic,,2414,0.017646,0.054637,0.000268,0.072552
u_buffers,buffer RAMs and twiddle tables,u_buffers_gate.u_gate,6,0.290428,0.005033,0.009505,0.304966
u_buffers,repair and port buffers,,1061,0.011741,0.117119,0.000147,0.129006
u_buffers,tie cells,,786,0.000000,0.000000,0.000046,0.000046
u_buffers_gate,clock gates,,1,0.001668,0.000689,0.000000,0.002358
u_buffers_gate,clock tree below a gate,u_buffers_gate.u_gate,3,0.003230,0.001030,0.000001,0.004262
u_buffers_gate,other logic,,2,0.000000,0.000000,0.000000,0.000000
u_clk_reset,registers on free-running clocks,clk,2,0.007920,0.000000,0.000001,0.007921
u_clk_reset_in_pclk,registers on free-running clocks,pclk,2,0.004385,0.000000,0.000001,0.004387
u_control,registers on free-running clocks,clk,124,0.483269,0.000140,0.000085,0.483494
u_control,clock tree above the gates,clk,12,0.031158,0.041874,0.000003,0.073035
u_control,other logic,,426,0.000058,0.000083,0.000046,0.000187
u_control,repair and port buffers,,58,0.000355,0.000454,0.000006,0.000814
u_control,tie cells,,4,0.000000,0.000000,0.000000,0.000000
u_derivative,registers behind the unit gates,u_derivative_gate.u_gate,452,0.087502,0.008982,0.000312,0.096796
u_derivative,clock tree below a gate,u_derivative_gate.u_gate,116,0.011077,0.012806,0.000040,0.023923
u_derivative,other logic,,3996,0.015671,0.024721,0.000491,0.040883
u_derivative,repair and port buffers,,355,0.000817,0.004884,0.000035,0.005735
u_derivative_gate,clock gates,,1,0.001380,0.000077,0.000000,0.001457
u_derivative_gate,other logic,,2,0.000000,0.000000,0.000000,0.000000
u_eq_in,registers on free-running clocks,clk,276,1.030221,0.156813,0.000196,1.187229
u_eq_in,clock tree above the gates,clk,54,0.157592,0.208689,0.000016,0.366297
u_eq_in,other logic,,475,0.001827,0.001921,0.000048,0.003796
u_eq_in,repair and port buffers,,276,0.089900,0.027417,0.000063,0.117380
u_mbist,registers on free-running clocks,clk,97,0.383709,0.000000,0.000065,0.383774
u_mbist,clock tree above the gates,clk,18,0.038746,0.051883,0.000004,0.090632
u_mbist,other logic,,383,0.000000,0.000000,0.000044,0.000044
u_mbist,repair and port buffers,,59,0.001399,0.001864,0.000009,0.003271
u_output,registers behind the unit gates,u_output_gate.u_gate,2083,0.919823,0.072491,0.001425,0.993739
u_output,clock tree below a gate,u_output_gate.u_gate,413,0.106194,0.141171,0.000143,0.247507
u_output,other logic,,9920,0.088367,0.145817,0.001195,0.235379
u_output,repair and port buffers,,1640,0.008527,0.042719,0.000169,0.051414
u_output,tie cells,,3,0.000000,0.000000,0.000000,0.000000
u_output_gate,clock gates,,1,0.001483,0.000209,0.000000,0.001693
u_output_gate,clock tree above the gates,clk,1,0.003331,0.003429,0.000000,0.006760
u_output_gate,other logic,,2,0.000000,0.000000,0.000000,0.000000
u_output_gate,repair and port buffers,,1,0.000000,0.000000,0.000000,0.000001
u_pclk_reset,registers on free-running clocks,pclk,2,0.004384,0.000000,0.000001,0.004386
u_preset_in_clk,registers on free-running clocks,clk,2,0.007956,0.000000,0.000001,0.007958
u_preset_in_clk,tie cells,,1,0.000000,0.000000,0.000000,0.000000
u_registers,registers on free-running clocks,pclk,83,0.165293,0.000138,0.000058,0.165488
u_registers,clock tree above the gates,pclk,13,0.051290,0.025288,0.000010,0.076587
u_registers,other logic,,184,0.000060,0.000113,0.000019,0.000192
u_registers,repair and port buffers,,77,0.001152,0.002701,0.000020,0.003874
u_registers,tie cells,,6,0.000000,0.000000,0.000000,0.000000
u_sequencer,registers on free-running clocks,clk,152,0.543398,0.005731,0.000105,0.549234
u_sequencer,clock tree above the gates,clk,14,0.030302,0.048072,0.000003,0.078377
u_sequencer,other logic,,480,0.003740,0.004347,0.000055,0.008141
u_sequencer,repair and port buffers,,50,0.000008,0.000004,0.000006,0.000017
u_subtract,registers behind the unit gates,u_subtract_gate.u_gate,976,0.300531,0.027028,0.000679,0.328238
u_subtract,clock tree below a gate,u_subtract_gate.u_gate,241,0.035162,0.043428,0.000076,0.078665
u_subtract,other logic,,6676,0.052909,0.098902,0.000825,0.152637
u_subtract,repair and port buffers,,740,0.003315,0.019570,0.000074,0.022959
u_subtract,tie cells,,4,0.000000,0.000000,0.000000,0.000000
u_subtract_gate,clock gates,,1,0.001419,0.000124,0.000000,0.001543
u_subtract_gate,other logic,,1,0.000000,0.000000,0.000000,0.000000
u_transform,registers behind the unit gates,u_transform_gate.u_gate,1728,4.251088,0.521477,0.001216,4.773782
u_transform,clock tree below a gate,u_transform_gate.u_gate,383,0.756615,0.863553,0.000171,1.620338
u_transform,other logic,,14969,0.738739,1.284624,0.001831,2.025194
u_transform,work RAMs,u_transform_gate.u_gate,4,3.149854,0.019765,0.002551,3.172170
u_transform,buffer RAMs and twiddle tables,u_transform_gate.u_gate,2,0.267647,0.004484,0.000396,0.272527
u_transform,repair and port buffers,,2166,0.097277,0.680083,0.000245,0.777605
u_transform,tie cells,,788,0.000000,0.000000,0.000046,0.000046
u_transform_gate,clock gates,,1,0.002002,0.001285,0.000000,0.003287
u_transform_gate,clock tree below a gate,u_transform_gate.u_gate,3,0.006302,0.001941,0.000001,0.008244
u_transform_gate,other logic,,2,0.000002,0.000002,0.000000,0.000005
