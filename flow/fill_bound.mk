# bound of metal fill on timing: the fill of the final layout is tied to VSS in a scratch copy, and
# both copies are extracted and timed as sign-off does it, one corner and mode a session
FILL_BOUND_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FILL_BOUND_OUT ?= $(FLOW_BUILD)/fill_bound
FILL_BOUND_SCRIPT := $(FILL_BOUND_DIR)/fill_bound.tcl
FILL_BOUND_SOURCE := $(FLOW_RESULTS)/6_final.odb
FILL_BOUND_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5
FILL_BOUND_VARIANTS := nofill filled grounded $(FILL_BOUND_LAYERS)
FILL_BOUND_CORNERS := slow fast
FILL_BOUND_MODES := func shift

# the flow's own fill where its final database holds one; until then a scratch fill by the project's
# rules, or by the platform's without TopMetal1 and TopMetal2, which the straps take
FILL_BOUND_PROJECT_RULES := $(FILL_BOUND_DIR)/fill/metal_fill.json
FILL_BOUND_RULES_FROM := $(or $(wildcard $(FILL_BOUND_PROJECT_RULES)),$(PLATFORM_DIR)/fill.json)
FILL_BOUND_RULES := $(FILL_BOUND_OUT)/fill.json

# sign-off's extraction: the kit's nominal rules, one thread, capacitance scaled for each corner
FILL_BOUND_RCX_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
FILL_BOUND_SIGNOFF_EXTRACT = openroad -no_splash -no_init -threads 1 -exit
FILL_BOUND_SCALE_slow := 1.12
FILL_BOUND_SCALE_fast := 0.88
FILL_BOUND_LIBS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
FILL_BOUND_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

# sign-off's worst slacks, from the report of a whole run on the same layout
FILL_BOUND_SIGNOFF ?= $(PROJECT_ROOT)/build/signoff/takahe_mtt/report.json
FILL_BOUND_SLACK_ARGS = --signoff $(FILL_BOUND_SIGNOFF)

FILL_BOUND_ENV = FILL_BOUND_OUT=$(FILL_BOUND_OUT) FILL_BOUND_RCX_RULES=$(FILL_BOUND_RCX_RULES) \
	FILL_BOUND_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM_NAME).lef"

FILL_BOUND_TIMING := $(foreach variant,filled grounded,$(foreach corner,$(FILL_BOUND_CORNERS),\
	$(foreach mode,$(FILL_BOUND_MODES),$(FILL_BOUND_OUT)/timing/$(variant)_$(corner)_$(mode).txt)))
FILL_BOUND_SPEFS := $(foreach extractor,signoff layout,$(foreach variant,$(FILL_BOUND_VARIANTS),\
	$(FILL_BOUND_OUT)/spef/$(extractor)_$(variant).spef))

.PHONY: fill-bound fill-bound-bad fill-bound-source
fill-bound: $(FILL_BOUND_SPEFS) $(FILL_BOUND_TIMING)
	python3 $(PROJECT_ROOT)/checks/fill_bound.py --dir $(FILL_BOUND_OUT) $(FILL_BOUND_SLACK_ARGS) \
		--out $(FILL_BOUND_OUT)/fill_bound.txt

# the summary on bad sign-off reports: slacks under the difference must fail (1), a report without
# figures must stop it (2)
fill-bound-bad: $(FILL_BOUND_SPEFS) $(FILL_BOUND_TIMING)
	failed=0; for case in low_slack:1 no_figures:2; do \
		name=$${case%:*}; expected=$${case#*:}; \
		python3 $(PROJECT_ROOT)/checks/fill_bound.py --dir $(FILL_BOUND_OUT) \
			--signoff $(PROJECT_ROOT)/tests/cases/fill_bound/$$name.json \
			--out $(FILL_BOUND_OUT)/bad_$$name.txt > $(FILL_BOUND_OUT)/bad_$$name.log 2>&1; \
		status=$$?; tail -3 $(FILL_BOUND_OUT)/bad_$$name.log; \
		if [ $$status -eq $$expected ]; then echo "$$name: exit $$status, as it must"; \
		else echo "$$name: exit $$status on its bad input, not $$expected"; failed=1; fi; \
	done; exit $$failed

# which fill the copies come from, so that a change of source redraws them
$(FILL_BOUND_OUT)/source.txt: fill-bound-source
	@mkdir -p $(@D)
	@echo '$(FILL_BOUND_SOURCE) $(FILL_BOUND_RULES_FROM)' | cmp -s - $@ \
		|| echo '$(FILL_BOUND_SOURCE) $(FILL_BOUND_RULES_FROM)' > $@

$(FILL_BOUND_RULES): $(FILL_BOUND_RULES_FROM) $(FILL_BOUND_OUT)/source.txt
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); [rules["layers"].pop(name, None) for name in ("TopMetal1", "TopMetal2")]; json.dump(rules, open(sys.argv[2], "w"), indent=2)' $< $@

