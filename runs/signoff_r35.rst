signoff_r35: the record run of release 1.6
==========================================

``make signoff RECORD=1 RUN=flow_r47`` ran in a clone of commit b4135c8 from an empty
build folder, with 6 layout threads, 10 sign-off cores and 4 for the density run. The
RTL is that of 931eb37 and the bench that of the merged new parts of ``errors``,
``low_speed`` and ``periodic_out``. Every step passed::

  PASS layout (215 s)
  PASS signoff_command (1883 s)
  SIGNOFF PASS takahe_mtt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS signoff_density (1883 s)
  SIGNOFF PARTIAL takahe_mtt_density (not signed off): 2 passed; open: drc; ...
  PASS fill_check (68 s)
  PASS fill_bound (342 s)
  PASS rc_correlation (20 s)
  PASS stage_margins (19 s)
  PASS handoff_readback (72 s)
  17 passed, 0 failed

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``signoff_r31`` (release 1.5)
     - ``signoff_r35``
   * - setup, slow, ``func`` / ``shift``
     - +0.684 / +2.473 ns
     - +0.953 / +1.306 ns
   * - hold, fast, ``func`` / ``shift``
     - +0.048 / +0.048 ns
     - +0.085 / +0.085 ns
   * - workload power, typical
     - 23.50 mW
     - 23.84 mW
   * - logic cells, flops
     - 38,319, 8,443
     - 38,352, 8,459
   * - cell area
     - 915,679 um²
     - 924,709 um²
   * - wire length
     - 3.643 m
     - 3.584 m
   * - static drop
     - 0.045%
     - 0.050%
   * - port registers' clock arrival, spread
     - 170 ps
     - 110 ps
   * - fill bound, setup / hold left
     - +0.080 / +0.021 ns
     - +0.211 / +0.064 ns
   * - correlation, mean / within 20%
     - -1.5% / 95.8%
     - -1.2% / 96.3%
   * - mutants caught, default / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - coverage, lines / branches
     - 97.6% / 90.2%
     - 97.5% / 90.1%

Every stage margin held on ``flow_r47``: placement lost 0.051 ns against its 0.100 ns,
the clock tree 0.228 ns against its 0.350 ns, and the routed slack before the ECO,
+0.895 ns, stands above the global route's +0.815 ns. The ECO found ``shift`` hold at
+0.017 ns and added 113 hold buffers, most at the results SRAMs' data inputs, which
also took ``func`` hold at the fast corner from +0.083 to +0.092 ns in the flow's
timing. The cell area grew by those buffers and the 16 flops of the mend.

The survivors were 9, 19 and 23 of the default draw and 105 and 108 of the control
draw (``runs/mutants.rst``). The bench's twelve runs took 153 s. The density
configuration failed only on its rows in ``signoff/pending``.

Not checked by this run: crosstalk. The router warned on two nets of the raw reset
trees (README, Limited or open).
