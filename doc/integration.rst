Integration
===========

Takahe-MTT sits between the high-speed PHY, the hub controller and the four
downstream full- and low-speed transceivers. It shares the PHY's UTMI+ receive
stream with the hub controller and transmits through a multiplexer that the chip
provides. The hub controller, the hub state machine, the repeater and the port
routing logic stay outside the block, as in the hub architecture of the reference
presentation "USB 2.0 Hub Additions" (slides 7 and 8). The hub controller runs on
``clk_core``.

The block is one flat hard block in the shape of an L. The PHY and its PLL stand in
the notch of the L, next to the block's UTMI+ and clock pins. The chip routes over
the block only on TopMetal2, which also carries the supply to the block's TopMetal1
straps. The block carries its own fill, and the chip draws no fill inside the L.


Hand-off views
--------------

``make handoff`` writes the views of the signed-off layout into ``build/handoff/``,
and ``make handoff-readback`` reads them back. What the read-back found is in the
run record ``handoff``.

.. list-table:: Views in build/handoff/
   :header-rows: 1
   :widths: 38 62

   * - file
     - contents
   * - ``takahe_mtt.gds``
     - the merged and filled layout, cells and SRAMs included, with the L on layer
       189/0, as signed off
   * - ``takahe_mtt.lef``
     - the abstract of the L, class BLOCK, with the notch outside the block. The
       signal pins stand on their layers and the VDD and VSS straps on TopMetal1 are
       the supply pins. Metal1 to Metal5 and TopMetal1 are obstructed apart from the
       pins. Nothing is drawn on TopMetal2 or in the notch.
   * - ``takahe_mtt_func_slow.lib``, ``takahe_mtt_func_typ.lib``,
       ``takahe_mtt_func_fast.lib``
     - timing models of mode ``func`` at the three corners
   * - ``takahe_mtt_shift_slow.lib``, ``takahe_mtt_shift_fast.lib``
     - timing models of mode ``shift`` at the slow and fast corners
   * - ``takahe_mtt.v``
     - the netlist without supplies
   * - ``takahe_mtt_pg.v``
     - the netlist with VDD and VSS
   * - ``takahe_mtt_slow.spef``, ``takahe_mtt_typ.spef``, ``takahe_mtt_fast.spef``
     - the parasitics that sign-off timed, from the same run, at maximum, typical
       and minimum RC
   * - ``takahe_mtt_func.sdc``, ``takahe_mtt_shift.sdc``
     - the block's constraints in each mode, with the budgets of the pin table

.. list-table:: Corners
   :header-rows: 1

   * - corner
     - supply
     - cells
     - SRAMs
     - extraction
   * - slow
     - 1.08 V
     - 125 C
     - 125 C
     - maximum RC
   * - typ
     - 1.20 V
     - 25 C
     - 25 C
     - typical RC
   * - fast
     - 1.32 V
     - -40 C
     - -55 C
     - minimum RC


What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- The timing models are extracted from the routed block at the fixed corners above,
  one corner a session.
  They carry no on-chip variation beyond the block's own constraints, which derate
  early paths by 0.95 and late paths by 1.05 and add the clock uncertainties given
  under Clocks and resets.
- The kit has the SRAM's fast view at -55 C only, so at the fast corner the SRAMs
  are timed at -55 C and the cells at -40 C.
- The parasitics are sign-off's extraction with the kit's nominal rules, its
  capacitance scaled by 1.12 at the slow corner and 0.88 at the fast corner and its
  resistance kept. The extraction leaves out the metal fill, which is on no net
  (Fill and density).
- Mode ``shift`` has no model at the typical corner.
- The arcs start at the pins, without the chip's drivers, which see each pin's
  capacitance. Setup and hold include the block's own derates, and the
  clock-to-output arcs carry none, so the chip applies its own.
- Each port net's wire is lumped into its pin, so a model's port slack can differ
  from the flat timing by a few tens of picoseconds on a long port net (run record
  ``handoff``).
- ``scan_en`` and ``scan_mode`` have no arcs in ``func``, and ``scan_mode`` none in
  ``shift``, since case analysis holds them. The resets carry recovery checks
  against both clocks, but not the block's own one-period bound on them. In
  ``shift``, ``scan_en`` is bounded into the ``clk_core`` flops in the same way, and
  the slow model gives it 0.48 ns more setup slack than the flat block on ``flow_r47``
  (``signoff_r35``), because it credits the capture clock's latency (run record
  ``handoff``).
- No internal path of the block is in the models.
- Power comes from one workload, the bench run ``workload`` with all four classic
  buses busy, on the final netlist at the typical corner and without glitches
  (23.8 mW in run ``signoff_r35``). The eight SRAMs drew 0.0045 mW together in that
  run, while one write on every clk_core cycle would cost each of them 2.8 mW
  (23.5 pJ a write in the typical Liberty).


