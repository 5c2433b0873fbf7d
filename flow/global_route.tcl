# Global routing and antenna repair

source [file join [file dirname [info script]] common.tcl]
set clock_tree_built 1
load_stage 8_clock_tree $cts_corners

# Route signals and clocks on Metal2 to Metal5 only, with less capacity on the crowded lower layers
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach layer [lsort [array names route_layer_adjustment]] {
  set_global_routing_layer_adjustment $layer $route_layer_adjustment($layer)
}

# Stop on any overflow, and leave the congestion report for a look at where
set congestion_file $reports_dir/9_global_route.congestion.rpt
file delete $congestion_file
if {[catch {global_route -congestion_report_file $congestion_file -verbose} message]} {
  puts "global routing overflows: $message"
  puts "congestion report: $congestion_file"
  exit 1
}
report_wire_length -summary -global_route > $reports_dir/9_global_route.wire.rpt

# Repair what the routed wires changed, rerouting the nets of moved cells
estimate_parasitics -global_routing
report_corner_summary 9_global_route_before_repair $cts_corners
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_repair_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_repair_utilization
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file

# Repair antennas with diodes and bridges, and route the diodes in
repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file
set antennas [check_antennas -report_file $reports_dir/9_global_route.antenna.rpt]
puts "9_global_route: $antennas antenna violations left"

check_placement -verbose
estimate_parasitics -global_routing
report_corner_summary 9_global_route $cts_corners
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/9_global_route.electrical.rpt
write_guides $results_dir/9_global_route.guide
save_stage 9_global_route
