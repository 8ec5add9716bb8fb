signoff_r31: the record run of release 1.5
==========================================

``make signoff RECORD=1 RUN=flow_r43`` ran in the working checkout from an empty build
folder (RTL of commit fd7a636, code of 99e2da6), with 6 layout threads and 11 sign-off
cores, and wrote the main figures to ``runs/signoff.csv``. The density configuration
ran beside the sign-off command with 4 cores. Every step passed::

  PASS layout (217 s)
  PASS signoff_command (1824 s)
  SIGNOFF PASS takahe_mtt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS signoff_density (1824 s)
  SIGNOFF PARTIAL takahe_mtt_density (not signed off): 2 passed; open: drc; not run: ...
  PASS scan_shift (3 s)
  PASS four_state (2 s)
  PASS floorplan_check (3 s)
  PASS spare_reach (2 s)
  PASS gate_placement (4 s)
  PASS fill_check (79 s)
  PASS fill_bound (408 s)
  PASS rc_correlation (25 s)
  PASS rc_classes (34 s)
  PASS stage_margins (22 s)
  PASS hold_report (2 s)
  PASS power_report (4 s)
  PASS handoff (68 s)
  PASS handoff_readback (89 s)
  17 passed, 0 failed

The goals passed, the workload's power at 23.50 mW against at most 24.9 mW. This run
replaces ``signoff_r29`` as the record of release 1.5, whose RTL it follows by one
commit (``runs/rtl_changes.rst``, Release 1.5).

Figures
-------

==============================  ===============  ===============  ===============
figure                          ``signoff_r27``  ``signoff_r29``  ``signoff_r31``
==============================  ===============  ===============  ===============
setup, slow, func / shift (ns)  +0.893 / +1.284  +0.937 / +2.455  +0.684 / +2.473
hold, fast, func / shift (ns)   +0.043 / +0.043  +0.058 / +0.025  +0.048 / +0.048
power of the workload           23.67 mW         23.56 mW         23.50 mW
clock / sequential power        8.84 / 14.39     8.83 / 14.32     8.70 / 14.37
static drop                     0.042%           0.051%           0.045%
clock arrival, slow             1.622 ns         1.699 ns         1.896 ns
port registers' spread, worst   0.151 ns         0.119 ns         0.170 ns
flops, clock gates              8,399, 250       8,439, 254       8,443, 254
cell area                       914,042 um2      914,911 um2      915,679 um2
wire                            3.653 m          3.608 m          3.643 m
mutants, all / control          27/30, 18/20     27/30, 18/20     27/30, 18/20
coverage, lines / branches      97.8%, 90.3%     97.8%, 90.2%     97.6%, 90.2%
fill bound, setup / hold left   -0.036 / +0.019  +0.432 / +0.004  +0.080 / +0.021
RC mean, within 20%             -1.7%, 96.4%     -1.3%, 96.9%     -1.5%, 95.8%
spare groups, cells, reach      80, 748, 140.0   81, 756, 138.8   81, 760, 138.9
==============================  ===============  ===============  ===============

The worst ``func`` setup path at the slow corner runs in the complete-split matcher,
from ``token_port[3]`` to ``read_bytes[6]``, at +0.684 ns. The worst ``shift`` setup
path is ``rst_core_n``'s one-period bound into ``g_port[3]``'s periodic table, at +2.473 ns.
The worst fast hold path, the same in both modes, runs inside ``g_port[0]``'s periodic table
from ``order_bits[5]`` to ``g_bank[4].key[15]`` (+0.048 ns). Hold repair placed 338
delay cells, 277 of them on SRAM inputs.

Placement lost 0.213 ns against its margin of 0.100 ns; the other stages held (clock
tree 0.341 ns of 0.350 ns). The routed block's extracted slack before the ECO, +0.717
ns, met the global route's prediction less its margin (at least +0.444 ns), and the
ECO left it as it was.

The surviving mutants were 9 (``receiving`` of ``utmi_rx`` never reset), 19
(``both_rst_n`` stuck at 1) and 23 (``seg_count_q`` never reset) of the default draw,
and 105 (``start_q`` of ``np_buffers`` never reset) and 108 (bit 1 of ``FRAME_BITS``)
of the control draw, all of kinds that survived in earlier releases
(``runs/mutants.rst``).

Fill bound
----------

Sign-off's extractor reads 9.3% more wire capacitance with the fill grounded, and every
bound holds::

  func   slow  setup  +0.6838 - 0.6040 = +0.0798  holds
  func   fast  hold   +0.0476 - 0.0264 = +0.0212  holds
  shift  slow  setup  +2.4731 - 0.6282 = +1.8449  holds
  shift  fast  hold   +0.0476 - 0.0264 = +0.0212  holds

The largest setup loss is 0.604 ns, at ``g_port[3].u_tt_port.req_done``, against a worst slack of
+0.684 ns at another endpoint, so 0.080 ns is left.

The hand-off views read back within their tolerances (worst slacks within 1.1 ps of
sign-off's, model port slacks within 40 ps of the flat block's), and the density
configuration failed only on its rows in ``signoff/pending``.
