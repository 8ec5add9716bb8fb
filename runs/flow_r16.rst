flow_r16 to flow_r19: unit regions
==================================

The plan placed the upstream units at the notch corner and each port's scheduler,
transaction logic and serial engine at the south edge under its pins, but no script
asked for it. On ``flow_r15`` the placer had put the engines of ports 0 and 1 at
y = 1,062 um and 476 um, hundreds of microns from their pins, and the UTMI+ units in
the east arm about 1.3 mm from theirs. ``flow/regions.tcl`` now binds units to
inclusive regions before global placement. The netlist is flat, so a region holds
the unit's named registers and clock gates, and their logic follows them. Four
runs, each from the netlist of ``flow_r15`` with 6 threads, tried what to bind.

=========  ============================================  ========  ========  ==========
run        bound                                         wire (m)  overflow  placed WNS
=========  ============================================  ========  ========  ==========
flow_r15   nothing                                       4.09      0         +0.931 ns
flow_r16   whole lanes, upstream units at the notch      5.97      473       -0.781 ns
flow_r17   engines, UTMI+ units and FIFOs at the notch   4.67      160       +0.930 ns
flow_r18   engines, UTMI+ receiver and transmitter       4.61      71        -0.758 ns
flow_r19   engines, sideband at the west edge            4.46      0         +0.943 ns
=========  ============================================  ========  ========  ==========

Wire is the global route's total and overflow its track count after the flow's three
cuts of held capacity. A lane is the port's scheduler, transaction logic and serial
engine.

In ``flow_r16`` the lanes pulled their tables towards the south edge and away from
their SRAMs, the wire grew by 46%, and the route overflowed along the 10.8 um strip
between the east row and the notch. The report's first violation::

  violation type: Horizontal congestion
	comment: capacity:36 usage:46 congestion:10
	bbox = (1396.8000, 684.0000) - (1404.0000, 691.2000) on Layer -

Binding only the UTMI+ side and the FIFOs at the notch (``flow_r17``) still drew
their core side's traffic along that strip. Binding only the UTMI+ receiver and
transmitter (``flow_r18``) left the overflow at the notch corner itself, where the
clock trunk leaves the pins (tightest area (1396.8, 691.2) to (1425.6, 720.0) um,
127%). Its placed slack also fell to -0.758 ns on a path from the receive FIFO's read
pointer to ``u_packet_rx.rx_data`` that ran between the region and the rest of the
upstream logic. The three runs stopped at global route.

``flow_r19`` binds only the four serial engines, 300 um wide and 150 um deep under
their pins, and ``hub_sideband`` beside its pins on the west edge. It routed clean
with no ECO: +1.020 ns setup before and after the ECO, +0.024 ns fast hold, design
area 1,588,084 um\ :sup:`2`. The engines' median places are within 130 um of their
pins' centres in x. The upstream units moved into the north half of the corner
quadrant and the FIFOs into the north channel, nearer the UTMI+ pins than in
``flow_r15``. The plan's placement paragraphs now describe this, and the floorplan
check fails when an engine cell stands outside its region, as on the placed DEF of
``flow_r15``::

  FAIL  engine0 region: no region
  FAIL  engine0 cells: 88 cells, 88 outside the region ['g_port\\[0\\].u_tt_port.u_engine.ds_lowspeed$_DFFE_PP0P_', ...]

These runs used the working tree after commit a7b609f, while the capacitance table
was being refitted (commit 6743935), so their global-route estimates are not
comparable with other runs; their overflow, wire and routed figures are. No
sign-off run was made on them.
