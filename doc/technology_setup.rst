Technology set-up
=================

The technology set-up holds what the layout of ``takahe_mtt`` takes from IHP SG13G2
beyond the open flow's own platform: the cell lists of each stage, the layer RC table,
the global-route capacitance by routing usage, and the setup margin of each stage.
``flow/setup/make_setup.py`` builds it from the installed kit and from the fits that
are committed beside it, and the next blocks on this kit start from it.

.. list-table:: Files of the set-up in flow/setup/
   :header-rows: 1
   :widths: 22 48 30

   * - file
     - contents
     - made by
   * - ``cells.mk``
     - cell lists, included by ``flow/config.mk`` and ``flow/flow.mk``
     - ``make setup``
   * - ``layer_rc.tcl``
     - resistance and capacitance of each layer and via at the slow and fast corners
       (``LAYER_PARASITICS_FILE``)
     - ``make setup``
   * - ``margins.csv``
     - setup margin of each stage (``STAGE_MARGINS``)
     - ``make setup``
   * - ``rc_fit.csv``
     - fitted capacitance of each layer, with the rules' value beside it
     - ``make rc-fit``
   * - ``rc_usage.csv``
     - capacitance of each layer by usage band, for the global-route estimate
     - ``make_setup.py --fit usage``
   * - ``usage_capacitance.py``
     - the global-route estimate by usage band, run by the global-route hook
     - written by hand

Every generated file names its generator and its sources in its first lines.


Rebuilding the set-up
---------------------

``make setup`` rebuilds ``cells.mk``, ``layer_rc.tcl`` and ``margins.csv`` from the
sources below and the committed fits. ``make setup-check`` builds the same text
without writing it, reads ``rc_usage.csv`` as the global-route hook reads it, and
exits with 1 and the names of the files that differ. A missing source, or a usage
table that the hook could not read, stops both with exit 2. Neither target runs a
fit. The fits are made on a routed run by the commands of the sections below, and
each fit also rewrites the generated files.

.. list-table:: Sources of make setup
   :header-rows: 1
   :widths: 42 58

   * - source
     - gives
   * - ``sg13g2_stdcell_slow_1p08V_125C.lib`` of the open flow's ihp-sg13g2 platform
     - every cell with its pins, functions and area, for the cell lists
   * - ``sg13g2_tech.lef`` of the same platform
     - minimum widths, directions, via resistance and the database unit
   * - ``rcx_patterns.rules`` of the same platform
     - wire resistance, and the capacitance of each layer before its fit
   * - ``ihp-sg13g2.min.magic.rules``, ``ihp-sg13g2.nom.magic.rules`` and
       ``ihp-sg13g2.max.magic.rules``, the PDK's OpenRCX rule sets
     - the spread of capacitance between the corners
   * - the locked limits of level ``takahe_mtt``
     - the ``func`` period of ``clk_core``, which turns each margin into a share
   * - ``flow/setup/rc_fit.csv``
     - the fitted layer capacitance
   * - ``runs/stage_margins.csv``
     - the setup losses from which the margins are derived

The routing pitches (0.42 um on the horizontal layers, 0.48 um on the vertical ones)
are those that ``flow/tracks.tcl`` draws, and the script holds them as a table of its
own.


Cell lists
----------

The script sorts every cell of the slow Liberty by its function. A cell with an inout
pin is a signal holder. A cell with the clock-gating attribute is a clock gate. A
latch or flop group makes a latch or a flop, and a flop with a scan enable (``SCE``)
is a scan flop. A cell with a tri-state enable (``TE_B``) is a tri-state driver, the
``sg13g2_dlygate`` cells are delay cells, and single-input cells with functions ``A``
and ``!A`` are buffers and inverters. The lists of ``cells.mk`` follow from that
sorting, so a new release of the library changes them without an edit.

.. list-table:: Cells kept out of synthesis or the layout
   :header-rows: 1
   :widths: 16 30 14 14 26

   * - kind
     - cells
     - synthesis
     - layout
     - reason
   * - signal holder
     - ``sg13g2_sighold``
     - kept out
     - kept out
     - The block has no bus that needs a holder.
   * - latches
     - ``sg13g2_dlhq_1``, ``sg13g2_dlhr_1``, ``sg13g2_dlhrq_1``, ``sg13g2_dllr_1``,
       ``sg13g2_dllrq_1``
     - kept out
     - kept out
     - Every register is an edge-triggered scan flop. The chains never cross a clock
       domain, so no lockup latch is needed.
   * - tri-state drivers
     - ``sg13g2_ebufn_2``, ``_4``, ``_8``, ``sg13g2_einvn_2``, ``_4``, ``_8``
     - kept out
     - kept out
     - Every net of the block has a single driver.
   * - delay cells
     - ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``
     - kept out
     - hold repair only
     - Setup repair and synthesis would otherwise take them as slow buffers.
   * - clock gates
     - ``sg13g2_lgcp_1``, ``sg13g2_slgcp_1``
     - kept out
     - kept out
     - No tool adds or sizes a gate. The RTL instantiates ``sg13g2_slgcp_1`` in its
       clock-gate wrapper, and those instances stay.
   * - plain flops
     - ``sg13g2_dfrbp_1``, ``_2``, ``sg13g2_dfrbpq_1``, ``_2``
     - used
     - kept out
     - The scan step replaces every one of them before the power grid is built, and
       no repair may bring one back.
   * - scan flops
     - ``sg13g2_sdfrbp_1``, ``_2``, ``sg13g2_sdfrbpq_1``, ``_2``, ``sg13g2_sdfbbp_1``
     - kept out
     - used
     - Synthesis maps every register to a plain flop, which has one replacement in
       the map, and leaves the scan inputs to the scan step.

