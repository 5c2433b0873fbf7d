# Physical flow through detailed placement

FLOW_RESULTS ?= build/flow
FLOW_NETLIST ?= build/synth/macroom_ecf.v
FLOW_SDC ?= constraints/func.sdc
FLOW_THREADS ?= 4
export FLOW_RESULTS FLOW_NETLIST FLOW_SDC FLOW_THREADS

FLOW_COMMON := flow/common.tcl flow/settings.tcl

# Run one stage script in the router, with its log under logs/
define flow_stage
	@test -n "$(PNR)" || { echo "flow: PNR, the router command, is not set"; exit 1; }
	@mkdir -p $(FLOW_RESULTS)/logs
	@echo "flow: $(2) started"
	@start=$$(date +%s); \
	$(PNR) flow/$(1).tcl > $(FLOW_RESULTS)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(FLOW_RESULTS)/logs/$(2).log; echo "flow: $(2) failed"; exit 1; }; \
	echo "flow: $(2) done in $$(( $$(date +%s) - start )) s"
endef

$(FLOW_RESULTS)/1_floorplan.odb: $(FLOW_NETLIST) $(FLOW_SDC) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl $(FLOW_COMMON)
	$(call flow_stage,floorplan,1_floorplan)

$(FLOW_RESULTS)/2_scan_swap.odb: $(FLOW_RESULTS)/1_floorplan.odb flow/scan_swap.tcl
	$(call flow_stage,scan_swap,2_scan_swap)

$(FLOW_RESULTS)/3_power_grid.odb: $(FLOW_RESULTS)/2_scan_swap.odb flow/power_grid.tcl
	$(call flow_stage,power_grid,3_power_grid)

$(FLOW_RESULTS)/4_global_place.odb: $(FLOW_RESULTS)/3_power_grid.odb flow/global_place.tcl
	$(call flow_stage,global_place,4_global_place)

$(FLOW_RESULTS)/5_clone.odb: $(FLOW_RESULTS)/4_global_place.odb flow/clone.tcl
	$(call flow_stage,clone,5_clone)

$(FLOW_RESULTS)/6_scan_stitch.odb: $(FLOW_RESULTS)/5_clone.odb flow/scan_stitch.tcl
	$(call flow_stage,scan_stitch,6_scan_stitch)

$(FLOW_RESULTS)/7_detail_place.odb: $(FLOW_RESULTS)/6_scan_stitch.odb flow/detail_place.tcl
	$(call flow_stage,detail_place,7_detail_place)

.PHONY: floorplan place ci-place check-floorplan layout-picture

floorplan: $(FLOW_RESULTS)/3_power_grid.odb

place: $(FLOW_RESULTS)/7_detail_place.odb
	cp $(FLOW_RESULTS)/7_detail_place.def $(FLOW_RESULTS)/placed.def
	python3 scripts/check_floorplan.py $(FLOW_RESULTS)/placed.def

ci-place: $(FLOW_RESULTS)/5_clone.odb
	cp $(FLOW_RESULTS)/5_clone.def $(FLOW_RESULTS)/placed.def
	python3 scripts/check_floorplan.py --unstitched $(FLOW_RESULTS)/placed.def

layout-picture: $(FLOW_RESULTS)/placed.def
	python3 scripts/layout_picture.py $(FLOW_RESULTS)/placed.def $(FLOW_RESULTS)/reports/placed.png
