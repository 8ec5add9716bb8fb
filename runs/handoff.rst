handoff: hand-off views of the routed block
===========================================

``make handoff`` builds the fourteen hand-off views of ``takahe_mtt`` from the final
DEF of a layout (``HANDOFF_RESULTS``), its GDS (``HANDOFF_GDS``) and the sign-off run
of that layout (``HANDOFF_SIGNOFF``), and ``make handoff-readback`` reads them back.
The first run, ``handoff_r1``, took the DEF and GDS of layout ``flow_r13`` (rebuilt
from commit 1e6a3b3) and the sign-off run ``slack_r1`` (``signoff run
signoff/takahe_mtt.toml -j 4 --only corners,parasitics,slack``, 321 s). That run gave
+1.0555 ns of setup slack at the slow corner and +0.0637 ns of hold slack at the fast
corner in mode ``func``.

Run ``handoff_r4`` hands over sign-off's own parasitics and reads back every view. It
was made in ``build/hH``: the layout is a copy of the shared build cache's routed
layout in ``build/hH/flow``, on which sign-off gives the same slacks and wire
capacitance as ``slack_r1`` gave on ``flow_r13``. The sign-off run is
``build/hH/signoff_slack`` (``signoff run signoff/takahe_mtt.toml --only slack -j 4
-D flow=build/hH/flow``, 339 s, 39 of 39 items passed). The views are in
``build/hH/handoff``, built with ``HANDOFF_GDS`` set to ``6_final.gds`` because that
layout has no filled GDS. The views took 71 s and the read-back 179 s.


Views
-----

The place-and-route tool writes the abstract, the netlists, the constraints and the
models from the final DEF, with the scripts in ``flow/handoff/``. The timing models are
written one corner a session.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - ``takahe_mtt.gds``
     - ``HANDOFF_GDS`` (by default the filled ``6_filled.gds``), copied.
   * - ``takahe_mtt.lef``
     - Class BLOCK, 2,782.08 x 1,391.04 um, with the L as two OVERLAP rectangles. 138
       signal pins with the layout tool's antenna figures (87 on the west edge and 23 on
       the notch's west edge, on Metal3, and 28 on the south edge, on Metal2), and VDD
       and VSS as their 46 TopMetal1 straps each. Obstructions cover the L on Metal1 to
       Metal5 and TopMetal1, cut back by one track pitch around each pin. Nothing stands
       on TopMetal2 or in the notch.
   * - ``takahe_mtt_func_{slow,typ,fast}.lib``, ``takahe_mtt_shift_{slow,fast}.lib``
     - Setup and hold against the capturing clock for every clocked input, and
       clock-to-output (early and late) for every output. Minimum period, pulse width
       and clock-tree latency on both clock pins. The footprint of the L
       (2,902,488 um\ :sup:`2`) as area, and the whole block's leakage (55.1 uW slow,
       12.0 uW typical, 27.4 uW fast).
   * - ``takahe_mtt.v``, ``takahe_mtt_pg.v``
     - The final netlist without supplies or fill cells, and the same with VDD and VSS
       on every cell, fill cells included.
   * - ``takahe_mtt_{slow,typ,fast}.spef``
     - The parasitics that sign-off timed, copied from ``parasitics/`` of the sign-off
       run: one extraction with the kit's nominal rules, with its capacitance unit
       scaled to 1.12 pF (slow), 1 pF (typical) and 0.88 pF (fast).
   * - ``takahe_mtt_func.sdc``, ``takahe_mtt_shift.sdc``
     - The constraints of each mode as the timer wrote them with all three corners
       loaded. The reason of each of the eight exceptions (seven in shift) is copied
       from the constraints above it. No procedure, variable or path remains.

The port budgets that count from the mean clock arrival name their reference register
in the SDC, chosen as the register nearest the mean at all three corners at once. In
``func`` the models carry no arcs on ``scan_en`` and ``scan_mode``, and in ``shift``
none on ``scan_mode``, because case analysis holds them.

