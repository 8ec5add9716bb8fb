Correlation of the estimates with the routed block
==================================================

Two targets of the specification hold the flow's estimates to the routed block.
``make rc-correlation RUN=...`` compares the global-route estimate of every net
routed longer than 100 um with the OpenRCX extraction of the routed block (mean
error within 10%, 95% of the nets within 20%), and appends a row to
``rc_correlation.csv``. A net that the global route did not know, such as an ECO
buffer's, counts as outside the band. ``make margin-check RUN=...`` records each
stage's worst setup prediction with its margin in ``stage_margins.csv``, and holds
the routed, extracted worst setup slack to the global-route prediction less its
margin. Both compare the slow corner, whose capacitance is the nominal one scaled
by 1.112, the kit's max rule set over its nominal one.

Global-route estimate
---------------------

A wire's capacitance per micron depends mostly on the wires beside it, and the
global route knows how full each cell of its grid is. The estimate therefore gives
each layer a capacitance for each band of routing usage. Usage is the share of
tracks taken by global-route wires in a cell, counted over Metal2 and Metal4 for
vertical wires and over Metal3 and Metal5 for horizontal ones, which fitted
``rc_r2`` better than a count for each layer on its own (96.9% against 96.4% of its
nets within 20%, fitted by hand). Each cell then keeps half of its own usage and
takes a quarter of that of each neighbour across the wire's direction, because the
detailed route moves wires up to a gcell aside from their guides. Metal1 carries
too little of the long nets' wire to be fitted by band, so it has one value and is
left out of the usage.

The global-route hook writes the estimate once for each layer with that layer at
unit capacitance, which gives each net's length on each layer as the estimator
counts it. ``flow/setup/usage_capacitance.py`` shares each length out over the
usage bands of the cells that the net's guides pass on that layer and prices it by
``flow/setup/rc_usage.csv``. The estimator also counts pin access that the router
does not route, so each net's lengths are first shortened in proportion by the
table's pin access (1.5 um) for each of its pins, by at most half of the net. The
estimate by the plain layer table keeps each net's resistance and the spread of its
capacitance, scaled to that total. The corners scale the result as they scale the
extraction, and the stage's timing report
(``5_1_grt_slack.txt``) reads it, as does the detailed-route hook below. The
repairs at global route still see the layer table of ``layer_rc.tcl``, as do
placement and the clock tree.

The table only holds while the detailed route keeps to the global route's layers
(next section). It is fitted to ``flow_r13`` by least squares on the relative
error of its 7,867 nets over 100 um, with this command on that run's folder::

  python3 flow/setup/make_setup.py --fit usage --fit-run flow_r13 --fit-estimates results/rc_fit \
    --fit-guides results/route.guide --fit-extraction results/6_final.spef \
    --fit-lengths results/6_final_wire_length.txt

The fit tries pin access lengths from 0 to 4 um in steps of 0.1 um and keeps the
one with the least squared error. It stops when that length is the last of the
range. The nominal capacitance in fF/um for a usage of at least the column's value:

=========  ======  ======  ======  ======  ======  ======  ======
Layer      0       0.1     0.2     0.3     0.4     0.5     0.6
=========  ======  ======  ======  ======  ======  ======  ======
Metal1     0.095   0.095   0.095   0.095   0.095   0.095   0.095
Metal2     0.089   0.111   0.121   0.133   0.144   0.156   0.177
Metal3     0.086   0.113   0.118   0.137   0.140   0.163   0.189
Metal4     0.081   0.097   0.117   0.134   0.152   0.167   0.194
Metal5     0.095   0.100   0.105   0.126   0.143   0.148   0.195
=========  ======  ======  ======  ======  ======  ======  ======

The fit used the files of ``flow_r13`` as rebuilt from commit 1e6a3b3, which gave the
same figures as the signed-off run (7,867 nets, -1.0%, 95.1% within 20% by the earlier
table). The earlier
table, without the pin access and with the usage of each cell alone, was fitted to
``rc_r4`` (7,320 nets).

Run ``rc_r4`` takes the netlist of ``flow_r8`` through the flow, reusing the
stages up to the clock tree of ``rc_r2``, which ran them from the same netlist and
settings. Run ``rc_r5``, which judged the table, takes the netlist of ``flow_r9``
and ``rc_r1`` through every stage. Both ran with 4 threads.

Detailed route on the global route's layers
-------------------------------------------

