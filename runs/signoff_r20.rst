signoff_r20: the release run of 1.1
===================================

``make signoff RELEASE=1`` ran as one command in a clean clone of commit ebddcda,
placed beside the locked limits, with an empty build folder, 6 layout threads and 10
sign-off cores. The sign-off command ran with ``--release``: nothing may be pending
in the main configuration, and the main figures are compared with
``runs/signoff.csv``, which run ``signoff_r19`` wrote from layout ``flow_r27``. The
run built layout ``flow_r28`` in 292 s, with the same DEF and the same filled
database as ``flow_r27``. Every step passed::

  PASS layout (292 s)
  PASS signoff_command (1896 s)
  SIGNOFF PASS takahe_mtt: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS signoff_density (2332 s)
  SIGNOFF PARTIAL takahe_mtt_density (not signed off): 2 passed; open: drc; not run: ...
  PASS scan_shift (8 s)
  PASS four_state (4 s)
  PASS floorplan_check (6 s)
  PASS spare_reach (6 s)
  PASS fill_check (189 s)
  PASS fill_bound (797 s)
  PASS rc_correlation (49 s)
  PASS rc_classes (71 s)
  PASS stage_margins (57 s)
  PASS hold_report (6 s)
  PASS handoff (142 s)
  PASS handoff_readback (175 s)
  15 passed, 0 failed

  PASS  lock         2 of 2 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s

The density configuration gave the same result as in ``signoff_r19``: LVS and the
kit's main rules passed on the filled GDS, every global density passed, and only its
rows in ``signoff/pending`` failed (TM2.c, and the windows over the notch on Activ
and Metal1 to Metal5).

The figures are those of ``signoff_r19``: setup +0.977 ns in ``func`` and +0.955 ns in
``shift`` at the slow corner, hold +0.064 ns and +0.057 ns at the fast corner, 35.8 mW,
0.074% static drop (0.88 mV), 26 of 30 and 17 of 20 mutants, 97.8% of lines and 96.4%
of branches. The fill bound, the correlation (-1.1%, 96.4% within 20%) and the stage
margins gave the same figures as in ``signoff_r19``, and the clock tree's loss again
stood 9 ps over its margin. The hand-off read-back (``handoff_r6``) passed with every
flat slack within 1.3 ps of sign-off's.

The command notes that the kit's extra rules are left out of a release of over
10,000 cells. They ran on ``flow_r27``, which has the same DEF and filled GDS content
(``runs/drc_extra.rst``).