Outline
-------

The block's box is 2,782.08 x 1,391.04 um (W = 2H), and its origin is the box's
south-west corner. The notch, the box's north-east quarter from (1,391.04, 695.52)
to (2,782.08, 1,391.04), lies outside the block, which is the L of the other three
quarters with an area of 1.5 H\ :sup:`2` = 2,902,488 um\ :sup:`2`. The rows of the
core keep one row (3.78 um) from the north and south edges and 3.84 um from the
west and east edges, and run up to the notch's west edge. The floorplan script cuts
the rows of the north arm at the notch, and also the top row of the south half,
whose upper rail would lie on the notch's south edge, where the grid does not reach.
The rows of the east arm therefore end at y = 691.74 um, one row below the notch.
The corners come from the die and core areas of the flow's settings and from the
floorplan script.

.. list-table:: Corners of the L (um)
   :header-rows: 1

   * - corner
     - outline
     - core rows
   * - south-west
     - (0, 0)
     - (3.84, 3.78)
   * - south-east
     - (2,782.08, 0)
     - (2,778.24, 3.78)
   * - east arm, north-east
     - (2,782.08, 695.52)
     - (2,778.24, 691.74)
   * - notch corner
     - (1,391.04, 695.52)
     - (1,391.04, 691.74)
   * - north arm, north-east
     - (1,391.04, 1,391.04)
     - (1,391.04, 1,387.26)
   * - north-west
     - (0, 1,391.04)
     - (3.84, 1,387.26)


Pins
----

Every signal pin is a 2 x 0.4 um rectangle that ends on the outline.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 26 18 56

   * - edge (in the pin table)
     - layer, pitch
     - pins
   * - notch's west edge, from 10.08 um above the corner (notch west)
     - Metal3, 4.2 um
     - ``clk_core``, ``clk_utmi``, every ``utmi_`` pin
   * - south edge (south)
     - Metal2, 4.8 um
     - every ``ds_`` pin, port p's seven pins centred at (2p+1)W/8
   * - west edge, centred at H/4 (west)
     - Metal3, 4.2 um
     - every ``hc_`` pin, every ``scan_`` pin, ``rst_core_n``, ``rst_utmi_n``

No pins stand on the north edge, the notch's south edge or the east edge.

The pin table gives each pin's centre and the budget that the chip must meet in each
mode, as maximum and minimum delay in ns against a clock. For an input, the maximum
is the latest time after the clock edge at which the signal may settle at the pin,
and the minimum is the earliest time at which it may start to change. For an
output, the maximum is the time that the chip's path takes from the pin to its
capturing register, that register's setup included, and the minimum is the least
time that this path may take, less the register's hold. A budget marked pin counts
from the clock edge at the block's clock pin. A budget marked mean counts from the
edge as it reaches the block's registers on average, after the block's own clock
insertion delay, which the timing models carry.

Every input is assumed driven by ``sg13g2_buf_2`` and every output loaded with at
most 20 fF, as the last column gives. ``scan_en`` and ``scan_mode`` are held by case
analysis where the table gives a level. The resets are asynchronous and carry no
budget for the chip. The block bounds its own path from each reset pin to every flop
at 8.333 ns and checks no hold on it.

The pin table and the chain table under Scan are generated from a routed layout and
the constraints by ``make pin-table``. The pins stand in the same place in every
layout.

.. include:: pin_table.inc


Keep-outs
---------

The notch belongs to the chip. The block has no cell or wire there, and its
abstract leaves the notch outside the block. Over the L the block routes its signals
on Metal1 to Metal5 and its supply straps on TopMetal1, and leaves TopMetal2 to the
chip. The chip joins each signal pin at the outline, on the pin's layer.

.. list-table:: Layers over the block
   :header-rows: 1
   :widths: 30 35 35

   * - area
     - the chip may
     - the chip may not
   * - the notch
     - place the PHY and its PLL and route on every layer
     -
   * - the L
     - route on TopMetal2 and lay its supply straps there, as in Supply
     - route or place anything on Metal1 to Metal5 or TopMetal1

The halos and placement blockages around the SRAMs lie inside the block and do not
concern the chip. Every SRAM keeps at least 10 um to the L's outline, the notch's
edges included, and the floorplan script stops, and the floorplan check fails, when
one keeps less. The SRAMs nearest the PHY are the east row, whose top edges stand
10.8 um below the notch's south edge, and res0, which ends 10.2 um west of the
notch's west edge.