The list of every layout stage is ``DONT_USE_CELLS``, and that of synthesis is
``SYNTH_DONT_USE_CELLS``. The hold repairs after the clock tree, at global route and
in the ECO release ``HOLD_CELLS`` for the call and set them as don't-use again after
it. Every plain flop of the library has a reset pin. ``sg13g2_sdfbbp_1``, with set and
reset, has no plain counterpart and is therefore never placed.

.. list-table:: Cells that the flow names
   :header-rows: 1
   :widths: 26 40 34

   * - variable
     - cells
     - use
   * - ``HOLD_CELLS``
     - ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``
     - hold repair
   * - ``CTS_BUF_LIST``, ``CLOCK_TREE_BUFFERS``
     - ``sg13g2_buf_2``, ``_4``, ``_8``, ``_16``
     - the tree builder's buffers, and the buffer behind each clock gate
   * - ``CLOCK_TREE_CELLS``
     - the buffers above and ``sg13g2_inv_2``, ``_4``, ``_8``, ``_16``
     - cells that the clock cell check accepts on a clock net
   * - ``CLOCK_GATE_CELL``
     - ``sg13g2_slgcp_1``
     - the only clock gate
   * - ``SCAN_FLOP_MAP``
     - pairs, in the table below
     - the scan step's replacement

The clock rules are those of the specification's Clock tree section. Tree buffers and
inverters are of drive 2 or more, and a driver has at most eight sinks (the library's
fanout limit, ``CTS_CLUSTER_SIZE``). By the estimate of that section, a drive-1 cell
with eight scan flops and about 80 um of wire would reach sign-off's clock-pin slew
limit at the typical corner. The sign-off run of ``flow_r13`` read 66.2 ps of clock-pin
slew there. ``sg13g2_slgcp_1`` is the gate because it has a test enable (``SCE``),
which opens it in shift, and ``sg13g2_lgcp_1`` has none. The gate exists only at
drive 1, so the hook before the clock tree puts one ``sg13g2_buf_4``
(``CLOCK_GATE_BUFFER``) behind each gate as the root of its subtree. The hooks after
the clock tree and after the final report stop on a clock net that breaks these rules,
and ``make clock-check`` applies them to any DEF.

.. list-table:: Scan flop map
   :header-rows: 1

   * - plain flop
     - scan flop
   * - ``sg13g2_dfrbp_1``
     - ``sg13g2_sdfrbp_1``
   * - ``sg13g2_dfrbp_2``
     - ``sg13g2_sdfrbp_2``
   * - ``sg13g2_dfrbpq_1``
     - ``sg13g2_sdfrbpq_1``
   * - ``sg13g2_dfrbpq_2``
     - ``sg13g2_sdfrbpq_2``

Each plain flop is paired with the scan flop of the same outputs, reset, set and
drive. The script stops when a plain flop has no such scan flop or more than one,
and when the library has other than one clock gate with a test enable.


Layer RC table
--------------

``layer_rc.tcl`` gives each signal layer a resistance and a capacitance per micron of
a minimum-width wire, and each via a resistance a cut. Placement, the clock tree and
the repairs at global route time the block with it, and the global-route estimate
takes each net's resistance and the spread of its capacitance from it.

Resistance is the extraction rules' figure for the layer over the substrate
(``Metal N RESOVER 0`` of ``rcx_patterns.rules``), and via resistance is that of the
technology LEF. Before a fit, capacitance is the rules' coupling and fringe for a wire
between full layers below and above (``Metal N OVER N-1 UNDER N+1``), with a neighbour
on one side at one track pitch. With half the tracks in use, a wire has one adjacent
neighbour on average. The slow corner scales the nominal capacitance by 1.112, the
mean over Metal2 to Metal5 of the kit's max rule set over its nominal one, and the
fast corner by 0.893, the same mean of the min set. The extraction of the routed
block is scaled the same way. Before routing, every wire takes the mean of Metal2 to
Metal5.

