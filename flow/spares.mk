SPARES_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SPARES_ROOT := $(abspath $(SPARES_DIR)/..)
SPARES_CONFIG := $(SPARES_DIR)/config.mk
SPARES_CASES := $(SPARES_ROOT)/tests/cases/spares_bad
SPARES_BAD := $(FLOW_BUILD)/spares_bad
spare_setting = $$(sed -n 's/^export $(1) = //p' $(SPARES_CONFIG))

SPARE_REACH_DEF ?= $(FLOW_RESULTS)/3_place.def
SPARE_REACH_RUN = python3 $(SPARES_ROOT)/checks/spare_reach.py --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	--limit $(call spare_setting,SPARE_REACH) --drift $(call spare_setting,SPARE_DRIFT)
SPARES_ENDPOINT_RUN = SPARES_CHECK_FLOW=$(SPARES_DIR) SPARES_CHECK_SDC=$(SDC) \
	SPARES_CHECK_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(SRAM_NAME).lef" \
	SPARES_CHECK_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib" \
	$(PNR_SCRIPT) $(SPARES_CASES)/endpoint_check_def.tcl

.PHONY: spare-reach spare-reach-bad spares-check-bad

# reach of the spare groups on the placed block, or on the DEF in SPARE_REACH_DEF
spare-reach: place
	$(SPARE_REACH_RUN) --def $(SPARE_REACH_DEF) --plan $(FLOW_RESULTS)/spares.txt

# every second lattice group taken out, which must leave logic cells out of reach
spare-reach-bad: place
	rm -rf $(SPARES_BAD)/thinned
	python3 $(SPARES_CASES)/make_bad.py --def $(FLOW_RESULTS)/3_place.def --plan $(FLOW_RESULTS)/spares.txt \
		--case thinned --output $(SPARES_BAD)/thinned
	$(SPARE_REACH_RUN) --def $(SPARES_BAD)/thinned/placed.def --plan $(SPARES_BAD)/thinned/spares.txt \
		> $(SPARES_BAD)/thinned/reach.log 2>&1; \
	status=$$?; cat $(SPARES_BAD)/thinned/reach.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL  [0-9]* logic cells farther than' $(SPARES_BAD)/thinned/reach.log; then \
		echo "spare reach fails on the thinned groups, as it must"; \
	else echo "spare reach gave $$status on the thinned groups, without the reach failure"; exit 1; fi

# $(1) case, $(2) line the floorplan check must print, $(3) line the endpoint check must print
define spares_bad_case
	rm -rf $(SPARES_BAD)/$(1)
	python3 $(SPARES_CASES)/make_bad.py --def $(FLOW_RESULTS)/3_place.def --plan $(FLOW_RESULTS)/spares.txt \
		--case $(1) --output $(SPARES_BAD)/$(1)
	python3 $(SPARES_ROOT)/checks/floorplan_check.py --def $(SPARES_BAD)/$(1)/placed.def --config $(SPARES_CONFIG) \
		--spares $(SPARES_BAD)/$(1)/spares.txt > $(SPARES_BAD)/$(1)/floorplan.log 2>&1; \
	status=$$?; grep '^FAIL\|^floorplan check' $(SPARES_BAD)/$(1)/floorplan.log; \
	if [ $$status -eq 1 ] && grep -q '$(2)' $(SPARES_BAD)/$(1)/floorplan.log; then \
		echo "floorplan check fails on $(1), as it must"; \
	else echo "floorplan check gave $$status on $(1), without '$(2)'"; exit 1; fi
	SPARES_CHECK_DEF=$(SPARES_BAD)/$(1)/placed.def SPARES_CHECK_PLAN=$(SPARES_BAD)/$(1)/spares.txt \
		$(SPARES_ENDPOINT_RUN) > $(SPARES_BAD)/$(1)/endpoint.log 2>&1; \
	status=$$?; grep '^Error' $(SPARES_BAD)/$(1)/endpoint.log; \
	if [ $$status -ne 0 ] && grep -q '$(3)' $(SPARES_BAD)/$(1)/endpoint.log; then \
		echo "endpoint check fails on $(1), as it must"; \
	else echo "endpoint check gave $$status on $(1), without '$(3)'"; exit 1; fi
endef

# the endpoint check outside the flow passes on the placed block and still fails on an output
# without its delay; then both checks fail on a spare flop without its reset tie and on a logic
# flop under the spare prefix
spares-check-bad: place
	mkdir -p $(SPARES_BAD)
	SPARES_CHECK_DEF=$(FLOW_RESULTS)/3_place.def SPARES_CHECK_PLAN=$(FLOW_RESULTS)/spares.txt \
		$(SPARES_ENDPOINT_RUN) > $(SPARES_BAD)/endpoint_good.log 2>&1 || { tail -20 $(SPARES_BAD)/endpoint_good.log; exit 1; }
	grep 'FLW-0962' $(SPARES_BAD)/endpoint_good.log
	SPARES_CHECK_DEF=$(FLOW_RESULTS)/3_place.def SPARES_CHECK_PLAN=$(FLOW_RESULTS)/spares.txt \
		$(subst SPARES_CHECK_SDC=$(SDC),SPARES_CHECK_SDC=$(SPARES_ROOT)/tests/cases/flow/sdc_unconstrained.sdc,$(SPARES_ENDPOINT_RUN)) \
		> $(SPARES_BAD)/endpoint_untimed.log 2>&1; \
	status=$$?; grep -A1 '^Warning: There is 1 unconstrained' $(SPARES_BAD)/endpoint_untimed.log; \
	if [ $$status -ne 0 ] && grep -q '^  hc_ttreq_done$$' $(SPARES_BAD)/endpoint_untimed.log; then \
		echo "endpoint check fails on the untimed output, as it must"; \
	else echo "endpoint check gave $$status on the untimed output, without hc_ttreq_done"; exit 1; fi
	$(call spares_bad_case,untied,^FAIL  spare ties: 1 spare inputs,RESET_B is unconnected)
	$(call spares_bad_case,renamed,^FAIL  spare counts: sg13g2_sdfrbpq_1 1 of 0,carries the spare prefix but is in no plan)
