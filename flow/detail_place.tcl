# Electrical repair and detailed placement

source [file join [file dirname [info script]] common.tcl]
load_stage 6_scan_stitch
set_routing_layers -signal $signal_layers

# Buffer the scan enable, the chains and what cloning left over
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_timing_summary 7_detail_place
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/7_detail_place.electrical.rpt

check_constraints 7_detail_place
save_stage 7_detail_place
