FLOW_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_MK_DIR)/..)

include $(PROJECT_ROOT)/tools/tools.mk
include $(FLOW_MK_DIR)/setup/cells.mk

FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
FLOW_RESULTS := $(FLOW_BUILD)/results
FLOW_SYNTH := $(FLOW_BUILD)/synth
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAME := RM_IHPSG13_2P_512x16_c2_bm_bist

PERIODIC_ENTRIES ?= 6
RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json)
SDC ?= $(PROJECT_ROOT)/constraints/takahe_mtt.sdc
SIGNOFF_SDC_DIR := /opt/signoff

# technology set-up from the kit
.PHONY: setup setup-check
setup:
	python3 $(FLOW_MK_DIR)/setup/make_setup.py

setup-check:
	python3 $(FLOW_MK_DIR)/setup/make_setup.py --check

# synthesis
.PHONY: synth
synth: $(FLOW_RESULTS)/1_2_yosys.v

$(FLOW_RESULTS)/1_2_yosys.v: $(addprefix $(PROJECT_ROOT)/,$(RTL_FILES)) $(SDC) $(TOOLS_DIR)/synth.tcl \
		$(FLOW_MK_DIR)/setup/cells.mk $(FLOW_MK_DIR)/setup/margins.csv
	@test -n "$(RTL_FILES)" || { echo "synth: design.json lists no RTL files"; exit 1; }
	mkdir -p $(FLOW_RESULTS) $(FLOW_SYNTH)
	SYNTH_OUT=$(FLOW_SYNTH) \
	SYNTH_TOP=takahe_mtt \
	SYNTH_PARAMETERS="PERIODIC_ENTRIES=$(PERIODIC_ENTRIES)" \
	SYNTH_SOURCES="$(addprefix $(PROJECT_ROOT)/,$(RTL_FILES))" \
	SYNTH_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib" \
	SYNTH_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM_NAME).lef" \
	SYNTH_SDC=$(SDC) SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_MARGIN_SHARE=$$(awk -F, '$$1 == "synthesis" {print $$2}' $(FLOW_MK_DIR)/setup/margins.csv) \
	$(SYNTH_RUN) > $(FLOW_SYNTH)/synth.log 2>&1 || { tail -20 $(FLOW_SYNTH)/synth.log; exit 1; }
	python3 $(FLOW_MK_DIR)/cell_count.py $(FLOW_SYNTH)/netlist.v \
		$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib --scan-map "$(SCAN_FLOP_MAP)" > $(FLOW_SYNTH)/count.txt
	cat $(FLOW_SYNTH)/count.txt
	echo 'source $(SDC)' > $(FLOW_RESULTS)/1_2_yosys.sdc
	cp $(FLOW_SYNTH)/netlist.v $@
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/[2-6]_*

# layout, through the open flow with the project's hooks; the open flow is told that the netlist is
# old, so that it never runs its own synthesis, and a new netlist clears its stages above
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_MK_DIR)/config.mk \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_BUILD) \
	RESULTS_DIR=$(FLOW_RESULTS) LOG_DIR=$(FLOW_BUILD)/logs \
	REPORTS_DIR=$(FLOW_BUILD)/reports OBJECTS_DIR=$(FLOW_BUILD)/objects \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
	SDC_FILE=$(SDC) TIMING_SDC=$(SDC) $(FLOW_OVERRIDES) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place clean-floorplan clean-place
floorplan: $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS) floorplan

place: $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS) place

# clock tree, global route, detailed route with fill, and the final views
.PHONY: cts grt route finish
cts: $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS) cts

grt: $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS) grt

route: $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS) route

finish: $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS) finish
	$(MAKE) --no-print-directory -C $(PROJECT_ROOT) filled-gds

# the ECO again on the routed block, with what the last sign-off run of slack and electrical failed
SIGNOFF_SLACK ?= $(PROJECT_ROOT)/build/signoff/slack
.PHONY: eco
eco: $(FLOW_RESULTS)/1_2_yosys.v
	python3 $(FLOW_MK_DIR)/signoff_items.py $(SIGNOFF_SLACK)/report.json > $(FLOW_BUILD)/reports/signoff_items.txt
	rm -f $(FLOW_RESULTS)/6_1_fill.odb
	ECO_SIGNOFF_ITEMS=$(FLOW_BUILD)/reports/signoff_items.txt $(ORFS) finish