Only capacitance is fitted. The global-route hook writes the estimate once for each
layer, with that layer at unit capacitance and the others at none, so that each
net's total is its length on that layer as the estimator counts it. The fit chooses
the capacitance of each layer by least squares on the relative error against the
nominal extraction, over the nets routed longer than 100 um (at least 100 of them),
and drops any layer whose value comes out at zero or less.

.. list-table:: Layer table, nominal
   :header-rows: 1

   * - layer
     - direction
     - neighbour at
     - resistance
     - capacitance, rules
     - capacitance, fitted to ``route_r3``
   * - Metal1
     - horizontal
     - 0.26 um
     - 0.688 ohm/um
     - 0.113 fF/um
     - 0.111 fF/um
   * - Metal2
     - vertical
     - 0.28 um
     - 0.44 ohm/um
     - 0.125 fF/um
     - 0.128 fF/um
   * - Metal3
     - horizontal
     - 0.22 um
     - 0.44 ohm/um
     - 0.138 fF/um
     - 0.119 fF/um
   * - Metal4
     - vertical
     - 0.28 um
     - 0.44 ohm/um
     - 0.126 fF/um
     - 0.140 fF/um
   * - Metal5
     - horizontal
     - 0.22 um
     - 0.44 ohm/um
     - 0.134 fF/um
     - 0.139 fF/um

Via1 to Via4 have 20 ohm a cut and TopVia1 4 ohm. The committed fit was made on the
6,837 nets over 100 um of ``route_r3``, and judged on ``route_r5``, where it put 75.2%
of the nets within 20% of extraction and missed the band. That miss is why the
global-route estimate moved to the usage table below. The record of the fits and their
judges is the run record *Correlation of the estimates with the routed block*, section
*Capacitance figures*. On a new block, the table is refitted on its routed run and the
files are rebuilt by::

  make rc-fit RUN=<run>


Capacitance by routing usage
----------------------------

A wire's capacitance depends mostly on the wires beside it, and the global route
knows how full each cell of its grid is. At global route the block is therefore timed
on an estimate that prices each net's wire by layer and by the usage of the gcells
that it passes. ``rc_usage.csv`` holds the nominal capacitance of each layer for
usage bands from 0 upwards in steps of 0.1, the last from 0.6 upwards.

Usage is the share of a gcell's tracks that global-route wires take, counted over
the layers of one direction together (Metal2 and Metal4, Metal3 and Metal5). A guide
box that runs through more than one gcell along its layer's direction takes a track
in each gcell that it passes. Because the detailed route moves wires up to a gcell
aside from their guides, a gcell's usage is taken as half its own plus a quarter of
each neighbour across the wire's direction. ``usage_capacitance.py`` shares each net's
length on a layer out over the bands of the gcells that its guides pass on that
layer, and prices it by the table. Each pin first takes a fixed length off its net
(``pin_access`` in the table, 1.5 um, never more than half the net), since the
estimate counts wire into every pin that the router reaches by a via. Each net of the layer-table estimate is then scaled to that total,
and the corners scale the result as they scale the extraction. The stage's timing
report and the detailed-route hook read this estimate. The repairs at global route
run before it and see the layer table.

The fit works on the same per-layer estimates as the layer fit, with the guides of
the run. A layer that carries less than 5% of the wire of the nets over 100 um gets
one value for every band and counts toward no usage. A band with less than 1% of its
layer's wire shares the value of the band below it, and a sparse lowest band that of
the band above. The values are chosen by least squares on the relative error of the
nets routed over 100 um, for each pin access from 0 to 4 um in steps of 0.1 um, and
the fit keeps the pin access with the least error. The fit stops when fewer than 100 of those nets, or fewer
than 99% of them, have both an estimate and an extraction, and when any value comes
out at zero or less. A table is judged by ``make rc-correlation RUN=...`` on a later
run and never on its own fit run.

The table is refitted from the build folder of a routed run by::

  python3 flow/setup/make_setup.py --fit usage --fit-run <run> \
    --fit-estimates build/flow/results/rc_fit --fit-guides build/flow/results/route.guide \
    --fit-extraction build/flow/results/6_final.spef \
    --fit-lengths build/flow/results/6_final_wire_length.txt

The current table, its fit run and its judge run are given in the run record
*Correlation of the estimates with the routed block*, section *Global-route estimate*.


Detailed route on the global-route layers
-----------------------------------------

The usage table prices each net's wire on the layers that the global route chose, so
it holds only while the detailed route keeps to them. Routing with timing, the router
takes Metal3 for most of the horizontal wire that the global route gives Metal5, and
it keeps to the guides' layers only for the nets that it routes first in an untimed
route. The hook before detailed routing (``flow/detail_route_pre.tcl``) therefore
routes the block in two passes:

#. The block is timed on the global-route estimate. A net whose driver has less than
   1.5 ns of setup slack is guarded. A net with more slack and at least 80 um of
   global-route wire is a candidate. Nets without a driver in timing stay as the
   timed route leaves them.
