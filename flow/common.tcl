# Stage set-up

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set results_dir $::env(FLOW_RESULTS)
set reports_dir $results_dir/reports
file mkdir $reports_dir
set_thread_count $::env(FLOW_THREADS)

# Read the views, with one Liberty set a corner when more than one corner is named
proc read_libraries {{corners slow}} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  if {[llength $corners] == 1} {
    foreach lib [set ::${corners}_libs] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# Time with ideal clocks until a stage sets clock_tree_built
proc read_constraints {{sdc ""}} {
  if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
  }
  if {$sdc eq ""} {
    set sdc $::env(FLOW_SDC)
  }
  read_sdc $sdc
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc load_stage {name {corners slow}} {
  read_libraries $corners
  read_db $::results_dir/$name.odb
  read_constraints
}

proc save_stage {name} {
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
  puts "saved $name"
}

proc block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc report_timing_summary {stage} {
  set file $::reports_dir/$stage.timing.rpt
  report_worst_slack -max > $file
  report_tns >> $file
  report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} >> $file
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  puts [format "%s: WNS %.3f ns, TNS %.1f ns" $stage $wns $tns]
}

# Report setup and hold at each corner, one line each, and keep the worst paths
proc report_corner_summary {stage corners} {
  set file $::reports_dir/$stage.timing.rpt
  set summary [open $::reports_dir/$stage.slack.rpt w]
  puts $summary [format "%-6s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
  foreach corner $corners {
    set setup_wns [sta::worst_slack -max -corner $corner]
    set setup_tns [sta::total_negative_slack -max -corner $corner]
    set hold_wns [sta::worst_slack -min -corner $corner]
    set hold_tns [sta::total_negative_slack -min -corner $corner]
    set line [format "%-6s %10.3f %10.3f %10.3f %10.3f" $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    puts $summary $line
    puts "$stage: $line"
  }
  close $summary
  report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} > $file
  report_checks -path_delay min -sort_by_slack -group_path_count 5 -fields {slew cap fanout} >> $file
}

# Extract the routed layout with the technology's cut resistances, and write and read the SPEF
proc extract_layout {spef} {
  foreach {layer ohms} [array get ::cut_resistance] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef
  read_corner_parasitics $spef
}

# Read an extraction at each corner's RC, max at the slow corner and min at the
# fast one, as the views and sign-off scale it
proc read_corner_parasitics {spef} {
  foreach corner $::cts_corners {
    set scaled [file rootname $spef]_$corner.spef
    exec python3 $::flow_dir/../scripts/scale_spef.py $spef $scaled $::view_capacitance_scale($corner)
    read_spef -corner $corner $scaled
  }
}

# Count the violations in a report of the router's checker
proc count_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# Fail on endpoints, clocks or loops that the constraints leave open
proc check_constraints {stage} {
  set file $::reports_dir/$stage.constraints.rpt
  check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks > $file
  if {[file size $file] > 0} {
    error "constraints leave gaps, see $file"
  }

  # Allow the spare flops' tied clock pins, and no other, among the
  # unclocked register pins. Sign-off's constraint check passes them.
  set file $::reports_dir/$stage.unclocked.rpt
  check_setup -verbose -no_clock > $file
  set channel [open $file]
  set lines [split [string trimright [read $channel]] "\n"]
  close $channel
  set spares 0
  foreach line $lines {
    if {$line eq "" || [regexp {^Warning: There (is|are) \d+ unclocked register/latch pins?\.$} $line]} {
      continue
    }
    if {![regexp {^\s+(\S+)$} $line -> pin] || ![string match ${::spare_prefix}_*/CLK $pin]} {
      error "constraints leave gaps, see $file: $line"
    }
    incr spares
  }
  puts "$stage: $spares spare flops with tied clocks, no other register unclocked"
}

# Find the one instance of a master whose name matches a pattern
proc find_instance {master pattern} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc is_buffer {inst} {
  return [string match $::buffer_master_pattern [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Collect the sinks behind a net, looking through buffers that drive no port, and the buffers passed
proc collect_sinks {net sinks_var buffers_var} {
  upvar $sinks_var sinks $buffers_var buffers
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set out [output_net $inst]
    if {[is_buffer $inst] && $out ne "NULL" && [llength [$out getBTerms]] == 0} {
      lappend buffers $inst
      collect_sinks $out sinks buffers
    } else {
      lappend sinks $iterm
    }
  }
}

# Return the rising clock arrival at a pin in one corner, midway between early and late,
# or nothing where the pin carries the clock inverted
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(\S+ \^\) r ([0-9.e+-]+):([0-9.e+-]+)} $text -> early late]
      || ![string is double -strict $early] || ![string is double -strict $late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc is_repeater {inst} {
  return [expr {[is_buffer $inst] || [string match $::inverter_master_pattern [[$inst getMaster] getName]]}]
}

# Locate a pin by its cell's centre, or by its own shape on a macro
proc iterm_location {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find every net of the trunk below the clock port, and below the clock gates
# too where through_gates is set
proc clock_nets {net {through_gates 0}} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set out [output_net $inst]
    set passes [expr {[is_repeater $inst]
      || ($through_gates && [string match $::clock_gate_pattern [[$inst getMaster] getName]])}]
    if {[$iterm isInputSignal] && $passes && $out ne "NULL"} {
      set found [concat $found [clock_nets $out $through_gates]]
    }
  }
  return $found
}

# Collect the macros once, each as its instance and its box widened by the span margin
proc macro_boxes {} {
  if {![info exists ::macro_boxes]} {
    set ::macro_boxes {}
    set margin [dbu $::span_margin]
    foreach inst [[block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list $inst [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
          [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      }
    }
  }
  return $::macro_boxes
}

# Locate every pin and port of a net
proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [iterm_location $iterm]
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# Name the side of a macro box that a point lies on: above or below it inside
# its columns, left or right of it inside its rows, or none
proc macro_side {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  if {$x >= $x0 && $x <= $x1} {
    if {$y >= $y1} {
      return above
    }
    if {$y <= $y0} {
      return below
    }
  }
  if {$y >= $y0 && $y <= $y1} {
    if {$x <= $x0} {
      return left
    }
    if {$x >= $x1} {
      return right
    }
  }
  return ""
}

# Return the first macro that some points span, or an empty string. They span
# it with points above and below it or left and right of it, since a wire
# between those must go round the macro.
proc spanned_macro {points} {
  foreach box [macro_boxes] {
    set sides {}
    foreach point $points {
      lappend sides [macro_side $point [lrange $box 1 4]]
    }
    if {("above" in $sides && "below" in $sides) || ("left" in $sides && "right" in $sides)} {
      return [lindex $box 0]
    }
  }
  return ""
}

# Find the nets of every clock tree that span a macro, each with the macro
proc spanning_clock_nets {} {
  set found {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [[block] findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock [get_name $clock] has no port with a net to trace its tree from"
      }
      foreach net [clock_nets [$bterm getNet] 1] {
        set macro [spanned_macro [net_points $net]]
        if {$macro ne ""} {
          lappend found [list $net $macro]
        }
      }
    }
  }
  return $found
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return ""
}

# Rank the clock nets below a root that could take one more load at a point,
# each with its slow arrival at its pin nearest to the point and that pin's
# distance. A net is left out where the load would make it span a macro, or
# where it lies beyond the reach. A long branch from a high trunk came out up
# to 0.1 ns earlier once routed.
proc tap_candidates {root px py {reach inf}} {
  set candidates {}
  foreach net [clock_nets $root] {
    if {[driver_pin $net] eq "" || [llength [$net getITerms]] > $::fanout_tree_max_load} {
      continue
    }
    if {[spanned_macro [concat [net_points $net] [list [list $px $py]]]] ne ""} {
      continue
    }
    set feeds_block 0
    foreach iterm [$net getITerms] {
      set feeds_block [expr {$feeds_block || [[[$iterm getInst] getMaster] isBlock]}]
    }
    if {$feeds_block} {
      continue
    }
    set nearest ""
    foreach iterm [$net getITerms] {
      lassign [iterm_location $iterm] x y
      set distance [microns [expr {abs($x - $px) + abs($y - $py)}]]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $iterm $distance]
      }
    }
    lassign $nearest iterm distance
    if {$distance > $reach} {
      continue
    }
    set arrival [clock_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" slow]
    if {$arrival ne ""} {
      lappend candidates [list $net $arrival $distance]
    }
  }
  return $candidates
}
