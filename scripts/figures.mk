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
# two extractions compared, the timing with the metal fill extracted, and the
# cells outside their unit's planned region
design-figures: flow-parasitics
	$(MAKE) control-noise NOISE_DIR=$(BUILD)/noise/signoff
	$(MAKE) control-noise NOISE_DIR=$(BUILD)/noise/flow NOISE_SPEF_DIR=$(FLOW_PARASITICS_DIR)
	$(MAKE) compare-extraction
	$(MAKE) fill-timing
	$(MAKE) views-change
	$(MAKE) unit-regions
	$(MAKE) power-workload

# Liberty views of this release against release 2.2's, rebuilt from its own
# commit, and the LEF, whose size, pins and obstructions must be the same
VIEWS_CHANGE_DIR ?= $(BUILD)/views_change
VIEWS_BEFORE ?= $(RELEASES_DIR)/release_2_2/build/views

.PHONY: views-change

views-change: release-2-2-views views
	@mkdir -p $(VIEWS_CHANGE_DIR)
	@for corner in slow fast; do \
	  python3 scripts/compare_liberty.py $(VIEWS_BEFORE)/$(TOP)_$$corner.lib $(FLOW_VIEWS)/$(TOP)_$$corner.lib \
	    > $(VIEWS_CHANGE_DIR)/$$corner.txt || exit 1; \
	  cat $(VIEWS_CHANGE_DIR)/$$corner.txt; \
	done
	python3 scripts/compare_lef.py $(VIEWS_BEFORE)/$(TOP).lef $(FLOW_VIEWS)/$(TOP).lef > $(VIEWS_CHANGE_DIR)/lef.txt \
	  || { cat $(VIEWS_CHANGE_DIR)/lef.txt; exit 1; }
	cat $(VIEWS_CHANGE_DIR)/lef.txt


# Nets that cross the gain memories' rows west of the stack's east end, with
# the router's capacity and usage over the west strip and a map of the
# north-south usage, in release 2.2's final route guides and in this layout's
# global routing
BAND_DIR ?= $(BUILD)/bands

.PHONY: band-crossings

band-crossings: release-2-2
	@mkdir -p $(BAND_DIR)
	@for pair in release_2_2:$(RELEASES_DIR)/release_2_2/build/flow/11_final.odb this:$(FLOW_RESULTS)/9_global_route.odb; do \
	  name=$${pair%%:*}; db=$${pair#*:}; \
	  test -f $$db || { echo "band-crossings: no $$db"; exit 1; }; \
	  BAND_DB=$$db BAND_REPORT=$(BAND_DIR)/$$name.rpt BAND_MAP=$(BAND_DIR)/$$name.csv \
	    $(PNR) scripts/band_crossings.tcl > $(BAND_DIR)/$$name.log 2>&1 \
	    || { tail -n 20 $(BAND_DIR)/$$name.log; exit 1; }; \
	  grep -v '^    net ' $(BAND_DIR)/$$name.rpt; \
	  python3 scripts/congestion_map.py $(BAND_DIR)/$$name.csv $(BAND_DIR)/$$name.png || exit 1; \
	done

# Each unit's cells outside its planned region, with the regions that global
# placement derived and the placement rule of the area breakdown
REGIONS_DIR ?= $(BUILD)/regions
REGIONS_DEF ?= $(FLOW_RESULTS)/11_final.def
REGIONS_VIEWS = --liberty $(STDCELL_SLOW_LIB) --macro-liberty $(SRAM_SLOW_LIBS)

.PHONY: unit-regions

unit-regions:
	@mkdir -p $(REGIONS_DIR)
	@test -f $(REGIONS_DEF) || { echo "unit-regions: no $(REGIONS_DEF)"; exit 1; }
	python3 scripts/unit_regions.py $(REGIONS_DEF) --regions $(FLOW_RESULTS)/regions.txt $(REGIONS_VIEWS) \
	  --report $(REGIONS_DIR)/$(notdir $(basename $(REGIONS_DEF))).txt

# Power over the whole workload, which sign-off reports over its back-to-back
# windows alone, and both runs split by kind and unit
WORKLOAD_CONFIG := signoff/$(TOP)_workload.toml
WORKLOAD_DIR ?= $(BUILD)/signoff/$(TOP)_workload

.PHONY: power-workload

power-workload:
	@mkdir -p $(WORKLOAD_DIR)
	signoff run $(WORKLOAD_CONFIG) --only power -j $(SIGNOFF_JOBS) --out $(WORKLOAD_DIR) > $(WORKLOAD_DIR).log 2>&1 \
	  || { tail -n 20 $(WORKLOAD_DIR).log; exit 1; }
	grep -E '^figures:|^SIGNOFF' $(WORKLOAD_DIR).log
	$(MAKE) power-breakdown POWER_NAME=power_windows
	$(MAKE) power-breakdown POWER_RUN=$(WORKLOAD_DIR) POWER_NAME=power_workload

# Decap cells of the final layout by planned region, with their area and their
# leakage at the typical corner, which sign-off's power uses
DECAP_DEF ?= $(FLOW_RESULTS)/11_final.def
DECAP_LIBERTY ?= $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: decap-cells

decap-cells:
	@mkdir -p $(REGIONS_DIR)
	@test -f $(DECAP_DEF) || { echo "decap-cells: no $(DECAP_DEF)"; exit 1; }
	python3 scripts/decap_cells.py $(DECAP_DEF) --regions $(FLOW_RESULTS)/regions.txt --lef $(STDCELL_LEF) \
	  --liberty $(DECAP_LIBERTY) --report $(REGIONS_DIR)/decap_cells.txt
