# Global placement

source [file join [file dirname [info script]] common.tcl]
load_stage 3_power_grid

set_routing_layers -signal $signal_layers

# Put a buffer at every switching port, so that no port meets logic directly
buffer_ports -inputs -outputs
source $flow_dir/strip_cells.tcl

# Fix every other input's buffer beside its pin. The hand-off models take the
# net between a port and its buffer as the port's load, and they missed the
# block's own timing by up to 73 ps where the placer had put that buffer
# 1.2 mm from its pin.
set pinned 0
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {$iterm getInst}]
  set buffer [lindex $loads 0]
  if {[llength $loads] != 1 || ![is_buffer $buffer] || [$buffer getPlacementStatus] eq "FIRM"} {
    continue
  }
  lassign [port_location [$bterm getName]] pin_x pin_y
  place_near $buffer $pin_x $pin_y
  incr pinned
}
puts "$pinned more input buffers beside their pins"

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_timing_summary 4_global_place
report_design_area

save_stage 4_global_place