The router takes its own layers when it routes with timing, and keeps to the
guides' layers only for the nets that it routes first in an untimed route. The
hook before detailed routing (``flow/detail_route_pre.tcl``) therefore works in
three steps:

1. It times the block on the global route's estimate and sorts the nets. A net
   whose driver has less than 1.5 ns of setup slack is guarded. A net with more
   slack and at least 80 um of global-route wire is a candidate.
2. It routes the whole block with timing.
3. It takes up each candidate that has less than 80% of its timed route on its
   guides' layers, and routes these nets again untimed, after the guarded nets,
   which are named first so that the rerouted nets keep off them.

The router's own call that follows finds the block routed. The untimed route needs
options of the router's own, which ``PNR_GUIDE_LAYER_ROUTE`` of the tools' make
include gives, and the hook stops when that variable is unset. On ``rc_r5`` the
hook rerouted 4,803 of 7,361 candidates behind 5,540 guarded nets.

For the nets routed over 100 um (6,997 on ``rc_r1``, 7,004 on ``rc_r5``), measured
from the guides and the final DEF:

=======================================  ===========  ===========
Figure                                   ``rc_r1``    ``rc_r5``
=======================================  ===========  ===========
global route on Metal3, Metal5 (mm)      308, 903     308, 903
routed on Metal3, Metal5 (mm)            733, 478     481, 757
median share of the routed length on     66%          85%
the guides' layers
routed Metal5 share of the horizontal    17%          93%
wire of nets that the global route put
mostly on Metal5 (median)
=======================================  ===========  ===========

The whole block:

=============================  ============  ============
Figure                         ``rc_r1``     ``rc_r5``
=============================  ============  ============
routed wire                    3,071,734 um  3,088,915 um
vias                           352,598       385,892
router violations              0             0
detailed-route stage           1 min 43 s    1 min 10 s
final setup WNS, slow          +0.942 ns     +0.936 ns
final hold WNS, slow           +0.239 ns     +0.235 ns
final hold WNS, fast           +0.072 ns     +0.072 ns
nets within 20%                90.0%         96.1%
mean error                     -0.7%         -0.5%
=============================  ============  ============

Sign-off's slack and electrical groups passed on both layouts, run with the same
configuration (``--only slack,electrical``):

==============================  ===========  ===========
Sign-off figure                 ``rc_r1``    ``rc_r5``
==============================  ===========  ===========
setup, func, slow corner        +0.989 ns    +0.970 ns
hold, func, fast corner         +0.069 ns    +0.071 ns
setup, shift, slow corner       +1.680 ns    +1.686 ns
hold, shift, fast corner        +0.024 ns    +0.037 ns
==============================  ===========  ===========

The worst setup path of ``rc_r5`` runs from ``u_csplit_matcher.token_port[2]`` to
``read_bytes[5]``. It read +0.950 ns on ``rc_r1``, whose worst path (from
``token_port[3]`` to ``read_bytes[4]``) read +0.942 ns. The final setup slack is
therefore 6 ps under that of ``rc_r1``, and 19 ps under it in sign-off's timing.
On the one global route of ``rc_r3``, the worst setup slack of the routes below
moved by 0.2 ns with the set of rerouted nets (``rc_d12`` and ``rc_d15``), and
both differences lie well inside that spread.

Why the two routes differ
-------------------------

The global route lifts long wires to Metal5 whatever room Metal3 has. Single global
routes of the clock-tree database of ``rc_r1``, measured on the nets that ``rc_r1``
routed over 100 um:

==========================================  ======  ======  ==============
Capacity held back                          Metal3  Metal5  Metal5 gcell
                                            (mm)    (mm)    edges over
==========================================  ======  ======  ==============
as in the flow (Metal3 0.4, Metal5 0.15)    306     892     0
Metal3 0                                    312     893     0
Metal3 0, Metal5 0.5                        367     836     1
Metal3 0, Metal5 a further 0.2 over rows    338     865     4
Metal3 0, Metal5 a further 0.45 over rows   406     793     6
Metal3 0, Metal5 a further 0.7 over rows    618     574     59
as in the flow, untimed global route        453     764     0
==========================================  ======  ======  ==============

The detailed router takes Metal3 until it is about half full, whatever the global
route gave. By the horizontal demand of each gcell in the standard-cell area of
``rc_r1`` (the wire of Metal3 and Metal5 in tracks of one layer, each route by its
own demand), the share of that wire on Metal5 was:

