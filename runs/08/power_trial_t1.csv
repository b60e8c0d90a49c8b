unit,class,clock,cells,internal_mw,switching_mw,leakage_mw,total_mw
top,clock tree above the gates,clk,57,0.398999,0.417297,0.000041,0.816337
top,clock tree above the gates,pclk,5,0.025625,0.015140,0.000005,0.040769
top,other logic,,481,0.002361,0.011056,0.000051,0.013468
top,repair and port buffers,,2063,0.021763,0.079797,0.000348,0.101907
top,spare cells,,300,0.000000,0.000000,0.000022,0.000022
top,antenna diodes,,2404,-0.000001,0.000000,0.000010,0.000010
top,filler and decap cells,,312098,0.000000,0.000000,0.000000,0.000000
u_buffers,registers behind the unit gates,u_buffers_gate.u_gate,1088,1.071786,0.080748,0.000772,1.153306
u_buffers,clock tree below a gate,u_buffers_gate.u_gate,209,0.270525,0.297815,0.000123,0.568463
u_buffers,other logic,,2414,0.017641,0.053604,0.000268,0.071513
u_buffers,buffer RAMs and twiddle tables,u_buffers_gate.u_gate,6,0.290428,0.005032,0.009505,0.304965
u_buffers,repair and port buffers,,1097,0.013305,0.120308,0.000151,0.133764
u_buffers,tie cells,,786,0.000000,0.000000,0.000046,0.000046
u_buffers_gate,clock gates,,1,0.001667,0.000697,0.000000,0.002364
u_buffers_gate,clock tree below a gate,u_buffers_gate.u_gate,2,0.001605,0.001029,0.000001,0.002634
u_buffers_gate,other logic,,2,0.000000,0.000000,0.000000,0.000000
u_clk_reset,registers on free-running clocks,clk,2,0.007951,0.000000,0.000001,0.007953
u_clk_reset_in_pclk,registers on free-running clocks,pclk,2,0.004379,0.000000,0.000001,0.004380
u_control,registers on free-running clocks,clk,124,0.485205,0.000144,0.000085,0.485434
u_control,clock tree above the gates,clk,8,0.034064,0.034603,0.000003,0.068670
u_control,other logic,,426,0.000058,0.000083,0.000046,0.000187
u_control,repair and port buffers,,60,0.000870,0.000505,0.000006,0.001381
u_control,tie cells,,4,0.000000,0.000000,0.000000,0.000000
u_derivative,registers behind the unit gates,u_derivative_gate.u_gate,452,0.087766,0.008928,0.000312,0.097006
u_derivative,clock tree below a gate,u_derivative_gate.u_gate,72,0.013924,0.012775,0.000051,0.026751
u_derivative,other logic,,3996,0.015676,0.024807,0.000491,0.040974
u_derivative,repair and port buffers,,431,0.002219,0.005427,0.000045,0.007691
u_derivative_gate,clock gates,,1,0.001423,0.000078,0.000000,0.001502
u_derivative_gate,clock tree above the gates,clk,1,0.003263,0.000761,0.000000,0.004024
u_derivative_gate,other logic,,2,0.000000,0.000000,0.000000,0.000000
u_eq_in,registers on free-running clocks,clk,276,1.034200,0.151353,0.000196,1.185748
u_eq_in,clock tree above the gates,clk,44,0.167638,0.188960,0.000017,0.356616
u_eq_in,other logic,,475,0.001827,0.001920,0.000048,0.003795
u_eq_in,repair and port buffers,,277,0.089913,0.026889,0.000063,0.116865
u_mbist,registers on free-running clocks,clk,97,0.384979,0.000000,0.000065,0.385044
u_mbist,clock tree above the gates,clk,11,0.040325,0.039708,0.000004,0.080038
u_mbist,other logic,,383,0.000000,0.000000,0.000044,0.000044
u_mbist,repair and port buffers,,71,0.002507,0.001969,0.000010,0.004487
u_output,registers behind the unit gates,u_output_gate.u_gate,2083,0.922337,0.072330,0.001425,0.996092
u_output,clock tree below a gate,u_output_gate.u_gate,311,0.117370,0.138095,0.000159,0.255624
u_output,other logic,,9920,0.088366,0.145838,0.001195,0.235399
u_output,repair and port buffers,,1847,0.018261,0.046308,0.000194,0.064763
u_output,tie cells,,3,0.000000,0.000000,0.000000,0.000000
u_output_gate,clock gates,,1,0.001477,0.000197,0.000000,0.001674
u_output_gate,other logic,,2,0.000000,0.000000,0.000000,0.000001
u_pclk_reset,registers on free-running clocks,pclk,2,0.004377,0.000000,0.000001,0.004379
u_preset_in_clk,registers on free-running clocks,clk,2,0.007996,0.000000,0.000001,0.007997
u_preset_in_clk,tie cells,,1,0.000000,0.000000,0.000000,0.000000
u_registers,registers on free-running clocks,pclk,83,0.165045,0.000137,0.000058,0.165239
u_registers,clock tree above the gates,pclk,9,0.036806,0.024192,0.000007,0.061005
u_registers,other logic,,184,0.000061,0.000114,0.000019,0.000194
u_registers,repair and port buffers,,77,0.001162,0.003025,0.000020,0.004207
u_registers,tie cells,,6,0.000000,0.000000,0.000000,0.000000
u_sequencer,registers on free-running clocks,clk,152,0.544647,0.005274,0.000105,0.550026
u_sequencer,clock tree above the gates,clk,10,0.033972,0.047138,0.000003,0.081113
u_sequencer,other logic,,480,0.003742,0.004363,0.000055,0.008160
u_sequencer,repair and port buffers,,55,0.000063,0.000025,0.000006,0.000094
u_subtract,registers behind the unit gates,u_subtract_gate.u_gate,976,0.301029,0.026923,0.000679,0.328631
u_subtract,clock tree below a gate,u_subtract_gate.u_gate,162,0.035565,0.041213,0.000077,0.076855
u_subtract,other logic,,6676,0.052943,0.099920,0.000825,0.153689
u_subtract,repair and port buffers,,838,0.006487,0.021146,0.000090,0.027723
u_subtract,tie cells,,4,0.000000,0.000000,0.000000,0.000000
u_subtract_gate,clock gates,,1,0.001451,0.000131,0.000000,0.001582
u_subtract_gate,clock tree above the gates,clk,1,0.001737,0.000795,0.000000,0.002532
u_subtract_gate,other logic,,1,0.000000,0.000000,0.000000,0.000000
u_transform,registers behind the unit gates,u_transform_gate.u_gate,1728,4.265133,0.526270,0.001216,4.792619
u_transform,clock tree below a gate,u_transform_gate.u_gate,408,0.937255,0.893313,0.000212,1.830781
u_transform,other logic,,15084,0.741487,1.292021,0.001844,2.035351
u_transform,work RAMs,u_transform_gate.u_gate,4,3.149854,0.020173,0.002551,3.172578
u_transform,buffer RAMs and twiddle tables,u_transform_gate.u_gate,2,0.267647,0.004485,0.000396,0.272528
u_transform,repair and port buffers,,2261,0.101960,0.688847,0.000262,0.791069
u_transform,tie cells,,788,0.000000,0.000000,0.000046,0.000046
u_transform_gate,clock gates,,1,0.002002,0.001374,0.000000,0.003377
u_transform_gate,clock tree below a gate,u_transform_gate.u_gate,3,0.006301,0.001978,0.000001,0.008280
u_transform_gate,other logic,,2,0.000002,0.000002,0.000000,0.000004
