signoff_r14: a fanout miss in shift
===================================

``make signoff RECORD=1`` ran in a clean clone of commit c3cf205 beside the locked
limits, with 6 layout threads and 10 sign-off cores. The layout it built had the
figures of ``flow_r19`` (+1.020 ns setup, +0.024 ns fast hold, no ECO). The sign-off
command compared the lock and passed 27 of its checks, but failed one::

  FAIL  electrical   16 of 19 items passed, 300 s
          fail fanout/shift/slow_1p08V_125C: 1 pins over; worst rebuffer2833/Y 13 (at most 8)

``rebuffer2833`` is an inverter that timing repair had put into the scan enable's
tree; it drives the ``SCE`` pins of 13 scan flops of port 3. The flow times mode
``func``, in which case analysis holds ``scan_en`` at 0, so the tree's nets are
constant and left out of the flow's electrical checks and repairs. Sign-off checks
``shift`` too, where ``scan_en`` is free. The run was stopped after the decks, since
the miss needs a new layout.

The ECO now counts the slew, capacitance and fanout limits a second time with
``scan_en`` free and ``scan_mode`` at 1, as in ``shift``, and repairs them with
``repair_design`` in that state (commit 1a239a9). Rerun on the routed database of
this layout (``flow_r20``), it reported and mended the one miss::

  [INFO FLW-0941] eco: before 1 pins over their fanout limit in shift; after nothing

=============================  ===========  ===========
figure                         flow_r19     flow_r20
=============================  ===========  ===========
setup WNS before the ECO       +1.020 ns    +1.020 ns
setup WNS after the ECO        +1.020 ns    +1.022 ns
fast hold WNS after the ECO    +0.024 ns    +0.023 ns
router violations              0            0
=============================  ===========  ===========

Neither the mutant check nor the project's own checks ran on this layout.
