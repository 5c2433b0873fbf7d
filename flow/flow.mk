# Physical flow through detailed placement

FLOW_RESULTS ?= build/flow
FLOW_NETLIST ?= build/synth/macroom_ecf.v
FLOW_SDC ?= constraints/func.sdc
FLOW_THREADS ?= 4
export FLOW_RESULTS FLOW_NETLIST FLOW_SDC FLOW_THREADS

FLOW_COMMON := flow/common.tcl flow/settings.tcl

# Run one stage script in the router, with its log under logs/ and any
# variables that the stage reads given as a third argument
define flow_stage
	@test -n "$(PNR)" || { echo "flow: PNR, the router command, is not set"; exit 1; }
	@mkdir -p $(FLOW_RESULTS)/logs
	@echo "flow: $(2) started"
	@start=$$(date +%s); \
	$(3) $(PNR) flow/$(1).tcl > $(FLOW_RESULTS)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(FLOW_RESULTS)/logs/$(2).log; echo "flow: $(2) failed"; exit 1; }; \
	echo "flow: $(2) done in $$(( $$(date +%s) - start )) s"
endef

$(FLOW_RESULTS)/1_floorplan.odb: $(FLOW_NETLIST) $(FLOW_SDC) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pins_release_2_1.txt $(FLOW_COMMON)
	$(call flow_stage,floorplan,1_floorplan)

$(FLOW_RESULTS)/2_scan_swap.odb: $(FLOW_RESULTS)/1_floorplan.odb flow/scan_swap.tcl
	$(call flow_stage,scan_swap,2_scan_swap)

$(FLOW_RESULTS)/3_power_grid.odb: $(FLOW_RESULTS)/2_scan_swap.odb flow/power_grid.tcl
	$(call flow_stage,power_grid,3_power_grid)

$(FLOW_RESULTS)/4_global_place.odb: $(FLOW_RESULTS)/3_power_grid.odb flow/global_place.tcl flow/strip_cells.tcl flow/spare_cells.tcl
	$(call flow_stage,global_place,4_global_place)

$(FLOW_RESULTS)/5_clone.odb: $(FLOW_RESULTS)/4_global_place.odb flow/clone.tcl
	$(call flow_stage,clone,5_clone)

$(FLOW_RESULTS)/6_scan_stitch.odb: $(FLOW_RESULTS)/5_clone.odb flow/scan_stitch.tcl
	$(call flow_stage,scan_stitch,6_scan_stitch)

$(FLOW_RESULTS)/7_detail_place.odb: $(FLOW_RESULTS)/6_scan_stitch.odb flow/detail_place.tcl
	$(call flow_stage,detail_place,7_detail_place)

.PHONY: floorplan place ci-place check-floorplan layout-picture

floorplan: $(FLOW_RESULTS)/3_power_grid.odb

# The floorplan check holds release 2.0's outline and reports this netlist's starting utilization
place: $(FLOW_RESULTS)/7_detail_place.odb
	cp $(FLOW_RESULTS)/7_detail_place.def $(FLOW_RESULTS)/placed.def
	$(MAKE) area-breakdown AREA_DEF=none
	python3 scripts/check_floorplan.py --area-csv $(BUILD)/area/synth.csv $(FLOW_RESULTS)/placed.def

ci-place: $(FLOW_RESULTS)/5_clone.odb
	cp $(FLOW_RESULTS)/5_clone.def $(FLOW_RESULTS)/placed.def
	$(MAKE) area-breakdown AREA_DEF=none
	python3 scripts/check_floorplan.py --unstitched --area-csv $(BUILD)/area/synth.csv $(FLOW_RESULTS)/placed.def

layout-picture: $(FLOW_RESULTS)/placed.def
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_RESULTS)/placed.def $(FLOW_RESULTS)/reports/placed.png

# Clock trees, routing, ECO, fill and the final layout

FLOW_VIEWS ?= build/views
PYTHON_EXE ?= python3
export FLOW_VIEWS

$(FLOW_RESULTS)/8_clock_tree.odb: $(FLOW_RESULTS)/7_detail_place.odb flow/clock_tree.tcl flow/strip_chains.tcl
	$(call flow_stage,clock_tree,8_clock_tree)

$(FLOW_RESULTS)/9_global_route.odb: $(FLOW_RESULTS)/8_clock_tree.odb flow/global_route.tcl flow/strip_chains.tcl
	$(call flow_stage,global_route,9_global_route)

$(FLOW_RESULTS)/10_1_detail_route.odb: $(FLOW_RESULTS)/9_global_route.odb flow/detail_route.tcl
	$(call flow_stage,detail_route,10_1_detail_route)

$(FLOW_RESULTS)/10_2_eco.odb: $(FLOW_RESULTS)/10_1_detail_route.odb flow/eco.tcl flow/decap_cells.tcl flow/strip_chains.tcl
	$(call flow_stage,eco,10_2_eco)

$(FLOW_RESULTS)/11_final.odb: $(FLOW_RESULTS)/10_2_eco.odb flow/final.tcl
	$(call flow_stage,final,11_final)

# Earlier releases, each rebuilt from its own commit's files by that commit's
# make, in a clean environment so that none of this build's settings reach it.
# Its final DEF must match the checksum that its release run gave.
RELEASES_DIR ?= $(BUILD)/releases
RELEASE_COMMIT_1_1 := d4472b1
RELEASE_COMMIT_1_2 := de395dd
RELEASE_COMMIT_1_3 := bb5f352
RELEASE_COMMIT_2_0 := ffa7b59
RELEASE_COMMIT_2_1 := e78ba5e
RELEASE_COMMIT_2_2 := 9539ff7
RELEASE_ENV = env -i PATH="$$PATH" HOME="$$HOME" PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	$(if $(PYTHON_EXE),PYTHON_EXE=$(PYTHON_EXE))

