flow_r14 and flow_r15: the east row at 10 um, and margins from the record
=========================================================================

The east SRAM row stood 3.25 um below the notch's south edge, which is the outline
and the PHY's boundary, while the plan keeps every macro 10 um from the outline. The
floorplan script snapped the row's top to the notch edge, and the floorplan check
held it there. Both now take the notch's edges as outline: the script places the
row at least 10 um below the edge (10.81 um after snapping to the rows) and stops on
any macro closer than 10 um, and the check fails on it. On the placed DEF of
``flow_r13`` the new check reports::

  FAIL  res2 outline clearance: 3.25 um to the L outline, notch edges included, at least 10.0

Run ``flow_r14`` (commit 4db58d5) takes the netlist of ``flow_r13`` through the new
floorplan. Run ``flow_r15`` (commit 1160b9a) adds the stage margins derived from the
record of runs ``flow_r13`` and ``flow_r14``: every stage lost less than one step of
0.05 ns before the ECO, so each margin is 0.05 ns. Synthesis therefore runs with a
late derate of 1.056 in place of 1.10 and gives a new netlist. Both ran to GDS from
an empty build folder with 6 threads, in 348 s and 257 s.

=====================================  ============  ============  ============
figure (slow corner unless named)      flow_r13      flow_r14      flow_r15
=====================================  ============  ============  ============
logic cells (no buffers or ties)       37,182        37,182        37,240
synthesis worst slack (with derate)    -0.548 ns     -0.548 ns     -1.030 ns
placed setup WNS                       +0.430 ns     +0.904 ns     +0.931 ns
after the clock tree                   +1.052 ns     +1.041 ns     +1.095 ns
global route, estimated                +0.868 ns     +0.735 ns     +0.823 ns
routed and extracted, before the ECO   +1.054 ns     +1.028 ns     +1.045 ns
after the ECO                          +1.054 ns     +1.028 ns     +1.045 ns
hold WNS, fast corner                  +0.054 ns     +0.084 ns     +0.046 ns
global-route overflow                  0             0             0
router violations                      0             0             0
design area                            1,589,648     1,587,659     1,585,442
capacitance: nets within 20%           95.1%         95.9%         95.6%
capacitance: mean error                -1.0%         -1.0%         -0.9%
=====================================  ============  ============  ============

The ECO found nothing to repair on any of the three, so the routed figures before
and after it are equal. The routed slack of ``flow_r15`` holds to its global-route
prediction less the new margin (+0.823 - 0.050 = +0.773 ns) before the ECO. The
clock-tree stage of ``flow_r15`` lost exactly its margin (+1.095 against +1.045 ns),
which is the largest loss of the record and is now part of its basis. The placed
slack of ``flow_r14`` rose by 0.47 ns over ``flow_r13`` with the same netlist, so the
east row's move changed the placement of the lanes under it noticeably; the routed
slack moved by 26 ps. Figures are from the runs' reports (``*_slack.txt``,
``6_report.log``) and ``make margin-check`` and ``make rc-correlation``. No sign-off
run was made on these two layouts.
