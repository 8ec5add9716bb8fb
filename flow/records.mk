# the worst fast hold path of a routed layout, and what its hold-repair delay cells drive
# HOLD_RESULTS may name the results folder of another layout
HOLD_RESULTS ?= $(FLOW_RESULTS)

.PHONY: hold-report
hold-report:
	HOLD_RESULTS=$(HOLD_RESULTS) \
	SLOW_LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib" \
	FAST_LIB_FILES="$(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib" \
	$(PNR_SCRIPT) $(FLOW_MK_DIR)/hold_report.tcl