.. list-table:: SRAM edges nearest the notch (floorplan script)
   :header-rows: 1

   * - macro
     - edge
     - derivation
     - clearance
   * - res2, res3, ss3 (east row)
     - top, y = 684.71 um
     - 695.52 - 10 - 219.77 = 465.75 um, snapped down to the 3.78 um rows, 464.94 um
     - 10.81 um to the notch's south edge
   * - res0 (north top row)
     - east, x = 1,380.85 um
     - 1,391.04 - 10 - 402.61 = 978.43 um, snapped down to the 0.48 um sites,
       978.24 um
     - 10.19 um to the notch's west edge

The rows end one site (0.48 um) short of the notch's edges, so that no cell's well
or implant reaches into the notch, and signal wires stand up to the edges.


Fill and density
----------------

The block is filled and held to the kit's density rules over the L, so the chip
draws no fill inside the L on any layer but TopMetal2. Metal1 to Metal5 are filled by
the flow's density fill with the project's own rules after the last routing change,
and Activ, GatPoly and TopMetal1 by the project's own script in the GDS, with the
sizes and spaces of the kit's fill rules. The fill shapes are on datatype 22 and on
no net. No fill stands in the notch or within 5 um of the L's outline, notch edges
included, and only Metal5 fill covers the SRAMs. The GDS also carries the L as one
polygon on layer 189/0, over which the kit's density deck measures.

.. list-table:: Fill of layout ``flow_r47`` (fill check, and the density run of ``signoff_r35``)
   :header-rows: 1

   * - layer
     - fill shapes
     - fill, % of the L
     - density over the L
     - lowest window inside the L
   * - Activ
     - 2,188
     - 1.40
     - 35.75%
     - 32.56%
   * - GatPoly
     - none
     - 0
     - 23.22%
     - no windowed rule
   * - Metal1
     - 49,522
     - 14.68
     - 42.20%
     - 31.94%
   * - Metal2
     - 83,208
     - 26.08
     - 40.94%
     - 34.13%
   * - Metal3
     - 61,750
     - 20.89
     - 40.17%
     - 31.67%
   * - Metal4
     - 57,511
     - 25.92
     - 42.50%
     - 33.39%
   * - Metal5
     - 78,613
     - 40.70
     - 50.58%
     - 37.02%
   * - TopMetal1
     - 11,068
     - 33.64
     - 43.50%
     - no windowed rule
   * - TopMetal2
     - none
     - 0
     - 0%
     - no windowed rule

The kit's global ranges over the L are 35 to 55% for Activ, at least 15% for
GatPoly, 35 to 60% for Metal1 to Metal5 and 25 to 70% for TopMetal1 and TopMetal2.
Activ stands 0.75 points above its minimum, since its fill goes only where no row
stands. A window is one of the kit's 800 um windows at a 400 um step, taken over its part
inside the L. Every window meets the kit's range there, at least 25% and at most
65% of Activ and 75% of each metal. The kit's deck counts a window's part outside
the 189/0 boundary as empty, so it fails the windows that overlap the notch (six on
Activ and on Metal1 to Metal4, and five on Metal5, in the density run of
``signoff_r35``), although their parts inside the L meet the range. The chip judges
those windows with the PHY in the notch.

At the seam the chip must keep the following:

- Fill of the chip may come up to the outline at the kit's own fill spaces. The
  block's fill stays 5 um inside it, more than the kit's largest filler space
  (4.9 um, TopMetal1 filler to TRANS).
- In every 800 um window that crosses the outline, the notch included, the chip's
  part must hold at least 25% of Activ and of each of Metal1 to Metal5, and at most
  65% and 75%, since the block's part already meets these figures.
- TopMetal2 is the chip's, and the block draws none. The chip must reach the kit's
  global TopMetal2 density of at least 25% (rule TM2.c) with its feed straps and
  its own TopMetal2 fill over the L, which it draws there as anywhere else.

Sign-off's extraction does not see fill that is on no net. The fill's effect on
timing is bounded in the run record ``fill_bound`` by tying all of it to VSS and
taking the largest loss of any endpoint off sign-off's worst slack. On ``flow_r47``
(``signoff_r35``) every bound holds, with +0.211 ns of setup left at the slow corner
and +0.064 ns of hold at the fast corner. Timed as a whole with its fill grounded,
the same layout keeps +0.825 ns of setup and +0.103 ns of hold.


Supply
------

The block's supply pins are its VDD and VSS straps on TopMetal1. They are 3 um wide
and run north to south, each net at a pitch of 60 um, with every VSS strap 30 um east
of a VDD strap. West of the notch (x below 1391 um) the straps run from the south
edge to y = 1387.5 um, and below the notch to y = 693.9 um, so the straps of the
east arm are 690 um long. The SRAMs' VDDARRAY is joined to VDD inside the block, and
the block uses no TopMetal2.

