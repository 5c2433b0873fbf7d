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
if {[info exists ::env(GATE_SKEW_LIMIT)]} {
  set clock_gate_skew_limit $::env(GATE_SKEW_LIMIT)
}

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
array set arrival_of {}
foreach clock $clocks {
  set arrivals [register_arrivals $clock]
  foreach entry $arrivals {
    set pin [string map {\\ {}} [lindex $entry 0]]
    set arrival_of($pin) [lindex $entry 1]
    set clock_of($pin) $clock
  }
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

# Walk from nets through logic to registers, backwards to the registers whose
# Q reaches them or forwards to the registers whose D they reach. Scan inputs,
# resets and clocks end the walk, and so do macros and clock gates.
proc is_register {inst} {
  return [string match $::register_master_pattern [[$inst getMaster] getName]]
}

proc stops_walk {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [string match $::clock_gate_pattern [$master getName]]}]
}

# Collect the registers reached from some nets, backwards where before is set
proc walk_registers {nets before} {
  set found [dict create]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$before ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
        continue
      }
      if {[is_register $inst]} {
        if {$before || [[$iterm getMTerm] getName] eq "D"} {
          dict set found [$inst getName] 1
        }
        continue
      }
      if {[stops_walk $inst]} {
        continue
      }
      if {!$before} {
        set out [output_net $inst]
        if {$out ne "NULL"} {
          lappend nets $out
        }
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  return [dict keys $found]
}

proc pin_net {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [$iterm getNet]
}

# Return the arrivals of the named registers' clock pins, and the names
# without one, or of another clock where a clock is given
proc arrivals_of {names {clock ""}} {
  set times {}
  set missing {}
  foreach name $names {
    set pin [string map {\\ {}} "$name/CLK"]
    if {[info exists ::arrival_of($pin)] && ($clock eq "" || $::clock_of($pin) eq $clock)} {
      lappend times $::arrival_of($pin)
    } else {
      lappend missing $name
    }
  }
  return [list $times $missing]
}

# Return the range of capture minus launch arrival over every pair
proc skew_range {launch capture} {
  return [list [expr {[tcl::mathfunc::min {*}$capture] - [tcl::mathfunc::max {*}$launch]}] \
    [expr {[tcl::mathfunc::max {*}$capture] - [tcl::mathfunc::min {*}$launch]}]]
}

proc format_range {range} {
  if {[llength $range] == 0} {
    return "-"
  }
  return "[format %+.3f [lindex $range 0]]..[format %+.3f [lindex $range 1]]"
}

# Compare each clock gate's registers with the registers that feed them and
# those that they feed, outside the gate's own group
puts $report "Clock gates: each gate's registers against the registers that feed them and that they feed"
puts $report "skew: capture minus launch arrival, least and most over every pair, in ns"
puts $report "feeders and readers: registers of the gate's own clock; those of the other clock are counted in a note"
puts $report [format "%-58s %5s %15s %6s %15s %6s %15s" gate flops arrival feeders skew readers skew]
set gate_count 0
set gated_count 0
set gate_misses 0
set worst_skew 0.0
foreach inst [[block] getInsts] {
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    continue
  }
  incr gate_count
  set sinks {}
  set passed {}
  collect_sinks [output_net $inst] sinks passed
  set group [dict create]
  foreach sink $sinks {
    if {[is_register [$sink getInst]]} {
      dict set group [[$sink getInst] getName] 1
    }
  }
  set names [dict keys $group]
  incr gated_count [llength $names]
  lassign [arrivals_of $names] times missing
  if {[llength $names] == 0 || [llength $missing]} {
    puts $report [format "%-58s %5d FAIL: %d of its registers have no clock arrival" \
      [$inst getName] [llength $names] [expr {[llength $names] ? [llength $missing] : 0}]]
    incr gate_misses
    continue
  }

  set d_nets {}
  set q_nets {}
  foreach name $names {
    set register [[block] findInst $name]
    set net [pin_net $register D]
    if {$net ne ""} {
      lappend d_nets $net
    }
    foreach output {Q Q_N} {
      set net [pin_net $register $output]
      if {$net ne ""} {
        lappend q_nets $net
      }
    }
  }
  set gate_clock $clock_of([string map {\\ {}} "[lindex $names 0]/CLK"])
  set feeders [lmap name [walk_registers $d_nets 1] {expr {[dict exists $group $name] ? [continue] : $name}}]
  set readers [lmap name [walk_registers $q_nets 0] {expr {[dict exists $group $name] ? [continue] : $name}}]
  lassign [arrivals_of $feeders $gate_clock] feeder_times feeder_missing
  lassign [arrivals_of $readers $gate_clock] reader_times reader_missing
  set in_range {}
  set out_range {}
  if {[llength $feeder_times]} {
    set in_range [skew_range $feeder_times $times]
  }
  if {[llength $reader_times]} {
    set out_range [skew_range $times $reader_times]
  }
  foreach range [list $in_range $out_range] {
    foreach value $range {
      set worst_skew [expr {max($worst_skew, abs($value))}]
    }
  }
  puts $report [format "%-58s %5d %15s %6d %15s %6d %15s" [$inst getName] [llength $names] \
    "[format_ns [tcl::mathfunc::min {*}$times]]..[format_ns [tcl::mathfunc::max {*}$times]]" \
    [llength $feeders] [format_range $in_range] [llength $readers] [format_range $out_range]]
  if {[llength $feeder_missing] + [llength $reader_missing]} {
    puts $report "  note: [llength $feeder_missing] feeders and [llength $reader_missing] readers of another clock, left out"
  }
}
puts $report ""
set gate_summary [format "%d clock gates over %d registers, largest skew to a neighbour %.3f ns" \
  $gate_count $gated_count $worst_skew]
if {$gate_count == 0} {
  set gate_summary "FAIL, no clock gate found"
  set failed 1
} elseif {$gate_misses} {
  set gate_summary "$gate_summary, FAIL, $gate_misses gates with a register without clock arrival"
  set failed 1
} elseif {$worst_skew > $clock_gate_skew_limit} {
  set gate_summary "$gate_summary, FAIL, over the limit of [format_ns $clock_gate_skew_limit] ns"
  set failed 1
}
lappend summaries "clock gates $corner: $gate_summary"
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
