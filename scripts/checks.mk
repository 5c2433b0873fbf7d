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

# Scan shift through every chain of a layout, in Verilator with cell models
# read from Liberty. The expected lengths come from the stitching listing.
SCAN_SHIFT_LAYOUT ?= $(FLOW_RESULTS)/7_detail_place.odb
SCAN_SHIFT_CHAINS ?= $(dir $(SCAN_SHIFT_LAYOUT))reports/scan_chains.txt
SCAN_SHIFT_DIR ?= $(CHECKS_DIR)/scan_shift
SCAN_SHIFT_NETLIST ?= $(SCAN_SHIFT_DIR)/netlist.v
SCAN_SHIFT_LENGTHS ?= $(shell awk '{count[$$1]++} END {for (chain in count) printf "+length%d=%d ", chain, count[chain]}' $(SCAN_SHIFT_CHAINS))
SCAN_SHIFT_SEED ?= 1
SCAN_SHIFT_MODEL := $(SCAN_SHIFT_DIR)/obj/Vscan_shift_tb
SIM_SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v)

.PHONY: scan-shift reset-4state

# Write the netlist on every run, since the layout may come from another
# folder, and replace it only when it changes, so that the model is rebuilt
# only then. The layout is not rebuilt here, so run make place (or the whole
# flow) first.
$(SCAN_SHIFT_DIR)/netlist.v: scripts/write_netlist.tcl FORCE
	@mkdir -p $(@D)
	LAYOUT_DB=$(SCAN_SHIFT_LAYOUT) LAYOUT_NETLIST=$@.new $(PNR) scripts/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
		|| { tail -n 20 $(@D)/netlist.log; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "scan-shift: new netlist from $(SCAN_SHIFT_LAYOUT)"; fi

$(SCAN_SHIFT_DIR)/cells.v: $(STDCELL_SLOW_LIB)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

$(SCAN_SHIFT_MODEL): $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_DIR)/cells.v tests/sg13g2_slgcp_1.sv tests/scan_shift_tb.sv
	@echo "scan-shift: building $(SCAN_SHIFT_NETLIST)"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SPECIFYIGN \
		--x-initial unique --x-assign unique -j 4 --build-jobs 4 --top-module scan_shift_tb \
		-Mdir $(SCAN_SHIFT_DIR)/obj $(SCAN_SHIFT_DIR)/cells.v tests/sg13g2_slgcp_1.sv $(SIM_SRAM_MODELS) \
		$(SCAN_SHIFT_NETLIST) tests/scan_shift_tb.sv > $(SCAN_SHIFT_DIR)/build.log 2>&1 \
		|| { tail -n 40 $(SCAN_SHIFT_DIR)/build.log; exit 1; }

# Pass only on a last verdict line of SCAN SHIFT PASS, so that a crash fails
scan-shift: $(SCAN_SHIFT_MODEL) $(SCAN_SHIFT_CHAINS)
	$(SCAN_SHIFT_MODEL) $(SCAN_SHIFT_LENGTHS) +verilator+rand+reset+2 +verilator+seed+$(SCAN_SHIFT_SEED) \
		2>&1 | tee $(SCAN_SHIFT_DIR)/run.log
	grep -E '^SCAN SHIFT (PASS|FAIL)$$' $(SCAN_SHIFT_DIR)/run.log | tail -n 1 | grep -qx 'SCAN SHIFT PASS'
	! grep -qx 'SCAN SHIFT FAIL' $(SCAN_SHIFT_DIR)/run.log

# Reset from an unknown state, four-state, on the RTL and the synthesized
# netlist: no unknown control output, flop clock (in the RTL, clock gate
# output) or macro enable after the release. The netlist is not rebuilt
# here. RESET_4STATE_FAULT names a patch from tests/faults that is applied to
# a copy of the RTL, which must then fail; the netlist is not run then.
RESET_4STATE_DIR ?= $(CHECKS_DIR)/reset_4state
RESET_4STATE_FAULT ?=
RESET_4STATE_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
RESET_4STATE_CELLS := -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
RESET_4STATE_BINDS := $(RESET_4STATE_DIR)/flop_binds.sv
RESET_4STATE_FAULTY := $(RESET_4STATE_DIR)/$(basename $(notdir $(RESET_4STATE_FAULT)))
ifneq ($(RESET_4STATE_FAULT),)
RESET_4STATE_RTL := $(addprefix $(RESET_4STATE_FAULTY)/,$(RTL_FILES))
else
RESET_4STATE_RTL ?= $(RTL_FILES)
endif

# Run one design; it passes only on a last verdict line of RESET 4STATE PASS
define reset_4state_run
@echo "reset-4state: $(1)"
$(SIM_RESET_4STATE) $(RESET_4STATE_CELLS) $(SIM_SRAM_MODELS) $(2) tests/reset_4state_tb.sv $(3) 2>&1 | tee $(RESET_4STATE_DIR)/$(1).log
grep -E '^RESET 4STATE (PASS|FAIL)$$' $(RESET_4STATE_DIR)/$(1).log | tail -n 1 | grep -qx 'RESET 4STATE PASS'
! grep -qx 'RESET 4STATE FAIL' $(RESET_4STATE_DIR)/$(1).log
endef

# Copy the RTL into folder 1 and apply patch 2 there
define plant_fault
rm -rf $(1)
mkdir -p $(1)
cp --parents $(RTL_FILES) $(1)
cd $(1) && patch --no-backup-if-mismatch -s -p1 < $(abspath $(2))
@echo "$(2) planted in $(1)"
touch $(1)/applied
endef