# settings and hooks are no prerequisites of the stages: after a change, clear from its stage on
.PHONY: clean-cts clean-route clean-finish
clean-floorplan: clean-place
	$(ORFS) clean_floorplan

clean-place: clean-cts
	$(ORFS) clean_place

clean-cts: clean-route
	$(ORFS) clean_cts
	rm -f $(FLOW_BUILD)/reports/4_*.txt

clean-route: clean-finish
	$(ORFS) clean_route
	rm -rf $(FLOW_BUILD)/reports/5_*.txt $(FLOW_RESULTS)/5_1_grt_*.spef $(FLOW_RESULTS)/rc_fit

clean-finish:
	$(ORFS) clean_finish
	rm -f $(FLOW_BUILD)/reports/6_*.txt $(FLOW_RESULTS)/6_*

# checks of the placed block
.PHONY: floorplan-check equivalence early
floorplan-check: place
	python3 $(PROJECT_ROOT)/checks/floorplan_check.py --def $(FLOW_RESULTS)/3_place.def \
		--config $(FLOW_MK_DIR)/config.mk

equivalence: place
	$(EQUIVALENCE_RUN) --work $(FLOW_BUILD)/equivalence --top takahe_mtt \
		--netlist $(FLOW_RESULTS)/3_place.v --stages $(FLOW_SYNTH)/stages \
		--parameter PERIODIC_ENTRIES=$(PERIODIC_ENTRIES) \
		--libs "$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib" \
		$(addprefix $(PROJECT_ROOT)/,$(RTL_FILES))

# the clock gates against the same RTL with every gate open: the RTL is synthesized as above, and the
# netlist is proved equal to its own RTL and, with each gate read as the enable of its flops, to a
# reference in which each gate passes every edge. The second proof holds only if every gate is enabled
# whenever one of its registers loads. The gates listed here load their registers by the gate alone,
# so the reference keeps them as cells.
RTL_EQUIVALENCE_BUILD ?= $(PROJECT_ROOT)/build/rtl_equivalence
RTL_GATES_KEPT := async_fifo:u_wr_gate async_fifo:u_rd_gate async_fifo:u_gate hub_sideband:u_state_gate \
	tt_request:u_state_gate periodic_table:u_key_gate periodic_table:u_gate
RTL_EQUIVALENCE_ARGS = --top takahe_mtt --netlist $(RTL_EQUIVALENCE_BUILD)/results/1_2_yosys.v \
	--stages $(RTL_EQUIVALENCE_BUILD)/synth/stages --parameter PERIODIC_ENTRIES=$(PERIODIC_ENTRIES) \
	--libs "$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib"

.PHONY: rtl-equivalence rtl-equivalence-bad
rtl-equivalence:
	rm -rf $(addprefix $(RTL_EQUIVALENCE_BUILD)/,reference results synth own open)
	mkdir -p $(RTL_EQUIVALENCE_BUILD)/reference
	set -e; for file in $(filter-out rtl/clock_gate.sv,$(RTL_FILES)); do \
		cp $(PROJECT_ROOT)/$$file $(RTL_EQUIVALENCE_BUILD)/reference/; done
	set -e; for gate in $(RTL_GATES_KEPT); do \
		file=$(RTL_EQUIVALENCE_BUILD)/reference/$${gate%%:*}.sv; \
		grep -q "clock_gate $${gate#*:} (" $$file || { echo "rtl-equivalence: no $$gate"; exit 1; }; \
		sed -i "s/clock_gate $${gate#*:} (/clock_gate_kept $${gate#*:} (/" $$file; done
	$(MAKE) --no-print-directory -C $(PROJECT_ROOT) FLOW_BUILD=$(RTL_EQUIVALENCE_BUILD) RTL_FILES="$(RTL_FILES)" \
		$(RTL_EQUIVALENCE_BUILD)/results/1_2_yosys.v
	$(EQUIVALENCE_RUN) --work $(RTL_EQUIVALENCE_BUILD)/own $(RTL_EQUIVALENCE_ARGS) \
		$(addprefix $(PROJECT_ROOT)/,$(RTL_FILES))
	$(RTL_EQUIVALENCE_RUN) --work $(RTL_EQUIVALENCE_BUILD)/open $(RTL_EQUIVALENCE_ARGS) \
		$(foreach file,$(RTL_FILES),$(if $(filter rtl/clock_gate.sv,$(file)),$(PROJECT_ROOT)/checks/clock_gates_open.sv,$(RTL_EQUIVALENCE_BUILD)/reference/$(notdir $(file))))