$(FILL_BOUND_OUT)/filled.def $(FILL_BOUND_OUT)/grounded.def $(FILL_BOUND_OUT)/wire_length.txt $(FILL_BOUND_OUT)/fills.txt &: \
		$(FILL_BOUND_SOURCE) $(FILL_BOUND_RULES) $(FILL_BOUND_OUT)/source.txt $(FILL_BOUND_SCRIPT)
	rm -f $(FILL_BOUND_OUT)/filled.def $(FILL_BOUND_OUT)/grounded.def $(FILL_BOUND_OUT)/fills.txt
	$(FILL_BOUND_ENV) FILL_BOUND_STEP=ground FILL_BOUND_SOURCE=$(FILL_BOUND_SOURCE) FILL_BOUND_RULES=$(FILL_BOUND_RULES) \
		FILL_BOUND_RULES_FROM=$(FILL_BOUND_RULES_FROM) \
		$(PNR_SCRIPT) $(FILL_BOUND_SCRIPT) > $(FILL_BOUND_OUT)/ground.log 2>&1 \
		|| { tail -20 $(FILL_BOUND_OUT)/ground.log; rm -f $(FILL_BOUND_OUT)/*.def; exit 2; }

$(FILL_BOUND_OUT)/spef/signoff_%.spef: $(FILL_BOUND_OUT)/filled.def $(FILL_BOUND_OUT)/grounded.def $(FILL_BOUND_SCRIPT)
	mkdir -p $(@D)
	$(FILL_BOUND_ENV) FILL_BOUND_STEP=extract FILL_BOUND_VARIANT=$* FILL_BOUND_SPEF=$@ \
		$(FILL_BOUND_SIGNOFF_EXTRACT) $(FILL_BOUND_SCRIPT) > $(@:.spef=.log) 2>&1 \
		|| { tail -20 $(@:.spef=.log); rm -f $@; exit 2; }

$(FILL_BOUND_OUT)/spef/layout_%.spef: $(FILL_BOUND_OUT)/filled.def $(FILL_BOUND_OUT)/grounded.def $(FILL_BOUND_SCRIPT)
	mkdir -p $(@D)
	$(FILL_BOUND_ENV) FILL_BOUND_STEP=extract FILL_BOUND_VARIANT=$* FILL_BOUND_SPEF=$@ \
		$(PNR_SCRIPT) $(FILL_BOUND_SCRIPT) > $(@:.spef=.log) 2>&1 \
		|| { tail -20 $(@:.spef=.log); rm -f $@; exit 2; }

define fill_bound_timing
$(FILL_BOUND_OUT)/timing/$(1)_$(2)_$(3).txt: $(FILL_BOUND_OUT)/spef/signoff_$(1).spef $(FILL_BOUND_OUT)/wire_length.txt \
		$(SDC) $(FILL_BOUND_SCRIPT)
	mkdir -p $$(@D)
	$(FILL_BOUND_ENV) FILL_BOUND_STEP=time FILL_BOUND_SPEF=$$< FILL_BOUND_SCALE=$(FILL_BOUND_SCALE_$(2)) \
		FILL_BOUND_LIBS="$(FILL_BOUND_LIBS_$(2))" FILL_BOUND_SDC=$(SDC) TIMING_MODE=$(3) FILL_BOUND_FIGURES=$$@.part \
		$(PNR_SCRIPT) $(FILL_BOUND_SCRIPT) > $$(@:.txt=.log) 2>&1 || { tail -20 $$(@:.txt=.log); exit 2; }
	mv $$@.part $$@
endef
$(foreach variant,filled grounded,$(foreach corner,$(FILL_BOUND_CORNERS),$(foreach mode,$(FILL_BOUND_MODES),\
	$(eval $(call fill_bound_timing,$(variant),$(corner),$(mode))))))
