unit,class,clock,cells,internal_mw,switching_mw,leakage_mw,total_mw
top,clock tree above the gates,clk,65,0.355272,0.427819,0.000036,0.783127
top,clock tree above the gates,pclk,5,0.025603,0.014459,0.000005,0.040067
top,other logic,,588,0.005446,0.022890,0.000066,0.028401
top,repair and port buffers,,2093,0.026326,0.081070,0.000382,0.107777
top,spare cells,,300,0.000000,0.000000,0.000022,0.000022
top,antenna diodes,,2407,-0.000000,0.000000,0.000010,0.000010
top,filler and decap cells,,312359,0.000000,0.000000,0.000000,0.000000
u_buffers,registers behind the unit gates,u_buffers_gate.u_gate,1088,1.069863,0.077927,0.000777,1.148566
u_buffers,clock tree below a gate,u_buffers_gate.u_gate,335,0.276217,0.317969,0.000125,0.594310
u_buffers,other logic,,2453,0.018775,0.066717,0.000282,0.085774
u_buffers,buffer RAMs and twiddle tables,u_buffers_gate.u_gate,6,0.290428,0.004984,0.009505,0.304917
u_buffers,repair and port buffers,,996,0.010496,0.093957,0.000131,0.104583
u_buffers,tie cells,,786,0.000000,0.000000,0.000046,0.000046
u_buffers_gate,clock gates,,1,0.001677,0.000664,0.000000,0.002341
u_buffers_gate,clock tree below a gate,u_buffers_gate.u_gate,3,0.003231,0.001014,0.000001,0.004247
u_buffers_gate,other logic,,2,0.000000,0.000000,0.000000,0.000000
u_clk_reset,registers on free-running clocks,clk,2,0.007950,0.000000,0.000001,0.007952
u_clk_reset_in_pclk,registers on free-running clocks,pclk,2,0.005318,0.000000,0.000001,0.005319
u_clk_reset_in_pclk,repair and port buffers,,1,0.000851,0.001246,0.000000,0.002097
u_control,registers on free-running clocks,clk,124,0.483887,0.000189,0.000084,0.484160
u_control,clock tree above the gates,clk,11,0.023151,0.035219,0.000002,0.058372
u_control,other logic,,422,0.000056,0.000103,0.000047,0.000205
u_control,repair and port buffers,,58,0.000931,0.000464,0.000006,0.001402
u_control,tie cells,,4,0.000000,0.000000,0.000000,0.000000
u_derivative,registers behind the unit gates,u_derivative_gate.u_gate,452,0.086820,0.009384,0.000312,0.096516
u_derivative,clock tree below a gate,u_derivative_gate.u_gate,112,0.010661,0.013782,0.000038,0.024481
u_derivative,other logic,,3977,0.015714,0.024505,0.000490,0.040709
u_derivative,repair and port buffers,,413,0.002756,0.005998,0.000044,0.008799
u_derivative_gate,clock gates,,1,0.001394,0.000087,0.000000,0.001481
u_derivative_gate,other logic,,1,0.000000,0.000000,0.000000,0.000000
u_eq_in,registers on free-running clocks,clk,276,1.030170,0.158302,0.000195,1.188667
u_eq_in,clock tree above the gates,clk,57,0.146589,0.203861,0.000015,0.350465
u_eq_in,other logic,,471,0.001400,0.001593,0.000047,0.003041
u_eq_in,repair and port buffers,,306,0.090200,0.028183,0.000066,0.118449
u_mbist,registers on free-running clocks,clk,97,0.382174,0.000000,0.000065,0.382239
u_mbist,clock tree above the gates,clk,14,0.030277,0.045174,0.000003,0.075455
u_mbist,other logic,,406,0.000000,0.000000,0.000048,0.000048
u_mbist,repair and port buffers,,77,0.000785,0.000305,0.000013,0.001103
u_output,registers behind the unit gates,u_output_gate.u_gate,2085,0.920654,0.062386,0.001430,0.984471
u_output,clock tree below a gate,u_output_gate.u_gate,412,0.111703,0.146597,0.000151,0.258451
u_output,other logic,,9988,0.090727,0.147144,0.001216,0.239087
u_output,repair and port buffers,,1795,0.017924,0.050703,0.000203,0.068830
u_output,tie cells,,3,0.000000,0.000000,0.000000,0.000000
u_output_gate,clock gates,,1,0.001494,0.000198,0.000000,0.001692
u_output_gate,clock tree above the gates,clk,1,0.013212,0.004531,0.000001,0.017744
u_output_gate,other logic,,1,0.000000,0.000000,0.000000,0.000000
u_output_gate,repair and port buffers,,1,0.000000,0.000000,0.000000,0.000001
u_pclk_reset,registers on free-running clocks,pclk,2,0.004383,0.000000,0.000001,0.004384
u_preset_in_clk,registers on free-running clocks,clk,2,0.008894,0.000000,0.000001,0.008896
u_preset_in_clk,repair and port buffers,,2,0.001420,0.001648,0.000001,0.003069
u_registers,registers on free-running clocks,pclk,83,0.164369,0.000154,0.000057,0.164580
u_registers,clock tree above the gates,pclk,14,0.058617,0.029944,0.000011,0.088572
u_registers,other logic,,182,0.000069,0.000149,0.000019,0.000237
u_registers,repair and port buffers,,80,0.000359,0.000836,0.000023,0.001219
u_registers,tie cells,,7,0.000000,0.000000,0.000000,0.000000
u_sequencer,registers on free-running clocks,clk,152,0.542982,0.004631,0.000105,0.547718
u_sequencer,clock tree above the gates,clk,20,0.038071,0.062824,0.000004,0.100899
u_sequencer,other logic,,495,0.003595,0.004133,0.000056,0.007785
u_sequencer,repair and port buffers,,49,0.001191,0.002641,0.000006,0.003839
u_subtract,registers behind the unit gates,u_subtract_gate.u_gate,976,0.301737,0.029459,0.000680,0.331876
u_subtract,clock tree below a gate,u_subtract_gate.u_gate,216,0.032117,0.041840,0.000069,0.074026
u_subtract,other logic,,6732,0.056783,0.097976,0.000845,0.155605
u_subtract,repair and port buffers,,676,0.006715,0.042214,0.000072,0.049000
u_subtract,tie cells,,3,0.000000,0.000000,0.000000,0.000000
u_subtract_gate,clock gates,,1,0.001422,0.000124,0.000000,0.001546
u_subtract_gate,other logic,,1,0.000000,0.000000,0.000000,0.000000
u_transform,registers behind the unit gates,u_transform_gate.u_gate,1728,4.258572,0.515050,0.001222,4.774844
u_transform,clock tree below a gate,u_transform_gate.u_gate,427,0.754090,0.870765,0.000170,1.625025
u_transform,other logic,,15259,0.763887,1.259786,0.001880,2.025553
u_transform,work RAMs,u_transform_gate.u_gate,4,3.149854,0.019999,0.002551,3.172403
u_transform,buffer RAMs and twiddle tables,u_transform_gate.u_gate,2,0.267647,0.004442,0.000396,0.272485
u_transform,repair and port buffers,,2115,0.113200,0.710298,0.000250,0.823748
u_transform,tie cells,,788,0.000000,0.000000,0.000046,0.000046
u_transform_gate,clock gates,,1,0.002029,0.001361,0.000000,0.003390
u_transform_gate,clock tree below a gate,u_transform_gate.u_gate,2,0.003127,0.001318,0.000001,0.004445
u_transform_gate,other logic,,2,0.000002,0.000002,0.000000,0.000005