# a clock gate whose enable misses the load of the frame count at every SOF after the first; the patch applies to a
# copy of the working tree's uframe_timer. The netlist must prove equal to its own RTL and not equal to
# the reference with open gates.
RTL_BAD_DIR := build/rtl_equivalence_bad
RTL_EQUIVALENCE_BAD := $(PROJECT_ROOT)/$(RTL_BAD_DIR)
# relative to the project, as synthesis takes RTL_FILES
RTL_BAD_TIMER := $(RTL_BAD_DIR)/rtl/uframe_timer.sv

rtl-equivalence-bad:
	rm -rf $(RTL_EQUIVALENCE_BAD)
	mkdir -p $(RTL_EQUIVALENCE_BAD)/rtl
	cp $(PROJECT_ROOT)/rtl/uframe_timer.sv $(PROJECT_ROOT)/$(RTL_BAD_TIMER)
	patch --quiet $(PROJECT_ROOT)/$(RTL_BAD_TIMER) $(PROJECT_ROOT)/tests/cases/rtl_equivalence_bad/count_gate.patch
	$(MAKE) --no-print-directory -C $(PROJECT_ROOT) rtl-equivalence RTL_EQUIVALENCE_BUILD=$(RTL_EQUIVALENCE_BAD) \
		RTL_FILES="$(patsubst rtl/uframe_timer.sv,$(RTL_BAD_TIMER),$(RTL_FILES))" > $(RTL_EQUIVALENCE_BAD)/check.log 2>&1; \
	status=$$?; verdicts=$$(sed -n 's/^equivalence: \(.*\) (.* exit [0-9]*)$$/\1/p' $(RTL_EQUIVALENCE_BAD)/check.log | paste -sd,); \
	grep '^equivalence: ' $(RTL_EQUIVALENCE_BAD)/check.log; \
	if [ $$status -ne 0 ] && [ "$$verdicts" = "equivalent,NOT equivalent" ]; then \
		echo "rtl equivalence fails on the gate that misses a load, as it must"; \
	else echo "rtl equivalence gave $$status and '$$verdicts' on the gate that misses a load"; exit 1; fi

early: place
	cd $(PROJECT_ROOT) && signoff run signoff/takahe_mtt.toml -j $(THREADS) --early $(FLOW_RESULTS)/3_place.def \
		--out $(FLOW_BUILD)/signoff_early

# correlation of the layer table and of the stage margins with the routed block; RUN names the run
# in the records under runs/
.PHONY: rc-correlation rc-classes margin-check rc-fit clock-check
rc-correlation: finish
	@test -n "$(RUN)" || { echo "rc-correlation: name the run, RUN=..."; exit 2; }
	python3 $(PROJECT_ROOT)/checks/rc_correlation.py --run $(RUN) --record $(PROJECT_ROOT)/runs/rc_correlation.csv \
		--estimate $(FLOW_RESULTS)/5_1_grt_slow.spef --extraction $(FLOW_RESULTS)/6_final_slow.spef \
		--lengths $(FLOW_RESULTS)/6_final_wire_length.txt