.. list-table:: Supply straps on TopMetal1
   :header-rows: 1

   * - net
     - strap centres
     - straps
   * - VDD
     - x = 18.84 + 60k um, k = 0 to 45
     - 23 west of the notch, 23 below it
   * - VSS
     - x = 48.84 + 60k um, k = 0 to 45
     - 23 west of the notch, 23 below it

The chip feeds these straps from TopMetal2 straps that run east to west across the
block:

- The VDD and VSS straps alternate, and the straps of each net are at most 300 um
  apart. Their offset from the block is free.
- Each TopMetal2 strap is at least 4 um wide.
- TopVia2 fills every crossing of a TopMetal2 strap with a TopMetal1 strap of the
  same net, with at least two cuts.

The block's limit of 3% static drop on each rail (36 mV) is taken at the TopMetal1
side of these crossings. The TopVia2 cuts and the chip's grid down to them are a
separate share of the chip's budget, since the two add.


Feed pitch
~~~~~~~~~~

At the workload's power of 35.8 mW (sign-off run ``signoff_full2``) each rail
carries 29.8 mA. Over any 100 um of its length, the busiest strap of that run draws
at most i = 2.42 uA per um through its vias, and a 3 um TopMetal1 strap has
r = 0.021 / 3 = 7 mohm/um. Between two feeds P apart a strap adds at most
i r P\ :sup:`2` / 8 to the drop of the via stacks and rails below it. Because the
offset is free, a strap can also end up to P beyond its last feed, which adds up to
i r P\ :sup:`2` / 2.

The pitch is set by the number of feeds rather than by the drop. The straps of the
east arm are 690 um long, so at any offset a pitch of 300 um crosses each of them at
least twice, and a strap that loses one crossing is still fed. At P = 300 um the end
term is 0.76 mV, and with the 0.45 mV of the stacks and rails (``signoff_full2``,
fed over every strap) the bound is 1.2 mV.

The sign-off configuration feeds each net at the worst offset of this rule, which
``flow/feed_points.py offset`` finds from the via currents of a run: 4 um straps
whose first crossing just misses the south ends of the straps, so that those ends
lie 300 um from their first feed. ``flow/feed_points.py write`` turns the rule into
the sources of ``signoff/takahe_mtt.power.toml``, one at the centre of each
crossing.

.. list-table:: Static drop at the rule's worst offset, run ``ir_feed_p300w``
   :header-rows: 1

   * - rail
     - drop
     - worst place
   * - VDD
     - 1.03 mV (0.086%)
     - south edge at x = 1108 um, about 300 um below the first crossing
   * - VSS
     - 0.85 mV (0.070%)
     - south edge at x = 694 um, about 300 um below the first crossing

Because the static drop grows in proportion to the current, the block meets its limit
at this feed up to about 35 times the workload's current. The busiest crossing of run
``ir_feed_p300w`` carries 1.07 mA, against 10 mA for each of its two TopVia2 cuts.


Share of the drop
~~~~~~~~~~~~~~~~~

The sign-off configuration feeds the block at the rule's worst offset, so the whole
sign-off run measures the block's share of the static drop. The chip adds its own
drop down to the feed points, the TopVia2 cuts included.

.. list-table:: The block's share of the static drop
   :header-rows: 1

   * - run
     - layout
     - drop at the feed points
     - limit
   * - ``signoff_r18``, release 1.0
     - ``flow_r26``
     - 0.066% (0.79 mV)
     - 3% (36 mV) on each rail
   * - ``signoff_r20``, release 1.1
     - ``flow_r28``
     - 0.074% (0.88 mV)
     - 3% (36 mV) on each rail
   * - ``signoff_r21``, release 1.2
     - ``flow_r30``
     - 0.043% (0.52 mV)
     - 3% (36 mV) on each rail
   * - ``signoff_r24``, release 1.3
     - ``flow_r35``
     - 0.045% (0.55 mV)
     - 3% (36 mV) on each rail
   * - ``signoff_r27``, release 1.4
     - ``flow_r38``
     - 0.042% (0.505 mV)
     - 3% (36 mV) on each rail
   * - ``signoff_r31``, release 1.5
     - ``flow_r43``
     - 0.045% (0.539 mV)
     - 3% (36 mV) on each rail
   * - ``signoff_r35``, release 1.6
     - ``flow_r47``
     - 0.050% (0.601 mV)
     - 3% (36 mV) on each rail


Clocks and resets
-----------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - source
     - ``func``
     - ``shift``
     - uncertainty, setup and hold
   * - ``clk_core``
     - the PLL in the notch
     - 120 MHz (8.333 ns)
     - 25 MHz (40 ns)
     - 0.25 ns and 0.05 ns
   * - ``clk_utmi``
     - the PHY
     - 60 MHz (16.667 ns)
     - 25 MHz (40 ns)
     - 0.5 ns and 0.05 ns