#. The whole block is routed with timing.
#. Each candidate with less than 80% of its timed route on its guides' layers loses
   its wires, and these nets are routed again untimed. The guarded nets are named
   first and the rerouted nets after them, so that the rerouted nets keep off the
   guarded ones.

The untimed pass needs options of the router's own, which ``PNR_GUIDE_LAYER_ROUTE``
of the tools' make include gives, and the hook stops when that variable is unset. The
flow's own call of the router then finds the block routed. The rerouted nets also lie
further from their neighbours than a timed route leaves them, so a usage table fitted
on a route without this pass reads them high (about 8% on ``rc_t3``, with the table
fitted to ``flow_r8``). The trials behind the pass and its thresholds are in the run
record *Correlation of the estimates with the routed block*, sections *Detailed route
on the global route's layers* and *Tried and left out*.


Stage margins
-------------

Each stage of the flow keeps a setup margin in hand for the stages after it. The loss
of a stage on a run is its predicted worst setup slack less the worst setup slack of
the routed, extracted block before the ECO, so that a positive loss is slack that the
later stages took. For each stage, ``make_setup.py`` reads the losses of
``runs/stage_margins.csv`` on the runs of the present flow that its ``MARGIN_RUNS``
names, takes the largest, rounds it up to a step of 0.05 ns and keeps at least one
step. It writes the margin with its share of the ``clk_core`` period to
``margins.csv``, whose header names the runs. Later rows of the record are judged
against these margins and move nothing until the named runs change.

.. list-table:: Use of the stage margins
   :header-rows: 1
   :widths: 18 40 42

   * - stage
     - what it must cover
     - where the flow uses it
   * - synthesis
     - wires by fan-out only and no placement
     - its share of the period is added to the late derate of synthesis, on top of
       the constraints' own 5%
   * - placement
     - no clock tree yet, and the tree's on-chip variation and the repair buffers on
       long nets still to come
     - no repair reads it, and only ``make margin-check`` records whether the loss
       stayed within it
   * - clock tree
     - wires still estimated, detours around the macros and through the north
       channel
     - setup margin of the timing repair after the tree
   * - global route
     - estimated against extracted parasitics
     - setup margin of the timing repair at global route, and the floor of the
       ECO's setup repair

The ECO repairs setup at the slow corner up to the global-route prediction less its
margin, with 0.01 ns added for the difference between the flow's extraction and
sign-off's, and never to less than ``ECO_SETUP_MARGIN``. After the ECO the routed
slack meets that floor, or the ECO stops, so only the slack before the ECO shows
whether the margin held. ``make margin-check RUN=...`` holds the routed, extracted
worst setup slack to the global-route prediction less its margin both before and
after the ECO, and exits with 1 when either misses. It appends the run's rows to
``runs/stage_margins.csv``.

The margins in force, with the largest loss behind each, are in
``flow/setup/margins.csv``, and the losses of every run are in
``runs/stage_margins.csv``. The first runs named, ``flow_r13`` and ``flow_r14``,
were made with the earlier margins, which the record's ``margin_ns`` column gives.
The runs before the two-pass detailed route are not part of the basis. Among them,
``flow_r12`` read +0.591 ns routed before the ECO against +0.766 ns at global route
(the run record *flow_r12: the RTL after the second review, to GDS*).

The margins handed over are those of release 1.3, which releases 1.4 to 1.6 keep.
Release 1.2's margins were judged unchanged on ``flow_r32``, the first layout of
release 1.3's RTL and the first layout outside their basis (``flow_r30``, release
1.2's layout, repeats the figures of ``flow_r29``). The clock tree missed: it lost
0.326 ns against its margin of 0.150 ns. The stage after the tree predicted +1.060 ns,
on the SRAM read paths, while the routed block read +0.734 ns on the answer path from
port 2's periodic table to the complete-split matcher, a net that crosses the die and
that the tree's wire estimate reads short. The other three stages held. Every layout
judged before against the margins of its day also missed at one stage, the clock tree
on ``flow_r23`` and ``flow_r27`` and placement on ``flow_r29``.

The margins were then derived again with ``flow_r32`` added to the basis, which raised
the clock tree's margin to 0.350 ns and left the others as they were. These are the
margins handed over. They were judged on ``flow_r33`` and ``flow_r35``, the layouts of
release 1.3 built with them and both outside their basis, and every stage held: the
clock tree lost 0.182 ns and 0.196 ns against its 0.350 ns, and the other stages lost
nothing. A margin is judged again on each new layout, and a miss is recorded before
any refit.

