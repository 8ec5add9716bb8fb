handoff_r1: hand-off views of the routed block
==============================================

``make handoff -j4`` built the fourteen hand-off views of ``takahe_mtt`` from the final
DEF and GDS of layout ``flow_r13`` (rebuilt from commit 1e6a3b3), given as ``HANDOFF_RESULTS``. From an empty
``build/handoff`` it took 68 s (133 s of processor time). The views were then read
back with ``make handoff-readback`` (67 s) against a sign-off run of the same layout
with only its corners, parasitics and slack checks (``signoff run
signoff/takahe_mtt.toml -j 4 --only corners,parasitics,slack``, run ``slack_r1``,
321 s). That run gave +1.0555 ns of setup slack at the slow corner and +0.0637 ns of
hold slack at the fast corner in mode ``func``.


Views
-----

The place-and-route tool writes every view but the GDS from the final DEF, with the
scripts in ``flow/handoff/``. The timing models are written one corner a session.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - ``takahe_mtt.gds``
     - The flow's merged ``6_final.gds``, copied.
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
     - The flow's extraction at nominal RC, with its capacitance scaled by the
       technology set-up's spread (1.112 slow, 1 typical, 0.893 fast).
   * - ``takahe_mtt_func.sdc``, ``takahe_mtt_shift.sdc``
     - The constraints of each mode as the timer wrote them with all three corners
       loaded. The reason of each of the eight exceptions (seven in shift) is copied
       from the constraints above it. No procedure, variable or path remains.

The port budgets that count from the mean clock arrival name their reference register
in the SDC, ``g_port[1].u_tt_port.u_periodic.g_bank[5].key[7]$_DFF_PP0_/CLK`` for
clk_core and ``u_rx_fifo.g_word[4].word[2]$_DFF_P_/CLK`` for clk_utmi, chosen as the
registers nearest the mean at all three corners at once. In ``func`` the models carry
no arcs on ``scan_en`` and ``scan_mode``, and in ``shift`` none on ``scan_mode``,
because case analysis holds them.