The two clocks are asynchronous, and both enter on the notch's west edge next to
the corner. The block is timed with the uncertainties of the table, so a clock whose
jitter exceeds them needs the block timed again with the larger figure.

.. list-table:: Resets
   :header-rows: 1
   :widths: 18 30 30 22

   * - reset, active low
     - a low level clears
     - release
     - in ``shift``
   * - ``rst_core_n``
     - the clk_core logic at once
     - through two flops on ``clk_core``, and the logic acts from the third
       clk_core edge
     - reaches the flops directly
   * - ``rst_utmi_n``
     - the clk_utmi logic at once
     - through two flops on ``clk_utmi``, and the logic acts from the third
       clk_utmi edge
     - reaches the flops directly
   * - both together
     - also the FIFO pointers between the domains
     - each half on its own clock
     - reaches the flops directly

Both resets are asynchronous, and the release may come at any time because each
domain synchronizes it. The other domain learns of a reset through a synchronizer.
The clocks must run through the release. At power-up both resets must be low
together, because only then are the FIFO pointers cleared, and they are held low
until both clocks are stable. ``rst_utmi_n`` alone may follow the PHY's own reset.
The FIFOs are then drained and the translator's state is kept. A packet that either
reset cuts can reach the host or the core damaged, and the first packet after the
release is correct, as given under Resets in the Interface chapter. In ``shift`` the
synchronizers are bypassed, so the tester holds both resets high while shifting.


Default pipe and TT requests
----------------------------

The hub controller owns the hub's default pipe. It answers every packet addressed
to the hub, including the handshakes, data and status stages of the translator's
class requests. The block reads the same SETUP transactions, latches a TT request
when it sees one and carries it out only when the hub controller accepts it, so
only one transmitter answers each packet.

The hub controller keeps these rules:

- It pulses ``hc_ttreq_accept`` for one clk_core cycle when it has taken a SETUP
  with a Clear_TT_Buffer, Reset_TT, Get_TT_State or Stop_TT request and will
  complete it. A request that it does not accept is never carried out. The pulse comes
  no earlier than 16 clk_core cycles after the clk_utmi edge at which
  ``utmi_rx_active`` is sampled low at the end of that SETUP's DATA0. Pulsing it
  once the ACK to that DATA0 has been sent meets this.
- It pulses it again only after ``hc_ttreq_done`` for the previous request.
- It answers the request's status stage, and for Get_TT_State its data stage, with
  NAK until ``hc_ttreq_done`` has pulsed, so that the host sends no split
  transaction that the request affects while it is carried out.
- For Get_TT_State it returns ``hc_tt_state`` as four bytes, bits 7:0 first, cut to
  wLength.
- It gives no accept for a request whose wIndex is not 1 to 4, and answers that
  request's status stage with STALL. An accept of such a request would get
  ``hc_ttreq_done`` and no action.

.. list-table:: Clear_TT_Buffer, in bus order
   :header-rows: 1
   :widths: 30 36 34

   * - on the bus
     - hub controller
     - block
   * - SETUP to the hub, DATA0 with 8 bytes
     - decodes the request
     - decodes it and latches Clear_TT_Buffer
   * - ACK
     - sends ACK, then pulses ``hc_ttreq_accept``
     - takes the latched request, frees the buffer (after its running attempt, if
       any)
   * - status stage IN
     - NAK while the request is open
     - pulses ``hc_ttreq_done``
   * - status stage IN again
     - zero-length DATA1
     - silent

.. list-table:: Sideband timing in clk_core cycles
   :header-rows: 1

   * - cycle
     - ``hc_ttreq_accept``
     - ``hc_ttreq_done``
     - ``hc_tt_state``
   * - n
     - 1
     - 0
     - previous value
   * - n+1 to m-1
     - 0
     - 0
     - previous value
   * - m
     - 0
     - 1
     - the new value for Get_TT_State, held from here on

Here m is at most n+64 when nothing on the classic bus has to end first. For
Clear_TT_Buffer, Reset_TT and Stop_TT on a busy port, m is at most 64 cycles after
the classic-bus activity that the request waits for has ended, and for a
Clear_TT_Buffer whose attempt failed, after the lane's 2 bit times of rest that
follow it. The full rules are in the TT requests section of the Interface chapter.


Transmit path
-------------

The PHY has one transmit interface, and two sources drive it: the hub controller for
packets to the hub, and the block for answers to split transactions. The chip places
a multiplexer between them and the PHY:

- The block's ``utmi_data_out`` and ``utmi_tx_valid`` are selected while the
  block's ``utmi_tx_valid`` is 1, and the hub controller's otherwise.
- ``utmi_tx_ready`` goes to both sources. The block ignores it while its own
  ``utmi_tx_valid`` is 0.
