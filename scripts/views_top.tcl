# Block model in a small top

set corner $::env(VIEWS_CORNER)
puts "views top: $corner corner"

# Read the driving cells, the block's model and the wrapper
foreach library $::env(VIEWS_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(VIEWS_WORK)/views_top.v
link_design views_top

# Put each budget on a virtual copy of its clock at the arrival of sign-off's
# reference register, as the block has it on the views' own parasitics.
# Sign-off counts every setup check from the late arrival of that register
# and every hold check from the early one. The timer captures a setup check
# at a clock's early latency, so outputs get a second copy with early and
# late swapped.
array set reference $::env(VIEWS_REFERENCE)
array set uncertainty $::env(VIEWS_UNCERTAINTY)
lassign $::env(VIEWS_DERATE) early late
proc at_mean_arrival {clock} {
  global reference uncertainty early late
  set first [expr {$reference($clock) * $early}]
  set last [expr {$reference($clock) * $late}]
  foreach {name early_latency late_latency} [list ${clock}_outside $first $last ${clock}_outside_out $last $first] {
    create_clock -name $name -period [get_property [get_clocks $clock] period]
    set_clock_latency -source -early $early_latency [get_clocks $name]
    set_clock_latency -source -late $late_latency [get_clocks $name]
    set_clock_uncertainty -setup $uncertainty($clock,setup) [get_clocks $name]
    set_clock_uncertainty -hold $uncertainty($clock,hold) [get_clocks $name]
  }
  return [list -clock ${clock}_outside]
}
rename set_output_delay set_output_delay_as_given
proc set_output_delay {args} {
  set_output_delay_as_given {*}[lmap word $args {expr {[string match *_outside $word] ? "${word}_out" : $word}}]
}
set ::clock_tree_built 1
source $::env(VIEWS_WORK)/views_top.sdc

# Derate the block's delay arcs by the on-chip variation, as the chip's own
# timing derates every cell. Its timing checks already carry it.
set_timing_derate -cell_delay -early $early [get_cells u_block]
set_timing_derate -cell_delay -late $late [get_cells u_block]

# Write the worst setup and hold slack of every port
set report [open $::env(VIEWS_SLACKS) w]
foreach port [get_ports *] {
  set from [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach side {max min} {
    foreach path [find_timing_paths $from $port -path_delay $side] {
      puts $report [join [list slack [get_full_name $port] $side [get_property $path slack]] \t]
    }
  }
}

# Write the arrival and slew at the block's clock pins, where its own tree begins
foreach clock [all_clocks] {
  foreach port [expr {[get_property $clock is_virtual] ? {} : [get_property $clock sources]}] {
    set pin [get_pins u_block/[get_full_name $port]]
    puts $report [join [list clock_pin [get_full_name $port] [get_property $pin arrival_max_rise] \
      [get_property $pin slew_max_rise]] \t]
  }
}
close $report
puts "views top: done at the $corner corner"
