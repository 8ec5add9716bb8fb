# tables of the integration notes from a routed layout; RUN names the layout, PIN_TABLE_DEF its DEF
# when it is not the flow's own, and its chain record is read from beside the DEF
PIN_TABLE_DEF ?= $(FLOW_RESULTS)/6_final.def
PIN_TABLE_CHAINS ?= $(dir $(PIN_TABLE_DEF))scan_chains.txt

.PHONY: pin-table
pin-table:
	@test -n "$(RUN)" || { echo "pin-table: name the layout's run, RUN=..."; exit 2; }
	python3 flow/pin_table.py --def $(PIN_TABLE_DEF) --chains $(PIN_TABLE_CHAINS) --sdc constraints/takahe_mtt.sdc \
		--layout $(RUN) --pins doc/pin_table.inc --chain-table doc/scan_chains.inc