- The receive signals (``utmi_data_in``, ``utmi_rx_valid``, ``utmi_rx_active``,
  ``utmi_rx_error``) go to both unchanged.

The block stays silent on every packet that it does not own (see Packets the block
owns in the Interface chapter), including every packet addressed to the hub. The hub
controller must stay silent on split transactions whose HubAddr is the hub's. The two
never transmit in the same turnaround. The multiplexer and its wires are part of the
6.7 ns outside the block on the UTMI+ outputs. The line-state controls (OpMode,
XcvrSelect, TermSelect, SuspendM) stay with the hub state machine, and the block
transmits only while the PHY is in high-speed normal operation.

The block starts an answer only after ``utmi_rx_active`` has been sampled low at the
end of the host's packet, because a complete-split answer is sent only once its
token has ended with exactly 3 bytes and no ``utmi_rx_error``. The complete-split
response limit of 16 clk_core cycles therefore holds only when the PHY drops
``utmi_rx_active`` so that it is sampled low by the 7th clk_utmi edge after the edge
that samples the token's last byte. With a later drop the answer starts at the edge
after the one at which ``utmi_rx_active`` is first sampled low, and the limit is
missed by two clk_core cycles for every further edge. The PHY's receive-end delay
must meet this rule.


Periodic transactions per port
------------------------------

Each port's translator holds ``PERIODIC_ENTRIES`` = 6 periodic transactions. A
transaction takes an entry when its start-split in microframe a is stored, and
holds it until the entry retires.

.. list-table:: Entry held by a periodic transaction
   :header-rows: 1
   :widths: 40 60

   * - transaction
     - entry freed
   * - interrupt IN or OUT, isochronous IN
     - at the microframe tick after its final complete-split answer, or when its
       last result has aged, and at the latest at the tick into a+10
   * - isochronous OUT
     - when its classic transaction ends, in a+1 or a+2

A host that collects every final answer in a+2 holds an entry for microframes a to
a+2, so it may start two periodic transactions per port in every microframe, or six
in one microframe while none is in flight. A final answer collected in a+4 holds the
entry for five microframes, which leaves one start a microframe. The host's
scheduler must keep the transactions in flight on each port within six, because the
host's own budget can allow more (case F3 of the Design review chapter). The
start-split ring limits periodic OUT data apart from this, as given in the Memories
section of the Specification.

A start-split that needs a new entry and finds six live on its port is dropped:

- Nothing is stored, and nothing is answered, as for every periodic start-split.
- ``hc_port_error`` of the port is set and stays set until Reset_TT of that port or
  a core reset.
- Every complete-split of that transaction is answered ERR, as a complete-split
  that matches no entry.

The block keeps no count of dropped start-splits. Get_TT_State returns the count of
the port's live entries in bits 7:0 of ``hc_tt_state``.


Clock gating and power
----------------------

Release 1.6 holds 5,560 of its 8,459 flops behind 254 clock gates, against 5,560 of
8,443 behind 254 in release 1.5, 5,492 of 8,399 behind 250 in release 1.4, 5,480 of
8,352 behind 249 in release 1.2 and 3,226 behind 78 in release 1.1. The 16 flops that
release 1.6 adds, a 4-bit count in each serial engine, are on the free clock. The
gates are ``sg13g2_slgcp_1`` cells, each with one ``sg13g2_buf_4`` as the root of its
subtree, and their enables are the load conditions of their registers. The power of
the workload depends on the traffic, because a gate opens only in the cycles where its
registers take a new value. In the bench run ``workload``, with all four classic buses
busy, the flops behind gates saw their clock in 1.7% of the cycles on average
(``signoff_r35``).

.. list-table:: Power of the workload by kind, typical corner
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - kind
     - release 1.1 (``signoff_r20``)
     - release 1.2 (``signoff_r21``)
     - release 1.3 (``signoff_r24``)
     - release 1.4 (``signoff_r27``)
     - release 1.5 (``signoff_r31``)
     - release 1.6 (``signoff_r35``)
   * - clock pins of the flops
     - 24.03 mW
     - 13.72 mW
     - 13.74 mW
     - 13.90 mW
     - 13.89 mW
     - 13.98 mW
   * - clock tree buffers
     - 10.70 mW
     - 8.32 mW
     - 7.92 mW
     - 8.37 mW
     - 8.23 mW
     - 8.45 mW
   * - clock gates
     - 0.14 mW
     - 0.47 mW
     - 0.47 mW
     - 0.47 mW
     - 0.48 mW
     - 0.48 mW
   * - flop data, logic, SRAMs and leakage
     - 0.91 mW
     - 0.85 mW
     - 0.86 mW
     - 0.93 mW
     - 0.90 mW
     - 0.92 mW
   * - total
     - 35.78 mW
     - 23.37 mW
     - 22.99 mW
     - 23.67 mW
     - 23.50 mW
     - 23.84 mW

