# Register cloning from placed timing

source [file join [file dirname [info script]] common.tcl]
load_stage 4_global_place

proc pin_slack {inst pin} {
  return [get_property [get_pins "[$inst getName]/$pin"] slack_max]
}

proc center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split sinks into groups by location (k-means, seeded along x)
proc split_by_location {sinks count} {
  set points {}
  foreach sink $sinks {
    lappend points [concat [center $sink] [list $sink]]
  }
  set points [lsort -integer -index 0 $points]
  set size [expr {double([llength $points]) / $count}]
  for {set k 0} {$k < $count} {incr k} {
    set seed [lindex $points [expr {int(($k + 0.5) * $size)}]]
    set centers($k) [lrange $seed 0 1]
  }
  for {set round 0} {$round < 20} {incr round} {
    for {set k 0} {$k < $count} {incr k} {
      set groups($k) {}
    }
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance inf
      for {set k 0} {$k < $count} {incr k} {
        lassign $centers($k) cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lappend groups($best) $point
    }
    for {set k 0} {$k < $count} {incr k} {
      if {[llength $groups($k)] == 0} {
        continue
      }
      set sx 0
      set sy 0
      foreach point $groups($k) {
        incr sx [lindex $point 0]
        incr sy [lindex $point 1]
      }
      set centers($k) [list [expr {$sx / [llength $groups($k)]}] [expr {$sy / [llength $groups($k)]}]]
    }
  }
  set result {}
  for {set k 0} {$k < $count} {incr k} {
    if {[llength $groups($k)] > 0} {
      set members {}
      foreach point $groups($k) {
        lappend members [lindex $point 2]
      }
      lappend result [list $centers($k) $members]
    }
  }
  return $result
}

# Buffer and time on the placement estimate
proc buffer_and_time {} {
  estimate_parasitics -placement
  repair_design
  estimate_parasitics -placement
}

# Disconnect the sinks behind a net and delete the buffers in between
proc detach_sinks {net} {
  set sinks {}
  set buffers {}
  collect_sinks $net sinks buffers
  foreach sink $sinks {
    $sink disconnect
  }
  set nets {}
  foreach buffer $buffers {
    lappend nets [output_net $buffer]
    odb::dbInst_destroy $buffer
  }
  foreach buffered $nets {
    if {[llength [$buffered getITerms]] == 0 && [llength [$buffered getBTerms]] == 0} {
      odb::dbNet_destroy $buffered
    }
  }
  return $sinks
}

# Return the largest fanout and the worst Q slack over a register and its copies
proc copy_timing {name} {
  set largest 0
  set worst inf
  foreach copy $::copies_of($name) {
    set sinks {}
    set buffers {}
    collect_sinks [[$copy findITerm Q] getNet] sinks buffers
    set largest [expr {max($largest, [llength $sinks])}]
    set worst [expr {min($worst, [pin_slack $copy Q])}]
  }
  return [list $largest $worst]
}

# Record the buffers and sinks behind a net by name, so that an undo can
# rebuild the buffering that placement chose
proc record_tree {net} {
  set sinks {}
  set buffers {}
  collect_sinks $net sinks buffers
  set tree {}
  foreach buffer $buffers {
    set pins {}
    foreach iterm [$buffer getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
      }
    }
    lappend tree [list buffer [$buffer getName] [[$buffer getMaster] getName] \
      [$buffer getLocation] [$buffer getOrient] $pins]
  }
  foreach sink $sinks {
    lappend tree [list sink [[$sink getInst] getName] [[$sink getMTerm] getName] [[$sink getNet] getName]]
  }
  return $tree
}

proc free_name {kind name} {
  while {[[block] find$kind $name] ne "NULL"} {
    append name _restored
  }
  return $name
}

