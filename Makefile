# macroom_ecf build

TOP := macroom_ecf
DESIGN ?= design.json
SIGNOFF_CONFIG := signoff/$(TOP).toml
BUILD := build
SYNTH_DIR := $(BUILD)/synth
EQUIV_DIR := $(BUILD)/equivalence

# Checks of the sign-off command that every landing runs
CI_CHECKS ?= lock,design,bench,coverage,mutants

# IHP SG13G2 views: the kit's slow corner Liberty, and the LEF of the stock
# flow's platform, which the layout is written with
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
STDCELL_SLOW_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
SRAM_SLOW_LIBS := $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# RTL in the order of the design file
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN))

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/figures.mk
include scripts/fill_timing.mk

# Placement that CI stops at, written by ci-place
CI_PLACED_DEF ?= $(BUILD)/flow/placed.def

.PHONY: all synth bench ci signoff clean equivalence early FORCE
.DEFAULT_GOAL := all

all: synth

# Rewrite a stage's input sum only when the content changes, so that a file
# that was touched but not changed rebuilds nothing
define content_sum
@mkdir -p $(@D)
@sha256sum $(1) > $@.new
@printf '%s\n' $(2) >> $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Synthesis. The netlist and its constraints are replaced only when their
# content changes, so that a run that gives the same netlist does not start
# the layout again.
synth: $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/$(TOP).sdc

$(SYNTH_DIR)/inputs.sum: FORCE
	$(call content_sum,$(RTL_FILES) constraints/func.sdc $(SYNTH_SCRIPTS) $(KIT_LIBS),'$(RTL_FILES)' '$(SYNTH_VERSION)')

$(SYNTH_DIR)/synthesized: $(SYNTH_DIR)/inputs.sum
	$(SYNTHESIZE)
	cmp -s $(SYNTH_DIR)/netlist.v $(SYNTH_DIR)/$(TOP).v || cp $(SYNTH_DIR)/netlist.v $(SYNTH_DIR)/$(TOP).v
	cmp -s constraints/func.sdc $(SYNTH_DIR)/$(TOP).sdc || cp constraints/func.sdc $(SYNTH_DIR)/$(TOP).sdc
	touch $@

$(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/$(TOP).sdc: $(SYNTH_DIR)/synthesized ;

# Testbench runs
bench:
	$(MAKE) -f tb/bench.mk bench

# Bad inputs that the bench's power window and revision checks must fail
.PHONY: check-window-figures check-revision-field

check-window-figures check-revision-field:
	$(MAKE) -f tb/bench.mk $@

# Equivalence of the last CI netlist with the RTL
equivalence: $(EQUIV_DIR)/equivalent

$(EQUIV_DIR)/inputs.sum: FORCE
	$(call content_sum,$(RTL_FILES) $(CI_PLACED_DEF) $(SYNTH_DIR)/$(TOP).v tools/tools.mk tools/drop_ports.py tools/def_netlist.tcl tools/equivalence_rtl.yaml tools/equivalence_layout.yaml tools/equivalence_copies.yaml tools/fold_copies.py,'$(EQUIV_VERSION)' '$(SYNTH_VERSION)' '$(LAYOUT_VERSION)')

$(EQUIV_DIR)/equivalent: $(EQUIV_DIR)/inputs.sum
	rm -f $@
	$(PROVE_EQUIVALENCE)
	touch $@

# Constraints and taps of the CI placement
early:
	signoff run $(SIGNOFF_CONFIG) --early $(CI_PLACED_DEF)

# Every landing
ci:
	@echo "ci: sign-off checks $(CI_CHECKS)"
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS)
	@echo "ci: area, power, region, spare cell and revision scripts"
	$(MAKE) check-area-script
	$(MAKE) check-power-script
	$(MAKE) check-regions-script
	$(MAKE) check-spare-script
	$(MAKE) check-revision-script
	@echo "ci: lockstep against release 2.2"
	$(MAKE) lockstep
	@echo "ci: planted faults of the lockstep and the four-state reset check"
	$(MAKE) check-lockstep-fault
	$(MAKE) check-lockstep-select-fault
	$(MAKE) check-reset-4state-faults
	@echo "ci: bad inputs of the bench's power window and revision checks"
	$(MAKE) check-window-figures
	$(MAKE) check-revision-field
	@echo "ci: synthesis and placement"
	$(MAKE) ci-place
	@echo "ci: clone stage without candidates"
	$(MAKE) check-clone-miss
	@echo "ci: constraint check on a register with a tied clock that is not a spare"
	$(MAKE) check-constraints-fault
	@echo "ci: equivalence"
	$(MAKE) equivalence
	@echo "ci: constraints on the placed design"
	$(MAKE) early
	@echo "ci: floorplan and scan targets"
	python3 scripts/check_floorplan.py --unstitched $(CI_PLACED_DEF)
	@echo "ci: spare clusters and revision ties on the legalized placement, and the checks' bad inputs"
	$(MAKE) $(FLOW_RESULTS)/7_detail_place.odb
	$(MAKE) spare-cells SPARE_DEF=$(FLOW_RESULTS)/7_detail_place.def
	$(MAKE) check-spare-drop SPARE_DEF=$(FLOW_RESULTS)/7_detail_place.def
	$(MAKE) check-revision REVISION_DEF=$(FLOW_RESULTS)/7_detail_place.def REVISION_NETLIST=
	@echo "ci: SRAM pin flops"
	$(MAKE) check-macro-flops

# The whole flow and sign-off. SIGNOFF_FLAGS passes options such as --record.
# The density rules of the filled layers run beside it, in a DRC of their own
# under signoff/$(TOP)_filled.toml, since the block's sign-off leaves them out.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8
SIGNOFF_FILLED_CONFIG := signoff/$(TOP)_filled.toml
SIGNOFF_FILLED_JOBS ?= 6
SIGNOFF_FILLED_DIR ?= $(BUILD)/signoff/$(TOP)_filled

signoff: synth final views release-2-2
	@status=0; \
	mkdir -p $(BUILD)/signoff; \
	signoff run $(SIGNOFF_FILLED_CONFIG) --only drc -j $(SIGNOFF_FILLED_JOBS) --out $(SIGNOFF_FILLED_DIR) \
	  > $(BUILD)/signoff/$(TOP)_filled.log 2>&1 & filled=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	wait $$filled || status=1; \
	echo "signoff: density of the filled layers, $(SIGNOFF_FILLED_CONFIG)"; \
	cat $(BUILD)/signoff/$(TOP)_filled.log; \
	for check in own-checks scan-shift reset-4state check-macro-flops check-routes check-views \
	  spare-cells check-spare-drop check-revision check-revision-faults check-clone-clocks; do \
	  $(MAKE) $$check SCAN_SHIFT_LAYOUT=$(FLOW_RESULTS)/11_final.odb || status=1; \
	done; \
	$(MAKE) design-figures || status=1; \
	exit $$status

clean:
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(BUILD)/flow $(BUILD)/signoff

FORCE:
