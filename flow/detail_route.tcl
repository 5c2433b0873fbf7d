# Detailed routing

source [file join [file dirname [info script]] common.tcl]
set clock_tree_built 1
load_stage 9_global_route $cts_corners
read_guides $results_dir/9_global_route.guide
lassign [split $signal_layers -] bottom_layer top_layer

# Route, with the antenna cure at the end of the route
set drc_file $reports_dir/10_1_detail_route.drc.rpt
detailed_route -output_drc $drc_file -droute_end_iter $detail_route_end_iteration \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

# Count what the router left, by its own checker and the antenna rules
set violations [count_violations $drc_file]
set antennas [check_antennas -report_file $reports_dir/10_1_detail_route.antenna.rpt]
set wiring [check_wiring]
puts "10_1_detail_route: $violations router violations, $antennas antenna violations, $wiring wiring faults"
report_wire_length -summary -detailed_route > $reports_dir/10_1_detail_route.wire.rpt

# Save before extraction, which drops the router's patches
save_stage 10_1_detail_route

# Time the extracted wires at both corners and keep the parasitics for the ECO
extract_layout $results_dir/10_1_detail_route.spef
report_corner_summary 10_1_detail_route $cts_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/10_1_detail_route.electrical.rpt