# Move every sink of the copies back onto the original's Q net, delete the
# copies and rebuild the original's buffers as recorded. A fresh repair of the
# flattened net buffers by fanout alone, and it left registers up to 0.44 ns
# worse than before cloning.
proc undo_clone {name} {
  set original [lindex $::copies_of($name) 0]
  set q_net [[$original findITerm Q] getNet]
  set detached [llength [detach_sinks $q_net]]
  foreach copy [lrange $::copies_of($name) 1 end] {
    set net [[$copy findITerm Q] getNet]
    incr detached [llength [detach_sinks $net]]
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $net
  }
  set ::copies_of($name) [list $original]

  # Rebuild the buffers, parents first as recorded
  set db [ord::get_db]
  set nets [dict create [$q_net getName] $q_net]
  set sinks 0
  foreach item $::tree_of($name) {
    if {[lindex $item 0] eq "buffer"} {
      lassign $item kind buffer_name master location orient pins
      set buffer [odb::dbInst_create [block] [$db findMaster $master] [free_name Inst $buffer_name]]
      $buffer setOrient $orient
      $buffer setLocation {*}$location
      $buffer setPlacementStatus PLACED
      foreach {pin net_name} $pins {
        set iterm [$buffer findITerm $pin]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          $iterm connect [[block] findNet $net_name]
          continue
        }
        if {![dict exists $nets $net_name]} {
          dict set nets $net_name [odb::dbNet_create [block] [free_name Net $net_name]]
        }
        $iterm connect [dict get $nets $net_name]
      }
    } else {
      lassign $item kind inst_name pin net_name
      set inst [[block] findInst $inst_name]
      if {$inst eq "NULL" || ![dict exists $nets $net_name]} {
        error "cannot restore sink $inst_name/$pin of $name"
      }
      [$inst findITerm $pin] connect [dict get $nets $net_name]
      incr sinks
    }
  }
  if {$sinks != $detached} {
    error "$name had $detached sinks on its copies but $sinks recorded before cloning"
  }
}

# Buffer and time the placement before selecting. The repair alone moves these
# registers by up to 0.1 ns, so slack before and after cloning must be read on
# a buffered netlist both times.
buffer_and_time
puts [format "placed WNS before cloning %.3f ns" [sta::worst_slack -max]]

# Select registers. A register is cloned when its name matches clone_patterns,
# its Q reaches clone_min_fanout sinks or more through buffers, and its placed
# slack is under clone_max_slack. A copy shares its register's D net, clock and
# enable, so that the two can differ only until the first load.
if {[info exists ::env(CLONE_PATTERNS)]} {
  set clone_patterns $::env(CLONE_PATTERNS)
  puts "clone patterns from the environment: $clone_patterns"
}
set candidates {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [string match ${spare_prefix}_* [$inst getName]]} {
    continue
  }
  set matched 0
  foreach pattern $clone_patterns {
    if {[string match $pattern [$inst getName]]} {
      set matched 1
    }
  }
  if {!$matched} {
    continue
  }
  # Clock gates match the patterns too, and have no Q
  set q [$inst findITerm Q]
  if {$q eq "NULL" || [$q getNet] eq "NULL"} {
    continue
  }
  set sinks {}
  set buffers {}
  collect_sinks [$q getNet] sinks buffers
  set slack [pin_slack $inst Q]
  if {[llength $sinks] >= $clone_min_fanout && $slack < $clone_max_slack} {
    lappend candidates [list $inst [llength $sinks] $slack]
  }
}
puts "cloning [llength $candidates] registers"

# Clone each register, giving every copy one group of sinks
set clones_made 0
foreach candidate $candidates {
  lassign $candidate inst fanout slack
  set name [$inst getName]
  set q_net [[$inst findITerm Q] getNet]
  set tree_of($name) [record_tree $q_net]
  set sinks [detach_sinks $q_net]
  set count [expr {int(ceil(double($fanout) / $clone_target_fanout))}]
  set groups [split_by_location $sinks $count]

  # Keep the original on the group nearest to it
  lassign [$inst getLocation] ox oy
  set nearest 0
  set nearest_distance inf
  for {set k 0} {$k < [llength $groups]} {incr k} {
    lassign [lindex $groups $k 0] cx cy
    set distance [expr {abs($cx - $ox) + abs($cy - $oy)}]
    if {$distance < $nearest_distance} {
      set nearest $k
      set nearest_distance $distance
    }
  }
  set copies [list $inst]
  for {set k 0} {$k < [llength $groups]} {incr k} {
    lassign [lindex $groups $k] location members
    if {$k == $nearest} {
      set driver $inst
      set net $q_net
    } else {
      set driver [odb::dbInst_create [block] [$inst getMaster] "$name$clone_suffix$k"]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getNet] ne "NULL" && ![$iterm isOutputSignal]} {
          [$driver findITerm $pin] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create [block] "[$q_net getName]$clone_suffix$k"]
      [$driver findITerm Q] connect $net
      # Place the copy halfway between the original and its sinks, so that the shared D net stays short
      set master [$inst getMaster]
      $driver setLocation [expr {([lindex $location 0] + $ox) / 2 - [$master getWidth] / 2}] \
        [expr {([lindex $location 1] + $oy) / 2 - [$master getHeight] / 2}]
      $driver setPlacementStatus PLACED
      lappend copies $driver
      incr clones_made
    }
    foreach member $members {
      $member connect $net
    }
  }
  set copies_of($name) $copies
  set fanout_before($name) $fanout
  set slack_before($name) $slack
  set copies_made($name) [llength $copies]
}
puts "made $clones_made clones"

