# Timing and electrical ECO on the routed layout, then fill

source [file join [file dirname [info script]] common.tcl]
set clock_tree_built 1
load_stage 10_1_detail_route $cts_corners
read_corner_parasitics $results_dir/10_1_detail_route.spef
lassign [split $signal_layers -] bottom_layer top_layer

# Record every signal net's pins and every cell's master and place, to find what the repairs touch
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

# Delay an SRAM clock that the routed wires made too early: a buffer in front
# of its clock pins, repeated while the extracted arrival stays past the
# window's early edge less the margin
set sram_masters [list $gain_ram_master $atten_ram_master]
set mean [mean_clock_arrival clk_trig slow]
set sram_limit [expr {$sram_clock_early_max - $sram_clock_eco_margin}]
set delay_index 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  for {set step 0} {$step < $sram_clock_eco_steps} {incr step} {
    set first_pin "[$inst getName]/[lindex $sram_clock_pins 0]"
    set early [expr {$mean - [clock_arrival $first_pin slow]}]
    if {$early <= $sram_limit} {
      break
    }
    set load_pins {}
    foreach name $sram_clock_pins {
      lappend load_pins [get_pins "[$inst getName]/$name"]
    }
    set pin_box [[$inst findITerm [lindex $sram_clock_pins 0]] getBBox]
    set side [expr {[$inst getOrient] eq "R0" ? -1 : 1}]
    set location [list [microns [$pin_box xMin]] [expr {[microns [$pin_box yMin]] + $side * ($macro_halo + 6.0)}]]
    insert_buffer -buffer_cell $sram_clock_eco_buffer -load_pins $load_pins -location $location \
      -buffer_name "sram_clock_delay_$delay_index" -net_name "sram_clock_delay_net_$delay_index"
    puts [format "10_2_eco: %s clock %.3f ns early, delayed by a buffer" [$inst getName] $early]
    incr delay_index
  }
}

# Repair on the extracted wires without moving the cells that stand
report_corner_summary 10_2_eco_before_repair $cts_corners
global_route -start_incremental
repair_design -cap_margin $eco_cap_margin -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_repair_utilization -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_repair_utilization -skip_cell_moves
source $flow_dir/strip_chains.tcl
straighten_strip_chains 10_2_eco

# Legalize with the unchanged cells locked, so that only new and resized ones move
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [info exists state_before([$inst getName])]
      && [cell_state $inst] eq $state_before([$inst getName])} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Take the wires off every net whose pins changed or whose cells moved, and route those nets again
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
    incr touched
  }
}
puts "10_2_eco: rerouting $touched nets"
global_route -end_incremental -congestion_report_file $reports_dir/10_2_eco.congestion.rpt
if {$touched > 0} {
  detailed_route -output_drc $reports_dir/10_2_eco.route_drc.rpt -droute_end_iter $detail_route_end_iteration \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
}

# Lift the blockage beside the lowest memory, so that the fill takes its rows
foreach blockage [[block] getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# Fill the rows with decap and filler cells and join their supplies
source $flow_dir/decap_cells.tcl
global_connect
check_placement -verbose

# Count what is left by the router's checker and the antenna rules
drt::check_drc -output_file $reports_dir/10_2_eco.drc.rpt
set violations [count_violations $reports_dir/10_2_eco.drc.rpt]
set antennas [check_antennas -report_file $reports_dir/10_2_eco.antenna.rpt]
set wiring [check_wiring]
puts "10_2_eco: $violations router violations, $antennas antenna violations, $wiring wiring faults"
save_stage 10_2_eco

# Time the result on freshly extracted wires
extract_layout $results_dir/10_2_eco.spef
report_corner_summary 10_2_eco $cts_corners
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/10_2_eco.electrical.rpt

# Stop on anything that the routed layout still breaks
if {$violations > 0 || $antennas > 0 || $wiring > 0} {
  error "routed layout has $violations router violations, $antennas antenna violations and $wiring wiring faults"
}