==============  ============  ==============
Demand          Global route  Detailed route
==============  ============  ==============
under 0.2       0.59          0.11
0.2 to 0.4      0.46          0.14
0.4 to 0.6      0.45          0.23
0.6 to 0.8      0.46          0.33
0.8 to 1.0      0.47          0.41
1.0 to 1.3      0.46          0.47
1.3 and over    0.45          0.52
==============  ============  ==============

The vertical layers agree far better (Metal4 takes 26% to 59% of the vertical wire
in the detailed route, 36% to 51% in the global one). The router's choice does not
follow the layer table either. With each layer's capacitance fitted to routed
lengths, which puts Metal5 12% under Metal3 instead of 17% over it, the timed
route of ``rc_r1``'s global route still put 1,225 mm on Metal3 and 487 mm on Metal5
(``rc_d4``, against 1,230 mm and 485 mm).

Metal5 over the rows also loses tracks that the global route hardly counts. Each
of the 9,326 supply stacks from the Metal1 rails to the TopMetal1 straps has a
Metal5 patch of 2.75 by 0.62 um that joins the Via4 pad to TopVia1's wider
enclosure. With the 0.24 um spacing of wide metal, it closes the track on the rail
and the one on each side, at every strap of the rail's net (every 60 um along a
rail). On ``rc_r1`` those six of every 18 Metal5 tracks carried 6.7 to 9.9 mm of
routed wire each, against 23 to 48 mm on the other twelve. Metal3 loses only the
track on the rail. Taking the patches out of the database raised the global
route's Metal5 resources from 885,855 to 888,841, and taking out the via pads
changed nothing. This is not why the wire moves, since the router leaves Metal5
nearly empty where the global route uses little of it (3.6% of the tracks where the
global route used 10% to 20%). A further cut of a fifth of Metal5 over the rows
stopped the flow with overflow after its three rounds. A tenth (``rc_t2``)
overflowed the busiest gcells, where the router had used up to 13 of the 17 tracks,
and the rounds gave back the capacity held on Metal3 and Metal5.

Without a matching layer, the table can reach little. Fitted to ``flow_r8`` and
judged on ``rc_r1`` by hand, the usage table puts 94.1% of the nets within 20% when
it is fed each net's routed length by layer with the global route's usage, and
88.8% when the routed lengths are summed by direction instead of by layer. Each
step below was judged on a global route and one detailed route.

Tried and left out
------------------

The ``rc_d`` routes are detailed routes of a saved global route, outside the flow,
extracted and timed like the ECO stage. ``rc_d1`` repeats ``rc_r1`` and ``rc_d10``
repeats ``rc_r3`` exactly. The last column fits the usage table to the run's own
extraction and judges it on the same nets, so it only ranks these trials. Setup is
the worst slow setup slack, hold the worst fast hold slack.

======  ========  =============================================  ======  =======  ======  =====
Run     Global    Detailed route                                 Metal5  Setup    Hold    Own
        route                                                    (mm)    (ns)     (ns)    fit
