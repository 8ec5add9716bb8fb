signoff_r18: the release run of 1.0
===================================

``make signoff RELEASE=1`` ran as one command in a clean clone of commit b0b3ba6,
placed beside the locked limits, with an empty build folder, 6 layout threads and 10
sign-off cores. The sign-off command ran with ``--release``: nothing may be pending,
and the main figures are compared with ``runs/signoff.csv``, which run ``signoff_r17``
wrote from the same layout. The run built layout ``flow_r26`` in 253 s, with the same
DEF as ``flow_r25`` and ``flow_r24``, on which IHP's extra DRC rules ran clean to the
end (``runs/drc_extra.rst``). Every step passed::

  PASS layout (253 s)
  PASS signoff_command (1583 s)
  PASS scan_shift (4 s)
  PASS four_state (2 s)
  PASS floorplan_check (6 s)
  PASS rc_correlation (28 s)
  PASS rc_classes (39 s)
  PASS stage_margins (24 s)
  PASS hold_report (5 s)
  PASS handoff (118 s)
  PASS handoff_readback (59 s)
  11 passed, 0 failed

  PASS  lock         2 of 2 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS takahe_mtt: 30 passed; not applicable: frozen, rebuilt, levels, faults

The command notes that the kit's extra rules are left out of a release of over
10,000 cells, as they are of every whole run here. ``frozen`` and ``rebuilt`` have
nothing to judge, since the configuration freezes nothing and lists no committed
view, and neither do ``levels`` (no hardened partition) and ``faults`` (none listed).

Every figure equals that of ``signoff_r17`` (setup +1.027 ns ``func`` and +2.238 ns
``shift`` at the slow corner, hold +0.082 ns and +0.049 ns at the fast corner, clock
skew 0.195 ns, port skew 0.112 ns, 35.9 mW, 0.066% static drop, 26 of 30 and 17 of
20 mutants, 97.8% of lines and 96.4% of branches). So do the project's checks: 96.6%
of the 7,745 nets over 100 um within 20% at a mean error of -1.0%; the routed slack of
+1.025 ns before and after the ECO against at least +0.751 ns, with every stage
within its margin; 260 delay cells of hold repair, 232 of them on SRAM inputs; the
worst fast hold path from ``scan_in[3]`` to a scan input of port 3's periodic table
(+0.088 ns in the flow's timing); and the hand-off views read back with the worst
slacks within 6 ps of sign-off's and the model's port slacks within 43 ps of the flat
ones.
