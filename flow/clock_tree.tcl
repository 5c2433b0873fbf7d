# Clock trees and timing repair

source [file join [file dirname [info script]] common.tcl]
load_stage 7_detail_place $cts_corners
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Collect the loads behind a net through buffers and inverters, with the number of inversions to each
proc collect_tree {net parity loads_var repeaters_var} {
  upvar $loads_var loads $repeaters_var repeaters
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set out [output_net $inst]
    if {[is_repeater $inst] && $out ne "NULL" && [llength [$out getBTerms]] == 0} {
      lappend repeaters $inst
      set next [expr {[is_buffer $inst] ? $parity : 1 - $parity}]
      collect_tree $out $next loads repeaters
    } else {
      lappend loads [list $iterm $parity]
    }
  }
}

proc tree_depth {net} {
  set deepest 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set out [output_net $inst]
    if {[$iterm isInputSignal] && [is_repeater $inst] && $out ne "NULL"} {
      set deepest [expr {max($deepest, 1 + [tree_depth $out])}]
    }
  }
  return $deepest
}


# Locate the driver of a net, a cell or a port
proc source_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [iterm_location $iterm]
    }
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  set core [[block] getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [dbu 10])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [dbu 10])}]
  return [list $x $y]
}

# Return the box around some pins
proc pin_extent {pins} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [iterm_location $pin] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# Split pins into groups of at most size pins, each of more than two pins within
# the span limit, by halving along the longer side, and first at a macro that
# pins lie above and below, where at_macros is set
proc split_groups {pins size {at_macros 0}} {
  if {$at_macros && [llength $pins] > 1} {
    set middle [straddled_macro $pins]
    if {$middle ne ""} {
      set below {}
      set above {}
      foreach pin $pins {
        if {[lindex [iterm_location $pin] 1] < $middle} {
          lappend below $pin
        } else {
          lappend above $pin
        }
      }
      incr ::macro_splits
      return [concat [split_groups $below $size 1] [split_groups $above $size 1]]
    }
  }
  lassign [pin_extent $pins] x0 y0 x1 y1
  if {[llength $pins] <= $size} {
    # A group of more than two loads whose box is wider and higher than the
    # span limit together is halved too, so that no tree net runs far
    if {[llength $pins] <= 2 || ($x1 - $x0) + ($y1 - $y0) <= [dbu $::fanout_tree_max_span]} {
      return [list $pins]
    }
    incr ::span_splits
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set keyed {}
  foreach pin $pins {
    lappend keyed [list [lindex [iterm_location $pin] $axis] $pin]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size $at_macros] \
    [split_groups [lrange $sorted $half end] $size $at_macros]]
}

# Return the vertical middle of the first macro that has pins of the group both
# above and below it in its columns, or an empty string. Nothing crosses a
# macro north to south, so a net over such a group would detour round the
# macro's end, and its long wire picks up noise from every neighbour.
proc straddled_macro {pins} {
  lassign [pin_extent $pins] px0 py0 px1 py1
  foreach box [macro_boxes] {
    lassign $box inst x0 y0 x1 y1
    if {$px0 <= $x1 && $px1 >= $x0 && $py0 < $y0 && $py1 > $y1} {
      return [expr {($y0 + $y1) / 2}]
    }
  }
  return ""
}

