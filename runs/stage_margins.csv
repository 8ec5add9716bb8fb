run,stage,predicted_wns_ns,margin_ns,routed_before_eco_ns,routed_wns_ns,loss_before_eco_ns,loss_ns,within_margin,eco_changed_wns
route_r3,synthesis,-0.811,0.417,,0.792,,-1.603,yes,
route_r3,placement,1.049,0.333,,0.792,,0.257,yes,
route_r3,clock_tree,1.030,0.250,,0.792,,0.238,yes,
route_r3,global_route,0.433,0.167,,0.792,,-0.359,yes,
route_r5,synthesis,-0.811,0.417,,1.023,,-1.834,yes,
route_r5,placement,1.049,0.333,,1.023,,0.026,yes,
route_r5,clock_tree,1.025,0.250,,1.023,,0.002,yes,
route_r5,global_route,1.018,0.167,,1.023,,-0.005,yes,
flow_r7,synthesis,-0.815,0.417,,1.033,,-1.848,yes,
flow_r7,placement,0.780,0.333,,1.033,,-0.253,yes,
flow_r7,clock_tree,1.037,0.250,,1.033,,0.004,yes,
flow_r7,global_route,0.895,0.167,,1.033,,-0.138,yes,
flow_r8,synthesis,-0.987,0.417,,0.115,,-1.102,yes,
flow_r8,placement,0.508,0.333,,0.115,,0.393,no,
flow_r8,clock_tree,1.060,0.250,,0.115,,0.945,no,
flow_r8,global_route,0.215,0.167,,0.115,,0.100,yes,
flow_r9,synthesis,-0.769,0.417,,0.942,,-1.711,yes,
flow_r9,placement,1.044,0.333,,0.942,,0.102,yes,
flow_r9,clock_tree,1.006,0.250,,0.942,,0.064,yes,
flow_r9,global_route,1.001,0.167,,0.942,,0.059,yes,
flow_r12,synthesis,-0.548,0.417,,0.729,,-1.277,yes,
flow_r12,placement,0.430,0.333,,0.729,,-0.299,yes,
flow_r12,clock_tree,1.052,0.250,,0.729,,0.323,no,
flow_r12,global_route,0.766,0.167,,0.729,,0.037,yes,
flow_r13,synthesis,-0.548,0.417,1.054,1.054,-1.603,-1.603,yes,no
flow_r13,placement,0.430,0.333,1.054,1.054,-0.624,-0.624,yes,no
flow_r13,clock_tree,1.052,0.250,1.054,1.054,-0.002,-0.002,yes,no
flow_r13,global_route,0.868,0.167,1.054,1.054,-0.186,-0.186,yes,no
flow_r14,synthesis,-0.548,0.417,1.028,1.028,-1.577,-1.577,yes,no
flow_r14,placement,0.904,0.333,1.028,1.028,-0.124,-0.124,yes,no
flow_r14,clock_tree,1.041,0.250,1.028,1.028,0.013,0.013,yes,no
flow_r14,global_route,0.735,0.167,1.028,1.028,-0.293,-0.293,yes,no
flow_r15,synthesis,-1.030,0.050,1.045,1.045,-2.075,-2.075,yes,no
flow_r15,placement,0.931,0.050,1.045,1.045,-0.114,-0.114,yes,no
flow_r15,clock_tree,1.095,0.050,1.045,1.045,0.050,0.050,yes,no
flow_r15,global_route,0.823,0.050,1.045,1.045,-0.222,-0.222,yes,no
flow_r21,synthesis,-1.030,0.050,1.020,1.022,-2.050,-2.052,yes,yes
flow_r21,placement,0.943,0.050,1.020,1.022,-0.077,-0.079,yes,yes
flow_r21,clock_tree,1.048,0.050,1.020,1.022,0.028,0.026,yes,yes
flow_r21,global_route,0.787,0.050,1.020,1.022,-0.233,-0.235,yes,yes
flow_r23,synthesis,-1.030,0.050,0.959,0.959,-1.989,-1.989,yes,no
flow_r23,placement,0.928,0.050,0.959,0.959,-0.031,-0.031,yes,no
flow_r23,clock_tree,1.052,0.050,0.959,0.959,0.093,0.093,no,no
flow_r23,global_route,0.801,0.050,0.959,0.959,-0.158,-0.158,yes,no
flow_r25,synthesis,-1.030,0.050,1.025,1.025,-2.055,-2.055,yes,no
flow_r25,placement,0.928,0.050,1.025,1.025,-0.097,-0.097,yes,no
flow_r25,clock_tree,1.052,0.100,1.025,1.025,0.027,0.027,yes,no
flow_r25,global_route,0.801,0.050,1.025,1.025,-0.224,-0.224,yes,no
flow_r26,synthesis,-1.030,0.050,1.025,1.025,-2.055,-2.055,yes,no
flow_r26,placement,0.928,0.050,1.025,1.025,-0.097,-0.097,yes,no
flow_r26,clock_tree,1.052,0.100,1.025,1.025,0.027,0.027,yes,no
flow_r26,global_route,0.801,0.050,1.025,1.025,-0.224,-0.224,yes,no
flow_r27,synthesis,-1.030,0.050,0.932,0.932,-1.962,-1.962,yes,no
flow_r27,placement,0.931,0.050,0.932,0.932,-0.001,-0.001,yes,no
flow_r27,clock_tree,1.041,0.100,0.932,0.932,0.109,0.109,no,no
flow_r27,global_route,0.610,0.050,0.932,0.932,-0.322,-0.322,yes,no
flow_r28,synthesis,-1.030,0.050,0.932,0.932,-1.962,-1.962,yes,no
flow_r28,placement,0.931,0.050,0.932,0.932,-0.001,-0.001,yes,no
flow_r28,clock_tree,1.041,0.100,0.932,0.932,0.109,0.109,no,no
flow_r28,global_route,0.610,0.050,0.932,0.932,-0.322,-0.322,yes,no
flow_r29,synthesis,-0.402,0.050,0.988,0.988,-1.390,-1.390,yes,no
flow_r29,placement,1.051,0.050,0.988,0.988,0.063,0.063,no,no
flow_r29,clock_tree,1.054,0.100,0.988,0.988,0.066,0.066,yes,no
flow_r29,global_route,0.561,0.050,0.988,0.988,-0.427,-0.427,yes,no
flow_r30,synthesis,-0.402,0.050,0.988,0.988,-1.390,-1.390,yes,no
flow_r30,placement,1.051,0.100,0.988,0.988,0.063,0.063,yes,no
flow_r30,clock_tree,1.054,0.150,0.988,0.988,0.066,0.066,yes,no
flow_r30,global_route,0.561,0.050,0.988,0.988,-0.427,-0.427,yes,no
flow_r31,synthesis,-0.402,0.050,0.988,0.988,-1.390,-1.390,yes,no
flow_r31,placement,1.051,0.100,0.988,0.988,0.063,0.063,yes,no
flow_r31,clock_tree,1.054,0.150,0.988,0.988,0.066,0.066,yes,no
flow_r31,global_route,0.561,0.050,0.988,0.988,-0.427,-0.427,yes,no
flow_r32,synthesis,-0.727,0.050,0.734,0.734,-1.461,-1.461,yes,no
flow_r32,placement,0.040,0.100,0.734,0.734,-0.694,-0.694,yes,no
flow_r32,clock_tree,1.060,0.150,0.734,0.734,0.326,0.326,no,no
flow_r32,global_route,0.305,0.050,0.734,0.734,-0.429,-0.429,yes,no
flow_r33,synthesis,-0.727,0.050,0.878,0.878,-1.605,-1.605,yes,no
flow_r33,placement,0.040,0.100,0.878,0.878,-0.838,-0.838,yes,no
flow_r33,clock_tree,1.060,0.350,0.878,0.878,0.182,0.182,yes,no
flow_r33,global_route,0.691,0.050,0.878,0.878,-0.187,-0.187,yes,no
flow_r35,synthesis,-0.727,0.050,0.875,0.875,-1.602,-1.602,yes,no
flow_r35,placement,-0.005,0.100,0.875,0.875,-0.880,-0.880,yes,no
flow_r35,clock_tree,1.071,0.350,0.875,0.875,0.196,0.196,yes,no
flow_r35,global_route,0.761,0.050,0.875,0.875,-0.114,-0.114,yes,no
flow_r36,synthesis,-0.727,0.050,0.875,0.875,-1.602,-1.602,yes,no
flow_r36,placement,-0.005,0.100,0.875,0.875,-0.880,-0.880,yes,no
flow_r36,clock_tree,1.071,0.350,0.875,0.875,0.196,0.196,yes,no
flow_r36,global_route,0.761,0.050,0.875,0.875,-0.114,-0.114,yes,no
flow_r37,synthesis,-0.678,0.050,0.684,0.684,-1.362,-1.362,yes,no
flow_r37,placement,0.913,0.100,0.684,0.684,0.229,0.229,no,no
flow_r37,clock_tree,1.084,0.350,0.684,0.684,0.400,0.400,no,no
flow_r37,global_route,0.089,0.050,0.684,0.684,-0.595,-0.595,yes,no
flow_r38,synthesis,-0.678,0.050,0.836,0.837,-1.514,-1.515,yes,yes
flow_r38,placement,0.916,0.100,0.836,0.837,0.080,0.079,yes,yes
flow_r38,clock_tree,1.069,0.350,0.836,0.837,0.233,0.232,yes,yes
flow_r38,global_route,0.473,0.050,0.836,0.837,-0.363,-0.364,yes,yes
flow_r39,synthesis,-0.678,0.050,0.836,0.837,-1.514,-1.515,yes,yes
flow_r39,placement,0.916,0.100,0.836,0.837,0.080,0.079,yes,yes
flow_r39,clock_tree,1.069,0.350,0.836,0.837,0.233,0.232,yes,yes
flow_r39,global_route,0.473,0.050,0.836,0.837,-0.363,-0.364,yes,yes
flow_r41,synthesis,0.016,0.050,0.957,0.957,-0.941,-0.941,yes,no
flow_r41,placement,1.050,0.100,0.957,0.957,0.093,0.093,yes,no
flow_r41,clock_tree,1.030,0.350,0.957,0.957,0.073,0.073,yes,no
flow_r41,global_route,0.682,0.050,0.957,0.957,-0.275,-0.275,yes,no
flow_r43,synthesis,-0.242,0.050,0.717,0.717,-0.959,-0.959,yes,no
flow_r43,placement,0.930,0.100,0.717,0.717,0.213,0.213,no,no
flow_r43,clock_tree,1.058,0.350,0.717,0.717,0.341,0.341,yes,no
flow_r43,global_route,0.494,0.050,0.717,0.717,-0.223,-0.223,yes,no
flow_r45,synthesis,-0.242,0.050,0.717,0.717,-0.959,-0.959,yes,no
flow_r45,placement,0.930,0.100,0.717,0.717,0.213,0.213,no,no
flow_r45,clock_tree,1.058,0.350,0.717,0.717,0.341,0.341,yes,no
flow_r45,global_route,0.494,0.050,0.717,0.717,-0.223,-0.223,yes,no
flow_r47,synthesis,-0.135,0.050,0.895,0.895,-1.030,-1.030,yes,no
flow_r47,placement,0.946,0.100,0.895,0.895,0.051,0.051,yes,no
flow_r47,clock_tree,1.123,0.350,0.895,0.895,0.228,0.228,yes,no
flow_r47,global_route,0.815,0.050,0.895,0.895,-0.080,-0.080,yes,no
flow_r48,synthesis,-0.135,0.050,0.895,0.895,-1.030,-1.030,yes,no
flow_r48,placement,0.946,0.100,0.895,0.895,0.051,0.051,yes,no
flow_r48,clock_tree,1.123,0.350,0.895,0.895,0.228,0.228,yes,no
flow_r48,global_route,0.815,0.050,0.895,0.895,-0.080,-0.080,yes,no
