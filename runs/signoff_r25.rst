signoff_r25: the release run of release 1.3
===========================================

``make signoff RELEASE=1 RUN=flow_r36`` ran in a clean clone of commit bfb3aa4
placed beside the locked limits, with an empty build folder, 6 layout threads and 8
sign-off cores. The clone took commit bff7809 (the record of ``signoff_r24``, with no
change of code) before the sign-off command compared its figures. The layout
``flow_r36`` was built from synthesis in 334 s, and its DEF is the same file as that
of ``flow_r35`` (MD5 6c5a553e). Every step passed::

  PASS layout (334 s)
  PASS signoff_command (2985 s)
  SIGNOFF PASS takahe_mtt: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS signoff_density (2985 s)
  SIGNOFF PARTIAL takahe_mtt_density (not signed off): 2 passed; open: drc; not run: ...
  PASS scan_shift (6 s)
  PASS four_state (3 s)
  PASS floorplan_check (6 s)
  PASS spare_reach (5 s)
  PASS gate_placement (5 s)
  PASS fill_check (173 s)
  PASS fill_bound (644 s)
  PASS rc_correlation (47 s)
  PASS rc_classes (56 s)
  PASS stage_margins (33 s)
  PASS hold_report (5 s)
  PASS power_report (7 s)
  PASS handoff (110 s)
  PASS handoff_readback (149 s)
  17 passed, 0 failed

Under the release bars nothing may be pending in the main configuration, and the lock,
the goals and the record of ``signoff_r24`` were compared: the lock passed, the power
goal read 22.99 mW against at most 24.9 mW, and all 18 recorded figures were within 2%
of ``runs/signoff.csv``. Every figure of the run's report equals that of
``signoff_r24`` but the bench's run time (168 s against 153 s). Both correlation
targets held on this layout (mean -1.7%, 96.5% of nets within 20%; routed +0.875 ns
against at least +0.711 ns), and every stage stayed within its margin. The density
configuration failed only on its rows in ``signoff/pending``, the same seven rules as
in ``signoff_r24``, with the 'tool:' rows tried again.

IHP's extra DRC rules ran clean on the filled GDS of ``flow_r35``, the same layout
(``runs/drc_extra.rst``).
