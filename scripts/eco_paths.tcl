# Paths through the ECO's cells

set corner $::env(ECO_PATHS_CORNER)
puts "eco paths: $corner corner, parasitics $::env(ECO_PATHS_SPEF)"

# Read the cells, the SRAMs and the routed netlist
foreach library $::env(ECO_PATHS_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(ECO_PATHS_NETLIST)
link_design $::env(ECO_PATHS_DESIGN)

# Apply sign-off's effective constraints, written in fF, then its parasitics
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(ECO_PATHS_SDC)
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(ECO_PATHS_SPEF)
report_parasitic_annotation

# Report the worst setup and hold path through the output of each new cell
set report [open $::env(ECO_PATHS_REPORT) w]
foreach cell $::env(ECO_PATHS_CELLS) {
  set pins [get_pins -quiet "$cell/X $cell/Y"]
  if {[llength $pins] == 0} {
    error "no output pin of $cell in the netlist"
  }
  foreach side {max min} {
    set paths [find_timing_paths -through $pins -path_delay $side]
    if {[llength $paths] == 0} {
      error "no timed path through $cell"
    }
    set path [lindex $paths 0]
    set line [format "%s\t%s\t%.4f\t%s\t%s" $cell $side [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $report $line
    puts "eco paths: $line"
  }
}
close $report
puts "eco paths: done at the $corner corner"
