# hand-off views of the routed block
HANDOFF_RESULTS ?= $(FLOW_RESULTS)
HANDOFF_GDS ?= $(HANDOFF_RESULTS)/6_filled.gds
HANDOFF_SIGNOFF ?= $(PROJECT_ROOT)/build/signoff/takahe_mtt
HANDOFF_OUT ?= $(PROJECT_ROOT)/build/handoff
HANDOFF_WORK := $(HANDOFF_OUT)/work
HANDOFF_SCRIPTS := $(FLOW_MK_DIR)/handoff
HANDOFF_RUN := $(abspath $(HANDOFF_SIGNOFF))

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
export HANDOFF_FILL_CELLS := $(shell sed -n 's/^export FILLER_CELLS = //p' $(FLOW_MK_DIR)/config.mk)
export HANDOFF_CONSTRAINTS := $(SDC)
export HANDOFF_OUT HANDOFF_WORK

# the kit's fast SRAM view is at -55 C, the cells' at -40 C
export HANDOFF_LIBS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export HANDOFF_LIBS_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export HANDOFF_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

.PHONY: handoff
handoff: $(HANDOFF_FILES)

# the layout, GDS and sign-off run that the views come from, so that another one rebuilds them
.PHONY: handoff-source
HANDOFF_SOURCE_results = $(HANDOFF_RESULTS)
HANDOFF_SOURCE_gds = $(HANDOFF_GDS)
HANDOFF_SOURCE_signoff = $(HANDOFF_SIGNOFF)
$(addprefix $(HANDOFF_WORK)/,results.txt gds.txt signoff.txt): handoff-source
	@mkdir -p $(@D)
	@echo '$(abspath $(HANDOFF_SOURCE_$(basename $(@F))))' | cmp -s - $@ \
		|| echo '$(abspath $(HANDOFF_SOURCE_$(basename $(@F))))' > $@

$(HANDOFF_OUT)/takahe_mtt.gds: $(HANDOFF_GDS) $(HANDOFF_WORK)/gds.txt
	mkdir -p $(@D)
	cp $< $@

# abstract and netlists, from one reading of the layout
$(HANDOFF_WORK)/abstract.lef $(HANDOFF_OUT)/takahe_mtt.v $(HANDOFF_OUT)/takahe_mtt_pg.v &: \
		$(HANDOFF_DEF) $(HANDOFF_WORK)/results.txt $(HANDOFF_SCRIPTS)/views.tcl
	mkdir -p $(HANDOFF_WORK)
	$(PNR_SCRIPT) $(HANDOFF_SCRIPTS)/views.tcl > $(HANDOFF_WORK)/views.log 2>&1 || { tail -20 $(HANDOFF_WORK)/views.log; exit 1; }

$(HANDOFF_OUT)/takahe_mtt.lef: $(HANDOFF_WORK)/abstract.lef $(HANDOFF_SCRIPTS)/lef.py
	python3 $(HANDOFF_SCRIPTS)/lef.py $< --tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef --clocks clk_core clk_utmi \
		--supply-layer TopMetal1 --obstruct Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 -o $@

# the parasitics that sign-off timed, from its run of this very layout
$(HANDOFF_RUN)/report.json:
	@echo "handoff: no sign-off run in $(HANDOFF_RUN); run the sign-off command with --out there, or set HANDOFF_SIGNOFF"
	@exit 2

