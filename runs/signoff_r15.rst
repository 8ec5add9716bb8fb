signoff_r15: a pass with a rail along the notch
===============================================

``make signoff RECORD=1`` ran in a clean clone of commit 1a239a9 beside the locked
limits, with 6 layout threads and 10 sign-off cores. It built layout ``flow_r21``
in 345 s, equal to ``flow_r20`` (the same DEF, and the same GDS but for its dates),
and every step passed::

  PASS layout (345 s)
  PASS signoff_command (1654 s)
  PASS scan_shift (7 s)
  PASS four_state (3 s)
  PASS floorplan_check (7 s)
  PASS rc_correlation (33 s)
  PASS rc_classes (48 s)
  PASS stage_margins (26 s)
  PASS hold_report (6 s)
  PASS handoff (149 s)
  PASS handoff_readback (79 s)
  11 passed, 0 failed

  SIGNOFF PASS takahe_mtt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The lock and the outline goal were compared and passed. The static drop on VDD,
however, rose from 0.07% on ``flow_r13`` to 1.20% (14.4 mV), within the 3% limit
but far above the rule's bound of 1.2 mV in the integration notes. The lowest
voltages were on cells of the row at y = 691.74 um east of the notch corner::

  FILLER_182_5222 Metal1 2510.6400 695.5200 1.185638

Since the east row moved 10 um below the notch, one row fits between its halo and
the notch. Its upper VDD rail lies on the notch's south edge, and the grid's straps
of the east arm end 1.6 um below it, so the rail there is fed only along Metal1 from
the corner quadrant, up to 1.1 mm away. Logic cells stood in it too. The
floorplan script now stops that row at the notch corner, like the rows of the north
arm, and the floorplan check fails on a row whose upper rail lies on the notch's
edge east of the corner. This run's record of ``runs/signoff.csv`` was not kept.

==================================  ===========
figure                              flow_r21
==================================  ===========
setup slack, slow corner, func      +1.016 ns
hold slack, fast corner             +0.021 ns
static drop, VDD                    1.20% (14.4 mV)
static drop, VSS                    0.07% (0.80 mV)
power, workload                     35.9 mW
mutants caught                      26 of 30, 17 of 20
nets within 20%, mean error         96.1%, -1.6%
routed slack before the ECO         +1.020 ns against at least +0.737 ns
==================================  ===========
