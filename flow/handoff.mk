# hand-off views of the routed block
HANDOFF_RESULTS ?= $(FLOW_RESULTS)
HANDOFF_OUT := $(PROJECT_ROOT)/build/handoff
HANDOFF_WORK := $(HANDOFF_OUT)/work
HANDOFF_SCRIPTS := $(FLOW_MK_DIR)/handoff

HANDOFF_MODES := func shift
HANDOFF_MODELS := func_slow func_typ func_fast shift_slow shift_fast
HANDOFF_CORNERS := slow typ fast
HANDOFF_FILES := $(addprefix $(HANDOFF_OUT)/takahe_mtt, .gds .lef .v _pg.v \
	$(addsuffix .spef,$(addprefix _,$(HANDOFF_CORNERS))) \
	$(addsuffix .lib,$(addprefix _,$(HANDOFF_MODELS))) \
	$(addsuffix .sdc,$(addprefix _,$(HANDOFF_MODES))))

# the layout's views as the flow and sign-off read them
export HANDOFF_DEF := $(HANDOFF_RESULTS)/6_final.def
export HANDOFF_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export HANDOFF_RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export HANDOFF_FILL_CELLS := $(shell sed -n 's/^export FILLER_CELLS = //p' $(FLOW_MK_DIR)/config.mk)
export HANDOFF_CONSTRAINTS := $(SDC)
export HANDOFF_OUT HANDOFF_WORK

# the kit's fast SRAM view is at -55 C, the cells' at -40 C
export HANDOFF_LIBS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export HANDOFF_LIBS_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export HANDOFF_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

.PHONY: handoff
handoff: $(HANDOFF_FILES)

# the layout the views come from, so that another HANDOFF_RESULTS rebuilds them
.PHONY: handoff-source
$(HANDOFF_WORK)/results.txt: handoff-source
	@mkdir -p $(@D)
	@echo '$(abspath $(HANDOFF_RESULTS))' | cmp -s - $@ || echo '$(abspath $(HANDOFF_RESULTS))' > $@

$(HANDOFF_OUT)/takahe_mtt.gds: $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF_WORK)/results.txt
	mkdir -p $(@D)
	cp $< $@

# abstract, netlists and the nominal extraction, from one reading of the layout
$(HANDOFF_WORK)/abstract.lef $(HANDOFF_WORK)/nominal.spef $(HANDOFF_OUT)/takahe_mtt.v $(HANDOFF_OUT)/takahe_mtt_pg.v &: \
		$(HANDOFF_DEF) $(HANDOFF_WORK)/results.txt $(HANDOFF_SCRIPTS)/views.tcl
	mkdir -p $(HANDOFF_WORK)
	$(PNR_SCRIPT) $(HANDOFF_SCRIPTS)/views.tcl > $(HANDOFF_WORK)/views.log 2>&1 || { tail -20 $(HANDOFF_WORK)/views.log; exit 1; }

$(HANDOFF_OUT)/takahe_mtt.lef: $(HANDOFF_WORK)/abstract.lef $(HANDOFF_SCRIPTS)/lef.py
	python3 $(HANDOFF_SCRIPTS)/lef.py $< --tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef --clocks clk_core clk_utmi \
		--supply-layer TopMetal1 --obstruct Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 -o $@

$(addprefix $(HANDOFF_OUT)/takahe_mtt_,$(addsuffix .spef,$(HANDOFF_CORNERS))) &: \
		$(HANDOFF_WORK)/nominal.spef $(HANDOFF_SCRIPTS)/spef.py $(FLOW_MK_DIR)/setup/layer_rc.tcl
	python3 $(HANDOFF_SCRIPTS)/spef.py $< --layer-rc $(FLOW_MK_DIR)/setup/layer_rc.tcl --out $(HANDOFF_OUT)