$(RESET_4STATE_FAULTY)/applied: $(RESET_4STATE_FAULT) $(RTL_FILES)
	$(call plant_fault,$(@D),$(RESET_4STATE_FAULT))

.PHONY: reset-4state-netlist

reset-4state: $(if $(RESET_4STATE_FAULT),$(RESET_4STATE_FAULTY)/applied)
	@mkdir -p $(RESET_4STATE_DIR)
	$(call reset_4state_run,rtl,$(RESET_4STATE_RTL))
	$(if $(RESET_4STATE_FAULT),,$(MAKE) --no-print-directory reset-4state-netlist)

reset-4state-netlist:
	@mkdir -p $(RESET_4STATE_DIR)
	python3 scripts/flop_clock_binds.py $(RESET_4STATE_NETLIST) --liberty $(STDCELL_SLOW_LIB) \
		--output $(RESET_4STATE_BINDS) --count $(RESET_4STATE_DIR)/flops.txt
	$(call reset_4state_run,netlist,+define+NETLIST $(RESET_4STATE_NETLIST),$(RESET_4STATE_BINDS) \
		+flops=$$(cat $(RESET_4STATE_DIR)/flops.txt))

# Each reset fault must fail the RTL run on the probe that it is meant for,
# so that a patch that no longer applies or a failure elsewhere does not pass.
# Unknown BIST strobes also reach the attenuation read data gates' enables,
# whose unknown clocks are then the first to show. A comma separates the
# probes that a fault may fail on.
RESET_FAULT_PROBES := reset_4state_unreset_enable:u_gate_stage.u_clock_probe:.clock.x \
	reset_4state_bist_strobes:A_BIST_EN.1.with.A_BIST_MEN.x,u_atten_ram.u_gate_read_data.u_clock_probe:.clock.x

.PHONY: check-reset-4state-faults

check-reset-4state-faults:
	@for entry in $(RESET_FAULT_PROBES); do \
	  fault=$${entry%%:*}; expected=$$(echo "$${entry#*:}" | tr , '|'); log=$(RESET_4STATE_DIR)/$$fault.log; \
	  mkdir -p $(RESET_4STATE_DIR); \
	  echo "check-reset-4state-faults: $$fault"; \
	  if $(MAKE) --no-print-directory reset-4state RESET_4STATE_FAULT=tests/faults/$$fault.patch > $$log 2>&1; then \
	    echo "check-reset-4state-faults: $$fault passed"; exit 1; \
	  fi; \
	  grep -E '^reset_4state: [0-9]+ (flop clocks|clock gate outputs)' $$log; \
	  grep -qE "^FAIL .*($$expected)" $$log || { tail -n 20 $$log; echo "check-reset-4state-faults: $$fault failed for another reason"; exit 1; }; \
	done; \
	echo "check-reset-4state-faults: every fault fails on its own probe"

# Own checks of the final layout, for the targets that the sign-off command
# does not measure. The layout is not rebuilt here, so run make final first.
FINAL_DB ?= $(FLOW_RESULTS)/11_final.odb
FINAL_SPEF ?= $(FLOW_RESULTS)/11_final.spef
FINAL_DEF ?= $(FLOW_RESULTS)/11_final.def
FINAL_GDS ?= $(FLOW_RESULTS)/$(TOP).gds
FEED_POINT_CONFIG ?= $(SIGNOFF_CONFIG)
LAYOUT_CHECKS_DIR ?= $(CHECKS_DIR)/layout
KIT_LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
CLOCK_CORNERS ?= slow fast

# The chip's TopMetal2 straps that the integration notes assume: the lowest
# of each net, in um, and the pitch of each net
CHIP_STRAPS ?= --strap VDD:40.5 --strap VSS:115.5 --pitch 150

.PHONY: check-clocks check-topmetal2 check-feed-points own-checks

# Clock arrivals at each corner, in a router session of its own. Every corner
# runs before the verdict, and a corner passes only on its pass line, so that
# a crash fails. SRAM_EARLY_MIN and SRAM_EARLY_MAX (ns) replace the flow's
# SRAM clock window, and GATE_SKEW_LIMIT (ns) the bound on the skew between a
# clock gate's registers and their neighbours (GATE_SKEW_LIMIT=0.1 fails
# release 2.1's configuration gates at 0.277 ns).
check-clocks:
	@test -n "$(PNR)" || { echo "check-clocks: PNR, the router command, is not set"; exit 1; }
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	@failed=0; for corner in $(CLOCK_CORNERS); do \
	  log=$(LAYOUT_CHECKS_DIR)/clocks_$$corner.log; \
	  CLOCK_CORNER=$$corner CLOCK_DB=$(FINAL_DB) CLOCK_SPEF=$(FINAL_SPEF) SRAM_CLOCK=clk_trig \
	    CLOCK_REPORT=$(LAYOUT_CHECKS_DIR)/clocks_$$corner.rpt \
	    $(if $(SRAM_EARLY_MIN),SRAM_EARLY_MIN=$(SRAM_EARLY_MIN)) $(if $(SRAM_EARLY_MAX),SRAM_EARLY_MAX=$(SRAM_EARLY_MAX)) \
	    $(if $(GATE_SKEW_LIMIT),GATE_SKEW_LIMIT=$(GATE_SKEW_LIMIT)) \
	    $(PNR) scripts/clock_report.tcl > $$log 2>&1; status=$$?; \
	  grep '^clock report: ' $$log; \
	  grep -q '^clock report: \(pass\|FAIL\) at' $$log || tail -n 20 $$log; \
	  if [ $$status -ne 0 ] || ! grep -qx "clock report: pass at the $$corner corner" $$log; then failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "check-clocks: FAIL"; exit 1; fi; \
	echo "check-clocks: pass"