.. list-table:: Margins handed over, and release 1.2's judged on flow_r32
   :header-rows: 1
   :widths: 22 20 26 32

   * - stage
     - margin
     - largest loss, run
     - release 1.2's margin and the loss on ``flow_r32``
   * - synthesis
     - 0.050 ns
     - -1.390 ns, ``flow_r29``
     - 0.050 ns, -1.461 ns
   * - placement
     - 0.100 ns
     - 0.063 ns, ``flow_r29``
     - 0.100 ns, -0.694 ns
   * - clock tree
     - 0.350 ns
     - 0.326 ns, ``flow_r32``
     - 0.150 ns, 0.326 ns, missed
   * - global route
     - 0.050 ns
     - -0.158 ns, ``flow_r23``
     - 0.050 ns, -0.429 ns

Releases 1.4 to 1.6 were laid out with the same margins, which were not derived
again, and none of ``flow_r37``, ``flow_r38``, ``flow_r43`` and ``flow_r47`` is in their
basis. On ``flow_r37``, the first layout of release 1.4's RTL, two stages missed:
placement lost 0.229 ns against its 0.100 ns, and the clock tree 0.400 ns against its
0.350 ns. Synthesis and global route held. On ``flow_r38``, the layout of release 1.4, every
stage held, and the clock tree lost the most, 0.233 ns before the ECO. On
``flow_r43``, the layout of release 1.5, placement missed: it lost 0.213 ns against its
0.100 ns. Placement predicted +0.930 ns, on the SRAM read paths, while the routed block
read +0.717 ns in the complete-split matcher, from ``token_port[3]`` to
``read_bytes[6]``. The clock tree lost 0.341 ns of its 0.350 ns, synthesis and global
route held, and the ECO had nothing to repair. On ``flow_r47``, the layout of release
1.6, every stage held again. Placement lost 0.051 ns of its 0.100 ns and the clock tree
0.228 ns of its 0.350 ns, and synthesis and global route held. The routed block read
+0.895 ns before the ECO and after it, since the ECO repaired only ``shift`` hold.
Taken into the basis by the rule above, the losses of ``flow_r37`` would give
placement a margin of 0.250 ns and the clock tree one of 0.400 ns, those of
``flow_r43`` would give placement 0.250 ns as well, and those of ``flow_r38`` and
``flow_r47`` would change no margin.

.. list-table:: Release 1.3's margins judged on the layouts of releases 1.4 to 1.6 (runs/stage_margins.csv)
   :header-rows: 1
   :widths: 11 8 10 10 10 12 10 10 10 9

   * - stage
     - margin
     - ``flow_r37``, predicted slack
     - ``flow_r37``, loss
     - ``flow_r38``, predicted slack
     - ``flow_r38``, loss before and after the ECO
     - ``flow_r43``, predicted slack
     - ``flow_r43``, loss
     - ``flow_r47``, predicted slack
     - ``flow_r47``, loss
   * - synthesis
     - 0.050 ns
     - -0.678 ns
     - -1.362 ns
     - -0.678 ns
     - -1.514 ns, -1.515 ns
     - -0.242 ns
     - -0.959 ns
     - -0.135 ns
     - -1.030 ns
   * - placement
     - 0.100 ns
     - +0.913 ns
     - 0.229 ns, missed
     - +0.916 ns
     - 0.080 ns, 0.079 ns
     - +0.930 ns
     - 0.213 ns, missed
     - +0.946 ns
     - 0.051 ns
   * - clock tree
     - 0.350 ns
     - +1.084 ns
     - 0.400 ns, missed
     - +1.069 ns
     - 0.233 ns, 0.232 ns
     - +1.058 ns
     - 0.341 ns
     - +1.123 ns
     - 0.228 ns
   * - global route
     - 0.050 ns
     - +0.089 ns
     - -0.595 ns
     - +0.473 ns
     - -0.363 ns, -0.364 ns
     - +0.494 ns
     - -0.223 ns
     - +0.815 ns
     - -0.080 ns
   * - routed, before and after the ECO
     -
     - +0.684 ns, +0.684 ns
     -
     - +0.836 ns, +0.837 ns
     -
     - +0.717 ns, +0.717 ns
     -
     - +0.895 ns, +0.895 ns
     -


Timing of shift in the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repairs of the flow work in mode ``func``. Sign-off also times ``shift``, in
which both clocks have a period of 40 ns, ``scan_en`` is free and both raw resets
bypass their synchronizers to reach every flop. The resets keep their bound of
8.333 ns in both modes, so in ``shift`` the whole reset tree must meet it. The
hooks after the clock tree, at global route and in the ECO therefore also time
``shift`` from the same constraints with ``TIMING_MODE=shift``, and then return to
``func`` for the rest of the stage.

.. list-table:: Reports of mode shift
   :header-rows: 1
   :widths: 36 64

   * - file
     - contents
   * - ``<stage>_shift_setup_slow.rpt``
     - the worst setup paths of ``shift`` at the slow corner
   * - ``<stage>_shift_hold_fast.rpt``
     - the worst hold paths of ``shift`` at the fast corner
   * - ``<stage>_slack.txt``
     - the lines ``shift slow setup_wns`` and ``shift fast hold_wns``, after those
       of ``func``

