drc_extra: IHP's extra rules on the released layout
===================================================

The whole sign-off runs leave IHP's extra DRC rules out (``[decks] extra_rules =
false``), as the sign-off command does for a release of over 10,000 cells.
``make drc-extra`` runs them on one layout with a copy of the configuration whose
only change is ``extra_rules = true``, and only the drc check::

  signoff run build/drc_extra/takahe_mtt.toml --only drc -j 3 -D flow=<layout> --out <folder>

Run ``drc_extra_r30`` took the filled GDS of ``flow_r30``, the layout of release 1.2,
which is the same as that of ``flow_r31`` (the release run ``signoff_r22``), compared
with KLayout's layout diff::

  PASS  drc          3 of 3 items passed, 4521 s
          note: black boxes, not checked inside: RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
          note: density was not checked

The filled GDS matched the database, and each deck, main and extra, ran to the end
with no marker. The run took 75 minutes, beside the record and release runs.

Release 1.1
-----------

Run ``drc_extra_r27`` took the filled GDS of ``flow_r27``, the layout of release 1.1,
which is the same as that of ``flow_r28`` (the release run ``signoff_r20``), compared
with KLayout's layout diff::

  PASS  drc          3 of 3 items passed, 5101 s
          note: black boxes, not checked inside: RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
          note: density was not checked

The filled GDS matched the database, and each deck, main and extra, ran to the end
with no marker. The run took 85 minutes, beside the record and release runs, and
``extra0`` alone took 71 of them. The density rules run in the density configuration
of ``make signoff`` (``runs/signoff_r19.rst``).

Release 1.6
-----------

Run ``drc_extra_r47`` (``make drc-extra`` at commit 859190a) took the filled GDS of
``flow_r47``, the layout of the record run ``signoff_r35``, whose DEF is the same file
as that of ``flow_r48`` (the release run ``signoff_r36``)::

  PASS  drc          3 of 3 items passed, 1821 s
          note: black boxes, not checked inside: RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
          note: density was not checked

The GDS matched the database, and the decks ran 862 rules to the end with no marker.
The run took 30 minutes on 3 cores, beside the release run.

Release 1.5
-----------

Run ``drc_extra_r43`` took the filled GDS of ``flow_r43``, the layout of the record run
``signoff_r31``, whose DEF is the same file as that of ``flow_r44`` (the release run
``signoff_r32``)::

  PASS  drc          3 of 3 items passed, 2165 s
          note: black boxes, not checked inside: RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
          note: density was not checked

The GDS matched the database, and each deck, main and extra, ran to the end with no
marker (0 items in the reports). The run took 36 minutes on 3 cores, beside the release
run and a CI run.

Release 1.4
-----------

Run ``drc_extra_r38`` took the filled GDS of ``flow_r38``, the layout of the record run
``signoff_r27``, whose DEF is the same file as that of ``flow_r39`` (the release run
``signoff_r28``)::

  PASS  drc          3 of 3 items passed, 4054 s
          note: black boxes, not checked inside: RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
          note: density was not checked

The GDS matched the database, and each deck, main and extra, ran to the end with no
marker (0 violations in the report). The run took 68 minutes on 3 cores, after the
release run.

Release 1.3
-----------

Run ``drc_extra_r35`` took the filled GDS of ``flow_r35``, the layout of the record run
``signoff_r24``, whose DEF is the same file as that of ``flow_r36`` (the release run
``signoff_r25``)::

  PASS  drc          3 of 3 items passed, 4492 s
          note: black boxes, not checked inside: RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
          note: density was not checked

The GDS matched the database, and each of the 862 rules of the decks ``front``,
``back``, ``wells`` and ``extra0`` to ``extra5`` ran to the end with no marker. The run
took 75 minutes on 3 cores, beside the record run.

Release 1.0
-----------

Run ``drc_extra_r24`` took the layout of ``flow_r24``, built with the flow of commit a0c6ad4,
which has the same DEF as ``flow_r25`` (the record run ``signoff_r17``) and
``flow_r26`` (the release run ``signoff_r18``), and the same GDS but for the dates in
its headers (compared record by record with those left out)::

  PASS  drc          3 of 3 items passed, 4178 s
          note: black boxes, not checked inside: RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
          note: density was not checked

The GDS matched the database, and each deck, main and extra (``front``, ``back``,
``wells`` and ``extra0`` to ``extra5``), ran to the end with no marker. The run took
70 minutes. Density rules were not run then.

Earlier runs:

- ``flow_r9`` (RTL of commit 9f32fdb): clean, 65 minutes.
- ``flow_r13``: stopped by the end of a session before it finished.
- ``flow_r15``, ``flow_r20`` and ``flow_r22``: stopped once their layouts were
  superseded; on ``flow_r22`` the decks ``extra1``, ``extra2`` and ``extra4`` had
  finished with no marker.

A later layout needs the run again before its extra rules can be called clean.