$(addprefix $(HANDOFF_OUT)/takahe_mtt_,$(addsuffix .spef,$(HANDOFF_CORNERS))) &: $(HANDOFF_RUN)/report.json \
		$(wildcard $(HANDOFF_RUN)/parasitics/*.spef) $(HANDOFF_DEF) $(HANDOFF_WORK)/signoff.txt \
		$(HANDOFF_WORK)/results.txt $(HANDOFF_SCRIPTS)/spef.py $(HANDOFF_SCRIPTS)/readers.py
	mkdir -p $(HANDOFF_OUT)
	python3 $(HANDOFF_SCRIPTS)/spef.py --signoff $(HANDOFF_RUN) --def $(HANDOFF_DEF) --design takahe_mtt \
		--corners $(HANDOFF_CORNERS) --out $(HANDOFF_OUT)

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

# the views read back by their readers: the abstract and models in the layout tool, the abstract's
# antenna figures against the layout tool's own on the routed block, the parasitics against sign-off's
# files, the supply netlist against the layout and the signal netlist, each mode and corner of the
# models flat in the timer against sign-off, and each model in a wrapper against the flat port slacks
HANDOFF_READ ?= $(HANDOFF_OUT)
HANDOFF_CHECKS = $(HANDOFF_READ)/readback
HANDOFF_TIMER = sta -no_splash -exit

# tolerances: the worst slacks keep to the record's 2% of the clk_core period, in shift too, and so do
# the model's port slacks, which move by up to a tenth of a nanosecond on a long port net because the
# model lumps the net's wire into the pin's capacitance; the abstract's antenna areas are printed to
# 1e-6 um2 from the same cell figures, and the checker prints its ratios to two decimals
HANDOFF_PERIOD = 8.333
HANDOFF_RECORD_PCT = 2
HANDOFF_PORT_TOLERANCE = 0.167
HANDOFF_ANTENNA_AREA = 0.0001
HANDOFF_ANTENNA_RATIO = 0.01

# the resets, and scan_en in shift, are bounded into the other clock's flops by set_max_delay without
# clock latency, which a model drops; the model then credits the capture clock's latency (0.35 ns on
# scan_en at the slow corner), so these ports' slacks are printed and not compared
HANDOFF_UNCOMPARED = rst_core_n rst_utmi_n shift:scan_en

.PHONY: handoff-readback
handoff-readback: $(if $(filter $(HANDOFF_OUT),$(HANDOFF_READ)),handoff)
	@test -d "$(HANDOFF_READ)" || { echo "handoff-readback: no views in '$(HANDOFF_READ)'"; exit 2; }
	rm -rf $(HANDOFF_CHECKS) && mkdir -p $(HANDOFF_CHECKS)
	HANDOFF_VIEWS=$(HANDOFF_READ) HANDOFF_CHECK=abstract HANDOFF_MODELS="$(HANDOFF_MODELS)" HANDOFF_NEIGHBOUR=$(SRAM_NAME) \
		HANDOFF_FIGURES=$(HANDOFF_CHECKS)/abstract.txt $(PNR_SCRIPT) $(HANDOFF_SCRIPTS)/readback.tcl \
		> $(HANDOFF_CHECKS)/abstract.log 2>&1 || { tail -20 $(HANDOFF_CHECKS)/abstract.log; exit 2; }
	HANDOFF_VIEWS=$(HANDOFF_READ) HANDOFF_CHECK=antenna \
		HANDOFF_FIGURES=$(HANDOFF_CHECKS)/antenna.txt $(PNR_SCRIPT) $(HANDOFF_SCRIPTS)/readback.tcl \
		> $(HANDOFF_CHECKS)/antenna.log 2>&1 || { tail -20 $(HANDOFF_CHECKS)/antenna.log; exit 2; }
	HANDOFF_VIEWS=$(HANDOFF_READ) HANDOFF_CHECK=models HANDOFF_MODELS="$(HANDOFF_MODELS)" \
		HANDOFF_FIGURES=$(HANDOFF_CHECKS)/models.txt $(HANDOFF_TIMER) $(HANDOFF_SCRIPTS)/readback.tcl \
		> $(HANDOFF_CHECKS)/models.log 2>&1 || { tail -20 $(HANDOFF_CHECKS)/models.log; exit 2; }
	for model in $(HANDOFF_MODELS); do \
		mode=$${model%_*}; corner=$${model#*_}; \
		HANDOFF_VIEWS=$(HANDOFF_READ) HANDOFF_CHECK=flat HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
			HANDOFF_FIGURES=$(HANDOFF_CHECKS)/flat_$$model.txt $(HANDOFF_TIMER) $(HANDOFF_SCRIPTS)/readback.tcl \
			> $(HANDOFF_CHECKS)/flat_$$model.log 2>&1 || { tail -20 $(HANDOFF_CHECKS)/flat_$$model.log; exit 2; }; \
		HANDOFF_VIEWS=$(HANDOFF_READ) HANDOFF_CHECK=model HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner \
			HANDOFF_FLAT_FIGURES=$(HANDOFF_CHECKS)/flat_$$model.txt \
			HANDOFF_FIGURES=$(HANDOFF_CHECKS)/model_$$model.txt $(HANDOFF_TIMER) $(HANDOFF_SCRIPTS)/readback.tcl \
			> $(HANDOFF_CHECKS)/model_$$model.log 2>&1 || { tail -20 $(HANDOFF_CHECKS)/model_$$model.log; exit 2; }; \
	done
	python3 $(HANDOFF_SCRIPTS)/readback.py $(HANDOFF_READ) --signoff $(HANDOFF_RUN) --def $(HANDOFF_DEF) \
		--lefs $(HANDOFF_LEFS) --fill-cells $(HANDOFF_FILL_CELLS) \
		--period $(HANDOFF_PERIOD) --record-pct $(HANDOFF_RECORD_PCT) --port-ns $(HANDOFF_PORT_TOLERANCE) \
		--area-um2 $(HANDOFF_ANTENNA_AREA) --ratio $(HANDOFF_ANTENNA_RATIO) --models $(HANDOFF_MODELS) \
		--unclocked $(HANDOFF_UNCOMPARED) | tee $(HANDOFF_CHECKS)/readback.txt; \
		status=$${PIPESTATUS[0]}; echo $$status > $(HANDOFF_CHECKS)/status; exit $$status

# the read-back on broken copies of the views, from tests/cases/handoff: each must fail as a check (1),
# with a difference that the read-back of the good views does not show
HANDOFF_BAD_CASES := spef spef_layout liberty lef antenna supply supply_missing shift_sdc

.PHONY: handoff-readback-bad
handoff-readback-bad: handoff
	$(MAKE) --no-print-directory handoff-readback HANDOFF_READ=$(HANDOFF_OUT) > $(HANDOFF_OUT)/good.log 2>&1; \
		status=$$(cat $(HANDOFF_OUT)/readback/status 2>/dev/null); \
		if [ "$$status" != 0 ] && [ "$$status" != 1 ]; then tail -20 $(HANDOFF_OUT)/good.log; exit 2; fi
	failed=0; for case in $(HANDOFF_BAD_CASES); do \
		python3 $(PROJECT_ROOT)/tests/cases/handoff/make_bad.py $$case --good $(HANDOFF_OUT) --out $(HANDOFF_OUT)/bad_$$case \
			|| exit 2; \
		$(MAKE) --no-print-directory handoff-readback HANDOFF_READ=$(HANDOFF_OUT)/bad_$$case > $(HANDOFF_OUT)/bad_$$case.log 2>&1; \
		status=$$(cat $(HANDOFF_OUT)/bad_$$case/readback/status 2>/dev/null); \
		new=$$(comm -13 <(sort $(HANDOFF_OUT)/readback/misses.txt) <(sort $(HANDOFF_OUT)/bad_$$case/readback/misses.txt 2>/dev/null)); \
		echo "$$new" | head -3 | sed 's/^/  /'; \
		if [ "$$status" = 1 ] && [ -n "$$new" ]; then echo "$$case: the read-back fails on its bad input, as it must"; \
		else echo "$$case: the read-back gave '$$status' on its bad input, with no difference of its own"; failed=1; fi; \
	done; exit $$failed