# Replace the repeaters behind a net by a balanced buffer tree, level by level from the loads up
proc rebuild_fanout_tree {net} {
  global fanout_tree_max_load fanout_tree_buffers fanout_tree_upper_level fanout_tree_upper_max_load
  set loads {}
  set repeaters {}
  collect_tree $net 0 loads repeaters
  set pins {}
  foreach load $loads {
    lassign $load iterm parity
    if {$parity} {
      error "net [$net getName] reaches [[$iterm getInst] getName] inverted"
    }
    $iterm disconnect
    lappend pins $iterm
  }
  foreach inst $repeaters {
    set out [output_net $inst]
    odb::dbInst_destroy $inst
    if {$out ne "NULL" && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
      odb::dbNet_destroy $out
    }
  }
  set base [string map {\\ "" [ _ ] _ . _} [$net getName]]
  set level 0
  set buffers 0
  set tree_nets {}
  set max_load $fanout_tree_max_load
  while {[llength $pins] > $max_load} {
    set master [[ord::get_db] findMaster [lindex $fanout_tree_buffers [expr {min($level, [llength $fanout_tree_buffers] - 1)}]]]
    set inputs {}
    set index 0
    # Group by halving alone where the cuts at macros leave no fewer groups than
    # loads, since loads on both sides of a macro must meet somewhere higher up
    set splits [list $::macro_splits $::span_splits]
    set groups [split_groups $pins $max_load 1]
    if {[llength $groups] >= [llength $pins]} {
      lassign $splits ::macro_splits ::span_splits
      set groups [split_groups $pins $max_load]
    }
    foreach group $groups {
      set name "${base}_tree_${level}_$index"
      set buffer [odb::dbInst_create [block] $master ${name}_buffer]
      set out [odb::dbNet_create [block] ${name}_net]
      [$buffer findITerm X] connect $out
      set sx 0
      set sy 0
      foreach pin $group {
        $pin connect $out
        lassign [iterm_location $pin] x y
        incr sx $x
        incr sy $y
      }
      set count [llength $group]
      $buffer setLocation [expr {$sx / $count}] [expr {$sy / $count}]
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
      lappend tree_nets $out
      incr index
      incr buffers
    }
    set pins $inputs
    incr level

    # Give the upper levels fewer loads, so that their nets span less of the die
    if {$level >= $fanout_tree_upper_level} {
      set max_load $fanout_tree_upper_max_load
    }
  }

  # Drive the top level from a strong buffer at the centre of its loads, fed by
  # another beside the source, so that neither net spans the whole die
  set master [[ord::get_db] findMaster [lindex $fanout_tree_buffers end]]
  set name "${base}_tree_root"
  set buffer [odb::dbInst_create [block] $master ${name}_buffer]
  set out [odb::dbNet_create [block] ${name}_net]
  [$buffer findITerm X] connect $out
  set sx 0
  set sy 0
  foreach pin $pins {
    $pin connect $out
    lassign [iterm_location $pin] x y
    incr sx $x
    incr sy $y
  }
  $buffer setLocation [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  lappend tree_nets $out

  set feed [odb::dbInst_create [block] $master ${base}_tree_feed_buffer]
  set feed_net [odb::dbNet_create [block] ${base}_tree_feed_net]
  [$feed findITerm X] connect $feed_net
  [$buffer findITerm A] connect $feed_net
  lassign [source_location $net] x y

  # Put a strong buffer beside a source cell, which is too weak for the first
  # half on its own. Repair strung five slew buffers after the reset bypass mux,
  # 0.8 ns of the shift reset path.
  if {[llength [$net getBTerms]] == 0} {
    set source [odb::dbInst_create [block] $master ${base}_tree_source_buffer]
    set source_net [odb::dbNet_create [block] ${base}_tree_source_net]
    [$source findITerm A] connect $net
    [$source findITerm X] connect $source_net
    [$feed findITerm A] connect $source_net
    $source setLocation $x $y
    $source setPlacementStatus PLACED
    lappend tree_nets $source_net
    incr buffers
    incr level
  } else {
    [$feed findITerm A] connect $net
  }

  # Stand the feed buffer part of the way from the source to the root buffer
  set share $::fanout_tree_feed_share
  set x [expr {round($x + $share * ($sx / [llength $pins] - $x))}]
  set y [expr {round($y + $share * ($sy / [llength $pins] - $y))}]
  $feed setLocation $x $y
  $feed setPlacementStatus PLACED
  lappend tree_nets $feed_net
  incr buffers 2
  incr level 2
  set ::tree_nets([$net getName]) $tree_nets
  return [list [llength $loads] [llength $repeaters] $buffers $level]
}

# Find the reset nets: roots of the trees that feed the reset pins, ties aside
proc reset_roots {} {
  set count {}
  foreach inst [[block] getInsts] {
    if {[string match ${::spare_prefix}_* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni $::fanout_tree_pins || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      while {1} {
        set driver NULL
        foreach pin [$net getITerms] {
          if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
          }
        }
        if {$driver eq "NULL" || ![is_repeater $driver]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
      if {$driver ne "NULL" && [string match $::tie_master_pattern [[$driver getMaster] getName]]} {
        continue
      }
      dict incr count [$net getName]
    }
  }
  set roots {}
  dict for {name pins} $count {
    if {$pins >= $::fanout_tree_min_sinks} {
      lappend roots [[block] findNet $name]
    }
  }
  return $roots
}

# Return a clock gate's registers and their centre
proc gate_registers {inst} {
  set sinks {}
  set passed {}
  collect_sinks [output_net $inst] sinks passed
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [iterm_location $sink] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $sinks] == 0} {
    error "clock gate [$inst getName] drives no register"
  }
  return [list [llength $sinks] [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Stand each clock gate at the centre of its registers, before the scan enable
# tree is built to its pins, so that the tree builder starts each gate's
# subtree from the middle of its loads
set gate_file [open $reports_dir/8_clock_gates.rpt w]
puts $gate_file [format "%-58s %6s %10s %12s" gate sinks moved_um centre_cts_um]
set gate_moves {}
foreach inst [[block] getInsts] {
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    continue
  }
  lassign [gate_registers $inst] sinks cx cy
  lassign [iterm_location [$inst findITerm $clock_gate_scan_pin]] gx gy
  set master [$inst getMaster]
  $inst setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
  lappend gate_moves [list $inst $sinks [microns [expr {abs($gx - $cx) + abs($gy - $cy)}]]]
}
puts "[llength $gate_moves] clock gates moved to the centre of their registers"

# Rebuild the scan enable and reset trees, which repairs had grown into long chains
set roots {}
foreach port $fanout_tree_ports {
  lappend roots [[[block] findBTerm $port] getNet]
}
set roots [concat $roots [reset_roots]]
set file [open $reports_dir/8_fanout_trees.rpt w]
puts $file [format "%-40s %7s %9s %9s %7s %7s %7s %7s" net loads old_cells old_depth buffers levels splits spans]
foreach net $roots {
  set old_depth [tree_depth $net]
  set ::macro_splits 0
  set ::span_splits 0
  lassign [rebuild_fanout_tree $net] loads old buffers levels
  set line [format "%-40s %7d %9d %9d %7d %7d %7d %7d" [$net getName] $loads $old $old_depth $buffers $levels \
    $::macro_splits $::span_splits]
  puts $file $line
  puts "fanout tree: $line"
}
close $file

# Strengthen the path from each reset pin to its tree, which only the shift
# mode times: the port buffer drives the loads without repeaters, and the
# reset bypass mux takes its larger size
set reset_port_nets {}
set reset_port_cells {}
foreach port $reset_ports {
  set input [[[block] findBTerm $port] getNet]
  set buffer NULL
  foreach iterm [$input getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "NULL" || [llength [$input getITerms]] != 1} {
    error "reset pin $port does not drive one input buffer"
  }
  set repeaters {}
  foreach iterm [[output_net $buffer] getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      lappend repeaters [[$iterm getInst] getName]
    }
  }
  if {[llength $repeaters] > 0} {
    remove_buffers {*}$repeaters
  }
  $buffer swapMaster [[ord::get_db] findMaster $reset_port_buffer]
  foreach iterm [[output_net $buffer] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [dict exists $reset_bypass_masters [[$inst getMaster] getName]]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $reset_bypass_masters [[$inst getMaster] getName]]]
      lappend reset_port_cells [$inst getName]
      puts "reset pin $port: bypass [$inst getName] now [[$inst getMaster] getName]"
    }
  }
  lappend reset_port_nets [[output_net $buffer] getName]
  lappend reset_port_cells [$buffer getName]
  puts "reset pin $port: [[$buffer getMaster] getName] port buffer, [llength $repeaters] repeaters removed"
}

