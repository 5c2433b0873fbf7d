# Global placement

source [file join [file dirname [info script]] common.tcl]
load_stage 3_power_grid

set_routing_layers -signal $signal_layers

# Put a buffer at every switching port, so that no port meets logic directly
buffer_ports -inputs -outputs
source $flow_dir/strip_cells.tcl

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_timing_summary 4_global_place
report_design_area

save_stage 4_global_place
