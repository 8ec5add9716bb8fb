signoff_r27: the record run of release 1.4
==========================================

``make signoff RECORD=1 RUN=flow_r38`` ran in the working checkout on layout
``flow_r38`` (code of commit 7881ea8), with 6 layout threads and 11 sign-off cores, and wrote the main figures to
``runs/signoff.csv``. The density configuration ran beside the sign-off command with 4
cores. The sign-off command passed, and one project step failed::

  PASS layout (48 s)
  PASS signoff_command (2496 s)
  SIGNOFF PASS takahe_mtt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS signoff_density (2496 s)
  SIGNOFF PARTIAL takahe_mtt_density (not signed off): 2 passed; open: drc; not run: ...
  PASS scan_shift (7 s)
  PASS four_state (3 s)
  PASS floorplan_check (7 s)
  PASS spare_reach (5 s)
  PASS gate_placement (6 s)
  PASS fill_check (170 s)
  FAIL fill_bound (686 s)
  PASS rc_correlation (48 s)
  PASS rc_classes (58 s)
  PASS stage_margins (40 s)
  PASS hold_report (5 s)
  PASS power_report (8 s)
  PASS handoff (118 s)
  PASS handoff_readback (159 s)
  16 passed, 1 failed

The layout had been built before the run from the same files, so the layout step only
streamed the GDS again. The goals passed, the workload's power at 23.67 mW against at
most 24.9 mW.

The first layout of release 1.4's RTL, ``flow_r37``, and its record run ``signoff_r26``
passed the sign-off command, but a repair buffer on ``rst_utmi_n``, which runs from its
pin on the west edge to the clk_utmi synchronizer near the notch, stood 154.8 um from
the nearest spare group, and the fill bound was 0.035 ns short. The spare plan now
also brings the paths of the ports' nets within reach (80 groups, 140.0 um at most on
``flow_r38``). ``flow_r37`` also lost 0.229 ns from placement and 0.400 ns from the
clock tree, over their margins of 0.100 and 0.350 ns; ``flow_r38`` kept every stage
within its margin.

Figures
-------

==============================  ===============  ===============
figure                          ``signoff_r24``  ``signoff_r27``
==============================  ===============  ===============
setup, slow, func / shift (ns)  +0.848 / +2.404  +0.893 / +1.284
hold, fast, func / shift (ns)   +0.064 / +0.064  +0.043 / +0.043
power of the workload           22.99 mW         23.67 mW
clock / sequential power        8.39 / 14.19     8.84 / 14.39
static drop                     0.045%           0.042%
clock arrival, slow             1.841 ns         1.622 ns
port registers' spread, worst   0.103 ns         0.151 ns
flops, clock gates              8,357, 249       8,399, 250
cell area                       908,916 um2      914,042 um2
wire                            3.685 m          3.653 m
mutants, all / control          26/30, 18/20     27/30, 18/20
coverage, lines / branches      97.8%, 90.2%     97.8%, 90.3%
fill bound, setup / hold left   +0.030 / +0.037  -0.036 / +0.019
RC mean, within 20%             -1.7%, 96.5%     -1.7%, 96.4%
spare groups, cells, reach      79, 744, 139.1   80, 748, 140.0
==============================  ===============  ===============

The worst ``func`` setup path at the slow corner runs in port 1's lane, from the
half-word select of the data fetch (``u_xact.word_high``) through the CRC16 network to
``u_xact.crc[13]``, at +0.893 ns. In the flow's final timing the select's net carries
265 fF behind the flop's own output, a ``sg13g2_sdfrbpq_1``. The worst ``shift`` path is ``rst_core_n``'s one-period bound into port 1's
periodic table, at +1.284 ns. The worst fast hold path is a data input of port 3's
start-split SRAM (+0.043 ns), and hold repair placed 289 delay cells, 256 of them on
SRAM inputs.

Fill bound
----------

Sign-off's extractor reads 9.2% more wire capacitance with the fill grounded. Timed
from that extraction, the worst ``func`` setup slack falls from +0.893 to +0.373 ns
and hold stays at +0.052 ns or more, so the grounded layout meets timing. The bound
that the step judges is stricter: sign-off's worst slack less the largest loss of any
endpoint. Port 2's lane count ``u_xact.segment_count[6]`` loses 0.929 ns, so the bound
is +0.893 - 0.929 = -0.036 ns and the step fails::

  func   slow  setup  +0.8934 - 0.9289 = -0.0355  FAILS
  func   fast  hold   +0.0434 - 0.0244 = +0.0190  holds

The endpoints that lose most sit at the end of long nets in the lanes driven by small
cells, which the repairs left alone because their slack was large. The flow has no
bound on such nets yet. The release run ``signoff_r28`` is on the same layout and
gives the same result.

The hand-off views read back within their tolerances, and the density configuration
failed only on its rows in ``signoff/pending``. IHP's extra DRC rules ran clean on
``flow_r38`` afterwards (``drc_extra_r38``, ``runs/drc_extra.rst``).
