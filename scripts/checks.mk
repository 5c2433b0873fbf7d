# Project checks on the netlists

MACRO_FLOP_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
CHECKS_DIR := $(BUILD)/checks

.PHONY: check-macro-flops

# Fail on an SRAM pin flop whose reset or set is live. The netlist is not
# rebuilt here, so run make synth (or the layout) first.
check-macro-flops:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_macro_flops.py $(MACRO_FLOP_NETLIST) --liberty $(STDCELL_SLOW_LIB) \
		--list $(CHECKS_DIR)/macro_flops.txt
