flow_r27: spare cells, fill and density
=======================================

Release 1.1 adds spare groups after global placement, fills the routed block on
Activ, GatPoly and Metal1 to TopMetal1, and draws the L on layer 189/0. Layout
``flow_r27`` is the first with all three and the rows cut short of the notch. It was
built from synthesis with 6 threads in 401 s and is the layout of the record run
``signoff_r19``. The runs before it that decided something are below.

Spares
------

Run ``spares_r1`` placed and routed the spare plan on a copy of the flow beside a
baseline without spares, both from the same netlist.

========================================  ================  ================
figure                                    without spares    with spares
========================================  ================  ================
setup slow / fast (ns), flow extraction   +1.025 / +3.066   +1.015 / +3.081
hold slow / fast (ns)                     +0.262 / +0.088   +0.255 / +0.064
router DRC                                0                 0
utilization (floorplan check)             53.5%             53.9%
========================================  ================  ================

Every spare survived the repairs and the ECO at its kind. ``make spares-check-bad``
showed the endpoint and floorplan checks failing on a spare flop without its reset
tie and on a logic flop renamed with the prefix, and ``make spare-reach-bad`` the
reach check failing with every second lattice group taken out (16,471 cells beyond
150 um, the worst at 294.7 um).

Fill
----

The first filled layout (``flow_fill1``, with the platform's fill spaces on Metal2
and Metal3, and its sign-off ``signoff_fill1``) gave SIGNOFF PASS with DRC and LVS
on the filled GDS. The density rules then failed in two ways on a copy of that
layout (``density_r1``):

- Metal2 and Metal3 windows west of the notch held as little as 24.7%. The project's
  rules now keep the kit's minimum space of 0.42 um on those layers, and the windows
  reach 30.4% and more.
- The six windows that overlap the notch failed on every layer. The kit's deck
  counts a window's part outside the 189/0 boundary as empty (the rules' windows at
  (1,200, 400) to (2,000, 1,200) um and at the top and right edges). Inside the L
  those windows held 34 to 52% on Activ and Metal1 to Metal4 and 8 to 31% on Metal5,
  which was kept off the SRAMs. Metal5 is now filled over them, since the SRAMs draw
  up to Metal4 only, and the lowest of those windows reads 34.8% inside the L.

The fill check's notch rule also failed on that layout. Cells at the row ends
reached into the notch with their NWell and pSD (up to 0.24 um past their outline),
and on an older floorplan with Metal1 rails and Activ at the corner::

  FAIL notch: no shape in the notch
    14/0: 242 shapes ((1391.04,1094.18;1391.11,1096.02), ...
    31/0: 124 shapes ((1391.04,921.93;1391.28,924.35), ...

The rows now end one site short of the notch's edges, and the floorplan check fails
on a row that ends nearer (121 rows of ``flow_fill1``).

The flow's extractor counts fill on no net, and sign-off's does not (run record
``fill_bound``). With the fill in the database, the flow's final report read 0.879 ns
of setup slack against 1.015 ns without it, and the capacitance correlation fell to
91.9% within the band. The final report now extracts the block without its fill for
the records and keeps the reading with fill as ``6_final_filled``.

Figures of flow_r27
-------------------

=====================================  =======================================
figure                                 ``flow_r27``
=====================================  =======================================
spares                                 77 groups, 728 cells and 210 ties
spare reach                            88.0 um median, 139.4 um largest
fill shapes, Metal1 to Metal5          51,247, 84,979, 62,744, 58,512, 79,889
fill shapes, Activ, TopMetal1          2,188 and 11,068 (none on GatPoly)
setup, slow (without fill / with)      +0.932 / +0.888 ns
hold, fast                             +0.069 ns
floorplan check                        97 passed
fill check                             6 passed, windows 30.4% at least
=====================================  =======================================

The script found no room for GatPoly fill on this layout, which ``flow_fill1`` had
(64 shapes). GatPoly still reads 23.5% against the kit's 15% from the cells alone.
