FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = takahe_mtt
export DESIGN_NICKNAME = takahe_mtt
export PLATFORM = ihp-sg13g2

include $(FLOW_DIR)/setup/cells.mk
include $(PROJECT_DIR)/tools/tools.mk

# design
export SDC_FILE = $(PROJECT_DIR)/constraints/takahe_mtt.sdc
# the stage scripts erase SDC_FILE, so the hooks read the constraints by this name
export TIMING_SDC = $(SDC_FILE)

SRAM_NAME = RM_IHPSG13_2P_512x16_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# the pins script stands in FOOTPRINT_TCL, which would otherwise bring in the pad libraries
export LOAD_ADDITIONAL_FILES = 0
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
# the kit has the macro's fast view at -55 C only; the cells' fast corner is -40 C
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export CORNERS = slow fast

export LAYER_PARASITICS_FILE = $(FLOW_DIR)/setup/layer_rc.tcl

# synthesis: the netlist comes from the project's own synthesis step
export REMOVE_ABC_BUFFERS = 1
export POST_SYNTH_TCL = $(FLOW_DIR)/synth_post.tcl

# floorplan: the L in a W x H box, W = 2H, notch at the north-east quarter
export DIE_AREA = 0 0 2782.08 1391.04
# one row of margin keeps cells off the pin shapes on the edges
export CORE_AREA = 3.84 3.78 2778.24 1387.26
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
# the floorplan script sets its own halos; the macro placer only leaves the fixed macros
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PRE_PDN_TCL = $(FLOW_DIR)/scan_replace.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_post.tcl

export SCAN_CORE_CHAINS = 8
export SCAN_UTMI_CHAINS = 1

# placement: cells take about 38% of the rows that the SRAMs leave; 0.60 lets each unit gather
# near its SRAMs and pins without crowding them
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place_post.tcl
# spare groups for metal-only changes, inserted by the global placement hook: every logic cell
# within SPARE_REACH um (Manhattan) of a group, of which SPARE_REACH_MARGIN is left to legalisation,
# which may move a group's centre by SPARE_DRIFT um; groups serving SPARE_DENSE_LOGIC logic cells
# or more take the dense cells as well
export SPARE_REACH = 150
export SPARE_REACH_MARGIN = 10
export SPARE_DRIFT = 20
export SPARE_BASE_CELLS = sg13g2_inv_1 sg13g2_inv_1 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21o_1 \
	sg13g2_mux2_1 sg13g2_dfrbp_1
export SPARE_DENSE_CELLS = sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a22oi_1 sg13g2_buf_4
export SPARE_DENSE_LOGIC = 700
export SPARE_TIE_CELL = sg13g2_tielo
export SPARE_TIE_FANOUT = 8
export SPARE_ANCHORS = engine0 g_port[0].u_tt_port.u_engine. engine1 g_port[1].u_tt_port.u_engine. \
	engine2 g_port[2].u_tt_port.u_engine. engine3 g_port[3].u_tt_port.u_engine. \
	scheduler0 g_port[0].u_tt_port.u_scheduler. scheduler1 g_port[1].u_tt_port.u_scheduler. \
	scheduler2 g_port[2].u_tt_port.u_scheduler. scheduler3 g_port[3].u_tt_port.u_scheduler. \
	csplit u_csplit_matcher.

# clock tree: the tree cells of cells.mk, at most 8 sinks a driver as the kit's fanout limit asks
export CLOCK_PORTS = clk_core clk_utmi
export CLOCK_GATE_BUFFER = sg13g2_buf_4
export PORT_BUFFER = sg13g2_buf_4
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.2
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -buf_list {$(CTS_BUF_LIST)} $(PNR_CTS_OPTIONS)
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl
# the constraints are read again once the tree stands, then timing is repaired in the hook
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
export STAGE_MARGINS = $(FLOW_DIR)/setup/margins.csv
# the SRAM inputs hold about 0.8 ns at the slow corner behind registers that stand at their pins
export HOLD_SLACK_MARGIN = 0.1
# shift setup slack kept from the tree on, since flow_r27 lost 0.837 ns of it from the tree to sign-off
export SHIFT_SETUP_FLOOR = 0.85

# global route: the congestion map of the first routes showed spare room on every layer but at the
# 5 um gaps between SRAMs, the row ends and the pin column at the notch, where vertical wires cross
# the rows; the vertical layers therefore hold nothing back, and Metal1 takes a few signals
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl
export SIGNAL_ROUTING_LAYERS = Metal1-Metal5
export ROUTING_ADJUST_METAL1 = 0.8
export ROUTING_ADJUST_METAL2 = 0.0
export ROUTING_ADJUST_METAL3 = 0.4
export ROUTING_ADJUST_METAL4 = 0.0
export ROUTING_ADJUST_METAL5 = 0.15
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -verbose
# where the final route overflows, the held capacity of that direction is cut by a step, a few times
export GLOBAL_ROUTE_ROUNDS = 3
export ROUTING_ADJUST_STEP = 0.1
# repairs and antenna cures run in the hook, followed by a full route of the repaired netlist
export SKIP_INCREMENTAL_REPAIR = 1
export ANTENNA_RATIO_MARGIN = 10
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl

# detailed route and fill; decap cells break Metal1 spacing (M1.b) in the kit's deck, so the rows
# are filled with plain fill cells only
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route_pre.tcl
export FILLER_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export FILL_CELLS = $(FILLER_CELLS)
export PRE_FILLCELL_TCL = $(FLOW_DIR)/fill_pre.tcl

# finish: the routed block is extracted and repaired where it misses (the ECO), filled on Metal1 to
# Metal5 by the flow's density fill with the project's own rules, and timed at both corners from the
# final extraction; the ECO runs before the fill so that its reroutes see no fill shapes
export PRE_DENSITY_FILL_TCL = $(FLOW_DIR)/eco.tcl
export ECO_ROUNDS = 3
# the flow's extraction read 37 ps more setup slack and 8 ps more hold slack than sign-off's on run
# route_r5, so the ECO keeps this much in hand. The hold floor, in both modes, also covers the fill:
# grounded, it took up to 0.021 ns of hold from an endpoint in the fill bound of signoff_r34
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.05
export USE_FILL = 1
# the platform's settings, read after this file, name their own rules file, which also fills the top
# metals up to the outline; in the project's rules Metal2 and Metal3 keep only the kit's minimum space
# (0.42 um) to wires and to each other, which their 800 um windows west of the notch need to reach 25%
override FILL_CONFIG = $(FLOW_DIR)/fill/metal_fill.json
export FILL_CONFIG
# the fill is then cleared from the notch, from each SRAM and its keep-out and from a band along the
# L's outline, notch edges included; the GDS fill of the front end and TopMetal1 keeps to the same
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/fill/fill_trim.tcl
# the band is wider than the kit's largest filler space (4.9 um, TopMetal1 filler to TRANS), so no
# fill of the block comes within a filler space of what the chip draws outside the outline
export FILL_EDGE_DISTANCE = 5.0
export FILL_MACRO_KEEPOUT = 3.0
# the SRAMs draw up to Metal4 and are routed over on Metal5, which is filled over them too; without it,
# the windows over the east row below the notch held 8 to 19% of Metal5 against the kit's 25%
export FILL_MACRO_OPEN_LAYERS = Metal5
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_post.tcl
