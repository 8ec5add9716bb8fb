signoff_r33: release 1.5's layout with the bench of commit 67bf4d0
===================================================================

``RUN=flow_r45 THREADS=6 SIGNOFF_CORES=11 make signoff`` ran in the working checkout at
commit 67bf4d0 (release 1.5's RTL, and the bench run ``errors`` with its new last part, a
cut left by a bad token, ``runs/mutants.rst``) from an empty build folder. It wrote no
record. The layout ``flow_r45`` has the same DEF as ``flow_r43`` (md5 c54b6623). Every step
passed::

  PASS layout (156 s)
  PASS signoff_command (1493 s)
  SIGNOFF PASS takahe_mtt: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS signoff_density (1493 s)
  SIGNOFF PARTIAL takahe_mtt_density (not signed off): 2 passed; open: drc; not run: ...
  PASS scan_shift (3 s)
  PASS four_state (1 s)
  PASS floorplan_check (3 s)
  PASS spare_reach (2 s)
  PASS gate_placement (2 s)
  PASS fill_check (69 s)
  PASS fill_bound (342 s)
  PASS rc_correlation (20 s)
  PASS rc_classes (25 s)
  PASS stage_margins (17 s)
  PASS hold_report (2 s)
  PASS power_report (4 s)
  PASS handoff (47 s)
  PASS handoff_readback (72 s)
  17 passed, 0 failed

The sign-off command compared the run with the record of ``signoff_r31`` (18 of 18 items
passed). The new part of ``errors`` passed on the RTL and in gate simulation on both
netlists from all four starts (gatesim 24 of 24).

==============================  ===============  ===============
figure                          ``signoff_r31``  ``signoff_r33``
==============================  ===============  ===============
setup, slow, func (ns)          +0.684           +0.684
hold, fast (ns)                 +0.048           +0.048
power of the workload           23.50 mW         23.50 mW
mutants, all / control          27/30, 18/20     28/30, 18/20
coverage, lines / branches      97.6%, 90.2%     97.6%, 90.2%
bench, twelve runs              144 s            99 s
``errors`` alone                not taken        7.3 s
fill bound, setup / hold left   +0.080 / +0.021  +0.080 / +0.021
RC mean, within 20%             -1.5%, 95.8%     -1.5%, 95.8%
==============================  ===============  ===============

The survivors were 19 (``both_rst_n`` stuck at 1) and 23 (``seg_count_q`` never reset)
of the default draw, with six proved equivalent, mutant 9 among them as in
``signoff_r32``, and 105 (``start_q`` of ``np_buffers`` never reset) and 108 (bit 1 of
``FRAME_BITS``) of the control draw, with 109 and 110 set aside by rule. The draw comes
from the RTL's text, which did not change, so the change to line 584 of
``csplit_matcher.sv`` was not drawn and is not counted here.

Placement missed its margin as on ``flow_r43`` (0.213 ns against 0.100 ns). The density
configuration failed only on its rows in ``signoff/pending``, the 'tool:' rows with the
same result as before.