The stages are ``4_cts``, ``5_1_grt``, ``6_eco_before`` and, when the ECO repairs,
``6_eco_after``. ``make margin-check`` takes the stage margins from the ``func``
lines alone and prints the ``shift`` setup slack of each stage beside them.

Both modes are timed in the same scenes, and only the constraints change. Every
line of the constraints that differs between the modes names a clock or sets a
case value. The hook therefore deletes every clock, which takes the port delays,
the uncertainties and the clock exceptions with it, clears the case values of the
inputs and reads the constraints for ``shift``. The port budgets of ``shift`` count
from the mean clock arrival of the built tree, as those of sign-off do. The
``func`` constraints are written to the stage's objects folder before the change
and read back from that copy after it. A second copy is then written, and the stage
stops when the two differ. On the global-route database of ``flow_r27``, a session
that read the ``shift`` constraints alone wrote the same constraints as the hook's
change and read the same slacks. The mean arrival depends on the parasitics, so
both sessions read them first. A second mode with scenes of its own was tried on
the placed block of ``shift_r1`` and left out, because the setup repair then works
on the scenes of both modes and took ``func`` paths up to the margin of ``shift``
as well.

The floor that ``shift`` setup must keep at the slow corner is derived as the stage
margins are. On ``flow_r27`` the worst ``shift`` setup path of every stage was the
recovery check of ``rst_core_n`` into port 3's serial engine (``rx_cycle``). The
figures below were taken by the hooks' timing of ``shift`` on that run's databases
and parasitics, and the sign-off figure is that of ``signoff_r19``.

.. list-table:: Shift setup at the slow corner on flow_r27
   :header-rows: 1
   :widths: 40 30 30

   * - stage
     - slack
     - loss to sign-off
   * - clock tree
     - +1.792 ns
     - 0.837 ns
   * - global route
     - +0.931 ns
     - -0.024 ns
   * - routed, before the ECO
     - +0.882 ns
     - -0.073 ns
   * - sign-off
     - +0.955 ns
     -

Nearly all of the loss came at global route, where the repair of slew limits puts
buffers on long nets. The path had 33 buffers there against 27 after the tree, and
7.10 ns of arrival against 6.24 ns. From global route on, sign-off read a little
more slack than the flow. The floor is held from the clock tree on, so it is the
loss from the clock tree rounded up to a step of 0.05 ns, which gives 0.85 ns
(``SHIFT_SETUP_FLOOR`` in ``flow/config.mk``). At global route and after the ECO it
keeps more in hand than the losses that follow. The basis is a single layout, and
a later run with a larger loss widens the floor. Fill is left out, as it is for the
stage margins. Grounded fill costs ``flow_r47``, the layout of release 1.6, up to
0.742 ns of ``shift`` setup at one endpoint (``signoff_r35``, step ``fill_bound``),
which is less than the floor, and ``shift`` setup keeps +0.564 ns with that loss taken
off. It was 0.628 ns on ``flow_r43`` and 0.648 ns on ``flow_r27``. On ``flow_r38`` it
was 0.929 ns, more than the floor, and ``shift`` setup still kept +0.355 ns.

Where the worst ``shift`` setup slack is under the floor, the hook repairs setup
under the ``shift`` constraints with the floor as its margin, so that only the
failing paths of ``shift`` are repaired. The repair takes the router's own options
of ``PNR_FAILING_PATH_REPAIR`` in the tools' make include, which keep it to those
paths and move no cell. After the return to ``func``, the worst setup and hold
slacks of ``func`` must be no lower than before the repair, or the stage stops. A
stage whose own timing of ``shift`` is still under the floor stops with the path in
its message, after its reports are written. With ``SHIFT_SETUP_FLOOR=20`` on the
command line (``shift_stop``), every endpoint of ``shift`` was under the floor after
the tree, the repair changed nothing, and the stage stopped on the path from
``rst_core_n`` to port 3's ``rx_cycle[6]``.

.. list-table:: Where shift is repaired and timed
   :header-rows: 1
   :widths: 18 44 38

   * - stage
     - repair
     - timing for the stage's reports
   * - clock tree
     - after the repairs of ``func``, on the placement estimate
     - the same estimate, after the repair
   * - global route
     - after the repairs of ``func``, on the first routes and the layer table
     - the usage estimate of the final route
   * - ECO
     - a miss of the ECO, repaired in each round with the others
     - the extraction before and after the rounds

