# Functional ECO on the routed database

source [file join [file dirname [info script]] common.tcl]
set clock_tree_built 1
set base_dir $::env(ECO_BASE)
read_libraries $cts_corners
read_db $base_dir/11_final.odb
read_constraints
read_corner_parasitics $base_dir/11_final.spef
lassign [split $signal_layers -] bottom_layer top_layer
source $::env(ECO_PATCH)
set report [open $reports_dir/10_3_patch.changes.rpt w]

# Record every signal net's pins and every cell's master and place
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
foreach net [[block] getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    set pins_before([$net getName]) [net_pins $net]
  }
}
foreach inst [[block] getInsts] {
  set state_before([$inst getName]) [cell_state $inst]
}
report_corner_summary 10_3_patch_before $cts_corners
global_route -start_incremental

# Kinds of cell
proc is_filler {inst} {
  return [expr {[[$inst getMaster] getName] in $::filler_cells}]
}
proc is_diode {inst} {
  return [expr {[[$inst getMaster] getName] eq $::antenna_diode}]
}
proc is_logic {inst} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    return 0
  }
  return [expr {![string match sg13g2_*df* $master] && ![string match sg13g2_*dl* $master]
                && ![string match sg13g2_*lgcp* $master] && ![is_filler $inst] && ![is_diode $inst]}]
}
proc is_inverter {inst} {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc real_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Find a leaf's net: the register output or top input that the new netlist
# names, or the copy of it behind buffers and inverter pairs whose driver lies
# nearest the changed pin
proc leaf_copies {net} {
  set copies [list $net]
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item current inverted
    foreach iterm [real_loads $current] {
      set inst [$iterm getInst]
      if {![is_buffer $inst] && ![is_inverter $inst]} {
        continue
      }
      set next [output_net $inst]
      if {$next eq "NULL" || [llength [$next getBTerms]] > 0} {
        continue
      }
      set polarity [expr {$inverted ^ [is_inverter $inst]}]
      if {!$polarity} {
        lappend copies $next
      }
      lappend queue [list $next $polarity]
    }
  }
  return $copies
}
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [inst_center [$iterm getInst]]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}
proc leaf_net {leaf near} {
  lassign [split $leaf :] - kind name pin
  if {$kind eq "register"} {
    set inst [[block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      error "leaf register $name is not in the database"
    }
    set root [[$inst findITerm $pin] getNet]
  } else {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
      error "leaf port $name is not in the database"
    }
    set root [$bterm getNet]
  }
  set best {}
  set best_distance inf
  set nearest $root
  set nearest_distance inf
  foreach copy [leaf_copies $root] {
    lassign [driver_location $copy] x y
    set distance [expr {abs($x - [lindex $near 0]) + abs($y - [lindex $near 1])}]
    if {$distance < $nearest_distance} {
      set nearest $copy
      set nearest_distance $distance
    }
    if {[llength [real_loads $copy]] < $::eco_max_fanout && $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  if {$best ne {}} {
    return $best
  }
  return [split_leaf $nearest $near]
}

# Every copy of the leaf is at the fanout limit: a buffer on the nearest takes
# over the load nearest the new cell and drives the new cell too
set split_index 0
proc split_leaf {net near} {
  global split_index report
  set moved {}
  set moved_distance inf
  foreach iterm [real_loads $net] {
    lassign [inst_center [$iterm getInst]] x y
    set distance [expr {abs($x - [lindex $near 0]) + abs($y - [lindex $near 1])}]
    if {$distance < $moved_distance} {
      set moved $iterm
      set moved_distance $distance
    }
  }
  set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $::eco_split_buffer] "eco_split_$split_index"]
  set split_net [odb::dbNet_create [block] "eco_split_net_$split_index"]
  incr split_index
  lassign [inst_center [$moved getInst]] x y
  place_in_fillers $buffer [list [expr {($x + [lindex $near 0]) / 2}] [expr {($y + [lindex $near 1]) / 2}]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $split_net
  $moved disconnect
  $moved connect $split_net
  puts $report "cell_added [$buffer getName] $::eco_split_buffer"
  puts $report "split [$net getName]: [[$moved getInst] getName] moved behind [$buffer getName]"
  return $split_net
}

# Find free sites for a new cell: the run of fillers nearest the wanted place,
# searched a few rows above and below
proc filler_runs {y_min y_max} {
  set rows {}
  foreach inst [[block] getInsts] {
    if {![is_filler $inst]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < $y_min || [$box yMin] > $y_max} {
      continue
    }
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set runs {}
  dict for {y fillers} $rows {
    set run {}
    foreach filler [lsort -integer -index 0 $fillers] {
      lassign $filler x0 x1 inst
      if {[llength $run] > 0 && [lindex $run 1] == $x0} {
        lset run 1 $x1
        lset run 3 [concat [lindex $run 3] [list $inst]]
      } else {
        if {[llength $run] > 0} {
          lappend runs $run
        }
        set run [list $x0 $x1 $y [list $inst]]
      }
    }
    if {[llength $run] > 0} {
      lappend runs $run
    }
  }
  return $runs
}
# Fill the sites from x0 to x1 of a row with fillers, widest first
proc fill_sites {x0 x1 y orient} {
  global filler_index report
  foreach master_name $::filler_cells {
    set master [[ord::get_db] findMaster $master_name]
    while {$x1 - $x0 >= [$master getWidth]} {
      set filler [odb::dbInst_create [block] $master "eco_fill_$filler_index"]
      incr filler_index
      $filler setOrient $orient
      $filler setLocation $x0 $y
      $filler setPlacementStatus PLACED
      puts $report "filler_added [$filler getName]"
      set x0 [expr {$x0 + [$master getWidth]}]
    }
  }
}

set site_dbu [dbu $site_width]
set row_dbu [dbu $row_height]
set filler_index 0
proc place_in_fillers {inst near} {
  global site_dbu row_dbu filler_index report
  lassign $near x y
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost inf
  foreach rows {8 32 128} {
    foreach run [filler_runs [expr {$y - $rows * $row_dbu}] [expr {$y + $rows * $row_dbu}]] {
      lassign $run x0 x1 row_y fillers
      if {$x1 - $x0 < $width} {
        continue
      }
      set wanted [expr {$x - $width / 2}]
      set start [expr {max($x0, min($x1 - $width, $wanted))}]
      set start [expr {$x0 + (($start - $x0) / $site_dbu) * $site_dbu}]
      set cost [expr {abs($start + $width / 2 - $x) + abs($row_y + $row_dbu / 2 - $y)}]
      if {$cost < $best_cost} {
        set best [list $start $row_y $fillers]
        set best_cost $cost
      }
    }
    if {$best ne {}} {
      break
    }
  }
  if {$best eq {}} {
    error "no free sites near [microns $x] [microns $y] for [$inst getName]"
  }
  lassign $best start row_y fillers

  # Take out the fillers under the cell and fill what they leave on either side
  set orient [[lindex $fillers 0] getOrient]
  set gaps {}
  foreach filler $fillers {
    set box [$filler getBBox]
    if {[$box xMax] <= $start || [$box xMin] >= $start + $width} {
      continue
    }
    if {[$box xMin] < $start} {
      lappend gaps [list [$box xMin] $start]
    }
    if {[$box xMax] > $start + $width} {
      lappend gaps [list [expr {$start + $width}] [$box xMax]]
    }
    puts $report "filler_removed [$filler getName]"
    odb::dbInst_destroy $filler
  }
  $inst setOrient $orient
  $inst setLocation $start $row_y
  $inst setPlacementStatus PLACED
  foreach gap $gaps {
    fill_sites {*}$gap $row_y $orient
  }
  puts $report [format "cell_placed %s %s %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [microns $start] [microns $row_y]]
}

# Cut the changed pins from their old logic
set old_nets {}
foreach target $eco_targets {
  lassign $target name pin source
  set inst [[block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "changed register $name is not in the database"
  }
  set iterm [$inst findITerm $pin]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  lappend target_pins [list $iterm $source]
  puts $report "target $name/$pin"
}

# Create the cone's cells and record what each pin meets
foreach net_name $eco_nets {
  odb::dbNet_create [block] $net_name
}
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] $name]
  lappend new_cells $inst
  set cell_pins($name) $connections
  foreach {pin net_name} $connections {
    if {[[[$inst findITerm $pin] getMTerm] getIoType] eq "OUTPUT"} {
      set net_driver($net_name) $name
    } else {
      lappend net_loads($net_name) $name
    }
  }
}
foreach item $target_pins {
  lassign $item iterm source
  lappend net_loads($source) [list fixed [inst_center [$iterm getInst]]]
}

# Place each new cell at the median of the places it connects to: registers and
# inputs of the leaves, the changed pins, and the other new cells, repeated
# until the cone settles
proc leaf_root_location {leaf} {
  lassign [split $leaf :] - kind name pin
  if {$kind eq "register"} {
    return [inst_center [[block] findInst [string map {[ \\[ ] \\]} $name]]]
  }
  set box [[[block] findBTerm $name] getBBox]
  return [list [$box xMin] [$box yMin]]
}
proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  return [expr {round(([lindex $values [expr {($count - 1) / 2}]] + [lindex $values [expr {$count / 2}]]) / 2.0)}]
}
set start [inst_center [[lindex [lindex $target_pins 0] 0] getInst]]
foreach inst $new_cells {
  set wanted([$inst getName]) $start
}
for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach {pin net_name} $cell_pins([$inst getName]) {
      set points {}
      if {[string match leaf:* $net_name]} {
        lappend points [leaf_root_location $net_name]
      } elseif {[info exists net_driver($net_name)] && $net_driver($net_name) ne [$inst getName]} {
        lappend points $wanted($net_driver($net_name))
      }
      if {[info exists net_loads($net_name)]} {
        foreach load $net_loads($net_name) {
          if {[lindex $load 0] eq "fixed"} {
            lappend points [lindex $load 1]
          } elseif {$load ne [$inst getName]} {
            lappend points $wanted($load)
          }
        }
      }
      foreach point $points {
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
    }
    set wanted([$inst getName]) [list [median $xs] [median $ys]]
  }
}
foreach inst $new_cells {
  place_in_fillers $inst $wanted([$inst getName])
  puts $report "cell_added [$inst getName] [[$inst getMaster] getName]"
}

# Connect the cones, each leaf to the copy of its signal nearest the cell
foreach inst $new_cells {
  foreach {pin net_name} $cell_pins([$inst getName]) {
    if {[string match leaf:* $net_name]} {
      set net [leaf_net $net_name [inst_center $inst]]
    } else {
      set net [[block] findNet $net_name]
    }
    [$inst findITerm $pin] connect $net
  }
}
foreach item $target_pins {
  lassign $item iterm source
  if {[string match leaf:* $source]} {
    $iterm connect [leaf_net $source [inst_center [$iterm getInst]]]
  } else {
    $iterm connect [[block] findNet $source]
  }
}

# Buffer a new net whose loads lie far from its driver, with repeaters spaced
# evenly on the way
set repeater_index 0
foreach net_name $eco_nets {
  set net [[block] findNet $net_name]
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  lassign [inst_center [$driver getInst]] x0 y0
  set far 0
  set far_point [list $x0 $y0]
  foreach iterm $loads {
    lassign [inst_center [$iterm getInst]] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$distance > $far} {
      set far $distance
      set far_point [list $x $y]
    }
  }
  set count [expr {int(ceil($far / double([dbu $eco_repeater_distance]))) - 1}]
  if {$count < 1} {
    continue
  }
  lassign $far_point x1 y1
  set upstream $net
  for {set step 1} {$step <= $count} {incr step} {
    set fraction [expr {double($step) / ($count + 1)}]
    set repeater [odb::dbInst_create [block] [[ord::get_db] findMaster $eco_repeater] "eco_repeater_$repeater_index"]
    set downstream [odb::dbNet_create [block] "eco_repeater_net_$repeater_index"]
    incr repeater_index
    place_in_fillers $repeater [list [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]]
    [$repeater findITerm A] connect $upstream
    [$repeater findITerm X] connect $downstream
    puts $report "cell_added [$repeater getName] $eco_repeater"
    set upstream $downstream
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $upstream
  }
  puts $report [format "repeated %s: %d repeaters over %.0f um" $net_name $count [microns $far]]
}

# Sweep the logic that the changed pins left without loads
set freed {}
set queue $old_nets
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[llength [real_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {} || ![is_logic $driver]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_diode $inst]} {
      puts $report "diode_removed [$inst getName]"
      odb::dbInst_destroy $inst
    }
  }
  puts $report "cell_removed [$driver getName] [[$driver getMaster] getName]"
  set box [$driver getBBox]
  lappend freed [list [$box xMin] [$box xMax] [$box yMin] [$driver getOrient]]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}

# Fill the sites that the removed cells leave
foreach item $freed {
  fill_sites {*}$item
}
global_connect

# Take the wires off every net whose pins changed or whose cells moved, and route those nets
proc route_touched {stage} {
  global pins_before state_before reports_dir bottom_layer top_layer detail_route_end_iteration report
  set touched 0
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set changed [expr {![info exists pins_before($name)] || [net_pins $net] ne $pins_before($name)}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![info exists state_before([$inst getName])] || [cell_state $inst] ne $state_before([$inst getName])} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts $report "net_rerouted $name"
      incr touched
    }
  }
  puts "$stage: rerouting $touched nets"
  global_route -end_incremental -congestion_report_file $reports_dir/$stage.congestion.rpt
  detailed_route -output_drc $reports_dir/$stage.route_drc.rpt -droute_end_iter $detail_route_end_iteration \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}

# Slack of a changed pin at one corner
proc pin_slack {pin delay corner} {
  set paths [find_timing_paths -to $pin -path_delay $delay -corner $corner]
  if {[llength $paths] == 0} {
    error "no timed path ends at $pin"
  }
  return [get_property [lindex $paths 0] slack]
}
proc report_targets {stage} {
  global eco_targets report
  set worst_hold inf
  foreach target $eco_targets {
    lassign $target name pin
    set full "[string map {[ \\[ ] \\]} $name]/$pin"
    set line "$stage $full"
    foreach {delay corner} {max slow max fast min slow min fast} {
      set slack [pin_slack [get_pins $full] $delay $corner]
      append line [format " %s_%s %.3f" [expr {$delay eq "max" ? "setup" : "hold"}] $corner $slack]
      if {$delay eq "min"} {
        set worst_hold [expr {min($worst_hold, $slack)}]
      }
    }
    puts $line
    puts $report "slack $line"
  }
  return $worst_hold
}

# Time the changed pins on wires estimated from the placement, and add delay in
# front of a pin that misses the hold margin. Extraction comes only after the
# database is saved, since it drops the router's patches.
estimate_parasitics -placement
set worst_hold [report_targets 10_3_patch_placed]
set hold_index 0
set round 0
while {$worst_hold < $hold_margin + $eco_hold_guard} {
  incr round
  if {$round > $eco_hold_rounds} {
    error "the changed pins still miss the hold margin after $eco_hold_rounds rounds"
  }
  set count [expr {int(ceil(($hold_margin + $eco_hold_guard - $worst_hold) / $eco_hold_step))}]
  foreach target $eco_targets {
    lassign $target name pin
    set inst [[block] findInst [string map {[ \\[ ] \\]} $name]]
    set iterm [$inst findITerm $pin]
    for {set step 0} {$step < $count} {incr step} {
      set net [$iterm getNet]
      set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $eco_hold_buffer] "eco_hold_$hold_index"]
      set new_net [odb::dbNet_create [block] "eco_hold_net_$hold_index"]
      incr hold_index
      $iterm disconnect
      $iterm connect $new_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $new_net
      place_in_fillers $buffer [inst_center $inst]
      puts $report "cell_added [$buffer getName] $eco_hold_buffer"
    }
  }
  global_connect
  estimate_parasitics -placement
  set worst_hold [report_targets 10_3_patch_placed$round]
}

# Route, check and save
route_touched 10_3_patch
drt::check_drc -output_file $reports_dir/10_3_patch.drc.rpt
set violations [count_violations $reports_dir/10_3_patch.drc.rpt]
set antennas [check_antennas -report_file $reports_dir/10_3_patch.antenna.rpt]
set wiring [check_wiring]
check_placement -verbose
puts "10_3_patch: $violations router violations, $antennas antenna violations, $wiring wiring faults"
save_stage 10_3_patch

# Time the changed pins and the whole layout on extracted wires
extract_layout $results_dir/10_3_patch.spef
set worst_hold [report_targets 10_3_patch_extracted]
close $report

# Keep the worst paths into the changed pins at each corner
set paths_file $reports_dir/10_3_patch.paths.rpt
file delete $paths_file
foreach target $eco_targets {
  set pin [get_pins "[string map {[ \\[ ] \\]} [lindex $target 0]]/[lindex $target 1]"]
  foreach corner $cts_corners {
    foreach delay {max min} {
      report_checks -to $pin -path_delay $delay -corner $corner -fields {slew cap fanout} >> $paths_file
    }
  }
}
report_corner_summary 10_3_patch $cts_corners
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/10_3_patch.electrical.rpt
if {$violations > 0 || $antennas > 0 || $wiring > 0} {
  error "patched layout has $violations router violations, $antennas antenna violations and $wiring wiring faults"
}
if {$worst_hold < $hold_margin} {
  error [format "a changed pin misses the hold margin on extracted wires (%.3f ns)" $worst_hold]
}
