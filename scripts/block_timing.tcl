# Routed block timing

set corner $::env(BLOCK_CORNER)
set spef $::env(BLOCK_SPEF)
puts "block timing: $corner corner, parasitics $spef"

# Read the cells, the SRAMs and the routed netlist
foreach library $::env(BLOCK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(BLOCK_NETLIST)
link_design $::env(BLOCK_DESIGN)

# Apply the constraints as the sign-off run holds them. Its effective SDC
# carries the propagated clocks, the derates and the port budgets, but not the
# analysis type or the asynchronous and gated clock checks, which are settings
# of the timer. It was written in fF, and without set_units, so the command
# units must be set first or its port loads are read in pF.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(BLOCK_SDC)
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Read the parasitics after the SDC, so that its port loads reach every net
read_spef $spef
report_parasitic_annotation -report_unannotated

# List the outputs that drive nothing, such as the spare cells' and the
# revision tie-highs', which have no wires to annotate
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"
      || ([llength [get_pins -quiet -of_objects $net]] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0)} {
    puts "block timing: open output [get_full_name $pin]"
  }
}

# Take the worst path of every endpoint, as sign-off does, and give each port
# the worst slack of a path that ends or starts there
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
set report [open $::env(BLOCK_SLACKS) w]
foreach side {max min} {
  set endpoints 0
  array unset worst
  foreach path [find_timing_paths -path_delay $side -group_path_count 10000000] {
    incr endpoints
    set slack [get_property $path slack]
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    foreach {name kind} [list $end end $start start] {
      if {[dict exists $ports $name] && (![info exists worst($name)] || $slack < [lindex $worst($name) 0])} {
        set worst($name) [list $slack $kind]
      }
    }
  }
  foreach name [lsort [array names worst]] {
    puts $report [join [list port $name $side {*}$worst($name)] \t]
  }
  puts $report [join [list worst $side [worst_slack -$side] $endpoints] \t]
  puts "block timing: $side, $endpoints endpoints, [array size worst] ports, worst slack [format %.4f [worst_slack -$side]] ns"
}

# Time every input on its own, since an endpoint keeps only its worst path and
# an input's own worst path may end where another path is worse
foreach name [dict keys $ports] {
  if {[dict get $ports $name] ne "input"} continue
  foreach side {max min} {
    foreach path [find_timing_paths -from [get_ports $name] -path_delay $side] {
      puts $report [join [list from $name $side [get_property $path slack]] \t]
    }
  }
}

# Write the clock arrival at each port budget's reference register
foreach {clock name} $::env(BLOCK_REFERENCE_PINS) {
  set pin [get_pins $name]
  puts $report [join [list reference $clock $name [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
}
close $report
puts "block timing: done at the $corner corner"