# Nothing on TopMetal2 or TopVia2, which belong to the chip, with the layer
# numbers taken from the kit's KLayout layer properties
check-topmetal2:
	$(PYTHON_EXE) scripts/check_topmetal2.py $(FINAL_GDS) --layers $(KIT_LAYER_PROPERTIES) \
		--name TopMetal2 --name TopVia2

# Sign-off feed points against the crossings of the chip's straps with the
# block's TopMetal1 straps
check-feed-points:
	python3 scripts/check_feed_points.py $(FINAL_DEF) $(FEED_POINT_CONFIG) $(CHIP_STRAPS)

# Hand-off views read back against the integration notes, the RTL and a
# sign-off run, with the Liberty models timed in a small top by sta. The
# routed block is timed in sta too, on sign-off's parasitics to show that it
# repeats sign-off within VIEWS_VALIDATION_PS, and on the views' own, which
# the models must match within VIEWS_TOLERANCE_PS. A port where the model
# and sign-off differ by more is listed only where the difference between
# the two extractions accounts for it. Neither the views nor the sign-off run
# are rebuilt here, so run make views and make signoff first. VIEWS_SIGNOFF
# names the run's folder. Pass only on a last line of VIEWS CHECK PASS, so
# that a crash fails.
VIEWS_DIR ?= $(FLOW_VIEWS)
VIEWS_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
VIEWS_CHECK_DIR ?= $(BUILD)/views_check
VIEWS_TOLERANCE_PS ?= 20
VIEWS_VALIDATION_PS ?= 5
STDCELL_FAST_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# The block is timed with the cell libraries that the layout and sign-off use
VIEWS_BLOCK_SLOW_LIBS ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
VIEWS_BLOCK_FAST_LIBS ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

.PHONY: check-views

check-views:
	@mkdir -p $(VIEWS_CHECK_DIR)
	python3 scripts/check_views.py $(VIEWS_DIR) $(VIEWS_SIGNOFF) --tech-lef $(TECH_LEF) \
		--corner slow slow_1p08V_125C $(STDCELL_SLOW_LIB) --corner fast fast_1p32V_m40C $(STDCELL_FAST_LIB) \
		--block-liberty slow $(VIEWS_BLOCK_SLOW_LIBS) --block-liberty fast $(VIEWS_BLOCK_FAST_LIBS) \
		--tolerance-ps $(VIEWS_TOLERANCE_PS) --validation-ps $(VIEWS_VALIDATION_PS) --work $(VIEWS_CHECK_DIR) \
		2>&1 | tee $(VIEWS_CHECK_DIR)/check.log
	tail -n 1 $(VIEWS_CHECK_DIR)/check.log | grep -qx 'VIEWS CHECK PASS'

# Run all three, and fail after the last if any failed
own-checks:
	@failed=""; \
	for check in check-clocks check-topmetal2 check-feed-points; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL in$$failed"; exit 1; fi; \
	echo "own-checks: pass"

# Crosstalk noise on the reset and scan enable trees at each corner, from a
# sign-off run's parasitics, the final netlist and DEF, and the driver slews
# that sta times on them. Nothing is rebuilt here, so run make signoff first.
# This is a design estimate, and nets over the margin do not fail it. For a
# trial, give NOISE_ARGS (--resize, --scale-coupling or --scale-route)
# and a new NOISE_NAME, which reuses the slews.
NOISE_SPEF_DIR ?= $(BUILD)/signoff/$(TOP)/parasitics
NOISE_NETLIST ?= $(FLOW_RESULTS)/11_final.v
NOISE_DEF ?= $(FINAL_DEF)
NOISE_DIR ?= $(BUILD)/noise
NOISE_CORNERS ?= fast_1p32V_m40C typ_1p20V_25C slow_1p08V_125C
NOISE_NAME ?= noise
NOISE_ARGS ?=
STA_EXE ?= sta

.PHONY: control-noise

# The SRAM views name their fast corner at -55 C
$(NOISE_DIR)/slews_%.tsv: $(NOISE_SPEF_DIR)/%.spef $(NOISE_NETLIST) scripts/aggressor_slews.tcl constraints/func.sdc
	@mkdir -p $(@D)
	@echo "control-noise: driver slews at $*"
	SLEW_LIBERTY="$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$*.lib $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_$(subst _m40C,_m55C,$*).lib)" \
	SLEW_NETLIST=$(NOISE_NETLIST) SLEW_SPEF=$< SLEW_SDC=constraints/func.sdc SLEW_OUTPUT=$@.new \
		$(STA_EXE) -no_splash -exit scripts/aggressor_slews.tcl > $(@D)/slews_$*.log 2>&1 \
		|| { tail -n 20 $(@D)/slews_$*.log; exit 1; }
	mv $@.new $@

