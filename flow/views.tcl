# Hand-off views of one corner

source [file join [file dirname [info script]] common.tcl]
set views_dir $::env(FLOW_VIEWS)
set corner $::env(VIEW_CORNER)

# Load one corner alone, so that the timing model takes no other corner's clock-to-output
set clock_tree_built 1
read_libraries $corner
read_db $results_dir/11_final.odb
read_constraints $views_dir/$design.views.sdc

# Extract again with this corner's capacitance, for the timing model alone
foreach {layer ohms} [array get cut_resistance] {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $extraction_rules
write_spef $views_dir/${design}_nominal_$corner.spef
puts [exec python3 $flow_dir/../scripts/scale_spef.py $views_dir/${design}_nominal_$corner.spef \
  $views_dir/${design}_$corner.spef $view_capacitance_scale($corner)]
file delete $views_dir/${design}_nominal_$corner.spef
read_spef $views_dir/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
report_timing_summary views_$corner

# Write the corner-free views once, from the slow run
if {$corner eq [lindex $cts_corners 0]} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  write_sdc $views_dir/$design.sdc
  file copy -force $results_dir/11_final.spef $views_dir/$design.spef
  file copy -force $results_dir/11_final.v $views_dir/$design.v
}
puts "wrote the $corner views to $views_dir"