The kit's fast SRAM view is at -55 C and the cells' at -40 C. In the fast models the
leakage (3.6 uW of it the SRAMs') and clk_core's minimum period and pulse width rest on
that view and are marked as estimates. No figure rests on a typical-only view, since
the kit has all three SRAM corners.


Read-back
---------

The abstract and all five models were read by the place-and-route tool, and the
models again by the timer. The block was placed at (100, 100) in a scratch floorplan
with an SRAM in its notch, and the placement check passed. With the SRAM moved inside
the L, the same check stopped with DPL-0033 (tried once, in a scratch copy of the
script).

The netlist, SPEF and SDC of ``func`` were timed flat in the timer at the slow and
fast corners. The record's tolerance is 2% of the 8.333 ns period, 0.167 ns.

::

  corner  check      read back    sign-off  difference
  slow    setup         1.0553      1.0555     -0.0002
  slow    hold          0.2383      0.2239     +0.0144
  fast    setup         3.0515      3.0525     -0.0010
  fast    hold          0.0645      0.0637     +0.0008

The 128 drivers without parasitics are the SRAMs' unused port-A outputs, which drive
no net. The flow's extractor reads 3.0% more wire capacitance than sign-off's on this
layout, and the set-up's corner scales differ from sign-off's 1.12 and 0.88. The
read-back holds each SPEF within 6% of sign-off's wire capacitance:

::

  corner     read back    sign-off  difference
  slow        523.5 pF    512.0 pF       +2.2%
  typ         470.8 pF    457.2 pF       +3.0%
  fast        420.4 pF    402.3 pF       +4.5%

Each ``func`` model was instantiated in a wrapper and timed with the mode's SDC, in
which every budget against a reference register was moved by that register's flat
arrival (late for setup, early for hold), since the model has no inner pins. Its 268
port slacks at each corner were compared with the flat ones, within the same 0.167 ns,
because the chip times the block through these arcs and is held to the record's bound
as the block is. The model cannot be exact at the ports. It lumps each port net's wire
into the pin's capacitance, so the chip's driver sees the whole net at once and the
error grows with the length of the port net. 243 of the 268 slacks at the slow corner,
and 244 at the fast corner, agree within 10 ps. The largest differences:

=======================  ======  ===========  =========  ==========  ==========
port                     check   port net     flat       model       difference
=======================  ======  ===========  =========  ==========  ==========
``hc_port_lowspeed[3]``  setup   0.308 pF     +2.5843    +2.4710     -0.1133
``hc_port_lowspeed[3]``  hold    0.308 pF     +1.0359    +1.1412     +0.1053
``hc_port_lowspeed[2]``  setup   0.202 pF     +2.9784    +2.9173     -0.0611
``utmi_rx_error``        setup   0.143 pF     +7.7141    +7.6586     -0.0555
=======================  ======  ===========  =========  ==========  ==========

(slow corner, ns). On these ports the model reads setup pessimistic and hold
optimistic by about the same amount. At the fast corner the largest difference is
0.068 ns, on the same port. The wrapper applies the block's 5% derates, as the chip
will. Without them the output slacks moved by up to 0.153 ns away from the
flat ones and the input slacks by at most 0.035 ns, about what the derate makes of the
chip's driver. The clock-to-output arcs therefore carry no derate, and the setup and
hold values already include the block's own.

The resets are not compared. Their bound is one clk_core period from the pin with
the clock latency ignored, and the model's recovery checks include the latency, so
the model reads 1.07 ns more slack at the slow corner (``rst_core_n`` +5.9435 flat,
+7.0109 model) and 0.53 ns more at the fast corner.


Bad inputs
----------

``make handoff-readback-bad`` runs the read-back on three copies of the views made by
``tests/cases/handoff/make_bad.py``, each with one view broken. Each failed as a check:

::

  spef: takahe_mtt_slow.spef with capacitance unit '*C_UNIT 0.893 PF'
    slow: 420.4 pF of wire capacitance against sign-off's 512.0 pF
    slow: ds_lowspeed[0] hold 0.9542 ns in the model, 0.7753 ns flat   (and 41 more port slacks)
  liberty: takahe_mtt_func_slow.lib with no setup arc on hc_hub_addr[0]
    slow: hc_hub_addr[0] has setup slack 3.4838 ns flat and none in the model
  lef: takahe_mtt.lef with overlap shapes over the whole box
    the overlap shapes cover 3869985 um2, not the L's 2902488 um2
    the placement check fails with the neighbour in the notch: 1 DPL-0033

The slow SPEF with the fast corner's scale moved the worst slacks by only +6 ps
(setup) and -41 ps (hold), inside their tolerance. The worst-slack comparison alone
would therefore miss a wrongly scaled corner on this block, and the capacitance and
port comparisons are the ones that catch it.


On the released layout
----------------------

The release run ``signoff_r18`` built the views again from its own layout,
``flow_r26``, and read them back against its own report (run ``handoff_r3``): 118 s
for the views and 59 s for the read-back, with no figure out of its tolerance. The
record run ``signoff_r17`` gave the same figures on the same layout.

::

  corner  check      read back    sign-off  difference
  slow    setup         1.0259      1.0274     -0.0015
  slow    hold          0.2613      0.2556     +0.0057
  fast    setup         3.1247      3.1299     -0.0052
  fast    hold          0.0880      0.0816     +0.0064

The SPEFs carry 2.0%, 2.8% and 4.3% more wire capacitance than sign-off's
extraction at the slow, typical and fast corners. The largest difference between a
model's port slack and the flat one is 43 ps (``utmi_rx_error`` setup at the slow
corner), against 113 ps on ``flow_r13``, where ``hc_port_lowspeed[3]`` ran 0.31 pF of
wire to a sideband that now stands in its region beside the pins. On ``flow_r23``
(run ``handoff_r2`` in ``signoff_r16``) the slow setup slack read back 66 ps under
sign-off's, still within the tolerance.


Not checked
-----------

- The shift SDC and models, and the typical models and SPEF, were loaded but not
  timed back. The typical SPEF is held only by its capacitance.
- The supply netlist was not read back, and the GDS was copied, not compared with the
  database.
- The abstract's antenna figures are the layout tool's and were not checked against
  the layout.
- The layout tool warns that its models leave out exceptions with ``-to``. In these
  constraints those are the crossing bounds and hold exceptions between the clocks.
  The ``func`` port comparison shows no effect of them; ``shift``, where ``scan_en``
  reaches both clocks' registers, was not compared.
