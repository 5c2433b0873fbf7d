# Clock arrival report

source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(CLOCK_CORNER)
set database $::env(CLOCK_DB)
set spef $::env(CLOCK_SPEF)
set report_file $::env(CLOCK_REPORT)
set clocks {clk_trig clk_cfg}
set sram_clock $::env(SRAM_CLOCK)
set early_min [expr {[info exists ::env(SRAM_EARLY_MIN)] ? $::env(SRAM_EARLY_MIN) : $sram_clock_early_min}]
set early_max [expr {[info exists ::env(SRAM_EARLY_MAX)] ? $::env(SRAM_EARLY_MAX) : $sram_clock_early_max}]

# Load the layout at one corner
puts "clock report: $database at the $corner corner"
read_libraries $corner
read_db $database
set clock_tree_built 1
read_constraints

# Read the extracted parasitics, or estimate them from the placement
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted, [file tail $spef]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement, no SPEF"
}
puts "clock report: parasitics $parasitics"

# Return the rising clock arrival at a pin, midway between early and late,
# or nothing where the clock does not reach it rising
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Collect the register clock pins of one clock, with macros and clock gates
# aside. Macros are found by their LEF class, since the SRAM Liberty does not
# mark them as macros.
proc register_arrivals {clock} {
  set macro_masters {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_masters [[$inst getMaster] getName]
    }
  }
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] in $macro_masters} {
      continue
    }
    set arrival [clock_arrival $pin $clock]
    if {$arrival ne ""} {
      lappend arrivals [list [get_full_name $pin] $arrival]
    }
  }
  return $arrivals
}

proc format_ns {value} {
  return [format %.3f [expr {$value + 0.0}]]
}

# Measure the utilization without fill
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set used_area [expr {$used_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used_area / $core_area}]

set report [open $report_file w]
puts $report "Clock arrivals at the $corner corner"
puts $report "layout: $database"
puts $report "parasitics: $parasitics"
puts $report [format "utilization: %.1f %% (%.0f um2 of cells and macros over a core of %.0f um2)" \
  $utilization $used_area $core_area]
puts $report "arrival: midway between the early and the late rising arrival, in ns"
puts $report ""

# Measure each clock at its registers
set failed 0
set summaries {}
foreach clock $clocks {
  set arrivals [register_arrivals $clock]
  if {[llength $arrivals] == 0} {
    puts $report "$clock: no register clock pin has an arrival"
    lappend summaries "$clock $corner: FAIL, no register arrival"
    set failed 1
    continue
  }
  set times [lmap entry $arrivals {lindex $entry 1}]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$latest - $earliest}]
  set sorted [lsort -real -index 1 $arrivals]
  puts $report "$clock: [llength $arrivals] registers"
  puts $report "  insertion delay min [format_ns $earliest], mean [format_ns $mean], max [format_ns $latest]"
  puts $report "  skew [format_ns $skew]"
  puts $report "  earliest [lindex $sorted 0 0]"
  puts $report "  latest   [lindex $sorted end 0]"
  set summary [format "%s %s: insertion %s/%s/%s ns (min/mean/max), skew %s ns" $clock $corner \
    [format_ns $earliest] [format_ns $mean] [format_ns $latest] [format_ns $skew]]

  # Compare every SRAM clock pin with the mean register arrival
  if {$clock ne $sram_clock} {
    puts $report ""
    lappend summaries "$summary, no SRAM, utilization [format %.1f $utilization] %"
    continue
  }
  set low [expr {-$early_max}]
  set high [expr {-$early_min}]
  puts $report [format "  SRAM clock offset window: %s to %s" [format_ns $low] [format_ns $high]]
  puts $report [format "  %-44s %10s %10s %s" pin arrival offset verdict]
  set offsets {}
  set count 0
  set misses 0
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach name $sram_clock_pins {
      set pin_name "[$inst getName]/$name"
      incr count
      set arrival [clock_arrival [get_pins $pin_name] $clock]
      if {$arrival eq ""} {
        puts $report [format "  %-44s %10s %10s %s" $pin_name - - "FAIL (no $clock arrival)"]
        incr misses
        continue
      }
      set offset [expr {$arrival - $mean}]
      lappend offsets $offset
      set verdict [expr {$offset >= $low - 1e-9 && $offset <= $high + 1e-9 ? "ok" : "FAIL"}]
      if {$verdict ne "ok"} {
        incr misses
      }
      puts $report [format "  %-44s %10s %10s %s" $pin_name [format_ns $arrival] [format_ns $offset] $verdict]
    }
  }
  puts $report ""
  if {[llength $offsets] == 0} {
    lappend summaries "$summary, FAIL, no SRAM clock pin found"
    set failed 1
    continue
  }
  set verdict [expr {$misses ? "FAIL, $misses outside" : "all inside"}]
  lappend summaries [format "%s, SRAM offset %s to %s ns at %d pins, window %s to %s, %s, utilization %.1f %%" \
    $summary [format_ns [tcl::mathfunc::min {*}$offsets]] [format_ns [tcl::mathfunc::max {*}$offsets]] \
    $count [format_ns $low] [format_ns $high] $verdict $utilization]
  if {$misses} {
    set failed 1
  }
}
close $report

foreach line $summaries {
  puts "clock report: $line"
}
puts "clock report: details in $report_file"
if {$failed} {
  puts "clock report: FAIL at the $corner corner"
  exit 1
}
puts "clock report: pass at the $corner corner"
