run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth_entries,synthesis,0.03,0.000,,,,1362303
place_e6,detailed placement,1.049,0.000,-0.427,0.0994,,1519209
equivalence,equivalence of 3_place.v,,,,,,
flow_stops,stopped at 1_synth / 3_3_place_gp / 2_4_floorplan_pdn,,,,,,
route_r1,detailed route and finish,0.510,0.000,0.079,0,0,1552574
route_r2,detailed route and finish,0.796,0.000,0.079,0,0,
route_r3,finish with ECO,0.792,0.000,0.091,0,0,
route_r4,finish,0.733,0.000,0.087,0,0,
route_r5,finish,1.023,0.000,0.089,0,0,1555453
flow_r6,global route (stopped),,,,1,,
flow_r7,finish,1.033,0.000,0.072,0,0,
flow_r8,finish with ECO,0.115,0.000,0.078,0,0,1563420
flow_r9,finish with ECO,0.942,0.000,0.072,0,0,1572405
flow_r12,finish with ECO,0.729,0.000,0.074,0,0,1589638
rc_r1,finish,0.942,,0.072,,0,
rc_t1,detailed route and finish,0.367,,,,,
rc_d1,detailed route trial on rc_r1's global route,0.942,,0.072,,,
rc_d2,detailed route trial on rc_r1's global route,0.681,,0.026,,,
rc_d3,detailed route trial on rc_r1's global route,0.832,,0.082,,,
rc_d4,detailed route trial on rc_r1's global route,0.975,,0.082,,,
rc_d5,detailed route trial on rc_r1's global route,0.775,,0.058,,,
rc_d6,detailed route trial on rc_r1's global route,0.834,,0.075,,,
rc_d7,detailed route trial on rc_r1's global route,0.966,,0.074,,,
rc_d8,detailed route trial on rc_r1's global route,0.854,,0.064,,,
rc_t2,finish,0.864,,,,,
rc_t3,finish,,,,,,
rc_r2,finish,,,0.033,,,
rc_r3,finish,,,0.043,,,
rc_d9,detailed route trial on rc_r3's global route,0.878,,0.086,,,
rc_d10,detailed route trial on rc_r3's global route,0.940,,0.043,,,
rc_d11,detailed route trial on rc_r3's global route,0.919,,0.089,,,
rc_d12,detailed route trial on rc_r3's global route,0.795,,0.090,,,
rc_d13,detailed route trial on rc_r3's global route,0.931,,0.065,,,
rc_d14,detailed route trial on rc_r3's global route,0.839,,0.082,,,
rc_d15,detailed route trial on rc_r3's global route,0.991,,0.072,,,
rc_r4,finish,0.564,,0.028,,,
rc_r5,finish,0.936,,0.072,,0,
mut12,mutants on RTL,,,,,,
mut13,mutants on RTL,,,,,,
flow_r13,finish with ECO,1.054,0.000,0.054,0,0,1589648
flow_r14,finish with ECO,1.028,0.000,0.084,0,0,1587659
flow_r15,finish with ECO,1.045,0.000,0.046,0,0,1585442
rc_r6,finish with ECO,0.864,0.000,0.080,0,0,1585770
rc_r7,finish with ECO,1.052,0.000,0.086,0,0,1587686
flow_r16,global route (stopped),,,,473,,
flow_r17,global route (stopped),,,,160,,
flow_r18,global route (stopped),,,,71,,
flow_r19,finish with ECO,1.020,0.000,0.024,0,0,1588084
mut14,mutants on RTL,,,,,,
mut15,mutants on RTL,,,,,,
handoff_r1,hand-off views of flow_r13,1.055,,0.064,,,
signoff_r14,sign-off of flow_r19 (stopped),1.020,,0.024,0,0,1588084
flow_r20,finish with ECO,1.022,0.000,0.023,0,0,1588191
flow_r21,finish with ECO,1.022,0.000,0.023,0,0,1588191
signoff_r15,sign-off of flow_r21,1.016,,0.021,0,0,1588191
flow_r22,finish,0.959,0.000,0.085,0,0,1588902
flow_r23,finish,0.959,0.000,0.085,0,0,1588902
signoff_r16,sign-off of flow_r23,1.026,,0.052,0,0,1588902
handoff_r2,hand-off views of flow_r23,0.960,,0.085,,,
flow_r24,finish,1.025,0.000,0.088,0,0,1588907
flow_r25,finish,1.025,0.000,0.088,0,0,1588907
signoff_r17,sign-off of flow_r25 (record),1.027,,0.049,0,0,1588907
flow_r26,finish,1.025,0.000,0.088,0,0,1588907
signoff_r18,release sign-off of flow_r26,1.027,,0.049,0,0,1588907
drc_extra_r24,extra DRC rules on flow_r24,,,,,0,
handoff_r3,hand-off views of flow_r26,1.026,,0.088,,,
spares_r1,finish with spares (baseline without: +1.025 ns),1.015,0.000,0.064,0,0,
flow_fill1,finish with spares and first fill,1.015,0.000,0.064,0,0,
signoff_fill1,sign-off of flow_fill1,1.021,,0.052,0,0,
density_r1,density rules on a copy of flow_fill1,,,,,37,
fill_bound_r1,fill bound on a layout with the first fill rules,1.020,,0.069,,,
handoff_r4,hand-off views with sign-off's parasitics on an older cached layout,1.056,,,,,
flow_r27,finish,0.932,0.000,0.069,0,0,1598959
signoff_r19,sign-off of flow_r27 (record),0.955,,0.057,0,0,1598959
fill_bound_r2,fill bound of flow_r27 in signoff_r19,0.619,,0.056,,,
handoff_r5,hand-off views of flow_r27 in signoff_r19,0.955,,0.057,,,
flow_r28,finish (same DEF as flow_r27),0.932,0.000,0.069,0,0,1598959
signoff_r20,release sign-off of flow_r28,0.955,,0.057,0,0,1598959
fill_bound_r3,fill bound of flow_r28 in signoff_r20,0.619,,0.056,,,
handoff_r6,hand-off views of flow_r28 in signoff_r20,0.955,,0.057,,,
drc_extra_r27,extra DRC rules on flow_r27 (filled GDS),,,,,0,
flow_r29,gated RTL to GDS (first layout of release 1.2),0.988,0.000,0.074,0,0,1614262
flow_r30,gated RTL to GDS with margins derived again and shift timed,0.988,0.000,0.074,0,0,1614262
signoff_r21,record sign-off of flow_r30,1.027,,0.068,0,0,1614262
signoff_r22,release sign-off of flow_r31 (same DEF as flow_r30),1.027,,0.068,0,0,1614262
drc_extra_r30,extra DRC rules on flow_r30 (filled GDS),,,,,0,
flow_r32,release 1.3 RTL to GDS with release 1.2's margins,0.734,0.000,0.045,0,0,
flow_r33,release 1.3 RTL with the margins derived again from flow_r32,0.878,0.000,0.035,0,0,
signoff_r23,record sign-off of flow_r33; spare reach and fill bound failed,0.905,,0.032,0,0,
flow_r34,spare plan with the signal pins; same DEF as flow_r33,0.878,0.000,0.035,0,0,
flow_r35,spare plan reaching the fenced regions' borders (layout of release 1.3),0.875,0.000,0.069,0,0,1616769
signoff_r24,record sign-off of flow_r35,0.848,,0.064,0,0,1616769
drc_extra_r35,extra DRC rules on flow_r35 (filled GDS),,,,,0,
flow_r36,release 1.3 layout in a clean clone; same DEF as flow_r35,0.875,0.000,0.069,0,0,1616769
signoff_r25,release sign-off of flow_r36 (same DEF as flow_r35),0.848,,0.064,0,0,1616769
flow_r37,release 1.4 RTL (855b9fd) to GDS,0.684,0.000,0.061,0,0,
signoff_r26,record sign-off of flow_r37: SIGNOFF PASS; spare reach 154.8 um and fill bound -0.035 ns failed,0.651,,0.058,0,0,
flow_r38,spare plan reaching the paths of the ports' nets (layout of release 1.4),0.836,0.000,0.061,0,0,
signoff_r27,record sign-off of flow_r38: SIGNOFF PASS; fill bound -0.036 ns failed,0.893,,0.043,0,0,
flow_r39,release 1.4 layout in a clean clone; same DEF as flow_r38,0.836,0.000,0.061,0,0,
signoff_r28,release sign-off of flow_r39 (same DEF as flow_r38); fill bound -0.036 ns failed,0.893,,0.043,0,0,
drc_extra_r38,extra DRC rules on flow_r38 (filled GDS),,,,,0,
flow_r40,release 1.5 RTL (1e0152d) to GDS in a working tree,0.957,0.000,0.059,0,0,
flow_r41,release 1.5 RTL at b321e0f to GDS from an empty build folder; same DEF as flow_r40,0.957,0.000,0.059,0,0,
signoff_r29,record sign-off of flow_r41: SIGNOFF PASS; 17 of 17 steps passed,0.937,,0.025,0,0,
flow_r42,release 1.5 layout at ccaf0d0 in a clean clone; same DEF as flow_r41,0.957,0.000,0.059,0,0,
signoff_r30,release sign-off of flow_r42: stopped after gatesim (all groups so far passed) when a probe showed an SE0 held on a detached port keeping its lane busy,,,,,,
flow_r43,release 1.5 RTL (fd7a636) to GDS from an empty build folder,0.717,0.000,0.043,0,0,
signoff_r31,record sign-off of flow_r43: SIGNOFF PASS; 17 of 17 steps passed,0.684,,0.048,0,0,
flow_r44,release 1.5 layout in a clean clone of 4d2bbc7; same DEF as flow_r43,0.717,0.000,0.043,0,0,
signoff_r32,release sign-off of flow_r44 (same DEF as flow_r43): SIGNOFF PASS; 17 of 17 steps passed,0.684,,0.048,0,0,
drc_extra_r43,extra DRC rules on flow_r43 (filled GDS),,,,,0,
flow_r45,release 1.5 RTL to GDS from an empty build folder at commit 67bf4d0; same DEF as flow_r43,0.717,0.000,0.043,0,0,
signoff_r33,sign-off of flow_r45 with the bench of 67bf4d0 (new part of errors): SIGNOFF PASS; 17 of 17 steps passed,0.684,,0.048,0,0,
flow_r46,release 1.6 RTL (931eb37) to GDS from an empty build folder,0.895,0.000,0.083,0,0,
signoff_r34,record sign-off of flow_r46 (bench of 931eb37): SIGNOFF PASS; 16 of 17 steps passed, fill bound failed on shift hold (-0.0045 ns); record not committed,0.953,,0.016,0,0,
flow_r47,release 1.6 RTL to GDS at commit b4135c8 (ECO repairs shift hold); same stages as flow_r46 up to the ECO,0.895,0.000,0.092,0,0,
signoff_r35,record sign-off of flow_r47 (bench of b4135c8): SIGNOFF PASS; 17 of 17 steps passed,0.953,,0.085,0,0,
flow_r48,release 1.6 layout in a clean clone of 859190a; same DEF as flow_r47,0.895,0.000,0.092,0,0,
drc_extra_r47,extra DRC rules on flow_r47 (filled GDS),,,,,0,
signoff_r36,release sign-off of flow_r48 (same DEF as flow_r47): SIGNOFF PASS; 17 of 17 steps passed,0.953,,0.085,0,0,