# Buffer what the copies still overload, then time them again
buffer_and_time

# Judge each register by the gain in its worst Q slack and undo the clones that
# gain less than clone_min_gain. Undoing changes the nets next to kept copies,
# so these are judged once more. A third round is not run, and the report's
# final column shows where every register ended.
set judged [array names copies_of]
for {set round 1} {$round <= 2 && [llength $judged] > 0} {incr round} {
  set losing {}
  foreach name $judged {
    lassign [copy_timing $name] largest worst
    set fanout_after($name) $largest
    set slack_after($name) $worst
    set gain($name) [expr {$worst - $slack_before($name)}]
    if {$gain($name) < $clone_min_gain} {
      set decision($name) undone
      lappend losing $name
    } else {
      set decision($name) kept
    }
  }
  puts "round $round: [expr {[llength $judged] - [llength $losing]}] of [llength $judged] registers kept their copies"
  if {[llength $losing] == 0} {
    break
  }
  foreach name $losing {
    undo_clone $name
  }
  buffer_and_time
  set still_kept {}
  foreach name $judged {
    if {$decision($name) eq "kept"} {
      lappend still_kept $name
    }
  }
  set judged $still_kept
}

# Report every candidate
set kept 0
set copies_kept 0
set file [open $reports_dir/clone.rpt w]
puts $file [format "%-48s %7s %9s %7s %7s %9s %8s %-8s %9s" register fanout slack_ns copies fanout slack_ns gain_ns decision slack_ns]
puts $file [format "%-48s %7s %9s %7s %7s %9s %8s %-8s %9s" "" before before "" after after "" "" final]
foreach candidate $candidates {
  set name [[lindex $candidate 0] getName]
  lassign [copy_timing $name] largest final
  if {$decision($name) eq "kept"} {
    incr kept
    incr copies_kept [expr {[llength $copies_of($name)] - 1}]
  }
  puts $file [format "%-48s %7d %9.3f %7d %7d %9.3f %8.3f %-8s %9.3f" $name \
    $fanout_before($name) $slack_before($name) $copies_made($name) \
    $fanout_after($name) $slack_after($name) $gain($name) $decision($name) $final]
}

# List every copy that stayed
puts $file ""
puts $file [format "%-48s %-52s %7s %9s" register copy fanout slack_ns]
foreach candidate $candidates {
  set name [[lindex $candidate 0] getName]
  if {$decision($name) ne "kept"} {
    continue
  }
  foreach copy $copies_of($name) {
    set sinks {}
    set buffers {}
    collect_sinks [[$copy findITerm Q] getNet] sinks buffers
    puts $file [format "%-48s %-52s %7d %9.3f" $name [$copy getName] [llength $sinks] [pin_slack $copy Q]]
  }
}
close $file
puts "kept $kept registers with $copies_kept copies, undid [expr {[llength $candidates] - $kept}]"
puts "wrote $reports_dir/clone.rpt"

# Stop on a placement that keeps no copy, unless the settings name the miss
if {$copies_kept == 0} {
  if {$clone_miss eq ""} {
    error "clone: no copy kept of [llength $candidates] candidates; the settings name no miss (clone_miss)"
  }
  puts "clone: no copy kept of [llength $candidates] candidates, as the settings allow: $clone_miss"
}

report_timing_summary 5_clone
check_constraints 5_clone
save_stage 5_clone