Hold in ``shift`` is reported after the tree and at global route, and repaired only
by the ECO. ``shift_r1`` read +0.056 ns of it routed, and ``signoff_r19`` +0.057 ns on
``flow_r27``. The ECO counts ``shift`` hold at the fast corner under
``ECO_HOLD_MARGIN`` (0.05 ns, the same floor as ``func``) as a miss and repairs it
under the ``shift`` constraints. Before that repair, ``flow_r46`` kept +0.016 ns of
``shift`` hold in sign-off (``signoff_r34``), less than the 0.021 ns that grounded
fill takes from an endpoint, so its fill bound failed. On ``flow_r47`` the ECO took
``shift`` hold from +0.017 ns to +0.092 ns with 113 hold buffers, and ``func`` setup
stayed at +0.895 ns.

Each timing of ``shift`` took 5 to 7 s on 4 threads, most of it for the mean clock
arrival, and the repair with its check 9 s. On ``shift_r1`` this added 12 s to the
clock-tree stage (47 s), 16 s to global route (64 s) and 7 s to the ECO's stage (21 s).

``shift_r1`` took the block from synthesis to the final report with the floor, and
``shift_r2`` repeated its stages from global route on with ``SHIFT_SETUP_FLOOR=0``,
under which nothing is repaired in ``shift``. Both timed as ``flow_r27`` did up to
global route. There the layer table read +0.703 ns of ``shift`` setup on the first
routes, 0.228 ns less than the usage estimate of the final route on ``shift_r2``, and
``shift_r1`` sized up nine cells on the paths of ``rst_core_n``.

.. list-table:: Slack at the slow corner (setup) and the fast corner (hold)
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - clock tree
     - global route
     - routed, before the ECO
   * - ``func`` setup, ``shift_r1``
     - +1.041 ns
     - +0.610 ns
     - +0.835 ns
   * - ``func`` setup, ``shift_r2``
     - +1.041 ns
     - +0.610 ns
     - +0.932 ns
   * - ``shift`` setup, ``shift_r1``
     - +1.792 ns
     - +1.490 ns
     - +1.532 ns
   * - ``shift`` setup, ``shift_r2``
     - +1.792 ns
     - +0.931 ns
     - +0.882 ns
   * - ``func`` hold, ``shift_r1``
     - +0.100 ns
     - +0.060 ns
     - +0.068 ns
   * - ``shift`` hold, ``shift_r1``
     - +0.040 ns
     - +0.060 ns
     - +0.056 ns

The worst ``func`` path of both routed blocks runs in the matcher, from
``token_port[1]`` to ``restart_addr[3]``, which the repair did not touch. The
0.097 ns between the two comes from the detailed route after the nine resized
cells, and both stay above the global route's prediction less its margin
(+0.560 ns). The reset recovery of ``func`` runs through the same tree and gained
with ``shift``, to +2.023 ns routed on ``shift_r1`` against +1.381 ns on
``shift_r2``.


Fill
----

The block is filled in two places. The flow's density fill draws Metal1 to Metal5
after the ECO, with the rules in ``flow/fill/metal_fill.json``, and
``flow/fill/fill_trim.tcl`` then clears the notch, a 5 um band inside the L and the
SRAMs with a 3 um keep-out, except on Metal5, which the SRAMs leave free.
``flow/fill/layout_fill.py`` draws Activ, GatPoly and TopMetal1 into the merged GDS,
with the sizes and spaces of the kit's filler rules, and the L on layer 189/0 for
the kit's density deck. The platform's own fill rules are not used, since they also
fill TopMetal1 and TopMetal2 up to the outline, and the kit's filler scripts are not
used, since they fill only inside a seal ring.

.. list-table:: Metal fill rules (flow/fill/metal_fill.json)
   :header-rows: 1

   * - layer
     - shapes, um
     - space to fill
     - space to other metal
   * - Metal1, Metal4
     - 5 x 5, 5 x 2, 5 x 1, 2 x 1
     - 0.6
     - 0.6
   * - Metal2, Metal3
     - the same
     - 0.42
     - 0.42
   * - Metal5
     - the same
     - 0.6
     - 0.42

Metal2 and Metal3 keep only the kit's minimum space, since with 0.6 um their 800 um
windows west of the notch reached only 24.7%.

The flow's extractor counts fill that is on no net, and sign-off's does not. On
``flow_r27`` the flow read 6.1% more wire capacitance with the fill in the database
and sign-off's extractor read none. The final report therefore extracts the block
without its fill for the records and the correlation below, and keeps the reading
with fill as ``6_final_filled``.

The fill's effect is bounded by ``make fill-bound``, which ties every metal fill
shape to VSS in a scratch copy of the database and extracts and times it as
sign-off does (run record ``fill_bound``). The bound is sign-off's worst slack less
the largest loss of any endpoint, and the step fails when it falls below zero.