======  ========  =============================================  ======  =======  ======  =====
rc_d1   rc_r1     timed, as the flow before                      485     +0.942   +0.072  90.1%
rc_d8   rc_r1     timed, each net within its guides' layers      628     +0.854   +0.064  90.6%
rc_d4   rc_r1     timed, layer table from routed lengths         487     +0.975   +0.082  90.0%
rc_d3   rc_r1     timed, long nets routed first                  370     +0.832   +0.082  89.4%
rc_d2   rc_r1     untimed, long nets routed first                684     +0.681   +0.026  97.3%
rc_d5   rc_r1     untimed long nets, then the others timed       667     +0.775   +0.058  95.4%
rc_d6   rc_r1     timed, then long nets again untimed            781     +0.834   +0.075  97.4%
rc_d7   rc_r1     as rc_d6, guarded nets named first             782     +0.966   +0.074  97.6%
rc_d10  rc_r3     as rc_d7                                       790     +0.940   +0.043  97.5%
rc_d9   rc_r3     as rc_d7, nets under 0.2 ns of hold guarded    771     +0.878   +0.086  96.6%
rc_d11  rc_r3     as rc_d9, those nets only left as routed       766     +0.919   +0.089  96.3%
rc_d12  rc_r3     as rc_d11, 2.0 ns of spare slack               746     +0.795   +0.090  95.6%
rc_d13  rc_r3     as rc_d7, port nets left as routed             788     +0.931   +0.065  97.4%
rc_d14  rc_r3     as rc_d11, under 0.1 ns of hold                786     +0.839   +0.082  97.6%
rc_d15  rc_r3     as rc_d7, only nets off their guides' layers   774     +0.991   +0.072  96.0%
                  rerouted (the flow's route now)
======  ========  =============================================  ======  =======  ======  =====

Run ``rc_t2`` took the layer ranges of ``rc_d8`` into the flow together with the
Metal5 cut of a tenth. Its route stage took 5 min 53 s, of which 4 min went on
setting the ranges, and it reached +0.864 ns of final setup slack and 90.4% with
the table of ``flow_r8``. Run ``rc_t3`` is ``rc_d7`` in the flow. Runs ``rc_r2``
(fit, netlist of ``flow_r8``) and ``rc_r3`` (judge) used it as the flow's route and
met the band with 97.4%, but ``rc_r3`` fell to +0.043 ns of fast hold, on paths
from the input ports of ``clk_utmi``. Leaving the port nets as routed
(``rc_d13``) gave +0.065 ns. Rerouting only the nets that the timed route took off
their guides' layers (``rc_d15``) kept +0.072 ns and +0.991 ns of setup, and 95.7%
with the table of ``rc_r2``. It became the flow's route, and ``rc_r4`` and
``rc_r5`` repeat the fit and the judge with it. No other setting of the 1.5 ns, the
80 um or the 80% share was tried.

The place-and-route tool's own estimator, which reads the extraction rules and the
neighbours of each global route, gave 86.7% and 86.9% within 20% on the global
routes of ``route_r2`` and ``route_r5``. It was run by hand and is not in the flow.
Run ``rc_t1`` repeated the detailed route of ``flow_r9`` untimed without naming any
net first. It moved as much wire from Metal5 to Metal3 (445 mm left on Metal5), the
layer table's band fell to 68.6%, and the final setup slack to +0.367 ns. Global
routes of the clock-tree database of a repeat of ``flow_r9`` with less capacity held
back on Metal3 and more on Metal5 raised the median share of a net's routed length
on its guides' layer from 66% to 73% at best, but overflowed 106 gcell edges and
fitted no better (82.5% against 84.3% with guide lengths).

Nets outside the band
---------------------

With ``--classes``, ``checks/rc_correlation.py`` counts the nets over 100 um by
class, with those outside the band and whether the estimate reads them high or low.
A net's layer and region are those holding most of its routed wire in the final
DEF. The regions are, in this order: over the macros, the north channel between the
two rows of the north arm, within 50 um of the notch's edges, the outer quarter of
either arm's length, and the rest. The nets of the untimed pass are found from the
guides and the hook's report of its candidates' timed lengths by the hook's own
rule, and their number must equal that of the hook's log line (``FLW-0931``). The
nets that the ECO touched are those whose extraction changed after the ECO's first
one. A missing input, or a count that disagrees, stops the script with exit 2. On a
run's build folder::

  python3 checks/rc_correlation.py --run <run> --estimate results/5_1_grt_slow.spef \
    --extraction results/6_final_slow.spef --lengths results/6_final_wire_length.txt \
    --classes --def results/6_final.def \
    --lef $PLATFORM_DIR/lef/sg13g2_tech.lef $SRAM_DIR/lef/RM_IHPSG13_2P_512x16_c2_bm_bist.lef \
    --guides results/route.guide --timed-lengths reports/5_route_timed_lengths.txt \
    --route-log logs/5_2_route.log --eco-before results/6_eco_before_slow.spef \
    --eco-record reports/6_eco.txt --net-classes classes.csv

``tests/cases/correlation`` holds a small layout for it (``make_case.py`` writes
it). With ``route_log_miscounted.txt``, whose log line claims 3 rerouted nets where
the guides and timed lengths give 2, and with a missing ECO record, the script
exited 2::

  rc_correlation: route_log_miscounted.txt: the hook rerouted 3 of 6 candidates, the guides and timed lengths give 2 of 6
  rc_correlation: missing ECO record missing.txt

The nets outside the band, high and low, by the earlier table (before) and by the
table above (after). ``flow_r13`` is the fit run of the new table and ``flow_r14``
judges it. The ECO repaired nothing on either run.

=================================  =====  =======  =======  =====  =======  =======
Class                              ``flow_r13``             ``flow_r14``
---------------------------------  -----------------------  -----------------------
\                                  Nets   Before   After    Nets   Before   After
=================================  =====  =======  =======  =====  =======  =======
all nets over 100 um               7,867  179/210  128/135  7,718  135/181  110/149
routed up to 200 um                4,406  164/86   109/79   4,240  126/92   99/98
routed over 200 um                 3,461  15/124   19/56    3,478  9/89     11/51
timed route only                   2,957  54/148   49/103   3,077  38/145   42/117
rerouted untimed                   4,910  125/62   79/32    4,641  97/36    68/32
mostly Metal2                      705    20/24    16/12    705    10/11    7/15
mostly Metal3                      2,094  36/47    21/51    2,110  32/54    24/67
mostly Metal4                      2,261  62/62    49/42    2,111  38/55    33/34
mostly Metal5                      2,804  61/77    42/30    2,786  55/61    46/33
north channel                      683    23/17    11/21    586    12/10    8/13
over the macros, notch's edge,     78     3/6      2/5      77     3/3      0/3
arm ends
rest                               7,106  153/187  115/109  7,055  120/168  102/133
clock nets                         783    11/7     10/5     772    10/3     8/7
=================================  =====  =======  =======  =====  =======  =======

Before the change, the short nets read high and the long ones low. The estimator's
length exceeded the routed one by about 2.3 um a pin and 3.5 um a net on
``flow_r13`` (least squares over its nets routed over 100 um), because it counts
pin access that the router does not route. The fit then priced every band low to
balance the many short nets, which left the long ones low. A net's neighbours in
the detailed route also come from the gcells beside its guides, which the usage of
a single gcell does not see. The regions, layers and clock nets held the misses
about in proportion to their nets.

The new estimate was judged offline before it went into the flow. Each estimate was
recomputed from a run's saved estimates by layer and its guides (``results/rc_fit``
and ``route.guide``), without routing again. Fitted to ``flow_r13`` and judged on
``flow_r14``:

