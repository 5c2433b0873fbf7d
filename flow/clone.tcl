# Register cloning from placed timing

source [file join [file dirname [info script]] common.tcl]
load_stage 4_global_place
estimate_parasitics -placement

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

# Find the registers to clone by name, fanout and slack
set candidates {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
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
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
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
set db [ord::get_db]
set clones_made 0
foreach candidate $candidates {
  lassign $candidate inst fanout slack
  set name [$inst getName]
  set q_net [[$inst findITerm Q] getNet]
  set sinks {}
  set buffers {}
  collect_sinks $q_net sinks buffers
  foreach sink $sinks {
    $sink disconnect
  }
  foreach buffer $buffers {
    set net [output_net $buffer]
    odb::dbInst_destroy $buffer
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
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
}
puts "made $clones_made clones"

# Buffer what the copies still overload, then time them again
estimate_parasitics -placement
repair_design
estimate_parasitics -placement

set file [open $reports_dir/clone.rpt w]
puts $file [format "%-48s %7s %9s %7s %7s %9s" register fanout slack_ns copies fanout slack_ns]
puts $file [format "%-48s %7s %9s %7s %7s %9s" "" before before "" after after]
foreach candidate $candidates {
  lassign $candidate inst fanout slack
  set name [$inst getName]
  set largest 0
  set worst inf
  foreach copy $copies_of($name) {
    set sinks {}
    set buffers {}
    collect_sinks [[$copy findITerm Q] getNet] sinks buffers
    set largest [expr {max($largest, [llength $sinks])}]
    set worst [expr {min($worst, [pin_slack $copy Q])}]
  }
  puts $file [format "%-48s %7d %9.3f %7d %7d %9.3f" $name $fanout $slack \
    [llength $copies_of($name)] $largest $worst]
}
close $file
puts "wrote $reports_dir/clone.rpt"

report_timing_summary 5_clone
check_constraints 5_clone
save_stage 5_clone
