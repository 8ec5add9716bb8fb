signoff_r29: the record run of release 1.5
==========================================

``make signoff RECORD=1 RUN=flow_r41`` ran in the working checkout from an empty build
folder (code of commit b321e0f), with 6 layout threads and 11 sign-off cores, and wrote
the main figures to ``runs/signoff.csv``. The density configuration ran beside the
sign-off command with 4 cores. Every step passed::

  PASS layout (188 s)
  PASS signoff_command (1706 s)
  SIGNOFF PASS takahe_mtt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS signoff_density (1706 s)
  SIGNOFF PARTIAL takahe_mtt_density (not signed off): 2 passed; open: drc; not run: ...
  PASS scan_shift (3 s)
  PASS four_state (2 s)
  PASS floorplan_check (3 s)
  PASS spare_reach (2 s)
  PASS gate_placement (3 s)
  PASS fill_check (80 s)
  PASS fill_bound (377 s)
  PASS rc_correlation (26 s)
  PASS rc_classes (31 s)
  PASS stage_margins (23 s)
  PASS hold_report (3 s)
  PASS power_report (6 s)
  PASS handoff (70 s)
  PASS handoff_readback (91 s)
  17 passed, 0 failed

Layout ``flow_r41`` has the same DEF as ``flow_r40``, the first layout of release
1.5's RTL, which was built from synthesis in a working tree at commit 1e0152d. The
goals passed, the workload's power at 23.56 mW against at most 24.9 mW.

Figures
-------

==============================  ===============  ===============
figure                          ``signoff_r27``  ``signoff_r29``
==============================  ===============  ===============
setup, slow, func / shift (ns)  +0.893 / +1.284  +0.937 / +2.455
hold, fast, func / shift (ns)   +0.043 / +0.043  +0.058 / +0.025
power of the workload           23.67 mW         23.56 mW
clock / sequential power        8.84 / 14.39     8.83 / 14.32
static drop                     0.042%           0.051%
clock arrival, slow             1.622 ns         1.699 ns
port registers' spread, worst   0.151 ns         0.119 ns
flops, clock gates              8,399, 250       8,439, 254
cell area                       914,042 um2      914,911 um2
wire                            3.653 m          3.608 m
mutants, all / control          27/30, 18/20     27/30, 18/20
coverage, lines / branches      97.8%, 90.3%     97.8%, 90.2%
fill bound, setup / hold left   -0.036 / +0.019  +0.432 / +0.004
RC mean, within 20%             -1.7%, 96.4%     -1.3%, 96.9%
spare groups, cells, reach      80, 748, 140.0   81, 756, 138.8
==============================  ===============  ===============

The worst ``func`` setup path at the slow corner runs in the complete-split matcher,
from ``token_port[0]`` to ``read_addr[5]``, at +0.937 ns. The worst ``shift`` setup
path is the reset's release into ``g_port[3]``'s scheduler, at +2.455 ns. The worst fast hold
path in ``func`` runs from ``g_port[0].u_tt_port.lane_enabled`` into ``g_port[2]``'s periodic table
(+0.058 ns). In ``shift`` it runs from ``scan_en`` into ``g_port[1]``'s
``lane_port_lowspeed`` (+0.025 ns). Hold repair placed 272 delay cells, 242 of them
on SRAM inputs. Each stage kept its margin. The ECO repaired one pin over its capacitance limit (0.330 pF
against 0.300 pF) with two buffers and two resized cells and no timing path, and the
routed block's extracted slack before the ECO, +0.957 ns, met the global route's
prediction less its margin (at least +0.632 ns).

The surviving mutants were 19 (``both_rst_n`` stuck at 1), 23 (``seg_count_q`` never
reset) and 32 of the default draw, and 105 (``start_q`` of ``np_buffers`` never reset)
and 108 (bit 1 of ``FRAME_BITS``) of the control draw. Mutant 32 is new with the mend
(``runs/mutants.rst``, Release 1.5).

Fill bound
----------

Sign-off's extractor reads 9.6% more wire capacitance with the fill grounded. The step
judges sign-off's worst slack less the largest loss of any endpoint, and every bound
holds::

  func   slow  setup  +0.9374 - 0.5055 = +0.4319  holds
  func   fast  hold   +0.0578 - 0.0215 = +0.0363  holds
  shift  slow  setup  +2.4551 - 0.6659 = +1.7892  holds
  shift  fast  hold   +0.0253 - 0.0215 = +0.0038  holds

The largest setup loss is 0.506 ns, at ``g_port[3]``'s periodic table (``g_bank[4].entry[32]``)
in ``func``. The hold bound in ``shift`` has 4 ps left: the largest hold loss, 0.022 ns
at ``g_port[3]``'s ``per_head_ring_start[6]``, is charged to that mode's worst hold path, from
``scan_en``, at +0.025 ns.

The hand-off views read back within their tolerances, and the density configuration
failed only on its rows in ``signoff/pending``.

The RTL of this run (commit 1e0152d) did not become release 1.5. Its release run
``signoff_r30`` (a clean clone of ccaf0d0, layout ``flow_r42`` with the same DEF as
``flow_r41``) had passed every group up to the gate-level simulation when it was
stopped, because a probe found that an SE0 held on a detached port kept that lane busy
(``runs/rtl_changes.rst``, Release 1.5). The mend's second commit, fd7a636, was laid out
as ``flow_r43``.