The kit's fast SRAM view is at -55 C and the cells' at -40 C. In the fast models the
leakage (3.6 uW of it the SRAMs') and clk_core's minimum period and pulse width rest on
that view and are marked as estimates. No figure rests on a typical-only view, since
the kit has all three SRAM corners.


Sign-off's parasitics
---------------------

Up to ``handoff_r3`` the SPEFs were the flow's own extraction, scaled by the technology
set-up's spread of the kit's rule sets (1.112 slow, 0.893 fast). That extractor reads
about 3% more wire capacitance than sign-off's, so the views were timed on other
parasitics than the ones that were signed off. Since ``handoff_r4`` the SPEFs are
sign-off's own files of each corner, from the run that ``HANDOFF_SIGNOFF`` names. The
sign-off command writes a typical corner too (``typ_1p20V_25C.spef``, at the nominal
scale), and times it, so all three views and all five mode and corner pairs have
sign-off figures to compare with. The flow's extraction is no longer run for the
hand-off.

Before copying, ``flow/handoff/spef.py`` checks that the run's ``report.json`` names a
DEF with the same SHA-256 as the hand-off's DEF, that each SPEF is of design
``takahe_mtt``, and that the nets it annotates are exactly the routed nets of the DEF
(46,745 of 46,873; the other 128 are the SRAMs' unused port-A outputs, which have no
wire). A missing run, a missing corner or another layout stops ``make handoff`` with
the reason.

.. list-table:: Slow and fast corners of ``func``, same layout
   :header-rows: 1

   * - figure
     - ``handoff_r1`` (flow's extraction)
     - ``handoff_r4`` (sign-off's)
   * - wire capacitance slow / typ / fast
     - 523.5 / 470.8 / 420.4 pF (+2.2 / +3.0 / +4.5%)
     - 512.0 / 457.2 / 402.3 pF, the files sign-off timed
   * - slow setup, read back against sign-off
     - -0.2 ps
     - 0.0 ps
   * - slow hold
     - +14.4 ps
     - 0.0 ps
   * - fast setup
     - -1.0 ps
     - -1.5 ps
   * - fast hold
     - +0.8 ps
     - 0.0 ps


Read-back
---------

The read-back takes the views as their readers take them and holds them against
sign-off's run and against the layout. The worst-slack and port tolerance is the
record's 2% of the 8.333 ns clk_core period, 0.167 ns, in both modes.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - read back
   * - abstract and models
     - The abstract and all five models in the place-and-route tool, the models again
       in the timer. The block placed at (100, 100) in a scratch floorplan with an SRAM
       in its notch, where the placement check must pass.
   * - antenna figures
     - Each pin's ANTENNAGATEAREA and ANTENNADIFFAREA against the gate and diffusion
       area of the cells on the port's net in the routed DEF, within
       0.0001 um\ :sup:`2`. ANTENNAMAXAREACAR, ANTENNAMAXSIDEAREACAR and ANTENNAMAXCUTCAR against
       the largest cumulative ratios of the layout tool's ``check_antennas -verbose``
       on that net, within 0.01, the report's resolution.
   * - SPEFs
     - Identical to sign-off's file of the corner, of design ``takahe_mtt``, with no
       annotated net outside the netlist.
   * - supply netlist
     - Every supply pin that the cell and SRAM LEFs give (``VDD``, ``VSS``; ``VDD!``,
       ``VDDARRAY!``, ``VSS!`` on the SRAMs) on VDD or VSS, no signal pin on either,
       the same instances and masters as the DEF's components, and the signal
       netlist's instances, masters and signal connections once the fill cells are
       set aside.
   * - SDC clocks
     - Name, period, waveform and source of each clock against the constraints as
       sign-off read them, in each mode at each corner.
   * - flat timing
     - Netlist, SPEF and plain SDC in the timer at func slow, typ and fast and shift
       slow and fast: worst setup and hold against sign-off's, and no loaded driver
       without parasitics.
   * - models
     - Each model in a wrapper, with the mode's SDC moved by the reference registers'
       flat arrivals, against the flat slack of every port.

Figures of ``handoff_r4``:

::

  antenna figures: 59 gate areas, 92 diffusion areas and 177 largest ratios compared
  parasitics:  slow 1.12 PF 512.0 pF, typ 1 PF 457.2 pF, fast 0.88 PF 402.3 pF, each identical
  supply netlist: 150325 instances (103741 fill cells) against the layout's components,
                  46584 against the signal netlist, 300658 supply pins on VDD or VSS
  clocks of the plain SDCs against 6 sets of constraints as sign-off read them

  mode   corner  check      read back    sign-off  difference
  func   slow    setup         1.0555      1.0555     -0.0000
  func   slow    hold          0.2239      0.2239     -0.0000
  func   typ     setup         2.7892      2.7881     +0.0011
  func   typ     hold          0.1248      0.1248     -0.0000
  func   fast    setup         3.0510      3.0525     -0.0015
  func   fast    hold          0.0637      0.0637     +0.0000
  shift  slow    setup         1.5335      1.5335     +0.0000
  shift  slow    hold          0.2239      0.2239     -0.0000
  shift  fast    setup         5.6120      5.6120     +0.0000
  shift  fast    hold          0.0637      0.0637     +0.0000

The checker counts each pin's own shape (0.8 um\ :sup:`2` of Metal2 or Metal3) with
the block's wire, while the abstract leaves that shape to the chip, which counts it
with its own wire. Where the pin's layer is already joined to the gate when the
ratio peaks, the checker's area and side-area ratios therefore stand above the
abstract's by the shape's area (or side area) over the gate area. The read-back allows
exactly that share, and nothing below the checker's figure. The largest such
difference is on ``hc_port_suspended[2]`` (175.70 abstract, 183.03 checker, 7.33 of
it the pin shape). The cut ratios agree within 0.005.

Each model's 268 port slacks were compared with the flat ones. The model lumps each
port net's wire into the pin's capacitance, so the chip's driver sees the whole net at
once and the difference grows with the length of the port net.

.. list-table:: Port slacks of each model against the flat block (ns)
   :header-rows: 1

   * - model
     - within 10 ps
     - largest difference
     - port
     - flat
     - model
   * - func slow
     - 243 of 268
     - -0.1147
     - ``hc_port_lowspeed[3]`` setup
     - +2.5732
     - +2.4585
   * - func typ
     - 244 of 268
     - -0.0931
     - ``hc_port_lowspeed[3]`` setup
     - +3.2497
     - +3.1566
   * - func fast
     - 244 of 268
     - -0.0669
     - ``hc_port_lowspeed[3]`` setup
     - +3.6222
     - +3.5553
   * - shift slow
     - 242 of 268
     - +0.3492
     - ``scan_en`` setup
     - +15.7658
     - +16.1150
   * - shift fast
     - 243 of 268
     - +0.0781
     - ``scan_en`` setup
     - +20.7574
     - +20.8355

The shift slow model fails the read-back on ``scan_en``: its setup slack is 0.349 ns
above the flat one, over the 0.167 ns tolerance. The flat worst path runs from
``scan_en``, with its budget against clk_utmi, to a clk_core flop, and is bound by the
crossing's ``set_max_delay -ignore_clock_latency`` of one test clock period. The layout
tool's models leave out exceptions with ``-to``, so the model times it as an ordinary
clk_utmi to clk_core path and credits the capture clock's latency. The model is
therefore optimistic on this arc by that latency (0.35 ns slow, 0.08 ns fast). That
failed ``handoff_r4``. Since a model cannot carry the bound, ``scan_en`` in ``shift``
joined the resets among the ports that the read-back prints and does not compare
(``HANDOFF_UNCOMPARED``), and the integration notes state the difference.

The resets are not compared. Their bound is one clk_core period from the pin with the
clock latency ignored, and the models' recovery checks include the latency, so the
models read 0.53 to 1.57 ns more slack (``rst_core_n`` at shift slow: +1.5335 flat,
+3.1012 model).


Bad inputs
----------

``make handoff-readback-bad`` reads back the good views first, then eight copies made
by ``tests/cases/handoff/make_bad.py``, each with one view broken. A case passes when
the read-back fails as a check (exit 1) with a difference that the good views do not
show. Every case did so, in 29 minutes with the read-back of the good views
(``build/hH/handoff``, ``bad_*``):

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - case
     - broken view
     - first differences of its own
   * - ``spef``
     - ``takahe_mtt_slow.spef`` is sign-off's fast file
     - the SPEF differs from sign-off's slow file, shift slow setup slack 1.8820 ns
       against sign-off's 1.5335 ns, and 104 port slacks of the slow models off the
       flat ones by up to 0.288 ns
   * - ``spef_layout``
     - ``takahe_mtt_slow.spef`` without the net of ``hc_hub_addr[0]``
     - one loaded driver without parasitics at func slow and shift slow, and the
       SPEF differs from sign-off's slow file
   * - ``liberty``
     - ``takahe_mtt_func_slow.lib`` without the setup arc of ``hc_hub_addr[0]``
     - ``hc_hub_addr[0]`` has setup slack 3.4834 ns flat and none in the model
   * - ``lef``
     - ``takahe_mtt.lef`` with overlap shapes over the whole box
     - an overlap shape in the notch, the placement check fails with DPL-0033
   * - ``antenna``
     - ``takahe_mtt.lef`` with twice the gate area on ``hc_hub_addr[0]``
     - ANTENNAGATEAREA 0.218400 um\ :sup:`2` in the abstract, 0.109200 in the layout
   * - ``supply``
     - ``takahe_mtt_pg.v`` with VSS of ``fanout10305`` unconnected
     - supply pin VSS of ``fanout10305`` on nothing
   * - ``supply_missing``
     - ``takahe_mtt_pg.v`` without the SRAM ``g_port[0].u_tt_port.u_res_ram.u_macro``
     - the SRAM only in the layout and in the signal netlist
   * - ``shift_sdc``
     - ``takahe_mtt_shift.sdc`` with clk_core at 8.333 ns
     - clk_core at 8.333 ns against 40 ns as sign-off read it, and shift setup
       slack -15.5516 ns (slow) against sign-off's +1.5335 ns


On the released layout
----------------------

The release run ``signoff_r18`` built the views again from its own layout,
``flow_r26``, and read them back against its own report (run ``handoff_r3``), still
with the flow's scaled extraction: 118 s for the views and 59 s for the read-back, with
no figure out of its tolerance. The worst slacks read back within 6 ps of sign-off's,
and the largest difference between a model's port slack and the flat one was 43 ps
(``utmi_data_in`` and ``utmi_rx_error`` stand beside their pins there, where
``hc_port_lowspeed[3]`` ran 0.31 pF of wire on ``flow_r13``). The read-back of
``handoff_r4`` has not been run on ``flow_r26`` or on a filled layout.


Not checked
-----------

- The GDS is copied, not compared with the database.
- The abstract's partial metal, side and cut areas (ANTENNAPARTIAL*) are not compared:
  the layout tool's report gives ratios per gate, not areas per pin.
- The clocks are the only part of the plain SDCs compared with sign-off's reading of
  the constraints. The port budgets and exceptions are held only through the worst
  slacks and the models' port slacks.
- The shift model's ``scan_en`` arc is optimistic by the capture latency, as above.
- ``handoff_r4`` ran on a layout without metal fill, with ``6_final.gds`` as the GDS,
  and against a sign-off run of the timing checks only.


Release 1.1
-----------

Run ``handoff_r5`` made and read back the views of layout ``flow_r27`` in the record
run ``signoff_r19``, from that run's own sign-off folder. Every view read back within
its tolerance::

  parasitics against sign-off's of build/signoff/takahe_mtt
  corner  sign-off file             C_UNIT    nets  without      wire  identical
  slow    slow_1p08V_125C.spef        1.12   46936      128  557.5 pF  yes
  typ     typ_1p20V_25C.spef             1   46936      128  497.7 pF  yes
  fast    fast_1p32V_m40C.spef        0.88   46936      128  438.0 pF  yes

  supply netlist: 150046 instances (102552 fill cells) against the layout's components,
  47494 against the signal netlist, 300100 supply pins on VDD or VSS

  PASS: every view read back within its tolerance

The flat worst slacks were within 1.3 ps of sign-off's in both modes at every corner,
and the models' port slacks within 44 ps of the flat ones (``utmi_data_in[0]`` hold at
the slow corner). The 59 gate areas, 84 diffusion areas and 177 largest antenna
ratios of the abstract matched the layout tool's report. Of the uncompared ports,
``scan_en`` in ``shift`` read 0.58 ns more setup slack in the slow model than flat
(14.3553 against 13.7791 ns), and ``rst_core_n`` 1.42 ns (2.3736 against 0.9548 ns).
The 938 spare instances are in both netlists, and the GDS is the filled one.

