signoff_r28: the release run of release 1.4
===========================================

``make signoff RELEASE=1 RUN=flow_r39`` ran in a clean clone of commit ad90970, the
record commit of ``signoff_r27``, placed beside the locked limits, with an empty build
folder, 6 layout threads and 8 sign-off cores. A clean clone running ``make ci`` with 3
sign-off cores shared the machine for its first hour. The layout step built
``flow_r39`` from synthesis in 378 s, and its DEF is the same file as ``flow_r38``'s
(md5 d4e50fd8). The sign-off command passed under the release bars, with the lock, the
goals and the record compared, and one project step failed, as on ``signoff_r27``::

  PASS layout (378 s)
  PASS signoff_command (3293 s)
  SIGNOFF PASS takahe_mtt: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS signoff_density (3293 s)
  SIGNOFF PARTIAL takahe_mtt_density (not signed off): 2 passed; open: drc; not run: ...
  PASS scan_shift (6 s)
  PASS four_state (3 s)
  PASS floorplan_check (7 s)
  PASS spare_reach (4 s)
  PASS gate_placement (6 s)
  PASS fill_check (187 s)
  FAIL fill_bound (700 s)
  PASS rc_correlation (45 s)
  PASS rc_classes (63 s)
  PASS stage_margins (47 s)
  PASS hold_report (7 s)
  PASS power_report (10 s)
  PASS handoff (132 s)
  PASS handoff_readback (168 s)
  16 passed, 1 failed

Every timing, power, drop and correlation figure equals that of ``signoff_r27``:
setup +0.893 ns ``func`` and +1.284 ns ``shift``, hold +0.043 ns, 23.67 mW, 0.042%
static drop, RC mean -1.7% with 96.4% of nets within 20%, and every stage within its
margin. Both correlation targets are therefore met on the released layout. The fill
bound fails by the same 0.036 ns (run record ``signoff_r27``).

The testbench of ad90970 holds the rounds of ``protocol_cases`` on port 4, which the
record run's did not, so this run caught mutant 25 as well: 28 of 30 in the default
draw and 18 of 20 in the control draw, with 19, 23, 104 and 107 surviving. Its bench
runs took 226 s in all on the loaded machine, ``protocol_cases`` 66 s of them.

The density configuration failed only on its rows in ``signoff/pending``. IHP's extra
DRC rules ran clean on ``flow_r38``, the same layout (``drc_extra_r38``).
