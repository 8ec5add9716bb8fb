signoff_r24: the record run of release 1.3
==========================================

``make signoff RECORD=1 RUN=flow_r35`` ran in the working checkout on layout
``flow_r35`` (code of commit f62fef6), with 6 layout threads and 11 sign-off cores, and
wrote the main figures to ``runs/signoff.csv``. The density configuration ran beside
the sign-off command with 4 cores, and IHP's extra DRC rules ran on the same layout
with 3 cores meanwhile. Every step passed::

  PASS layout (68 s)
  PASS signoff_command (2443 s)
  SIGNOFF PASS takahe_mtt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS signoff_density (2443 s)
  SIGNOFF PARTIAL takahe_mtt_density (not signed off): 2 passed; open: drc; not run: ...
  PASS scan_shift (6 s)
  PASS four_state (3 s)
  PASS floorplan_check (5 s)
  PASS spare_reach (5 s)
  PASS gate_placement (5 s)
  PASS fill_check (159 s)
  PASS fill_bound (24 s)
  PASS rc_correlation (49 s)
  PASS rc_classes (66 s)
  PASS stage_margins (42 s)
  PASS hold_report (6 s)
  PASS power_report (7 s)
  PASS handoff (120 s)
  PASS handoff_readback (176 s)
  17 passed, 0 failed

The layout had been built before the run from the same files, so the layout step only
streamed the GDS again. The fill bound used the grounded extraction that ``make
fill-bound`` had made of the same layout before the run, and judged it against this
run's slacks. The goals passed, the workload's power at 22.99 mW against at most
24.9 mW.

The record run before it, ``signoff_r23`` on ``flow_r33``, passed the sign-off command
and failed the spare reach and the fill bound (run record *flow_r32 to flow_r35*).

Figures
-------

==============================  ===============  ===============
figure                          ``signoff_r21``  ``signoff_r24``
==============================  ===============  ===============
setup, slow, func / shift (ns)  +1.027 / +1.394  +0.848 / +2.404
hold, fast, func / shift (ns)   +0.068 / +0.068  +0.064 / +0.064
power of the workload           23.37 mW         22.99 mW
clock / sequential power        8.79 / 14.17     8.39 / 14.19
static drop                     0.043%           0.045%
clock arrival, slow             1.792 ns         1.841 ns
port registers' spread, worst   0.120 ns         0.103 ns
cell area                       906,409 um2      908,916 um2
wire                            3.568 m          3.685 m
mutants, all / control          26/30, 18/20     26/30, 18/20
coverage, lines / branches      97.7%, 90.2%     97.8%, 90.2%
fill bound, setup / hold left   +0.303 / +0.036  +0.030 / +0.037
RC mean, within 20%             -1.0%, 95.9%     -1.7%, 96.5%
==============================  ===============  ===============

The worst ``func`` setup path at the slow corner runs from a key register of port 3's
periodic table to a clock gate of the same table (``g_bank[0].key[15]`` to
``g_bank[0].u_gate``), at +0.848 ns, where release 1.2's was a read of port 1's result
SRAM. The worst ``shift`` path is still ``rst_core_n``'s one-period bound, now at
+2.404 ns into port 3's periodic table. The fill bound leaves 0.030 ns: port 3's total
count (``u_xact.total_count[1]``) loses 0.819 ns with the fill grounded, the same
endpoint that failed the bound on ``flow_r33``. The worst slack with the fill grounded
is +0.723 ns.

The hold repair placed 295 delay cells, 233 of them on SRAM inputs, and the worst
fast hold path is port 3's lane length into a buffer's length register (+0.069 ns in
the flow, +0.064 ns in sign-off). The hand-off views read back within 0.5 ps of
sign-off's worst slacks, and the models' port slacks within 20 ps of the flat ones.
The density configuration failed only on its rows in ``signoff/pending``.