control-noise: $(foreach corner,$(NOISE_CORNERS),$(NOISE_DIR)/slews_$(corner).tsv)
	@for corner in $(NOISE_CORNERS); do \
	  echo "control-noise: $(NOISE_NAME) at $$corner"; \
	  python3 scripts/control_noise.py $(NOISE_SPEF_DIR)/$$corner.spef --corner $$corner \
	    --slews $(NOISE_DIR)/slews_$$corner.tsv --liberty $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$$corner.lib \
	    --def $(NOISE_DEF) --table $(NOISE_DIR)/$(NOISE_NAME)_$$corner.tsv --summary $(NOISE_DIR)/$(NOISE_NAME)_$$corner.txt \
	    $(NOISE_ARGS) > $(NOISE_DIR)/$(NOISE_NAME)_$$corner.log 2>&1 || { tail -n 5 $(NOISE_DIR)/$(NOISE_NAME)_$$corner.log; exit 1; }; \
	  sed -n '2,/^nets over/p' $(NOISE_DIR)/$(NOISE_NAME)_$$corner.txt; \
	done

# The testbench's bist_table run on release 1.1's RTL, which is this RTL with
# release 1.2's patch reversed. It must fail there at edge E of a rising
# bist_en and at no other edge, which shows that the run sees the fault that
# release 1.2 mends.
BENCH_BASE_DIR ?= $(BUILD)/bench_release_1_1
RTL_PATCH_1_2 := eco/bist_select_hold.patch
BASE_BUILD ?= $(BUILD)/base
BASE_RTL_FILES := $(addprefix $(BASE_BUILD)/,$(RTL_FILES))

$(BASE_BUILD)/rtl.sum: FORCE
	$(call content_sum,$(RTL_FILES) $(RTL_PATCH_1_2),)

$(BASE_BUILD)/reversed: $(BASE_BUILD)/rtl.sum
	rm -rf $(BASE_BUILD)/rtl
	mkdir -p $(BASE_BUILD)/rtl
	cp $(RTL_FILES) $(BASE_BUILD)/rtl/
	cd $(BASE_BUILD) && patch --no-backup-if-mismatch -s -R -p1 < $(abspath $(RTL_PATCH_1_2))
	touch $@

.PHONY: bench-release-1-1 select-mutants

bench-release-1-1: $(BASE_BUILD)/reversed
	$(MAKE) -f tb/bench.mk bench-build BENCH_DIR=$(BENCH_BASE_DIR) BENCH_RTL="$(BASE_RTL_FILES)"
	-$(BENCH_BASE_DIR)/obj/Vmacroom_ecf_tb +test=bist_table +seed=1 +period_ns=8 > $(BENCH_BASE_DIR)/bist_table.log 2>&1
	grep 'ERROR' $(BENCH_BASE_DIR)/bist_table.log
	grep -E '^BENCH (PASS|FAIL)$$' $(BENCH_BASE_DIR)/bist_table.log | tail -n 1 | grep -qx 'BENCH FAIL'
	grep -q 'sampled at E of a rising' $(BENCH_BASE_DIR)/bist_table.log
	! grep 'ERROR' $(BENCH_BASE_DIR)/bist_table.log | grep -E 'sampled at E[-+]|of a falling'
	@echo "bench-release-1-1: bist_table fails on release 1.1 at edge E of a rising bist_en alone"

# Each mutant of the BIST select hold must make some testbench run fail
select-mutants:
	python3 tests/select_mutants.py $(BUILD)/select_mutants

# Strip input routes against their pin to farthest load distance, and clock
# nets with pins on opposite sides of a memory, on the final DEF. The layout
# is not rebuilt here. Pass only on a last line of ROUTES CHECK PASS, so that
# a crash fails.
ROUTES_MAX_RATIO ?= 2.0

.PHONY: check-routes

check-routes:
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	python3 scripts/check_routes.py $(FINAL_DEF) --lef $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS) \
		--max-ratio $(ROUTES_MAX_RATIO) --report $(LAYOUT_CHECKS_DIR)/routes.rpt 2>&1 | tee $(LAYOUT_CHECKS_DIR)/routes.log
	tail -n 1 $(LAYOUT_CHECKS_DIR)/routes.log | grep -qx 'ROUTES CHECK PASS'

# Spare cell clusters of the final DEF: each cluster's cells and masters, the
# tie loads, cells and area by unit region, and the distance from every
# standard cell to its nearest cluster around the macros. SPARE_DROP (an
# expression matched from the start of a cluster id, such as chu) or
# SPARE_DROP_REGION (a unit region, such as channel_u) leaves clusters out
# before the distance is measured. Pass only on a last line of SPARE CELLS
# PASS, so that a crash fails.
SPARE_DEF ?= $(FINAL_DEF)
SPARE_REGIONS ?= $(FLOW_RESULTS)/regions.txt
SPARE_LIMIT ?= 170
SPARE_PITCH ?= 5
SPARE_DROP ?=
SPARE_DROP_REGION ?=
SPARE_ARGS ?=
SPARE_NAME ?= spare_cells

.PHONY: spare-cells check-spare-drop check-spare-script

spare-cells:
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	python3 scripts/spare_cells.py $(SPARE_DEF) --lef $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS) --regions $(SPARE_REGIONS) \
		--limit $(SPARE_LIMIT) --pitch $(SPARE_PITCH) $(if $(SPARE_DROP),--drop '$(SPARE_DROP)') \
		$(if $(SPARE_DROP_REGION),--drop-region $(SPARE_DROP_REGION)) $(SPARE_ARGS) \
		--report $(LAYOUT_CHECKS_DIR)/$(SPARE_NAME).rpt 2>&1 | tee $(LAYOUT_CHECKS_DIR)/$(SPARE_NAME).log
	tail -n 1 $(LAYOUT_CHECKS_DIR)/$(SPARE_NAME).log | grep -qx 'SPARE CELLS PASS'

