signoff_r16: the closing run
============================

``make signoff RECORD=1`` ran as one command in a clean clone of commit 20e199c,
placed beside the locked limits, with an empty build folder, 6 layout threads and
10 sign-off cores. It built layout ``flow_r23`` from synthesis to GDS in 267 s. The
layout equals ``flow_r22`` (the same DEF, and the same GDS but for its dates), on
which IHP's extra DRC rules ran (``runs/drc_extra.rst``). The sign-off command
compared the lock and the outline goal and wrote its figures to
``runs/signoff.csv``. Every step passed::

  PASS layout (267 s)
  PASS signoff_command (1429 s)
  PASS scan_shift (4 s)
  PASS four_state (3 s)
  PASS floorplan_check (4 s)
  PASS rc_correlation (22 s)
  PASS rc_classes (29 s)
  PASS stage_margins (17 s)
  PASS hold_report (3 s)
  PASS handoff (97 s)
  PASS handoff_readback (54 s)
  11 passed, 0 failed

  SIGNOFF PASS takahe_mtt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``goals`` passed 3 of 3 items, among them ``die_area_um2`` at 3,869,985 um\ :sup:`2`
against at most 3,870,000. ``levels`` and ``faults`` have nothing to judge, since the
block holds no hardened partition and the configuration lists no fault. IHP's extra
DRC rules are left out of the whole run at this size, as the command does at a
release.

==================================  ==============================  ==========
figure                              func                            shift
==================================  ==============================  ==========
setup slack, slow corner            +1.026 ns                       +2.271 ns
hold slack, fast corner             +0.082 ns                       +0.052 ns
clock skew, port skew               0.188 ns, 0.106 ns
clock-pin slew                      59.3 ps
power, workload                     35.9 mW
static drop at the feed points      0.066% (0.79 mV)
mutants caught                      26 of 30, 17 of 20
coverage                            97.8% lines, 96.4% branches
router violations                   0
==================================  ==============================  ==========

The project's own checks on the same layout:

- The global-route capacitance has a mean error of -1.0% and puts 96.7% of the
  7,738 nets over 100 um within 20% of the extraction (both met). Of the 255 nets
  outside the band, 157 were routed by the timed pass only, 167 are under 200 um,
  and 15 lie in the north channel; the ECO touched none.
- The routed slack before the ECO, +0.959 ns, holds to the global route's
  prediction of +0.801 ns less its 0.050 ns margin (met). The ECO found nothing to
  repair, so the figure after it is the same. The clock-tree stage lost 0.093 ns
  against its margin of 0.050 ns. The margins of the technology set-up now take this
  run into their basis, which raises the clock tree's to 0.100 ns (commit after
  this run); the figures of the other stages did not move.
- Scan shift passed through all nine chains, the four-state check found no unknown
  control output, and the floorplan check passed 92 items.
- The worst hold path at the fast corner is a hop of a scan chain, from
  ``g_port[2].u_tt_port.u_periodic.g_bank[4].key[13]`` to the ``SCD`` pin of
  ``g_bank[3].key[14]`` (+0.085 ns in the flow's timing). Hold repair placed 260
  delay cells, of which 232 drive SRAM inputs, as planned, 5 flops on clk_core, 18
  on clk_utmi and 5 other gates.
- The hand-off views were built and read back within tolerance (run record
  ``handoff``).
