# Final layout and netlist

source [file join [file dirname [info script]] common.tcl]
set clock_tree_built 1
load_stage 10_2_eco $cts_corners

# Write the database and DEF first, since extraction drops the router's patches
save_stage 11_final
write_verilog -remove_cells $filler_cells $results_dir/11_final.v
write_sdc $results_dir/11_final.sdc

# Report the routed layout
report_wire_length -summary -detailed_route > $reports_dir/11_final.wire.rpt
report_design_area
check_placement -verbose

# Time the extracted layout at both corners
extract_layout $results_dir/11_final.spef
report_corner_summary 11_final $cts_corners
report_clock_skew > $reports_dir/11_final.clock.rpt
report_clock_latency >> $reports_dir/11_final.clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/11_final.electrical.rpt