# The same layout without the clusters of gain channel U must fail on the
# distance alone
check-spare-drop:
	@if $(MAKE) --no-print-directory spare-cells SPARE_DROP_REGION=channel_u SPARE_NAME=spare_cells_drop > /dev/null 2>&1; then \
	  echo "check-spare-drop: the check passed without the clusters of channel U"; exit 1; \
	fi
	@grep -E '^(FAIL|  largest|  dropped)' $(LAYOUT_CHECKS_DIR)/spare_cells_drop.rpt
	@test "$$(grep -c '^FAIL' $(LAYOUT_CHECKS_DIR)/spare_cells_drop.rpt)" = 1 \
	  && grep -q '^FAIL .* cells lie over .* from their nearest cluster' $(LAYOUT_CHECKS_DIR)/spare_cells_drop.rpt \
	  || { echo "check-spare-drop: the check failed for another reason"; exit 1; }
	@echo "check-spare-drop: the check fails on the distance without the clusters of channel U"

# The spare cell check on small good and bad layouts of its own
check-spare-script:
	python3 tests/test_spare_cells.py

# Metal revision: four fixed, abutting tie pairs in the final DEF, each bit's
# net on its tie-low and in the D cone of its response read data flop, and
# that flop in the cone of the port's read data flop. With REVISION_NETLIST
# empty, the cones are traced in the DEF's own nets, as on a placed design.
# The layout is not rebuilt here. Pass only on a last line of REVISION CHECK
# PASS.
REVISION_DEF ?= $(FINAL_DEF)
REVISION_NETLIST ?= $(FLOW_RESULTS)/11_final.v
REVISION_LIBERTY ?= $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
REVISION_NAME ?= revision
REVISION_FAULT_DIR ?= $(LAYOUT_CHECKS_DIR)/revision_faults

.PHONY: check-revision check-revision-faults check-revision-script

check-revision:
	@mkdir -p $(LAYOUT_CHECKS_DIR)
	python3 scripts/check_revision.py $(REVISION_DEF) $(REVISION_NETLIST) --lef $(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS) \
		--liberty $(REVISION_LIBERTY) --report $(LAYOUT_CHECKS_DIR)/$(REVISION_NAME).rpt 2>&1 \
		| tee $(LAYOUT_CHECKS_DIR)/$(REVISION_NAME).log
	tail -n 1 $(LAYOUT_CHECKS_DIR)/$(REVISION_NAME).log | grep -qx 'REVISION CHECK PASS'

# Bit 0 driven by a tie of its own, and bit 0's tie-high left out, each
# written from the files above, must fail the check on its own line. The
# planting stops where it finds no revision ties to break. The faulty copies
# are removed after their check, since each is as large as the final DEF.
REVISION_FAULTS := constant_bit:holds.ties.that.are.not.bit.0 missing_tie_high:the.tie-high.of.bit.0.is.missing