# Legalize the new buffers, and keep the trees out of the electrical repair, which
# would string their branches into one chain to sharpen the edges at the reset pins
detailed_placement
foreach net $roots {
  foreach tree_net $tree_nets([$net getName]) {
    lappend held_nets [$tree_net getName]
  }
}
set_dont_touch [get_nets $held_nets]

# Hold the tree buffers at their built sizes too, because timing repair shrank
# most reset buffers to the weakest size, which left 0.9 ns edges at the reset
# pins and wires that switching neighbours could pull
set held_cells {}
foreach name $held_nets {
  foreach iterm [[[block] findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend held_cells [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells $held_cells]
puts "held [llength $held_nets] tree nets and [llength $held_cells] tree buffers"
set_dont_touch [get_nets $reset_port_nets]
set_dont_touch [get_cells $reset_port_cells]
estimate_parasitics -placement
repair_design -case_ports

# Report the depth and the slowest edge of each tree
set file [open $reports_dir/8_fanout_trees.rpt a]
foreach net $roots {
  set slowest 0.0
  foreach tree_net $tree_nets([$net getName]) {
    foreach iterm [$tree_net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slowest [expr {max($slowest, [get_property $pin slew_max])}]
      }
    }
  }
  set line [format "%s: depth %d, slowest edge %.3f ns" [$net getName] [tree_depth $net] $slowest]
  puts $file $line
  puts "fanout tree $line"
}
close $file

# Take the SRAM clock pins off the clock net, so that the tree builder balances registers alone
set sram_clock_iterms {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pins {}
  foreach name $sram_clock_pins {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "[$inst getName] has no clocked $name"
    }
    lappend pins $iterm
  }
  set sram_clock_net([$inst getName]) [[lindex $pins 0] getNet]
  foreach iterm $pins {
    $iterm disconnect
  }
  lappend sram_clock_iterms [list $inst $pins]
}
puts "took [llength $sram_clock_iterms] SRAMs off their clock net"

# Build the trees
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -buf_list $cts_buffers \
  -root_buf $cts_root_buffer
report_cts -out_file $reports_dir/8_clock_tree.cts.rpt

# Stand each clock's root buffer at the core edge beside its pin, for the
# legalizer to settle. The hand-off models take the net between a port and its
# first cell as the port's load, and with the root of clk_cfg built 345 um
# from its pin they put that clock's registers 23 ps later than the block.
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {$iterm getInst}]
  set root [lindex $loads 0]
  if {[llength $loads] != 1 || ![is_buffer $root]} {
    error "clock port [$bterm getName] drives [llength $loads] cells, not one root buffer"
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [[block] getCoreArea]
  set width [[$root getMaster] getWidth]
  set height [[$root getMaster] getHeight]
  set x [expr {min(max(([$pin xMin] + [$pin xMax] - $width) / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax] - $height) / 2, [$core yMin]), [$core yMax] - $height)}]
  lassign [$root getLocation] old_x old_y
  $root setLocation $x $y
  puts [format "clock root %s of %s moved from (%.1f %.1f) to (%.1f %.1f)" [$root getName] [$bterm getName] \
    [microns $old_x] [microns $old_y] [microns $x] [microns $y]]
}