==============================================  ==========  ==========
Estimate                                        Fit run     Judge run
==============================================  ==========  ==========
usage of the cell alone (the earlier method)    95.3%       95.9%
pin access only (1.5 um)                        96.1%       96.2%
a quarter of each neighbour across only         96.2%       96.4%
both (the flow's estimate now)                  96.7%       96.6%
==============================================  ==========  ==========

Left out, with the pin access: the usage averaged over 3 by 3 or 5 by 5 gcells (no
better), along the wire's direction (96.1% and 96.2%), the one-gcell pin boxes
counted as usage (95.0% and 95.4%), both directions counted together (95.2% and
95.5%) and two more bands up to 0.8 (96.7% and 96.6%). A fixed capacitance taken
off each net fitted the long nets as well, but read the nets under 20 um low by a
median of 30% to 120%, and the timing at global route reads those nets too.

The largest class left is the nets that only the timed route placed. Most of them
are candidates of the hook that the timed route kept on their guides' layers
(2,206 nets on ``flow_r13``, 110 of them outside the band), which read 4% low on
average, while the rerouted nets read -0.1%. Which candidates the hook keeps is
decided after the timed route, so the global route cannot see it. Even told that
outcome, a refit of ``flow_r13`` gained only 0.5 point on its own nets.

The new table was judged in the flow on two layouts that reuse the clock-tree
databases of ``flow_r15`` (``rc_r6``) and ``flow_r14`` (``rc_r7``), so that only
the estimate differs from those runs. Their global routes are the same as those of
the runs that they reuse. The hook reads a lower capacitance on most short nets, so
it guarded fewer nets (3,002 against 3,656, and 3,591 against 4,126) and rerouted a
few more:

=============================  ==============  ==============  ==============  ==============
Figure                         ``flow_r15``    ``rc_r6``       ``flow_r14``    ``rc_r7``
=============================  ==============  ==============  ==============  ==============
usage table fitted to          ``rc_r4``       ``flow_r13``    ``rc_r4``       ``flow_r13``
global-route setup WNS, slow   +0.823 ns       +0.743 ns       +0.735 ns       +0.743 ns
nets rerouted untimed          5,519           5,661           5,429           5,530
setup WNS before the ECO       +1.045 ns       +0.864 ns       +1.028 ns       +1.052 ns
fast hold WNS before the ECO   +0.046 ns       +0.003 ns       +0.084 ns       +0.086 ns
ECO                            nothing         hold, 1 round   nothing         nothing
final setup WNS, slow          +1.045 ns       +0.864 ns       +1.028 ns       +1.052 ns
final hold WNS, fast           +0.046 ns       +0.080 ns       +0.084 ns       +0.086 ns
nets within 20%                95.6%           96.7%           95.9%           96.8%
mean error                     -0.9%           -1.2%           -1.0%           -1.1%
=============================  ==============  ==============  ==============  ==============

On ``rc_r6`` the worst setup path runs from port 0's periodic table
(``g_bank[0].answer[0]``) to ``u_csplit_matcher.sending``, through guarded nets
that the timed route placed in both layouts. The next paths read +1.09 ns, as on
``flow_r15``. The ECO's hold repair added two buffers, whose nets have no estimate
and count outside the band. The stage-margin check met the global-route margin on
both layouts (at least +0.693 ns). The band on ``rc_r6``:

::

  nets over 100 um: 7510, compared 7508, without an estimate 2
  mean error of the estimate: -1.2% (limit 10%) met
  nets within 20%: 96.7% (at least 95%) met
  total capacitance of these nets, estimate over extraction: -2.7%

Capacitance figures
-------------------

==========  ========================  ===========  ===========  ===========  ========
Run         Estimate                  Fitted to    Mean error   Within 20%   Verdict
==========  ========================  ===========  ===========  ===========  ========
route_r1    rules, one corner         none         -10.7%       72.6%        missed
route_r2    rules, per corner         none         -1.5%        67.5%        missed
route_r3    layer table               route_r2     -6.6%        68.6%        missed
route_r4    layer table               route_r3     -1.8%        75.1%        missed
route_r5    layer table               route_r3     -1.5%        75.2%        missed
flow_r7     layer table               route_r3     -1.6%        73.4%        missed
flow_r8     layer table               route_r3     -2.9%        70.1%        missed
flow_r9     layer table               route_r3     -1.8%        73.8%        missed
flow_r8     usage table, by hand      flow_r8      -1.8%        89.0%        fit run
flow_r9     usage table, by hand      flow_r8      -0.7%        90.0%        missed
rc_r1       usage table, in the flow  flow_r8      -0.7%        90.0%        missed
flow_r12    usage table, in the flow  flow_r8      -1.9%        89.4%        missed
rc_t2       usage table, in the flow  flow_r8      -1.0%        90.4%        missed
rc_t3       usage table, in the flow  flow_r8      +8.1%        87.8%        missed
rc_r2       usage table, in the flow  flow_r8      +7.6%        88.3%        fit run
rc_r3       usage table, in the flow  rc_r2        -0.6%        97.4%        met
rc_r4       usage table, in the flow  rc_r2        -2.0%        94.9%        fit run
rc_r5       usage table, in the flow  rc_r4        -0.5%        96.1%        met
flow_r13    usage table, in the flow  rc_r4        -1.0%        95.1%        met
flow_r14    usage table, in the flow  rc_r4        -1.0%        95.9%        met
flow_r15    usage table, in the flow  rc_r4        -0.9%        95.6%        met
flow_r13    usage table, by hand      flow_r13     -0.9%        96.7%        fit run
flow_r14    usage table, by hand      flow_r13     -1.0%        96.6%        met
flow_r15    usage table, by hand      flow_r13     -1.3%        96.6%        met
rc_r6       usage table, in the flow  flow_r13     -1.2%        96.7%        met
rc_r7       usage table, in the flow  flow_r13     -1.1%        96.8%        met
==========  ========================  ===========  ===========  ===========  ========

The rows of ``route_r3``, ``route_r5``, ``flow_r7`` to ``flow_r9``, ``rc_r1``,
``flow_r12`` and the rows in the flow from ``rc_t2`` on were written by the script
into the CSV. Those of ``route_r1``, ``route_r2`` and ``route_r4`` are from its
printout, on databases that later runs replaced. The rows marked by hand apply the
table to a run's saved estimates and guides outside the flow. From ``flow_r13`` on,
the table has the pin access and the usage over the neighbours across (section
"Nets outside the band"). The runs from ``rc_t3`` on reroute long nets untimed,
which keeps them further from their neighbours, so the table of ``flow_r8`` reads
them about 8% high. ``rc_r2``, ``rc_r4`` and ``flow_r13`` are fit runs and judge
nothing. The band is met on ``rc_r5``:

::

  nets over 100 um: 7096, compared 7096, without an estimate 0
  mean error of the estimate: -0.5% (limit 10%) met
  nets within 20%: 96.1% (at least 95%) met
  total capacitance of these nets, estimate over extraction: -3.1%
  worst nets: error, estimate pF, extraction pF, routed um
   +204.6% 0.19289 0.06332    290.6 net10251
    +43.1% 0.01842 0.01288    109.3 net3532
    -38.7% 0.01523 0.02486    118.3 _16331_

The worst net is one of the crossings of the north lower SRAM row. The global route
sends it round the east end of the row, where the detailed route takes the 5 um gap
between ss1 and res1 or the 10 um margin at the west edge. The gap and the margin
are rules of the floorplan, which its check holds at 5 and 10 um, so neither was
changed.

Open items
----------

- The table of ``flow_r13`` meets the band by 1.6 to 1.8 points on two judge runs
  by hand and on the two layouts built with it, and by 1.7 points on its fit run.
  The nets that the timed route kept on their guides' layers still read 4% low.
- On ``rc_r6`` the setup slack before the ECO is 0.18 ns under that of
  ``flow_r15``, and the fast hold slack of +0.003 ns needed the ECO. On ``rc_r7``
  both are as good as on ``flow_r14`` or better. Sign-off was not run on ``rc_r6``
  or ``rc_r7``, and no other layout was built with the new table.
- The regions of ``--classes`` follow this block's outline: the notch as the box's
  north-east quarter and two macro rows in the north arm. The script stops on a
  layout without them.
- The setup slack of ``rc_r5`` is 6 ps under that of ``rc_r1`` in the flow's final
  report and 19 ps under it in sign-off's, on the same group of paths in
  ``u_csplit_matcher``. Hold is as good or better in both.
- On the netlist of ``flow_r8`` the two-pass route left less hold: +0.028 ns at the
  fast corner on ``rc_r4`` and +0.033 ns on ``rc_r2``, against +0.078 ns on
  ``flow_r8``. Both stay above the ECO's hold floor of 0.02 ns, and sign-off was not
  run on them.
- The rerouted nets add about 9% to the vias (385,892 against 352,598). Sign-off's
  routing, antenna and parasitics groups passed on ``rc_r5``. The kit's DRC deck,
  LVS and the other groups were not run on it.
- ``rc_r5`` takes the netlist of ``flow_r9``. The RTL of ``flow_r12`` has not been
  routed with this hook.
- Nets shorter than 10 um read 33% high at global route and those of 10 to 20 um
  7% high in total, against 62% and 20% by the earlier table (``flow_r14``), because
  the estimator counts far more than their routed length. Nets of 50 to 100 um now
  read 3% low. The global-route prediction of ``rc_r6`` reads +0.743 ns against
  +0.864 ns routed.
- ``make rc-fit`` fits only the layer table. The usage table is fitted by the
  command above.

Stage margins
-------------

==========  ============  ==========  =========  =============  ==============
Run         Placement     Tree        Global     Routed,        GRT less
            (0.333)       (0.250)     route      extracted      margin
                                      (0.167)
==========  ============  ==========  =========  =============  ==============
route_r3    +1.049        +1.030      +0.433     +0.792         +0.266, met
route_r5    +1.049        +1.025      +1.018     +1.023         +0.851, met
flow_r7     +0.780        +1.037      +0.895     +1.033         +0.728, met
flow_r8     +0.508        +1.060      +0.215     +0.115         +0.048, met
flow_r9     +1.044        +1.006      +1.001     +0.942         +0.834, met
rc_r1       +1.044        +1.006      +0.634     +0.942         +0.467, met
rc_r4       +0.508        +1.060      +0.288     +0.564         +0.121, met
rc_r5       +1.044        +1.006      +0.709     +0.936         +0.542, met
==========  ============  ==========  =========  =============  ==============

Figures are worst setup slack in ns over both corners, with each stage's margin
in brackets. The ``rc_r1``, ``rc_r4`` and ``rc_r5`` rows are from
``checks/margin_check.py`` on the runs' reports, without a record in
``stage_margins.csv``. On ``flow_r8`` the routed block read +0.015 ns before the
ECO, which would have missed, and the ECO's margin of 0.05 ns took it to +0.115.
That path runs from port 1's transaction state through two nets that cross res1
(943 and 858 um routed for under 300 um between their pins), which the global
route had taken shorter. Only the global-route margin is held by the
specification. The others stand as planned until more runs give them a basis.
