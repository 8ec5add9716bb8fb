FILL_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FILL_SETTINGS := $(FILL_MK_DIR)/config.mk
fill_setting = $(shell sed -n 's/^export $(1) = //p' $(FILL_SETTINGS))
FILL_EDGE_DISTANCE := $(call fill_setting,FILL_EDGE_DISTANCE)
FILL_MACRO_KEEPOUT := $(call fill_setting,FILL_MACRO_KEEPOUT)
FILL_DIE_AREA := $(call fill_setting,DIE_AREA)
FILLED_GDS := $(FLOW_RESULTS)/6_filled.gds
FILL_CHECK = python3 $(PROJECT_ROOT)/checks/fill_check.py --die $(FILL_DIE_AREA) --edge $(FILL_EDGE_DISTANCE) \
	--keepout $(FILL_MACRO_KEEPOUT) --macro $(SRAM_NAME)

.PHONY: filled-gds fill-check fill-check-bad

# the front end and TopMetal1 filled in the merged GDS, with the L on the boundary layer
filled-gds: $(FILLED_GDS)

$(FILLED_GDS): $(FLOW_RESULTS)/6_final.gds $(FILL_MK_DIR)/fill/layout_fill.py $(FILL_SETTINGS)
	@test -n "$(FILL_EDGE_DISTANCE)" -a -n "$(FILL_MACRO_KEEPOUT)" || { echo "filled-gds: no fill distances in $(FILL_SETTINGS)"; exit 2; }
	mkdir -p $(FLOW_BUILD)/logs
	klayout -b -r $(FILL_MK_DIR)/fill/layout_fill.py -rd input=$< -rd output=$@.part \
		-rd edge=$(FILL_EDGE_DISTANCE) -rd keepout=$(FILL_MACRO_KEEPOUT) -rd macro=$(SRAM_NAME) \
		> $(FLOW_BUILD)/logs/6_filled_gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/6_filled_gds.log; exit 1; }
	mv $@.part $@
	tail -6 $(FLOW_BUILD)/logs/6_filled_gds.log

fill-check: $(FILLED_GDS)
	$(FILL_CHECK) --gds $<

# bad copies of the filled GDS, one fault each, on each of which the rule that the fault breaks must fail
# as a check (exit 1), with the fault's own shape in its list
FILL_BAD := $(FLOW_BUILD)/fill_bad
FILL_BAD_CASES := top_metal2 notch macro_fill edge_fill boundary windows
fill-check-bad: $(FILLED_GDS)
	rm -rf $(FILL_BAD)
	python3 $(PROJECT_ROOT)/tests/cases/fill_bad/make_bad.py --gds $< --die $(FILL_DIE_AREA) \
		--macro $(SRAM_NAME) --output $(FILL_BAD) $(FILL_BAD_CASES)
	for case in $(FILL_BAD_CASES); do \
		$(FILL_CHECK) --gds $(FILL_BAD)/$$case.gds --only $$case > $(FILL_BAD)/$$case.log 2>&1; status=$$?; \
		grep '^FAIL' $(FILL_BAD)/$$case.log; \
		if [ $$status -eq 1 ] && grep -q "^FAIL $$case:" $(FILL_BAD)/$$case.log \
			&& grep -qF -f $(FILL_BAD)/$$case.expect $(FILL_BAD)/$$case.log; then \
			echo "fill check fails on $$case, as it must"; \
		else echo "fill check gave $$status on $$case, without failing $$case"; exit 1; fi; \
	done