# each mode's constraints as the block was timed, with all three corners loaded so that the
# reference registers of the port budgets suit every corner
$(HANDOFF_WORK)/%.sdc: $(addprefix $(HANDOFF_OUT)/takahe_mtt_,$(addsuffix .spef,$(HANDOFF_CORNERS))) $(SDC) $(HANDOFF_SCRIPTS)/sdc.tcl
	HANDOFF_MODE=$* $(PNR_SCRIPT) $(HANDOFF_SCRIPTS)/sdc.tcl > $(HANDOFF_WORK)/$*_sdc.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/$*_sdc.log; exit 1; }
	test -s $@

$(HANDOFF_OUT)/takahe_mtt_%.sdc: $(HANDOFF_WORK)/%.sdc $(SDC) $(HANDOFF_SCRIPTS)/plain_sdc.py
	python3 $(HANDOFF_SCRIPTS)/plain_sdc.py $< --constraints $(SDC) --mode $* -o $@

.PRECIOUS: $(HANDOFF_WORK)/%.sdc $(HANDOFF_WORK)/%.lib

# one corner a session: with several loaded, a model takes the slow clock-to-output at the fast corner
$(HANDOFF_WORK)/%.lib: $(addprefix $(HANDOFF_OUT)/takahe_mtt_,$(addsuffix .sdc,$(HANDOFF_MODES))) \
		$(addprefix $(HANDOFF_OUT)/takahe_mtt_,$(addsuffix .spef,$(HANDOFF_CORNERS))) $(HANDOFF_SCRIPTS)/model.tcl
	HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
		$(PNR_SCRIPT) $(HANDOFF_SCRIPTS)/model.tcl > $(HANDOFF_WORK)/$*_model.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/$*_model.log; exit 1; }
	test -s $@

$(HANDOFF_OUT)/takahe_mtt_%.lib: $(HANDOFF_WORK)/%.lib $(HANDOFF_OUT)/takahe_mtt.lef $(HANDOFF_SCRIPTS)/liberty.py
	python3 $(HANDOFF_SCRIPTS)/liberty.py $< --power $(HANDOFF_WORK)/$*_power.txt --lef $(HANDOFF_OUT)/takahe_mtt.lef \
		--clocks clk_core clk_utmi --name $* -o $@

# the views read back by their readers: the abstract and models in the layout tool, the netlist,
# parasitics and constraints of func flat in the timer at the slow and fast corners against sign-off,
# and the func models in a wrapper against the flat port slacks
HANDOFF_READ ?= $(HANDOFF_OUT)
HANDOFF_SIGNOFF_REPORT ?= $(SIGNOFF_SLACK)/report.json
HANDOFF_CHECKS = $(HANDOFF_READ)/readback
HANDOFF_TIMER = sta -no_splash -exit

# tolerances: the worst slacks keep to the record's 2% of the clk_core period, and so do the model's port
# slacks, which move by up to a tenth of a nanosecond on a long port net because the model lumps the net's
# wire into the pin's capacitance; the flow's extractor reads about 3% more wire capacitance than
# sign-off's and the set-up's corner scales stand up to 1.5% from sign-off's, while a SPEF that carries
# another corner's scale is at least 8% off
HANDOFF_PERIOD = 8.333
HANDOFF_RECORD_PCT = 2
HANDOFF_PORT_TOLERANCE = 0.167
HANDOFF_CAPACITANCE_TOLERANCE = 6

