# Metal fill in extraction and timing

FILL_TIMING_DIR ?= $(BUILD)/fill_timing
FILL_GDS ?= $(FLOW_RESULTS)/$(TOP).gds
FILL_LAYOUT ?= $(FLOW_RESULTS)/11_final.odb
FILL_NETLIST ?= $(FLOW_RESULTS)/11_final.v
FILL_SIGNOFF_RUN ?= $(BUILD)/signoff/$(TOP)
FILL_EXTRACTOR ?= $(PNR)
FILL_MODES ?= func shift
FILL_SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
FILL_FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)

.PHONY: fill-timing fill-density

# Read the fill boxes of the routing layers from the filled GDS
$(FILL_TIMING_DIR)/fill_boxes.txt: $(FILL_GDS) scripts/fill_boxes.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/fill_boxes.py $(FILL_GDS) $@

# Extract the routed layout without and with the fill, with the flow's rules
$(FILL_TIMING_DIR)/nominal_nofill.spef: $(FILL_LAYOUT) scripts/fill_extract.tcl flow/settings.tcl
	@mkdir -p $(@D)
	@echo "fill timing: extraction without fill"
	FILL_LAYOUT=$(FILL_LAYOUT) FILL_BOXES=none FILL_SPEF=$@ \
	  $(FILL_EXTRACTOR) scripts/fill_extract.tcl > $(@D)/extract_nofill.log 2>&1 \
	  || { tail -n 20 $(@D)/extract_nofill.log; exit 1; }

$(FILL_TIMING_DIR)/nominal_fill.spef: $(FILL_LAYOUT) $(FILL_TIMING_DIR)/fill_boxes.txt scripts/fill_extract.tcl flow/settings.tcl
	@echo "fill timing: extraction with fill"
	FILL_LAYOUT=$(FILL_LAYOUT) FILL_BOXES=$(FILL_TIMING_DIR)/fill_boxes.txt FILL_SPEF=$@ \
	  $(FILL_EXTRACTOR) scripts/fill_extract.tcl > $(@D)/extract_fill.log 2>&1 \
	  || { tail -n 20 $(@D)/extract_fill.log; exit 1; }
	@grep '^fill_extract: ' $(@D)/extract_fill.log

# Scale each extraction to the corners as the views do, then time every mode
# at both corners with the sign-off run's constraints
fill-timing: $(FILL_TIMING_DIR)/nominal_nofill.spef $(FILL_TIMING_DIR)/nominal_fill.spef
	python3 scripts/fill_coupling.py $(FILL_TIMING_DIR)/nominal_nofill.spef $(FILL_TIMING_DIR)/nominal_fill.spef \
	  --report $(FILL_TIMING_DIR)/coupling.rpt
	@for case in nofill fill; do \
	  python3 scripts/scale_spef.py $(FILL_TIMING_DIR)/nominal_$$case.spef $(FILL_TIMING_DIR)/slow_$$case.spef 1.12 || exit 1; \
	  python3 scripts/scale_spef.py $(FILL_TIMING_DIR)/nominal_$$case.spef $(FILL_TIMING_DIR)/fast_$$case.spef 0.88 || exit 1; \
	done
	@rm -f $(FILL_TIMING_DIR)/summary.txt
	@for mode in $(FILL_MODES); do for corner in slow fast; do for case in nofill fill; do \
	  name=$${mode}_$${corner}_$${case}; \
	  if [ $$corner = slow ]; then libs="$(FILL_SLOW_LIBS)"; view=slow_1p08V_125C; \
	  else libs="$(FILL_FAST_LIBS)"; view=fast_1p32V_m40C; fi; \
	  sdc=$(FILL_SIGNOFF_RUN)/timing/$$mode/$$view/effective.sdc; \
	  test -f $$sdc || { echo "fill timing: no constraints $$sdc"; exit 1; }; \
	  echo "fill timing: $$mode, $$corner corner, $$case"; \
	  BLOCK_CORNER=$$corner BLOCK_SPEF=$(FILL_TIMING_DIR)/$${corner}_$${case}.spef BLOCK_LIBERTY="$$libs" \
	    BLOCK_NETLIST=$(FILL_NETLIST) BLOCK_DESIGN=$(TOP) BLOCK_SDC=$$sdc BLOCK_REFERENCE_PINS= \
	    BLOCK_SLACKS=$(FILL_TIMING_DIR)/$$name.slacks BLOCK_PATHS=$(FILL_TIMING_DIR)/$$name.paths \
	    sta -no_init -no_splash -exit scripts/fill_timing.tcl > $(FILL_TIMING_DIR)/$$name.log 2>&1 \
	    || { tail -n 20 $(FILL_TIMING_DIR)/$$name.log; exit 1; }; \
	  echo "$$name $$(tr '\n' ' ' < $(FILL_TIMING_DIR)/$$name.paths.summary)" | tee -a $(FILL_TIMING_DIR)/summary.txt; \
	done; done; done

# Global and window density of the filled GDS against the kit's minima
fill-density: $(FILL_GDS)
	@mkdir -p $(FILL_TIMING_DIR)
	$(PYTHON_EXE) scripts/fill_density.py $(FILL_GDS) --jobs $(FLOW_THREADS) > $(FILL_TIMING_DIR)/density.txt 2>&1; \
	  status=$$?; cat $(FILL_TIMING_DIR)/density.txt; exit $$status

