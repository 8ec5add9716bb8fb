signoff_r32: the release run of release 1.5
===========================================

``make signoff RELEASE=1 RUN=flow_r44`` ran in a clean clone of commit 4d2bbc7 placed
beside the locked limits, from an empty build folder, with 6 layout threads and 8
sign-off cores. The record it compared with is that of ``signoff_r31``, committed in
4d2bbc7. Every step passed::

  PASS layout (201 s)
  PASS signoff_command (2378 s)
  SIGNOFF PASS takahe_mtt: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS signoff_density (2378 s)
  SIGNOFF PARTIAL takahe_mtt_density (not signed off): 2 passed; open: drc; not run: ...
  PASS scan_shift (3 s)
  PASS four_state (1 s)
  PASS floorplan_check (3 s)
  PASS spare_reach (2 s)
  PASS gate_placement (3 s)
  PASS fill_check (74 s)
  PASS fill_bound (433 s)
  PASS rc_correlation (24 s)
  PASS rc_classes (33 s)
  PASS stage_margins (22 s)
  PASS hold_report (3 s)
  PASS power_report (4 s)
  PASS handoff (63 s)
  PASS handoff_readback (93 s)
  17 passed, 0 failed

The release bars allow nothing pending in the main configuration, and the lock (2 of
2), the goals (4 of 4, the workload's power at 23.50 mW against at most 24.9 mW) and
the record (18 of 18) compared. Layout ``flow_r44`` has the same DEF as ``flow_r43``,
so every figure of timing, power, drop, fill bound and correlation equals that of
``signoff_r31``: setup +0.684 ns ``func`` and +2.473 ns ``shift``, hold +0.048 ns,
fill bound +0.080 ns of setup and +0.021 ns of hold left, mean RC error -1.5% and
95.8% of nets within 20%.

The mutation step caught 28 of 30 in the default draw and 18 of 20 in the control
draw. The survivors were 19 and 23, and 105 and 108, as in ``signoff_r31``. Mutant 9
(``receiving`` of ``utmi_rx`` never reset), which survived there, was proved equivalent
in this run. The bench's twelve runs took 122 s in all. The density
configuration failed only on its rows in ``signoff/pending``, whose quoted coverage in
this clone is still that of ``flow_r41``.

IHP's extra DRC rules ran clean on ``flow_r43`` (``drc_extra_r43``,
``runs/drc_extra.rst``).