.. list-table:: Grounded fill, sign-off's extraction
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - ``flow_r27`` (``signoff_r19``)
     - ``flow_r38`` (``signoff_r27``)
     - ``flow_r43`` (``signoff_r31``)
     - ``flow_r47`` (``signoff_r35``)
   * - wire capacitance added
     - 10.0%
     - 9.2%
     - 9.3%
     - 9.6%
   * - added by one layer grounded
     - 0.5% (Metal1) to 2.9% (Metal4, Metal5)
     - 0.5% (Metal1) to 2.7% (Metal4, Metal5)
     - 0.5% (Metal1) to 2.7% (Metal4, Metal5)
     - 0.5% (Metal1) to 2.9% (Metal5)
   * - largest loss at one endpoint, setup and hold
     - 0.65 ns, 0.02 ns
     - 0.93 ns, 0.02 ns
     - 0.63 ns, 0.03 ns
     - 0.74 ns, 0.02 ns
   * - least setup and hold left with the bound taken off
     - +0.31 ns, +0.038 ns
     - -0.036 ns, +0.019 ns
     - +0.080 ns, +0.021 ns
     - +0.211 ns, +0.064 ns

A next block on this kit should expect a loss of that order on its longest paths at
the slow corner. On ``flow_r47``, the layout of release 1.6, every bound holds. The
largest loss of ``func`` setup is 0.742 ns, at
``g_port[3].u_tt_port.u_xact.total_count[3]``, and +0.211 ns is left. On ``flow_r43``
it was 0.604 ns, at the request flag ``g_port[3].u_tt_port.req_done``, with +0.080 ns
left. On ``flow_r38`` the bound failed by 0.036 ns of ``func`` setup, through two long
nets behind small cells, and on ``flow_r46`` by 0.0045 ns of ``shift`` hold, which the
ECO now repairs (run record ``fill_bound``, section *Releases 1.4 to 1.6*). The stage
margins leave fill out and were not widened for it.


Correlation on the released layout
----------------------------------

The method and every earlier run are in the run record *Correlation of the estimates
with the routed block*, and the targets in the specification's Flow set-up section.
The figures below are those of layout ``flow_r47``, which release 1.6 was built
from, as its record run ``signoff_r35`` measured them (``runs/rc_correlation.csv``,
``runs/stage_margins.csv`` and the step ``rc_classes``). The extraction is that of the
block without its fill (Fill).

.. list-table:: Correlation of flow_r47
   :header-rows: 1
   :widths: 46 38 16

   * - figure
     - ``flow_r47``
     - verdict
   * - mean capacitance error, 7,984 of the 7,986 nets over 100 um (two have no
       estimate and count as outside the band)
     - -1.2%
     - met
   * - nets within 20% of extraction
     - 96.3%
     - met
   * - total capacitance of these nets, estimate against extraction
     - -2.8%
     - no target
   * - routed slack against the global-route prediction less its margin
     - +0.895 ns before the ECO and after it, against at least +0.765 ns
       (+0.815 ns less 0.050 ns). The ECO repaired ``shift`` hold with 113
       hold buffers and left the worst setup slack as it was.
     - met
   * - largest stage loss against its margin
     - clock tree, 0.228 ns against 0.350 ns (placement 0.051 ns against
       0.100 ns)
     - within

Of the nets over 100 um, 293 count as outside the 20% band, the two without an
estimate included, which are neither high nor low. The step ``rc_classes`` sorts
them as below. Most of them are routed 200 um or less, and most lie in the timed route
that the untimed pass left as it was. The ECO's hold buffers changed 1,361 of the nets
over 100 um, and 34 of those lie outside the band.

.. list-table:: Nets over 100 um outside the band by class, flow_r47
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - class
     - nets
     - outside
     - estimate high
     - estimate low
   * - routed up to 200 um
     - 4,109
     - 189
     - 91
     - 96
   * - routed 200 to 500 um
     - 2,667
     - 76
     - 24
     - 52
   * - routed 500 to 1,000 um
     - 866
     - 24
     - 3
     - 21
   * - routed 1,000 um and over
     - 344
     - 4
     - 1
     - 3
   * - timed route only
     - 3,216
     - 188
     - 52
     - 134
   * - rerouted untimed
     - 4,770
     - 105
     - 67
     - 38
   * - north channel
     - 668
     - 24
     - 14
     - 10
   * - ends of the arms
     - 192
     - 9
     - 5
     - 4
   * - along the notch's edges
     - 57
     - 5
     - 3
     - 2
   * - over the SRAMs
     - 14
     - 1
     - 0
     - 1
   * - elsewhere
     - 7,055
     - 254
     - 97
     - 155

The estimates are weakest on nets that cross the SRAM rows. On ``rc_r5`` the worst net
crosses the north lower row, which the global route passes round its east end while
the router takes the 5 um gap between ``ss1`` and ``res1`` or the 10 um margin at the
west edge. On ``flow_r8`` the routed block lost 0.2 ns against the global route on a
path from port 1 through two nets that cross ``res1``. The worst setup paths of
``rc_r1`` and ``rc_r5`` start in the matcher (``u_csplit_matcher``). The specification
expects the estimates to be weakest on the matcher's paths to the far results SRAMs,
which ride Metal5 over the macros and through the channel.
