Layout checks on bad inputs
===========================

Each check that the layout stages added was given one bad input, from
``tests/cases``, and failed on it.

Clock cells
-----------

``make clock-check CLOCK_CHECK_DEF=tests/cases/flow/clock_drive1.def`` reads a
small DEF in which a drive-1 buffer sits on the tree, the clock gate drives seven
flops with no tree buffer, and one clock net drives nine pins. The check stopped
the tool, and make, with all three:

::

  Error: net clk_root drives 9 pins
  Error: weak_buf (sg13g2_buf_1) on clock net clk_root is no tree cell of drive 2 or more
  Error: gate gate drives 7 pins, not one tree buffer
  Error: clock_check.tcl, 5 clock cells: 6 nets, 3 tree cells, 1 gates, 17 sinks, 3 faults

On ``3_place.def`` of ``place_e6``, before any tree, it found 150 faults, and on
the final DEF of every run from ``route_r1`` on none. The same check runs at the
end of the clock-tree stage and in the final report.

Capacitance correlation
-----------------------

``tests/cases/correlation`` holds ten nets whose estimate reads 40% under the
extraction on every third net (``make_case.py`` writes them). The script exited 1:

::

  mean error of the estimate: -14.8% (limit 10%) MISSED
  nets within 20%: 60.0% (at least 95%) MISSED

Stage margins
-------------

The same folder holds stage slack files in which the routed block reads
+0.120 ns against a global-route prediction of +0.450. The script exited 1:

::

  global route predicts +0.450 ns less its margin 0.167: at least +0.283 ns; MISSED

Since the check also judges the routed block before the ECO, the folder holds a
second pair, ``before_eco_slack.txt`` (+0.120 ns) and ``eco_slack.txt`` (+0.350 ns),
in which only the figure before the ECO misses. With the margins of the time the
script exited 1:

::

  global route predicts +0.450 ns less its margin 0.167: at least +0.283 ns; before the ECO MISSED, after it met

A missing or unreadable file makes either script exit 2. The flow's own stops
(an overflow left after global route, antenna violations after repair, an ECO
that leaves a miss or a violation) were each seen on real runs, as the global
route and sign-off records tell, except the antenna stop, which no run reached.
