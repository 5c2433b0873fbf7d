# Design figures of the final layout that no sign-off check gives

# Extraction of the final DEF by the router and by the sign-off command's
# extractor (OpenROAD's own build), each with the clock trunk rule as drawn and
# at default widths, compared net by net

EXTRACTION_DIR ?= $(BUILD)/extraction
EXTRACTION_DEF ?= $(FLOW_RESULTS)/11_final.def
SIGNOFF_EXTRACTOR ?= openroad -no_init -no_splash -threads 1 -exit
EXTRACTION_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
EXTRACTION_ENV = EXTRACT_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(SRAM_LEFS)" EXTRACT_RULES=$(EXTRACTION_RULES) \
  EXTRACT_CUTS="Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2"

.PHONY: compare-extraction

compare-extraction:
	@mkdir -p $(EXTRACTION_DIR)
	python3 scripts/narrow_rule.py $(EXTRACTION_DEF) $(EXTRACTION_DIR)/narrow.def clock_trunk
	@for layout in drawn narrow; do \
	  def=$(EXTRACTION_DEF); test $$layout = narrow && def=$(EXTRACTION_DIR)/narrow.def; \
	  echo "extraction: $$layout layout, router"; \
	  $(EXTRACTION_ENV) EXTRACT_DEF=$$def EXTRACT_SPEF=$(EXTRACTION_DIR)/router_$$layout.spef \
	    $(PNR) scripts/extract_def.tcl > $(EXTRACTION_DIR)/router_$$layout.log 2>&1 || exit 1; \
	  echo "extraction: $$layout layout, sign-off extractor"; \
	  $(EXTRACTION_ENV) EXTRACT_DEF=$$def EXTRACT_SPEF=$(EXTRACTION_DIR)/signoff_$$layout.spef \
	    $(SIGNOFF_EXTRACTOR) scripts/extract_def.tcl > $(EXTRACTION_DIR)/signoff_$$layout.log 2>&1 || exit 1; \
	done
	@for layout in drawn narrow; do \
	  echo "extraction: $$layout layout, sign-off extractor against the router"; \
	  python3 scripts/compare_spef.py $(EXTRACTION_DIR)/signoff_$$layout.spef $(EXTRACTION_DIR)/router_$$layout.spef \
	    --def $(EXTRACTION_DEF) --net clknet_0_clk_trig || exit 1; \
	done | tee $(EXTRACTION_DIR)/compare.txt

# The flow's own extraction of each corner, under the names of sign-off's corners
FLOW_PARASITICS_DIR ?= $(BUILD)/flow_parasitics

.PHONY: flow-parasitics design-figures

flow-parasitics:
	@mkdir -p $(FLOW_PARASITICS_DIR)
	ln -sfn $(abspath $(FLOW_VIEWS)/$(TOP)_fast.spef) $(FLOW_PARASITICS_DIR)/fast_1p32V_m40C.spef
	ln -sfn $(abspath $(FLOW_RESULTS)/11_final.spef) $(FLOW_PARASITICS_DIR)/typ_1p20V_25C.spef
	ln -sfn $(abspath $(FLOW_VIEWS)/$(TOP)_slow.spef) $(FLOW_PARASITICS_DIR)/slow_1p08V_125C.spef

# Crosstalk noise of the reset and scan enable trees on both extractions, the
# two extractions compared, and the timing with the metal fill extracted
design-figures: flow-parasitics
	$(MAKE) control-noise NOISE_DIR=$(BUILD)/noise/signoff
	$(MAKE) control-noise NOISE_DIR=$(BUILD)/noise/flow NOISE_SPEF_DIR=$(FLOW_PARASITICS_DIR)
	$(MAKE) compare-extraction
	$(MAKE) fill-timing
	$(MAKE) views-change

# Liberty views of this release against release 1.1's, which make base-release writes
VIEWS_CHANGE_DIR ?= $(BUILD)/views_change

.PHONY: views-change

views-change: base-release views
	@mkdir -p $(VIEWS_CHANGE_DIR)
	@for corner in slow fast; do \
	  python3 scripts/compare_liberty.py $(BASE_BUILD)/views/$(TOP)_$$corner.lib $(FLOW_VIEWS)/$(TOP)_$$corner.lib \
	    > $(VIEWS_CHANGE_DIR)/$$corner.txt || exit 1; \
	  cat $(VIEWS_CHANGE_DIR)/$$corner.txt; \
	done
	cmp $(BASE_BUILD)/views/$(TOP).lef $(FLOW_VIEWS)/$(TOP).lef && echo "views-change: the LEF is release 1.1's"

# Worst setup and hold path through each cell that the functional ECO added,
# timed in sta on a sign-off run's constraints and parasitics at each corner.
# Nothing is rebuilt here, so run make signoff first.
ECO_PATHS_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
ECO_PATHS_DIR ?= $(BUILD)/eco_paths
ECO_PATHS_CELLS = $(shell awk '$$1 == "cell_added" {print $$2}' $(FLOW_RESULTS)/reports/10_3_patch.changes.rpt)

.PHONY: eco-paths

eco-paths:
	@mkdir -p $(ECO_PATHS_DIR)
	@test -n "$(ECO_PATHS_CELLS)" || { echo "eco-paths: no added cell in the ECO's change report"; exit 1; }
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  case $$corner in slow*) libs="$(VIEWS_BLOCK_SLOW_LIBS)";; *) libs="$(VIEWS_BLOCK_FAST_LIBS)";; esac; \
	  ECO_PATHS_CORNER=$$corner ECO_PATHS_LIBERTY="$$libs" ECO_PATHS_NETLIST=$(FLOW_RESULTS)/11_final.v \
	  ECO_PATHS_DESIGN=$(TOP) ECO_PATHS_SDC=$(ECO_PATHS_SIGNOFF)/timing/func/$$corner/effective.sdc \
	  ECO_PATHS_SPEF=$(ECO_PATHS_SIGNOFF)/parasitics/$$corner.spef ECO_PATHS_CELLS="$(ECO_PATHS_CELLS)" \
	  ECO_PATHS_REPORT=$(ECO_PATHS_DIR)/$$corner.tsv \
	    $(STA_EXE) -no_splash -exit scripts/eco_paths.tcl > $(ECO_PATHS_DIR)/$$corner.log 2>&1; \
	  grep -q "eco paths: done at the $$corner corner" $(ECO_PATHS_DIR)/$$corner.log \
	    || { tail -n 20 $(ECO_PATHS_DIR)/$$corner.log; exit 1; }; \
	  cat $(ECO_PATHS_DIR)/$$corner.tsv; \
	done