.PRECIOUS: $(RELEASES_DIR)/%/Makefile

$(RELEASES_DIR)/%/Makefile:
	rm -rf $(RELEASES_DIR)/$*
	mkdir -p $(RELEASES_DIR)/$*
	git archive $(RELEASE_COMMIT_$(subst release_,,$*)) | tar -x -C $(RELEASES_DIR)/$*

$(RELEASES_DIR)/%/build/flow/11_final.def: $(RELEASES_DIR)/%/Makefile
	$(RELEASE_ENV) $(MAKE) -C $(RELEASES_DIR)/$* synth build/flow/11_final.odb
	cd $(RELEASES_DIR)/$*/build/flow && sha256sum -c $(abspath releases/$*.sha256)

.PHONY: release-1-1 release-1-2 release-1-3 release-2-0 release-2-1 release-2-2 release-1-2-views release-1-3-views \
	release-2-0-views release-2-1-views release-2-2-views
release-1-1: $(RELEASES_DIR)/release_1_1/build/flow/11_final.def
release-1-2: $(RELEASES_DIR)/release_1_2/build/flow/11_final.def
release-1-3: $(RELEASES_DIR)/release_1_3/build/flow/11_final.def
release-2-0: $(RELEASES_DIR)/release_2_0/build/flow/11_final.def
release-2-1: $(RELEASES_DIR)/release_2_1/build/flow/11_final.def
release-2-2: $(RELEASES_DIR)/release_2_2/build/flow/11_final.def

# Release 1.2's views, which this release's are compared with
release-1-2-views: release-1-2
	$(RELEASE_ENV) $(MAKE) -C $(RELEASES_DIR)/release_1_2 views

# Release 1.3's views
release-1-3-views: release-1-3
	$(RELEASE_ENV) $(MAKE) -C $(RELEASES_DIR)/release_1_3 views

# Release 2.0's views
release-2-0-views: release-2-0
	$(RELEASE_ENV) $(MAKE) -C $(RELEASES_DIR)/release_2_0 views

# Release 2.1's views
release-2-1-views: release-2-1
	$(RELEASE_ENV) $(MAKE) -C $(RELEASES_DIR)/release_2_1 views

# Release 2.2's views, whose abstract this release keeps
release-2-2-views: release-2-2
	$(RELEASE_ENV) $(MAKE) -C $(RELEASES_DIR)/release_2_2 views

# Release 2.1's pins for the floorplan, written again from its rebuilt final DEF
.PHONY: release-2-1-pins
release-2-1-pins: release-2-1
	python3 scripts/pin_table.py $(RELEASES_DIR)/release_2_1/build/flow/11_final.def flow/pins_release_2_1.txt \
	  --release 2.1 --commit $(RELEASE_COMMIT_2_1)

# Merge the cell and SRAM layouts into the routed DEF, with nothing on TopMetal2,
# then fill Activ and Metal1 to TopMetal1 around the SRAMs
$(FLOW_RESULTS)/$(TOP).gds: $(FLOW_RESULTS)/11_final.odb scripts/merge_gds.py scripts/metal_fill.py
	$(PYTHON_EXE) scripts/merge_gds.py $(FLOW_RESULTS)/11_final.def $@.merged.tmp \
	  --lef $(TECH_LEF) --lef $(STDCELL_LEF) $(addprefix --lef ,$(SRAM_LEFS)) \
	  --cells $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  $(foreach macro,$(SRAM_MACROS),--cells $(KIT)/sg13g2_sram/gds/$(macro).gds) \
	  --map $(PLATFORM_DIR)/sg13g2.map --forbid 134
	$(PYTHON_EXE) scripts/metal_fill.py $@.merged.tmp $@.tmp --jobs $(FLOW_THREADS) \
	  $(addprefix --macro ,$(SRAM_MACROS))
	rm $@.merged.tmp
	mv $@.tmp $@

$(FLOW_RESULTS)/reports/final.png: $(FLOW_RESULTS)/11_final.odb scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW_RESULTS)/11_final.def $@

# Views of the final layout, each corner's Liberty from a run with that corner alone and
# from constraints without the driving cell, which would count into every arc
$(FLOW_VIEWS)/$(TOP).views.sdc: $(FLOW_SDC)
	@mkdir -p $(FLOW_VIEWS)
	grep -v '^ *set_driving_cell' $(FLOW_SDC) > $@

$(FLOW_VIEWS)/$(TOP)_slow.lib: $(FLOW_RESULTS)/11_final.odb $(FLOW_VIEWS)/$(TOP).views.sdc flow/views.tcl
	$(call flow_stage,views,views_slow,VIEW_CORNER=slow)

$(FLOW_VIEWS)/$(TOP)_fast.lib: $(FLOW_RESULTS)/11_final.odb $(FLOW_VIEWS)/$(TOP).views.sdc flow/views.tcl
	$(call flow_stage,views,views_fast,VIEW_CORNER=fast)

.PHONY: cts route final views

cts: $(FLOW_RESULTS)/8_clock_tree.odb

route: $(FLOW_RESULTS)/10_2_eco.odb

final: $(FLOW_RESULTS)/11_final.odb $(FLOW_RESULTS)/$(TOP).gds $(FLOW_RESULTS)/reports/final.png

views: $(FLOW_VIEWS)/$(TOP)_slow.lib $(FLOW_VIEWS)/$(TOP)_fast.lib $(FLOW_RESULTS)/$(TOP).gds
	cp $(FLOW_RESULTS)/$(TOP).gds $(FLOW_VIEWS)/$(TOP).gds
