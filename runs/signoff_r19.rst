signoff_r19: the record run of release 1.1
==========================================

``make signoff RECORD=1`` ran in the working checkout on layout ``flow_r27`` (commit
50ea8f4), with 6 layout threads and
10 sign-off cores, and wrote the main figures to ``runs/signoff.csv``. The density
configuration ran beside the sign-off command with 4 cores. Every step passed::

  PASS layout (50 s)
  PASS signoff_command (2183 s)
  SIGNOFF PASS takahe_mtt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS signoff_density (2520 s)
  SIGNOFF PARTIAL takahe_mtt_density (not signed off): 2 passed; open: drc; not run: ...
  PASS scan_shift (6 s)
  PASS four_state (3 s)
  PASS floorplan_check (6 s)
  PASS spare_reach (5 s)
  PASS fill_check (196 s)
  PASS fill_bound (872 s)
  PASS rc_correlation (67 s)
  PASS rc_classes (77 s)
  PASS stage_margins (54 s)
  PASS hold_report (7 s)
  PASS handoff (182 s)
  PASS handoff_readback (205 s)
  15 passed, 0 failed

The layout step only streamed the GDS again, since the layout had been built
before the run from the same files.

Density
-------

The density configuration ran the kit's main rules, its density rules and LVS on the
filled GDS. LVS and the main rules passed, and the GDS matched the database. Only the
rows of ``signoff/pending`` failed::

  OPEN  drc          3 of 10 items passed, 2516 s
        fail rule/AFil.g2: 6 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 um2
             chip area [%]: 25.00.' at (1600.00, 800.00) in takahe_mtt, (2000.00, 800.00) ...
        fail rule/M5Fil.h: 5 of '5.18. M5Fil.h: ...' at (2000.00, 800.00) in takahe_mtt, ...
        fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ...

Every failing window overlaps the notch. The deck's own figures for them, taken
over their part inside the L, are the fill check's. The global densities over the L:

==========  =======  ==============
layer       density  kit's range
==========  =======  ==============
Activ       35.57%   35 to 55%
GatPoly     23.46%   at least 15%
Metal1      42.48%   35 to 60%
Metal2      41.88%   35 to 60%
Metal3      40.70%   35 to 60%
Metal4      43.21%   35 to 60%
Metal5      51.35%   35 to 60%
TopMetal1   43.50%   25 to 70%
TopMetal2   0.00%    25 to 70%
==========  =======  ==============

Activ is 0.57 points above its minimum. Its fill goes only where no row stands, so
a later block with fewer free areas may need Activ fill inside the rows' gaps.

Figures
-------

==============================  ===============  ===============
figure                          ``signoff_r18``  ``signoff_r19``
==============================  ===============  ===============
setup, slow, func / shift (ns)  +1.027 / +2.238  +0.977 / +0.955
hold, fast, func / shift (ns)   +0.082 / +0.049  +0.064 / +0.057
power of the workload           35.9 mW          35.8 mW
static drop                     0.066%           0.074%
cell area                       881,054 um2      891,106 um2
wire                            3.459 m          3.479 m
mutants, all / control          26/30, 17/20     26/30, 17/20
coverage, lines / branches      97.8%, 96.4%     97.8%, 96.4%
==============================  ===============  ===============

The worst ``shift`` setup path is now ``rst_core_n`` into port 3's serial engine
(``rx_cycle[6]``), bounded at one clk_core period without clock latency, with 7.08 ns
of arrival through 35 buffers. The flow times only ``func``, where that path ends at
the reset synchronizers, so neither its repair nor its ECO looks at it. The clock
tree lost 0.109 ns against its stage margin of 0.100 ns, and the routed block met
the global route's prediction less its margin (+0.932 ns against +0.560 ns).