# the nets outside the band by class: layers, length, region, clock, the ECO and the untimed pass
rc-classes: finish
	@test -n "$(RUN)" || { echo "rc-classes: name the run, RUN=..."; exit 2; }
	python3 $(PROJECT_ROOT)/checks/rc_correlation.py --run $(RUN) \
		--estimate $(FLOW_RESULTS)/5_1_grt_slow.spef --extraction $(FLOW_RESULTS)/6_final_slow.spef \
		--lengths $(FLOW_RESULTS)/6_final_wire_length.txt --classes --def $(FLOW_RESULTS)/6_final.def \
		--lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(SRAM_DIR)/lef/$(SRAM_NAME).lef \
		--guides $(FLOW_RESULTS)/route.guide --timed-lengths $(FLOW_BUILD)/reports/5_route_timed_lengths.txt \
		--route-log $(FLOW_BUILD)/logs/5_2_route.log --eco-before $(FLOW_RESULTS)/6_eco_before_slow.spef \
		--eco-record $(FLOW_BUILD)/reports/6_eco.txt --net-classes $(FLOW_BUILD)/reports/rc_classes.csv

margin-check: finish
	@test -n "$(RUN)" || { echo "margin-check: name the run, RUN=..."; exit 2; }
	python3 $(PROJECT_ROOT)/checks/margin_check.py --run $(RUN) --record $(PROJECT_ROOT)/runs/stage_margins.csv \
		--synthesis $(FLOW_SYNTH)/results.txt --placement $(FLOW_BUILD)/reports/3_place_slack.txt \
		--clock-tree $(FLOW_BUILD)/reports/4_cts_slack.txt --global-route $(FLOW_BUILD)/reports/5_1_grt_slack.txt \
		--before-eco $(FLOW_BUILD)/reports/6_eco_before_slack.txt --routed $(FLOW_BUILD)/reports/6_final_slack.txt \
		--margins $(FLOW_MK_DIR)/setup/margins.csv

# fits the layer capacitance of the technology set-up to the extraction of the routed block
rc-fit: finish
	@test -n "$(RUN)" || { echo "rc-fit: name the run, RUN=..."; exit 2; }
	python3 $(FLOW_MK_DIR)/setup/make_setup.py --fit-run $(RUN) --fit-estimates $(FLOW_RESULTS)/rc_fit \
		--fit-extraction $(FLOW_RESULTS)/6_final.spef --fit-lengths $(FLOW_RESULTS)/6_final_wire_length.txt

# the clock cell rules on a DEF, the final one unless CLOCK_CHECK_DEF names another
CLOCK_CHECK_DEF ?= $(FLOW_RESULTS)/6_final.def
clock-check:
	CLOCK_CHECK_DEF=$(CLOCK_CHECK_DEF) \
	CLOCK_CHECK_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM_NAME).lef" \
	CLOCK_PORTS="$$(sed -n 's/^export CLOCK_PORTS = //p' $(FLOW_MK_DIR)/config.mk)" \
	$(PNR_SCRIPT) $(FLOW_MK_DIR)/clock_check.tcl

# a picture of the placed block, drawn by OpenROAD from the DEF
PICTURE_RUN = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash

.PHONY: picture layout-picture
picture: place
	PICTURE_DEF=$(FLOW_RESULTS)/3_place.def PICTURE_PNG=$(FLOW_BUILD)/3_place.png \
	PICTURE_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM_NAME).lef" \
	$(PICTURE_RUN) $(FLOW_MK_DIR)/picture.tcl

# the routed block for the README: macros and the upper signal layers
layout-picture: finish
	PICTURE_DEF=$(FLOW_RESULTS)/6_final.def PICTURE_PNG=$(PROJECT_ROOT)/doc/layout.png PICTURE_WIDTH=640 \
	PICTURE_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM_NAME).lef" \
	$(PICTURE_RUN) $(FLOW_MK_DIR)/layout_picture.tcl
	@test $$(stat -c %s $(PROJECT_ROOT)/doc/layout.png) -lt 204800 || { echo "layout-picture: over 200 KB"; exit 1; }

# the chip's feed into the block, as power sources for sign-off: TopMetal2 straps of each net
# 300 um apart at the worst offset (see the Supply section of the integration notes)
.PHONY: feed-points
feed-points: $(FLOW_RESULTS)/6_final.def
	python3 $(FLOW_MK_DIR)/feed_points.py write --def $< --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
		--pitch 300 --offset 3 --vss-offset 297 --width 4 -o $(PROJECT_ROOT)/signoff/takahe_mtt.power.toml