check-revision-faults:
	@for entry in $(REVISION_FAULTS); do \
	  fault=$${entry%%:*}; expected=$${entry#*:}; folder=$(REVISION_FAULT_DIR)/$$fault; \
	  echo "check-revision-faults: $$fault"; \
	  python3 tests/faults/plant_revision_fault.py $$fault $(REVISION_DEF) $(REVISION_NETLIST) $$folder || exit 1; \
	  if $(MAKE) --no-print-directory check-revision REVISION_NAME=revision_$$fault \
	    REVISION_DEF=$$folder/$(notdir $(REVISION_DEF)) REVISION_NETLIST=$$folder/$(notdir $(REVISION_NETLIST)) \
	    > /dev/null 2>&1; then \
	    echo "check-revision-faults: the check passed with $$fault"; exit 1; \
	  fi; \
	  rm -f $$folder/$(notdir $(REVISION_DEF)) $$folder/$(notdir $(REVISION_NETLIST)); \
	  grep '^FAIL' $(LAYOUT_CHECKS_DIR)/revision_$$fault.rpt; \
	  grep -qE "^FAIL .*$$expected" $(LAYOUT_CHECKS_DIR)/revision_$$fault.rpt \
	    || { echo "check-revision-faults: $$fault failed for another reason"; exit 1; }; \
	done; \
	echo "check-revision-faults: both faults fail the check"

# The revision check and the fault planting on small inputs of their own
check-revision-script:
	python3 tests/test_check_revision.py

# Standard-cell area by unit and kind, from the synthesized netlist with every
# flop counted as its scan twin, and from the final DEF where one has been
# built. Nothing is rebuilt here, so run make synth (and make final) first.
AREA_DIR ?= $(BUILD)/area
AREA_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
AREA_REGISTERS ?= $(SYNTH_DIR)/registers.tsv
AREA_DEF ?= $(FINAL_DEF)
AREA_LIBERTY := --liberty $(STDCELL_SLOW_LIB) --macro-liberty $(SRAM_SLOW_LIBS)

.PHONY: area-breakdown check-area-script

area-breakdown:
	@mkdir -p $(AREA_DIR)
	python3 scripts/area_breakdown.py $(AREA_NETLIST) $(AREA_LIBERTY) --registers $(AREA_REGISTERS) \
		--scan-swap flow/settings.tcl --report $(AREA_DIR)/synth.txt --csv $(AREA_DIR)/synth.csv > /dev/null
	@if [ -f $(AREA_DEF) ]; then \
	  echo "area-breakdown: $(AREA_DEF)"; \
	  python3 scripts/area_breakdown.py $(AREA_DEF) $(AREA_LIBERTY) --registers $(AREA_REGISTERS) \
	    --report $(AREA_DIR)/final.txt --csv $(AREA_DIR)/final.csv > /dev/null || exit 1; \
	else \
	  echo "area-breakdown: no final DEF ($(AREA_DEF)), so the netlist alone"; \
	fi
	@sed -n '/^cells  /,/^fill, left out/p' $(AREA_DIR)/synth.txt $(if $(wildcard $(AREA_DEF)),$(AREA_DIR)/final.txt)

# The area script on small good and bad inputs of its own
check-area-script:
	python3 tests/test_area_breakdown.py

# This RTL and an earlier release's side by side under the same random
# traffic, with every output port compared before each edge of either clock,
# the six macros' accesses at each clk_trig edge and the tables at the end.
# The earlier RTL is taken from its commit and renamed, so that both
# elaborate together. Unreset registers start random. Pass only if every
# seed's last verdict line is LOCKSTEP PASS. The default is release 2.2;
# LOCKSTEP_COMMIT=e78ba5e LOCKSTEP_PREFIX=r21_ LOCKSTEP_NAME='release 2.1'
# runs against release 2.1, LOCKSTEP_COMMIT=ffa7b59 LOCKSTEP_PREFIX=r20_
# LOCKSTEP_NAME='release 2.0' against release 2.0, and
# LOCKSTEP_COMMIT=bb5f352 LOCKSTEP_PREFIX=r13_ LOCKSTEP_NAME='release 1.3'
# against release 1.3. LOCKSTEP_FAULT names a patch from tests/faults that is
# applied to a copy of this RTL, which must then fail.
LOCKSTEP_COMMIT ?= 9539ff7
LOCKSTEP_PREFIX ?= r22_
LOCKSTEP_NAME ?= release 2.2
LOCKSTEP_FAULT ?=
LOCKSTEP_FAULT_NAME := $(basename $(notdir $(LOCKSTEP_FAULT)))
LOCKSTEP_DIR ?= $(BUILD)/lockstep_$(LOCKSTEP_PREFIX:_=)$(if $(LOCKSTEP_FAULT),_$(LOCKSTEP_FAULT_NAME))
ifneq ($(LOCKSTEP_FAULT),)
LOCKSTEP_RTL := $(addprefix $(LOCKSTEP_DIR)/faulty/,$(RTL_FILES))
else
LOCKSTEP_RTL ?= $(RTL_FILES)
endif
LOCKSTEP_SEEDS ?= 1 2 3 4
LOCKSTEP_CYCLES ?= 3000000
LOCKSTEP_ARGS ?=
LOCKSTEP_MODEL := $(LOCKSTEP_DIR)/obj/Vlockstep_tb
LOCKSTEP_REFERENCE := $(LOCKSTEP_DIR)/reference/files.f
LOCKSTEP_CELLS := -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v -v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

.PHONY: lockstep lockstep-reference

# The list is rewritten only when a renamed file changes
lockstep-reference:
	python3 scripts/reference_rtl.py $(LOCKSTEP_DIR)/reference --commit $(LOCKSTEP_COMMIT) --prefix $(LOCKSTEP_PREFIX)

$(LOCKSTEP_REFERENCE): lockstep-reference

$(LOCKSTEP_DIR)/faulty/applied: $(LOCKSTEP_FAULT) $(RTL_FILES)
	$(call plant_fault,$(@D),$(LOCKSTEP_FAULT))

$(addprefix $(LOCKSTEP_DIR)/faulty/,$(RTL_FILES)): $(LOCKSTEP_DIR)/faulty/applied ;

$(LOCKSTEP_MODEL): $(LOCKSTEP_REFERENCE) $(LOCKSTEP_RTL) tests/lockstep_tb.sv tb/sram_models.sv
	@echo "lockstep: building against $(LOCKSTEP_COMMIT)$(if $(LOCKSTEP_FAULT), with $(LOCKSTEP_FAULT))"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-SPECIFYIGN \
		--x-initial unique -j 4 --build-jobs 4 --top-module lockstep_tb -Mdir $(LOCKSTEP_DIR)/obj \
		+define+FUNCTIONAL +define+REFERENCE_TOP=$(LOCKSTEP_PREFIX)$(TOP) '+define+REFERENCE_NAME="$(LOCKSTEP_NAME)"' \
		$(LOCKSTEP_CELLS) tb/sram_models.sv -f $(LOCKSTEP_REFERENCE) $(LOCKSTEP_RTL) \
		tests/lockstep_tb.sv > $(LOCKSTEP_DIR)/build.log 2>&1 || { tail -n 40 $(LOCKSTEP_DIR)/build.log; exit 1; }

# The seeds run in parallel, and every one finishes before the verdict
lockstep: $(LOCKSTEP_MODEL)
	@failed=""; \
	for seed in $(LOCKSTEP_SEEDS); do \
	  $(LOCKSTEP_MODEL) +seed=$$seed +cycles=$(LOCKSTEP_CYCLES) +verilator+rand+reset+2 +verilator+seed+$$seed \
	    $(LOCKSTEP_ARGS) > $(LOCKSTEP_DIR)/seed_$$seed.log 2>&1 & \
	done; \
	wait; \
	for seed in $(LOCKSTEP_SEEDS); do \
	  log=$(LOCKSTEP_DIR)/seed_$$seed.log; \
	  grep -E '^lockstep: (seed|[0-9]+ (comparisons|windows|requests|BIST|macro|clk_trig)|functional reads|skipped reads|first mismatch|the traffic)' $$log; \
	  verdict=$$(grep -E '^LOCKSTEP (PASS|FAIL)$$' $$log | tail -n 1); \
	  echo "lockstep: seed $$seed: $${verdict:-no verdict}"; \
	  if [ "$$verdict" != "LOCKSTEP PASS" ] || grep -qx 'LOCKSTEP FAIL' $$log; then \
	    failed="$$failed $$seed"; grep -m 10 'MISMATCH' $$log; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "lockstep: FAIL with seeds$$failed"; exit 1; fi; \
	echo "lockstep: pass with seeds $(LOCKSTEP_SEEDS)"

# A planted fault must fail the lockstep with no port mismatch and its first
# mismatch where the fault acts. Arguments: check name, fault patch, what the
# fault is, and the pattern of the first mismatch.
comma := ,

define lockstep_fault_check
@mkdir -p $(BUILD)
@if $(MAKE) --no-print-directory lockstep LOCKSTEP_FAULT=$(2) \
  LOCKSTEP_SEEDS=1 LOCKSTEP_CYCLES=200000 > $(BUILD)/$(1).log 2>&1; then \
  echo "$(1): the lockstep passed with $(3)"; exit 1; \
fi
@grep -E '^lockstep: ([0-9]+ comparisons|[0-9]+ macro|first mismatch)' $(BUILD)/$(1).log
@grep -q '^lockstep: [0-9]* comparisons, 0 port mismatches' $(BUILD)/$(1).log \
  && grep -q '^lockstep: first mismatch $(4)$$' $(BUILD)/$(1).log \
  || { echo "$(1): the lockstep failed for another reason"; exit 1; }
@echo "$(1): the lockstep fails on $(3) alone"
endef

.PHONY: check-lockstep-fault check-lockstep-select-fault

# The held strobe fault fails at the attenuation macros' enables, in the cycle
# after the last read of a window
check-lockstep-fault:
	$(call lockstep_fault_check,check-lockstep-fault,tests/faults/lockstep_held_strobe.patch,a held read strobe,.*attenuation [UVW] macro: read by this RTL .*$(comma) cycle 1 after its last read)

# A select that falls one edge late outside a clk_trig reset fails at the
# macros' select, which the lockstep lets fall late only in a reset
check-lockstep-select-fault:
	$(call lockstep_fault_check,check-lockstep-select-fault,tests/faults/lockstep_late_select.patch,a select that falls late,.* macro: A_BIST_EN 1$(comma) $(LOCKSTEP_NAME) 0)

# The region report on small good and bad inputs of its own
.PHONY: check-regions-script check-clone-miss

check-regions-script:
	python3 tests/test_unit_regions.py

# The clone stage on this placement with patterns that match no register,
# which must stop it, since the settings name no miss
CLONE_MISS_DIR ?= $(BUILD)/clone_miss

check-clone-miss: $(FLOW_RESULTS)/4_global_place.odb
	rm -rf $(CLONE_MISS_DIR)
	mkdir -p $(CLONE_MISS_DIR)
	ln -s $(abspath $(FLOW_RESULTS)/4_global_place.odb) $(CLONE_MISS_DIR)/4_global_place.odb
	@if FLOW_RESULTS=$(CLONE_MISS_DIR) CLONE_PATTERNS=no_such_register $(PNR) flow/clone.tcl \
	  > $(CLONE_MISS_DIR)/clone.log 2>&1; then \
	  echo "check-clone-miss: the clone stage passed with no copy"; exit 1; \
	fi
	@grep 'no copy kept of 0 candidates' $(CLONE_MISS_DIR)/clone.log \
	  || { tail -n 20 $(CLONE_MISS_DIR)/clone.log; echo "check-clone-miss: the stage stopped for another reason"; exit 1; }
	@echo "check-clone-miss: the clone stage stopped on a placement without candidates, as it must"

# The flow's constraint check passes the spare flops' tied clocks alone: it
# must stop on a placed design where a register with a tied clock has another name
CONSTRAINTS_FAULT_DIR ?= $(CHECKS_DIR)/constraints_fault

.PHONY: check-constraints-fault

check-constraints-fault: $(FLOW_RESULTS)/5_clone.odb
	rm -rf $(CONSTRAINTS_FAULT_DIR)
	mkdir -p $(CONSTRAINTS_FAULT_DIR)
	ln -s $(abspath $(FLOW_RESULTS)/5_clone.odb) $(CONSTRAINTS_FAULT_DIR)/5_clone.odb
	@if FLOW_RESULTS=$(CONSTRAINTS_FAULT_DIR) $(PNR) tests/faults/unclocked_flop.tcl \
	  > $(CONSTRAINTS_FAULT_DIR)/check.log 2>&1; then \
	  echo "check-constraints-fault: the constraint check passed an unclocked register"; exit 1; \
	fi
	@grep -E 'renamed|constraints leave gaps' $(CONSTRAINTS_FAULT_DIR)/check.log
	@grep -q 'constraints leave gaps, see .*unclocked.rpt' $(CONSTRAINTS_FAULT_DIR)/check.log \
	  || { tail -n 20 $(CONSTRAINTS_FAULT_DIR)/check.log; echo "check-constraints-fault: stopped for another reason"; exit 1; }
	@echo "check-constraints-fault: the constraint check stopped on the unclocked register, as it must"

# The decap rule of the filler stage on the routed layout with Via1 landings
# planted beside five decaps and the decaps forced back onto them. The
# router's checker must see the spacing and the rule must clear it.
DECAP_LANDINGS_DIR ?= $(BUILD)/decap_landings

.PHONY: check-decap-landings

check-decap-landings: $(FLOW_RESULTS)/10_2_eco.odb
	rm -rf $(DECAP_LANDINGS_DIR)
	mkdir -p $(DECAP_LANDINGS_DIR)
	ln -s $(abspath $(FLOW_RESULTS)/10_2_eco.odb) $(DECAP_LANDINGS_DIR)/10_2_eco.odb
	@FLOW_RESULTS=$(DECAP_LANDINGS_DIR) $(PNR) tests/faults/decap_landings.tcl > $(DECAP_LANDINGS_DIR)/landings.log 2>&1 \
	  || { tail -n 20 $(DECAP_LANDINGS_DIR)/landings.log; echo "check-decap-landings: FAIL"; exit 1; }
	@grep '^decap_landings:' $(DECAP_LANDINGS_DIR)/landings.log

# Every register copy takes its source's clock root (a clock gate or a port),
# traced through the final DEF's buffers, and the same with one copy's clock
# pin moved to another root's net must fail
CLONE_CLOCKS_DEF ?= $(FINAL_DEF)

.PHONY: check-clone-clocks

check-clone-clocks:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/clone_clocks.py $(CLONE_CLOCKS_DEF)
	@if python3 scripts/clone_clocks.py $(CLONE_CLOCKS_DEF) --plant > $(CHECKS_DIR)/clone_clocks_plant.log 2>&1; then \
	  echo "check-clone-clocks: passed with a copy on another clock"; exit 1; \
	fi
	@grep '^FAIL' $(CHECKS_DIR)/clone_clocks_plant.log
	@echo "check-clone-clocks: the planted copy on another clock fails, as it must"

# Power of a sign-off run by unit and kind, with the units and kinds of the
# area breakdown on the final DEF. It fails where the instances do not add up
# to the report's figures or do not match the DEF. Nothing is rebuilt here, so
# run make signoff (or give another run's folder as POWER_RUN) first.
POWER_RUN ?= $(BUILD)/signoff/$(TOP)
POWER_REPORT ?= $(POWER_RUN)/report.json
POWER_INSTANCES ?= $(POWER_RUN)/power/instances.tsv
POWER_GROUPS ?= $(POWER_RUN)/power/clocks.log
POWER_DEF ?= $(FINAL_DEF)
POWER_DIR ?= $(BUILD)/power
POWER_NAME ?= power

.PHONY: power-breakdown check-power-script

power-breakdown:
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_breakdown.py $(POWER_REPORT) $(POWER_INSTANCES) --def $(POWER_DEF) $(AREA_LIBERTY) \
		$(if $(wildcard $(POWER_GROUPS)),--groups $(POWER_GROUPS)) \
		--report $(POWER_DIR)/$(POWER_NAME).txt --csv $(POWER_DIR)/$(POWER_NAME).csv > /dev/null
	@sed -n '/^Sign-off figures/,/^By finer kind/p' $(POWER_DIR)/$(POWER_NAME).txt | sed '$$d'

# The power script on small good and bad inputs of its own
check-power-script:
	python3 tests/test_power_breakdown.py

# Register groups with their sources, load cycles in the window and clock
# power. The testbench's workload case runs on this RTL with a waveform dump,
# and the power comes from a sign-off run of the same RTL (GROUPS_RUN) and its
# register list (GROUPS_REGISTERS). Neither is rebuilt here.
GROUPS_DIR ?= $(BUILD)/register_groups
GROUPS_RUN ?= $(POWER_RUN)
GROUPS_REGISTERS ?= $(SYNTH_DIR)/registers.tsv
GROUPS_NAME ?= groups
GROUPS_MODEL := $(GROUPS_DIR)/obj/Vmacroom_ecf_tb

.PHONY: register-groups

$(GROUPS_MODEL): tb/bench.f $(wildcard tb/*.sv) $(RTL_FILES) tests/trace_dump.sv
	@mkdir -p $(GROUPS_DIR)
	@echo "register-groups: building the testbench with a waveform dump"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j 4 --build-jobs 4 \
		--trace --top-module macroom_ecf_tb -Mdir $(GROUPS_DIR)/obj -f tb/bench.f $(RTL_FILES) tests/trace_dump.sv \
		> $(GROUPS_DIR)/build.log 2>&1 || { tail -n 40 $(GROUPS_DIR)/build.log; exit 1; }

# The workload must pass as in the bench, or its trace is not the workload
register-groups: $(GROUPS_MODEL)
	$(GROUPS_MODEL) +test=workload +seed=1 +period_ns=8 +trace=$(GROUPS_DIR)/workload.vcd > $(GROUPS_DIR)/workload.log 2>&1
	grep -E '^BENCH (PASS|FAIL)$$' $(GROUPS_DIR)/workload.log | tail -n 1 | grep -qx 'BENCH PASS'
	python3 scripts/register_groups.py --registers $(GROUPS_REGISTERS) --power $(GROUPS_RUN)/power/instances.tsv \
		--trace $(GROUPS_DIR)/workload.vcd --rtl $(RTL_FILES) --top $(TOP) --activity $(GROUPS_RUN)/activity/activity.tcl \
		--report $(GROUPS_DIR)/$(GROUPS_NAME).txt --csv $(GROUPS_DIR)/$(GROUPS_NAME).csv > /dev/null
	@sed -n '/^Groups by the number/,$$p' $(GROUPS_DIR)/$(GROUPS_NAME).txt