.PHONY: handoff-readback
handoff-readback: $(if $(filter $(HANDOFF_OUT),$(HANDOFF_READ)),handoff)
	@test -d "$(HANDOFF_READ)" || { echo "handoff-readback: no views in '$(HANDOFF_READ)'"; exit 2; }
	rm -rf $(HANDOFF_CHECKS) && mkdir -p $(HANDOFF_CHECKS)
	HANDOFF_VIEWS=$(HANDOFF_READ) HANDOFF_CHECK=abstract HANDOFF_MODELS="$(HANDOFF_MODELS)" HANDOFF_NEIGHBOUR=$(SRAM_NAME) \
		HANDOFF_FIGURES=$(HANDOFF_CHECKS)/abstract.txt $(PNR_SCRIPT) $(HANDOFF_SCRIPTS)/readback.tcl \
		> $(HANDOFF_CHECKS)/abstract.log 2>&1 || { tail -20 $(HANDOFF_CHECKS)/abstract.log; exit 2; }
	HANDOFF_VIEWS=$(HANDOFF_READ) HANDOFF_CHECK=models HANDOFF_MODELS="$(HANDOFF_MODELS)" \
		HANDOFF_FIGURES=$(HANDOFF_CHECKS)/models.txt $(HANDOFF_TIMER) $(HANDOFF_SCRIPTS)/readback.tcl \
		> $(HANDOFF_CHECKS)/models.log 2>&1 || { tail -20 $(HANDOFF_CHECKS)/models.log; exit 2; }
	for corner in slow fast; do \
		HANDOFF_VIEWS=$(HANDOFF_READ) HANDOFF_CHECK=flat HANDOFF_MODE=func HANDOFF_CORNER=$$corner \
			HANDOFF_FIGURES=$(HANDOFF_CHECKS)/flat_$$corner.txt $(HANDOFF_TIMER) $(HANDOFF_SCRIPTS)/readback.tcl \
			> $(HANDOFF_CHECKS)/flat_$$corner.log 2>&1 || { tail -20 $(HANDOFF_CHECKS)/flat_$$corner.log; exit 2; }; \
		HANDOFF_VIEWS=$(HANDOFF_READ) HANDOFF_CHECK=model HANDOFF_MODE=func HANDOFF_CORNER=$$corner \
			HANDOFF_FLAT_FIGURES=$(HANDOFF_CHECKS)/flat_$$corner.txt \
			HANDOFF_FIGURES=$(HANDOFF_CHECKS)/model_$$corner.txt $(HANDOFF_TIMER) $(HANDOFF_SCRIPTS)/readback.tcl \
			> $(HANDOFF_CHECKS)/model_$$corner.log 2>&1 || { tail -20 $(HANDOFF_CHECKS)/model_$$corner.log; exit 2; }; \
	done
	python3 $(HANDOFF_SCRIPTS)/readback.py $(HANDOFF_READ) --signoff $(HANDOFF_SIGNOFF_REPORT) \
		--period $(HANDOFF_PERIOD) --record-pct $(HANDOFF_RECORD_PCT) --port-ns $(HANDOFF_PORT_TOLERANCE) --capacitance-pct $(HANDOFF_CAPACITANCE_TOLERANCE) \
		--models $(HANDOFF_MODELS) \
		--unclocked rst_core_n rst_utmi_n | tee $(HANDOFF_CHECKS)/readback.txt; \
		status=$${PIPESTATUS[0]}; echo $$status > $(HANDOFF_CHECKS)/status; exit $$status

# the read-back on broken copies of the views, from tests/cases/handoff: each must fail as a check (1)
HANDOFF_BAD_CASES := spef liberty lef

.PHONY: handoff-readback-bad
handoff-readback-bad: handoff
	failed=0; for case in $(HANDOFF_BAD_CASES); do \
		python3 $(PROJECT_ROOT)/tests/cases/handoff/make_bad.py $$case --good $(HANDOFF_OUT) --out $(HANDOFF_OUT)/bad_$$case \
			|| exit 2; \
		$(MAKE) --no-print-directory handoff-readback HANDOFF_READ=$(HANDOFF_OUT)/bad_$$case > $(HANDOFF_OUT)/bad_$$case.log 2>&1; \
		status=$$(cat $(HANDOFF_OUT)/bad_$$case/readback/status 2>/dev/null); \
		sed -n '/^FAIL/,$$p' $(HANDOFF_OUT)/bad_$$case/readback/readback.txt 2>/dev/null; \
		if [ "$$status" = 1 ]; then echo "$$case: the read-back fails on its bad input, as it must"; \
		else echo "$$case: the read-back gave '$$status' on its bad input"; failed=1; fi; \
	done; exit $$failed