# Time the propagated clocks, and read the port budgets again against the tree.
# Estimate the clock wires on the upper layers, where the router put the
# trunks, so that the SRAM taps are timed on the resistance they will have.
# The tree itself is built before, since with these layers it doubled its leaf
# buffers and grew its skew from 0.35 to 0.52 ns.
set clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Walk up from a clock net through repeaters to the net of its port or clock gate
proc tree_root {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![is_repeater $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Return a clock pin's slow arrival, and stop where it has none
proc pin_arrival {pin} {
  set arrival [clock_arrival $pin slow]
  if {$arrival eq ""} {
    error "no rising clock arrives at $pin"
  }
  return $arrival
}

# List the clock nets below some loads, which must not drive them
proc nets_below {loads} {
  set found {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    set out [output_net $inst]
    if {$out ne "NULL" && ([is_repeater $inst] || [string match $::clock_gate_pattern [[$inst getMaster] getName]])} {
      set found [concat $found [clock_nets $out 1]]
    }
  }
  return $found
}

# Rank the nets below a root, none of the excluded, by how far their predicted
# arrival at a point misses a target, and return the first few with their misses
proc ranked_clock_taps {root point exclude target count} {
  lassign $point x y
  set ranked {}
  foreach candidate [tap_candidates $root $x $y $::clock_span_reach] {
    lassign $candidate net arrival distance
    if {$net ni $exclude} {
      lappend ranked [list $net [expr {abs($arrival + $distance * $::sram_clock_wire_delay - $target)}]]
    }
  }
  return [lrange [lsort -real -index 1 $ranked] 0 [expr {$count - 1}]]
}

# Return the point beside the end of a macro that makes the shorter way from a
# driver round the macro to some loads, inside the core
proc macro_end {macro axis source centre} {
  lassign [lrange [lsearch -inline -index 0 [macro_boxes] $macro] 1 4] x0 y0 x1 y1
  set offset [dbu [expr {$::macro_halo + 4.0}]]
  if {$axis eq "vertical"} {
    set y [expr {($y0 + $y1) / 2}]
    set ends [list [list [expr {$x0 - $offset}] $y] [list [expr {$x1 + $offset}] $y]]
  } else {
    set x [expr {($x0 + $x1) / 2}]
    set ends [list [list $x [expr {$y0 - $offset}]] [list $x [expr {$y1 + $offset}]]]
  }
  set core [[block] getCoreArea]
  set best ""
  foreach end $ends {
    lassign $end x y
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
      continue
    }
    set way 0
    foreach point [list $source $centre] {
      set way [expr {$way + abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    }
    if {$best eq "" || $way < [lindex $best 0]} {
      set best [list $way $end]
    }
  }
  if {$best eq ""} {
    error "no end of [$macro getName] lies inside the core"
  }
  return [lindex $best 1]
}

# Drive some loads from a new buffer on a feed net, and return the buffer
proc hang_copy {master name feed location loads} {
  set buffer [odb::dbInst_create [block] $master clkbuf_$name]
  set out [odb::dbNet_create [block] $name]
  $out setSigType CLOCK
  [$buffer findITerm X] connect $out
  [$buffer findITerm A] connect $feed
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  estimate_parasitics -placement
  return $buffer
}

# Move the loads of a clock net that lie across a macro from its driver, and
# return the moves, each as the load pin, its change of arrival and its new net.
# Each load goes to a net of the same tree on its own side where that keeps its
# arrival within the tolerance. Those left get a copy of the driver, fed from a
# net on their side, or beside the macro's nearer end from the driver's own
# input net or from the net itself, whichever moves their arrivals least.
proc unspan_clock_net {net macro} {
  set box [lrange [lsearch -inline -index 0 [macro_boxes] $macro] 1 4]
  set source [source_location $net]
  set driver_side [macro_side $source $box]
  array set group {above {} below {} left {} right {}}
  set sides [list $driver_side]
  foreach iterm [$net getITerms] {
    set side [macro_side [iterm_location $iterm] $box]
    if {[$iterm isInputSignal] && $side ne ""} {
      lappend group($side) $iterm
      lappend sides $side
    }
  }
  set axis [expr {"above" in $sides && "below" in $sides ? "vertical" : "horizontal"}]
  lassign [expr {$axis eq "vertical" ? {above below} : {left right}}] one other
  if {$driver_side eq $one} {
    set far $group($other)
  } elseif {$driver_side eq $other || [llength $group($other)] <= [llength $group($one)]} {
    set far $group($one)
  } else {
    set far $group($other)
  }

  # Move each load to a net on its own side, and back where its arrival moves too far
  set root [tree_root $net]
  set moves {}
  set left_over {}
  foreach load $far {
    set pin [pin_name $load]
    set before [pin_arrival $pin]
    lassign [lindex [ranked_clock_taps $root [iterm_location $load] \
      [concat [list $net] [nets_below [list $load]]] $before 1] 0] target miss
    if {$target ne "" && $miss <= $::clock_span_tolerance} {
      $load disconnect
      $load connect $target
      estimate_parasitics -placement
      set shift [expr {[pin_arrival $pin] - $before}]
      if {abs($shift) <= $::clock_span_tolerance} {
        lappend moves [list $pin $shift [$target getName]]
        continue
      }
      $load disconnect
      $load connect $net
    }
    lappend left_over $load
  }
  if {[llength $left_over] == 0} {
    return $moves
  }

  # List the feeds for a copy of the driver
  set sx 0
  set sy 0
  set arrivals {}
  foreach load $left_over {
    lassign [iterm_location $load] x y
    incr sx $x
    incr sy $y
    lappend arrivals [pin_arrival [pin_name $load]]
  }
  set centre [list [expr {$sx / [llength $left_over]}] [expr {$sy / [llength $left_over]}]]
  set end [macro_end $macro $axis $source $centre]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set feeds {}
  if {$driver ne "NULL" && [is_buffer $driver]} {
    set master [$driver getMaster]
    set exclude [concat [list $net] [nets_below $left_over]]
    set target [pin_arrival [pin_name [$driver findITerm A]]]
    foreach ranked [ranked_clock_taps $root $centre $exclude $target $::clock_span_feed_tries] {
      lappend feeds [list [lindex $ranked 0] $centre]
    }
    set parent [[$driver findITerm A] getNet]
    if {[llength [$parent getITerms]] <= $::fanout_tree_max_load
        && [spanned_macro [concat [net_points $parent] [list $end]]] eq ""} {
      lappend feeds [list $parent $end]
    }
  } else {
    set master [[ord::get_db] findMaster $::clock_span_buffer]
  }
  lappend feeds [list $net $end]

  # Try the copy on each feed and keep it on the one that moves the arrivals least
  set name [$net getName]_span
  for {set index 1} {[[block] findNet $name] ne "NULL"} {incr index} {
    set name [$net getName]_span_$index
  }
  set best ""
  foreach entry $feeds {
    set buffer [hang_copy $master $name {*}$entry $left_over]
    set worst 0.0
    foreach load $left_over arrival $arrivals {
      set worst [expr {max($worst, abs([pin_arrival [pin_name $load]] - $arrival))}]
    }
    foreach load $left_over {
      $load disconnect
      $load connect $net
    }
    set out [output_net $buffer]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $out
    lassign $entry feed location
    puts [format "clock net %s: a copy of its driver on %s at (%.0f, %.0f) moves %d arrivals by %.3f ns at most" \
      [$net getName] [$feed getName] [microns [lindex $location 0]] [microns [lindex $location 1]] \
      [llength $left_over] $worst]
    if {$best eq "" || $worst < [lindex $best 1]} {
      set best [list $entry $worst]
    }
  }
  lassign [lindex $best 0] feed location
  hang_copy $master $name $feed $location $left_over
  foreach load $left_over arrival $arrivals {
    set pin [pin_name $load]
    lappend moves [list $pin [expr {[pin_arrival $pin] - $arrival}] "$name from [$feed getName]"]
  }
  return $moves
}

# Report the clock nets that span a macro after a step, and stop on any
proc check_clock_spans {step} {
  set file [open $::reports_dir/8_clock_tree.spanning.rpt a]
  set spans [spanning_clock_nets]
  foreach item $spans {
    lassign $item net macro
    puts $file [format "%-6s %-40s %-36s %s" $step [$net getName] [$macro getName] "still spans"]
  }
  puts $file [format "%-6s %d clock nets span a macro" $step [llength $spans]]
  close $file
  puts "$step: [llength $spans] clock nets span a macro"
  if {[llength $spans] > 0} {
    error "[llength $spans] clock nets span a macro after the $step step, see 8_clock_tree.spanning.rpt"
  }
}

# Keep every net of the clock trees to one side of each macro, by moving the
# loads across it. A net that goes round a memory picks up its length in delay
# and in noise from the memory's own wires.
set span_report [open $reports_dir/8_clock_tree.spanning.rpt w]
puts $span_report [format "%-6s %-40s %-36s %s" step net macro moves]
set spans [spanning_clock_nets]
puts "tree: [llength $spans] clock nets span a macro as built"
set span_moves {}
foreach item $spans {
  set name [[lindex $item 0] getName]
  set rounds 0
  while {[set net [[block] findNet $name]] ne "NULL" && [set macro [spanned_macro [net_points $net]]] ne ""} {
    if {[incr rounds] > [llength [macro_boxes]]} {
      error "clock net $name still spans [$macro getName] after moving its loads"
    }
    set driver [driver_pin $net]
    if {$driver ne ""} {
      set before [pin_arrival $driver]
    }
    set moves [unspan_clock_net $net $macro]
    set pins [$net getITerms]
    set near ""
    if {$driver ne "" && [llength $pins] > 1} {
      set near [expr {[pin_arrival $driver] - $before}]
    }
    lappend span_moves [list $name [$macro getName] $moves $near]
    puts "clock net $name spans [$macro getName]: moved [llength $moves] loads"

    # Remove a driver that has no loads left
    if {[llength $pins] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex $pins 0] getInst]
      odb::dbNet_destroy $net
    }
  }
}

# Report the moves of each net, with the largest change of arrival that a move
# made and the change at its own driver, which its remaining loads follow
foreach entry $span_moves {
  lassign $entry name macro moves near
  set worst 0.0
  set targets {}
  foreach move $moves {
    lassign $move pin shift target
    if {abs($shift) > abs($worst)} {
      set worst $shift
    }
    dict lappend targets $target $pin
  }
  set words {}
  dict for {target pins} $targets {
    lappend words "[llength $pins] to $target"
  }
  if {$near eq ""} {
    set near "no loads left"
  } else {
    set near [format "loads left %+.3f ns" $near]
  }
  puts $span_report [format "%-6s %-40s %-36s %s, moved loads %+.3f ns at most, %s" \
    tree $name $macro [join $words ", "] $worst $near]
}
close $span_report
detailed_placement
estimate_parasitics -placement
check_clock_spans tree

# Hang each SRAM on the tree point whose arrival, through a buffer of its own, lands
# early of the mean register arrival by the target at both corners, so that the long
# read path gains and address hold loses little
set sram_report [open $reports_dir/8_clock_tree.sram_clock.rpt w]
set mean [mean_clock_arrival clk_trig slow]
puts $sram_report [format "mean clk_trig register arrival, slow corner: %.3f ns" $mean]
set fast_mean [mean_clock_arrival clk_trig fast]
puts $sram_report [format "mean clk_trig register arrival, fast corner: %.3f ns" $fast_mean]
puts $sram_report [format "%-36s %-30s %8s %-13s %9s %9s %9s %9s" sram tap_net reach_um buffer arrival_ns early_ns fast_early_ns tap_shift_ns]
set index 0
foreach entry $sram_clock_iterms {
  lassign $entry inst pins
  set root $sram_clock_net([$inst getName])
  # Place the buffer outside the halo at the clock pin, and take only taps that
  # it would leave on one side of every macro
  lassign [iterm_location [lindex $pins 0]] px py
  set side [expr {[$inst getOrient] eq "R0" ? -1 : 1}]
  set py [expr {$py + $side * [dbu [expr {$macro_halo + 4.0}]]}]
  set candidates [tap_candidates $root $px $py]
  puts "[$inst getName]: [llength $candidates] taps on its side of the macros"

  # Keep both corners near the target, clear of the window edges by what routing
  # moved the offsets: taps into the stack of gain memories came up to 0.07 ns
  # later at the fast corner, where the window's early edge is closest, and
  # taps of the attenuation memories, in open rows, within 0.025 ns either way
  set accept_min [expr {$sram_clock_early_target - $sram_clock_tolerance}]
  set accept_max [expr {$sram_clock_early_target + $sram_clock_tolerance}]
  set fast_min [expr {$sram_clock_early_min + [dict get $sram_clock_fast_margin [[$inst getMaster] getName]]}]
  set fast_max [expr {$sram_clock_early_max - $sram_clock_route_margin}]

  # Search with a buffer alone first, and where no tap lands, with delay buffers
  # in front of it, on an earlier tap. A memory in a gain channel can have only
  # leaf level nets near it, which a buffer alone leaves too late, and earlier
  # nets that land too early at the slow corner or too late at the fast one.
  # A chain of cells scales with the registers between the corners, so the
  # second search aims at the middle of the slow window above the fast bound
  # scaled by the ratio of the mean arrivals.
  set fast_floor [expr {max($accept_min, $fast_min * $mean / $fast_mean)}]
  set chains {}
  for {set count 1} {$count <= $sram_clock_delay_steps} {incr count} {
    foreach buffer $sram_clock_buffers {
      lappend chains [join [concat [lrepeat $count $sram_clock_delay_buffer] [list $buffer]] +]
    }
  }
  set searches [list [list $sram_clock_early_target $sram_clock_buffers] \
    [list [expr {($fast_floor + $accept_max) / 2}] $chains]]

  set first_pin "[$inst getName]/[[[lindex $pins 0] getMTerm] getName]"
  array unset tried
  set placed 0
  set closest ""
  foreach search $searches {
    if {$placed} {
      break
    }
    lassign $search target options
    set goal [expr {$mean - $target}]
    array unset offset
    foreach option $options {
      set offset($option) [expr {$sram_clock_delay_guess + ([llength [split $option +]] - 1) * $sram_clock_delay_step_guess}]
    }

    # Try the taps within a reach in the order of their predicted miss, widening the
    # reach when none is predicted near the target, and keep the first that lands in the window
    set reach $sram_clock_tap_reach
    for {set attempt 0} {$attempt < $sram_clock_attempts && !$placed} {incr attempt} {
      set ranked {}
      foreach candidate $candidates {
        lassign $candidate net arrival distance
        foreach option $options {
          if {[info exists tried([$net getName],$option)] || $distance > $reach} {
            continue
          }
          set miss [expr {abs($arrival + $offset($option) + $distance * $sram_clock_wire_delay - $goal)}]
          if {$miss <= 2 * $sram_clock_tolerance || $reach > 4000.0} {
            lappend ranked [list $miss $net $distance $option]
          }
        }
      }
      if {[llength $ranked] == 0} {
        if {$reach > 8000.0} {
          break
        }
        set reach [expr {2 * $reach}]
        incr attempt -1
        continue
      }
      lassign [lindex [lsort -real -index 0 $ranked] 0] miss net distance option
      set tried([$net getName],$option) 1
      set tap_driver [driver_pin $net]
      set tap_before [pin_arrival $tap_driver]
      set load_pins {}
      foreach iterm $pins {
        $iterm connect $net
        lappend load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }

      # Insert the chain from the memory back to the tap, every cell beside the clock pins
      set location [list [microns $px] [microns $py]]
      set load [lindex $pins 0]
      set inserted {}
      foreach cell [lreverse [split $option +]] {
        insert_buffer -buffer_cell $cell -load_pins $load_pins -location $location \
          -buffer_name "sram_clock_buffer_$index" -net_name "sram_clock_$index"
        incr index
        foreach iterm [[$load getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set load [[$iterm getInst] findITerm A]
            lappend inserted [$iterm getInst]
          }
        }
        set load_pins [get_pins [pin_name $load]]
      }
      estimate_parasitics -placement
      set arrival [clock_arrival $first_pin slow]
      set early [expr {$mean - $arrival}]
      set fast_early [expr {$fast_mean - [clock_arrival $first_pin fast]}]
      set tap_shift [expr {[pin_arrival $tap_driver] - $tap_before}]
      if {$early >= $accept_min && $early <= $accept_max
          && $fast_early >= $fast_min && $fast_early <= $fast_max && abs($tap_shift) <= $sram_clock_tap_shift} {
        set placed 1
        continue
      }

      # Keep the trial that came closest to the window, for the message if none lands
      set outside [expr {max($accept_min - $early, $early - $accept_max, $fast_min - $fast_early,
        $fast_early - $fast_max, abs($tap_shift) - $sram_clock_tap_shift)}]
      if {$closest eq "" || $outside < [lindex $closest 0]} {
        set closest [list $outside [$net getName] $distance $option $early $fast_early $tap_shift]
      }

      # Take the chain out again and correct the guess by what was seen
      foreach iterm $pins {
        $iterm disconnect
      }
      foreach cell $inserted {
        set out [output_net $cell]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $out
      }
      estimate_parasitics -placement
      set offset($option) [expr {$offset($option) + $arrival - $goal}]
      puts [format "%s: tap %s, %.0f um away, %s, gave %.3f and %.3f ns early and moved the tap by %+.3f ns, trying again" \
        [$inst getName] [$net getName] $distance $option $early $fast_early $tap_shift]
    }
  }
  if {!$placed} {
    lassign $closest outside name distance option early fast_early tap_shift
    error [format "no tap of the clock tree brings %s into the window: %s, %.0f um away, through %s, came\
      closest with %.3f and %.3f ns early and a tap shift of %+.3f ns, against %.3f to %.3f ns at the slow\
      corner, %.3f to %.3f ns at the fast one and %.3f ns" [$inst getName] $name $distance $option $early \
      $fast_early $tap_shift $accept_min $accept_max $fast_min $fast_max $sram_clock_tap_shift]
  }
  puts $sram_report [format "%-36s %-30s %8.0f %-13s %9.3f %9.3f %9.3f %+9.3f" [$inst getName] [$net getName] $distance $option $arrival $early $fast_early $tap_shift]
}
close $sram_report
detailed_placement
check_clock_spans taps

# Move each clock gate's scan enable to the nearest leaf of the scan enable tree
# with room for one more load. The tree builder moves the gates after the tree
# was grouped, and left one 360 um from its leaf, on a 1 mm wire that switching
# neighbours could pull far enough to open the gate for a cycle.
set leaves {}
foreach net [[block] getNets] {
  if {[string match $scan_enable_leaf_nets [$net getName]]} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [concat [list $net] [iterm_location $iterm]]
      }
    }
  }
}
foreach inst [[block] getInsts] {
  if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm $clock_gate_scan_pin]
  set current [$iterm getNet]
  if {$current eq "NULL" || ![string match $scan_enable_leaf_nets [$current getName]]} {
    continue
  }
  lassign [iterm_location $iterm] gx gy
  set best $current
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net bx by
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$net ne $current && $loads >= $fanout_tree_max_load} {
      continue
    }
    set distance [expr {abs($gx - $bx) + abs($gy - $by)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best ne $current} {
    foreach net [list $current $best] {
      $net setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $best
    foreach net [list $current $best] {
      $net setDoNotTouch 1
    }
    puts [format "clock gate %s: scan enable moved from %s to %s, %.0f um from its driver" \
      [$inst getName] [$current getName] [$best getName] [microns $best_distance]]
  }
}

# Report each clock gate's distance from the centre of its registers, after the
# tree builder has moved it
foreach move $gate_moves {
  lassign $move inst sinks moved
  lassign [gate_registers $inst] count cx cy
  lassign [iterm_location [$inst findITerm $clock_gate_scan_pin]] gx gy
  puts $gate_file [format "%-58s %6d %10.1f %10.1f" [$inst getName] $count $moved \
    [microns [expr {abs($gx - $cx) + abs($gy - $cy)}]]]
}
close $gate_file

estimate_parasitics -placement
report_clock_skew > $reports_dir/8_clock_tree.clock.rpt
report_clock_latency >> $reports_dir/8_clock_tree.clock.rpt
report_corner_summary 8_clock_tree_before_repair $cts_corners

# Repair setup, then hold with its margin, at both corners
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_repair_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_repair_utilization
source $flow_dir/strip_chains.tcl
straighten_strip_chains 8_clock_tree

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_corner_summary 8_clock_tree $cts_corners
report_clock_skew >> $reports_dir/8_clock_tree.clock.rpt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/8_clock_tree.electrical.rpt
check_constraints 8_clock_tree
check_clock_spans repair
save_stage 8_clock_tree