The split comes from ``make power-report`` on each run's power table and activity. In
``shift`` every gate is open, because ``scan_en`` drives each gate's test enable, so
the chains shift with every flop clocked. At 25 MHz the clock pins of all 8,459 flops
take about 8.3 mW at the typical corner (39.35 fJ a cycle each, ``signoff_r35``), which
the chip's test power budget must allow for together with the tree. The gated subtrees
lengthen the ``clk_core`` tree, and the clock arrival at the slow corner rose from
1.541 ns in release 1.1 to 1.792 ns in release 1.2. It was 1.841 ns in release 1.3
(``signoff_r24``), 1.622 ns in release 1.4 (``signoff_r27``) and 1.896 ns in release
1.5 (``signoff_r31``), and is 1.747 ns in release 1.6 (``signoff_r35``). The timing
models carry the arrival in their port arcs.


Scan
----

The block is full scan with nine chains, eight on ``clk_core`` (``scan_in[7:0]``,
``scan_out[7:0]``) and one on ``clk_utmi`` (``scan_in[8]``, ``scan_out[8]``).

.. list-table:: Test controls by mode
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - 120 MHz and 60 MHz
   * - ``shift``
     - 1
     - 1 to shift, 0 to capture
     - 25 MHz on both

``scan_en`` drives the shift enable of every scan flop and the test enable of every
clock gate, and ``scan_mode`` bypasses the reset synchronizers. The chip must tie or
drive both to 0 in functional operation. ``scan_out`` is tied low in the RTL and
connected when the chains are stitched, by location, after placement. The chain
lengths therefore belong to a layout. The table below comes from the chain record of
the layout named in its title, and ``make pin-table`` makes it again from another
layout's record.

.. include:: scan_chains.inc


Spare cells
-----------

The block holds 82 spare groups for changes in metal only. A change of function
after tape-out is made on these cells by an ECO stage, written and run then, that
reconnects them and routes the changed nets. Every spare instance is named with the
prefix ``spare_``. Its inputs are tied low by a tie cell of its group, so the spare
flop is held in reset with its clock low, and its outputs are open. The spares are
in no scan chain and on no clock tree.

A base group holds eight cells, and a dense group, placed where 700 or more logic
cells are nearer to it than to any other group, holds twelve.

.. list-table:: Spare cells of layout ``flow_r47``
   :header-rows: 1

   * - cell
     - base group
     - dense group
     - in the block
   * - ``sg13g2_inv_1``
     - 2
     - 2
     - 164
   * - ``sg13g2_buf_2``
     - 1
     - 1
     - 82
   * - ``sg13g2_buf_4``
     -
     - 1
     - 26
   * - ``sg13g2_nand2_1``
     - 1
     - 2
     - 108
   * - ``sg13g2_nor2_1``
     - 1
     - 2
     - 108
   * - ``sg13g2_a21o_1`` (AND-OR)
     - 1
     - 1
     - 82
   * - ``sg13g2_a22oi_1`` (AND-OR-invert)
     -
     - 1
     - 26
   * - ``sg13g2_mux2_1``
     - 1
     - 1
     - 82
   * - ``sg13g2_dfrbp_1`` (flop with reset)
     - 1
     - 1
     - 82
   * - ``sg13g2_tielo``
     - 2
     - 4
     - 216

The 56 base and 26 dense groups hold 760 gates and flops, 1.98% of the 38,352 logic
cells, and 976 instances in all with the ties. Seventy-three groups stand on a lattice
over the core rows of both arms, 308 um by 231 um, moved off the SRAMs and their
halos, and only where a logic cell, the border of a fenced region or the path of a
port's net needs them. That path runs from the pin to the centre of the net's loads,
since repair may buffer a port's net where no logic stands. The ports' buffers are
kept out of the serial engines' regions and stand on their borders. Nine more stand at
the densest flops of the four serial engines along the south edge, of the four port
schedulers with their frame budget counters, and of the complete-split matcher. A fix
of a few gates and a flop reaches a group from any logic cell within the Manhattan
distance below, measured between cell centres and the group's centre on the routed
block.

.. list-table:: Reach of the spare groups, layout ``flow_r47`` (``make spare-reach`` in ``signoff_r35``)
   :header-rows: 1

   * - median
     - 95th percentile
     - largest
     - limit
   * - 88.9 um
     - 128.8 um
     - 141.1 um
     - 150 um

The distance ignores obstacles, so a fix that routes round an SRAM is longer.


