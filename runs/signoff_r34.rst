signoff_r34: the first record run of release 1.6's RTL
======================================================

``make signoff RECORD=1 RUN=flow_r46`` ran in a clone of commit 931eb37 from an empty
build folder, with 6 layout threads and 6 sign-off cores. Its bench is that of the
commit, without the new parts of ``errors``, ``low_speed`` and ``periodic_out``. The
sign-off command gave SIGNOFF PASS (29 passed), and every step of ``make signoff`` but
the fill bound passed::

  PASS layout (178 s)
  PASS signoff_command (2605 s)
  SIGNOFF PASS takahe_mtt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS fill_check (77 s)
  FAIL fill_bound (367 s)
  16 passed, 1 failed

The fill bound failed on hold in ``shift`` at the fast corner::

  func   slow  setup  +0.9530 - 0.7422 = +0.2108  holds
  func   fast  hold   +0.0765 - 0.0206 = +0.0559  holds
  shift  slow  setup  +1.3064 - 0.7422 = +0.5642  holds
  shift  fast  hold   +0.0161 - 0.0206 = -0.0045  FAILS

The worst ``shift`` hold path ran from ``scan_en`` to the SCE pin of
``u_hub_sideband.port_lowspeed[2]``, whose clock arrived 95 ps after that of the flop
that the input delay of ``scan_en`` is referred to. The flow repaired hold only under
the ``func`` constraints, and its ECO checked ``shift`` for setup and the limits alone,
so nothing held that path above the fill's loss. Commit b4135c8 makes the ECO time and
repair ``shift`` hold with a floor of 0.05 ns in both modes. On the same routed block it
took ``shift`` hold from +0.017 to +0.092 ns in the flow's timing with 113 hold buffers,
and func setup stayed at +0.895 ns. The layout with that ECO is ``flow_r47``.

The run's build folder was removed before its mutant and correlation figures were
copied, so only the lines above are kept. Its record was not committed.
