signoff_r36: the release run of release 1.6
===========================================

``make signoff RELEASE=1 RUN=flow_r48`` ran in a clean clone of commit 859190a placed
beside the locked limits, from an empty build folder, with 6 layout threads, 8 sign-off
cores and 4 for the density run. The record it compared with is that of
``signoff_r35``, committed in 859190a. Every step passed::

  PASS layout (182 s)
  PASS signoff_command (2111 s)
  SIGNOFF PASS takahe_mtt: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS signoff_density (2111 s)
  SIGNOFF PARTIAL takahe_mtt_density (not signed off): 2 passed; open: drc; ...
  PASS scan_shift (3 s)
  PASS four_state (2 s)
  PASS floorplan_check (3 s)
  PASS spare_reach (3 s)
  PASS gate_placement (3 s)
  PASS fill_check (75 s)
  PASS fill_bound (375 s)
  PASS rc_correlation (22 s)
  PASS rc_classes (28 s)
  PASS stage_margins (24 s)
  PASS hold_report (2 s)
  PASS power_report (4 s)
  PASS handoff (59 s)
  PASS handoff_readback (82 s)
  17 passed, 0 failed

The release bars allow nothing pending in the main configuration, and the lock (2 of
2), the goals (4 of 4, the workload's power at 23.84 mW against at most 24.9 mW) and
the record (18 of 18) compared. Layout ``flow_r48`` has the same DEF as ``flow_r47``,
so every figure of timing, power, drop, fill bound and correlation equals that of
``signoff_r35``. Both correlation targets were met on this run: the mean RC error of
nets over 100 um was -1.2% (limit 10%), and 96.3% of them were within 20% (at least
95%). Setup +0.953 ns ``func`` and +1.306 ns ``shift``, hold +0.085 ns, fill bound
+0.211 ns of setup and +0.064 ns of hold left.

The mutation step caught 27 of 30 in the default draw (5 others proved equivalent) and
18 of 20 in the control draw, with the same survivors as ``signoff_r35``. The bench's
twelve runs took 117 s. Coverage was 97.5% of lines and 90.1% of branches. The density
configuration failed only on its rows in ``signoff/pending``, whose quoted coverage in
this clone is still that of ``flow_r43``.

IHP's extra DRC rules ran clean on ``flow_r47`` (``drc_extra_r47``,
``runs/drc_extra.rst``).