What the chip provides
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - requirement
   * - drivers and loads
     - Every input driven at least as strongly as ``sg13g2_buf_2``, and every
       output loaded with at most 20 fF.
   * - port budgets
     - Every pin's budget in both modes, as in the pin table.
   * - UTMI+
     - Inputs valid at the block's pins within 6.7 ns of the ``clk_utmi`` edge at
       its clock pin. The path from the outputs through the transmit multiplexer to
       the PHY, including the PHY's setup, within 6.7 ns.
   * - PHY receive end
     - ``utmi_rx_active`` sampled low by the 7th clk_utmi edge after the edge that
       samples a token's last byte, as in Transmit path. With a later drop the
       complete-split limit of 16 clk_core cycles is missed.
   * - downstream transceivers
     - A wrapper per port that registers the line on ``clk_core``, with two flops
       for the asynchronous receivers, and presents them within 4.2 ns of the clock.
       The outputs are taken with 4.6 ns outside the block. The wrapper switches the
       driver's edge rate with ``ds_lowspeed``.
   * - hub controller
     - On ``clk_core``, with 3.75 ns outside the block in each direction. It owns
       the default pipe and follows the accept and done protocol above.
       ``hc_port_enabled``, ``hc_port_lowspeed`` and ``hc_port_suspended`` follow
       the hub's port states, and ``hc_hub_addr`` the hub's address.
   * - transmit multiplexer
     - As in Transmit path.
   * - clocks and resets
     - As in Clocks and resets, with jitter within the clocks' uncertainties.
   * - PHY and PLL
     - Placed in the notch, with nothing of the chip's on Metal1 to TopMetal1 over
       the L, as in Keep-outs.
   * - supply
     - TopMetal2 straps across the TopMetal1 pins as in Supply, with the chip's own
       share of the drop.
   * - test
     - ``scan_mode`` and ``scan_en`` at 0 in functional operation, and 25 MHz test
       clocks on both clock pins in shift, with the chains of the chain table.


Estimates and measurements
--------------------------

A measured figure was read from a run on a layout, and an estimate was computed
from measured figures with a model. A derived figure follows from the scripts by
arithmetic, and the budgets, periods and limits are specified in the constraints and
the Specification, so neither names a run.

.. list-table:: Figures and their sources
   :header-rows: 1
   :widths: 34 24 16 26

   * - figure
     - value
     - kind
     - run
   * - static drop at the rule's feed points
     - 0.050% (0.601 mV)
     - measured
     - ``signoff_r35``
   * - power of the workload
     - 23.8 mW
     - measured
     - ``signoff_r35``
   * - static drop at the rule's worst offset
     - 1.03 mV on VDD, 0.85 mV on VSS
     - measured
     - ``ir_feed_p300w`` (layout ``flow_r9``)
   * - busiest feed crossing
     - 1.07 mA
     - measured
     - ``ir_feed_p300w``
   * - factor of current up to the drop limit
     - about 35
     - estimate, drop in proportion to current
     - ``ir_feed_p300w``
   * - power and rail current behind the feed pitch
     - 35.8 mW, 29.8 mA
     - measured
     - ``signoff_full2``
   * - via current of the busiest strap
     - 2.42 uA per um
     - measured
     - ``signoff_full2``
   * - drop of the stacks and rails with every strap fed
     - 0.45 mV
     - measured
     - ``signoff_full2``
   * - bound at a 300 um feed pitch
     - 1.2 mV
     - estimate, strap model
     - ``signoff_full2``
   * - SRAM power in the workload
     - 0.0045 mW for all eight
     - measured
     - ``signoff_r35``
   * - SRAM power at one write a cycle
     - 2.8 mW each
     - estimate, typical Liberty
     - none
   * - pin centres and core rows
     - pin table, Outline, Keep-outs
     - measured
     - ``flow_r47``
   * - scan chain lengths
     - chain table
     - measured
     - ``flow_r47``
   * - fill shapes and windowed coverage inside the L
     - Fill and density
     - measured
     - ``make fill-check`` on ``flow_r47``
   * - global densities over the L
     - Fill and density
     - measured
     - density run of ``signoff_r35``
   * - spare counts and reach
     - Spare cells
     - measured
     - ``flow_r47``
   * - power by kind, gates and their open share
     - Clock gating and power
     - measured
     - ``signoff_r35`` (``make power-report``)
   * - fill's bound on timing
     - +0.211 ns of setup and +0.064 ns of hold left
     - estimate, fill tied to ground
     - ``signoff_r35`` (``make fill-bound``)
   * - SRAM clearance to the notch
     - 10.81 um and 10.19 um
     - derived from the floorplan script
     - none
   * - port budgets, clock periods and uncertainties
     - pin table, Clocks and resets
     - specified in the constraints
     - none
   * - complete-split limit, ``utmi_rx_active`` rule
     - 16 clk_core cycles, 7th clk_utmi edge
     - specified, with the phase walk of the Specification
     - none

