run,nets,mean_error_pct,within_band_pct,total_error_pct,verdict
route_r3,6837,-6.6,68.6,-7.7,missed
route_r5,6908,-1.5,75.2,-2.4,missed
flow_r7,6861,-1.6,73.4,-2.0,missed
flow_r8,7275,-2.9,70.1,-3.8,missed
flow_r9,7049,-1.8,73.8,-2.4,missed
rc_r1,7049,-0.7,90.0,-1.0,missed
flow_r12,7795,-1.9,89.4,-2.6,missed
rc_t2,7104,-1.0,90.4,-2.0,missed
rc_t3,7084,8.1,87.8,5.3,missed
rc_r2,7352,7.6,88.3,4.7,missed
rc_r3,7105,-0.6,97.4,-3.0,met
rc_r4,7320,-2.0,94.9,-4.1,missed
rc_r5,7096,-0.5,96.1,-3.1,met
flow_r13,7867,-1.0,95.1,-4.2,met
flow_r14,7718,-1.0,95.9,-4.0,met
flow_r15,7516,-0.9,95.6,-3.4,met
rc_r6,7510,-1.2,96.7,-2.7,met
rc_r7,7699,-1.1,96.8,-3.0,met
flow_r21,7945,-1.6,96.1,-3.7,met
flow_r23,7738,-1.0,96.7,-2.8,met
flow_r25,7745,-1.0,96.6,-3.0,met
flow_r26,7745,-1.0,96.6,-3.0,met
flow_r27,7780,-1.1,96.4,-3.1,met
flow_r28,7780,-1.1,96.4,-3.1,met
flow_r30,7988,-1.0,95.9,-2.5,met
flow_r31,7988,-1.0,95.9,-2.5,met
flow_r33,8325,-1.6,96.3,-3.5,met
flow_r35,8374,-1.7,96.5,-3.7,met
flow_r36,8374,-1.7,96.5,-3.7,met
flow_r37,8296,-1.8,95.8,-3.9,met
flow_r38,8187,-1.7,96.4,-3.8,met
flow_r39,8187,-1.7,96.4,-3.8,met
flow_r41,8202,-1.3,96.9,-3.2,met
flow_r43,8367,-1.5,95.8,-3.3,met
flow_r45,8367,-1.5,95.8,-3.3,met
flow_r47,7986,-1.2,96.3,-2.8,met
flow_r48,7986,-1.2,96.3,-2.8,met
