# Driver slews of every net

foreach name {SLEW_LIBERTY SLEW_NETLIST SLEW_SPEF SLEW_SDC SLEW_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "aggressor slews: $name is not set"
    exit 1
  }
}

if {[catch {

# Read the corner's views and the routed netlist
foreach liberty $::env(SLEW_LIBERTY) {
  puts "aggressor slews: reading $liberty"
  read_liberty $liberty
}
puts "aggressor slews: reading $::env(SLEW_NETLIST)"
read_verilog $::env(SLEW_NETLIST)
link_design macroom_ecf

# Load the parasitics ahead of the constraints, because the port budgets in
# the SDC ask for clock arrivals while it is read
puts "aggressor slews: reading $::env(SLEW_SPEF)"
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
foreach sdc $::env(SLEW_SDC) {
  puts "aggressor slews: reading $sdc"
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Write the slews at each driver, a cell output or an input port
proc slews {pin} {
  set values {}
  foreach property {slew_min_rise slew_min_fall slew_max_rise slew_max_fall} {
    lappend values [format %.5f [get_property $pin $property]]
  }
  return [join $values \t]
}

set file [open $::env(SLEW_OUTPUT) w]
puts $file "net\tdriver\tmin_rise\tmin_fall\tmax_rise\tmax_fall"
set drivers 0
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  # Skip outputs on no net, such as the spare cells' open outputs
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  puts $file "[get_full_name $net]\t[get_full_name $pin]\t[slews $pin]"
  incr drivers
  if {$drivers % 20000 == 0} {
    puts "aggressor slews: $drivers drivers"
  }
}

# Take a port's net by the port's own name, as the flat netlist does
foreach port [all_inputs] {
  set name [get_full_name $port]
  puts $file "$name\t$name\t[slews [sta::get_port_pin $port]]"
  incr drivers
}
close $file
puts "aggressor slews: wrote $drivers drivers to $::env(SLEW_OUTPUT)"

} message]} {
  puts "aggressor slews: $message"
  exit 1
}
exit 0
