# Global routing and antenna repair

source [file join [file dirname [info script]] common.tcl]
set clock_tree_built 1
load_stage 8_clock_tree $cts_corners

# Route signals and clocks on Metal2 to Metal5, with less capacity on the
# crowded lower layers. Clocks held to Metal4 and Metal5 took leaf wires of
# over 1 mm round the gain memories, with 0.4 ns edges at their flops.
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach layer [lsort [array names route_layer_adjustment]] {
  set_global_routing_layer_adjustment $layer $route_layer_adjustment($layer)
}

# Route the clock trunks and the upper levels of the reset and scan enable trees
# at double width and spacing. On the trees' long wires, switching neighbours
# could glitch an asynchronous reset or a scan enable, and the wider wire holds
# them closer to their driver. Clock leaves and the two tree levels at the sinks
# stay on the default rule.
create_ndr -name $clock_trunk_rule -width *2 -spacing *2
create_ndr -name $control_tree_rule -width *2 -spacing *2
set rule_nets [dict create $clock_trunk_rule {} $control_tree_rule {}]
foreach net [[block] getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach {rule patterns} [list $clock_trunk_rule $clock_trunk_nets $control_tree_rule $control_tree_nets] {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        dict lappend rule_nets $rule $name
        break
      }
    }
  }
}
dict for {rule names} $rule_nets {
  foreach name $names {
    assign_ndr -ndr $rule -net $name
  }
  puts "non-default rule $rule on [llength $names] nets"
  if {[llength $names] == 0} {
    error "no net matches the patterns of rule $rule"
  }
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
source $flow_dir/strip_chains.tcl
straighten_strip_chains 9_global_route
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
