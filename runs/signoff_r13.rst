signoff_r13: the whole sign-off of flow_r13
===========================================

``make signoff RECORD=1`` ran as one command in a clean checkout of commit f7b0a31
(RTL of commit f14cf88, the bench of commit 73cd83f, the two-pass detailed route of
commit 704e08d) with an empty build folder, 6 layout threads and 10 sign-off cores.
It built the layout ``flow_r13`` from synthesis to GDS in 285 s, ran the sign-off
command in 1,569 s and then the project's own checks. The sign-off command wrote its
figures to ``runs/signoff.csv``.

::

  PASS layout (285 s)
  PASS signoff_command (1569 s)
  PASS scan_shift (6 s)
  PASS four_state (2 s)
  PASS floorplan_check (5 s)
  PASS rc_correlation (26 s)
  PASS stage_margins (23 s)
  7 passed, 0 failed

The sign-off command's verdict:

::

  PASS  bench        16 of 16 items passed
  PASS  coverage     3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  slack        39 of 39 items passed
  PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD at the 138 points of power.sources; VSS at the 138 points of power.sources
  PASS  drc          3 of 3 items passed
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
  PASS  lvs          10 of 10 items passed
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS takahe_mtt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock was not compared in this run, because the clean checkout had no copy of the
locked limits beside it. The same configuration compared it and passed in the
mutant run ``mut13`` (the lock, design, bench, coverage and mutants checks on this
bench) and does so in CI. IHP's extra DRC rules are left out of the whole run; they
passed on ``flow_r9`` (``runs/drc_extra.rst``), and their run on this layout is
recorded there when it ends.

==============================  ==================================  ==============
figure                          func                                shift
==============================  ==================================  ==============
setup slack, slow corner        +1.056 ns                           +1.533 ns
hold slack, fast corner         +0.064 ns                           +0.064 ns
clock skew                      0.199 ns
port skew                       0.103 ns
clock-pin slew, typical         66.2 ps
power, workload                 36.0 mW
static IR drop at feed points   0.074% (0.886 mV)
mutants caught                  26 of 30 all, 15 of 20 control
coverage                        97.8% lines, 96.4% branches
router violations               0
==============================  ==================================  ==============

The project's own checks on the same layout: the capacitance estimate at global
route has a mean error of -1.0% and puts 95.1% of the 7,867 nets over 100 um within
20% of extraction (both met); the routed slack, +1.054 ns, holds to the global
route's prediction of +0.868 ns less its 0.167 ns margin (met). Both correlation
targets therefore hold on this run, which is also the signed-off one. Scan shift
passed through all nine chains and the four-state check found no unknown control
output.
