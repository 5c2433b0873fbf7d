# Spare cells and metal revision ties

# Rows by their lower edge, each with its x-range, orientation and what is taken in it
set spare_rows {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  lappend spare_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set spare_rows [lsort -integer -index 0 -unique $spare_rows]
set spare_row_height [dbu $row_height]
set spare_site [dbu $site_width]
array unset spare_taken

proc take_box {x0 y0 x1 y1} {
  foreach row $::spare_rows {
    set row_y [lindex $row 0]
    if {$row_y < $y1 && $row_y + $::spare_row_height > $y0} {
      lappend ::spare_taken($row_y) [list $x0 $x1]
    }
  }
}

proc row_is_free {row_y x0 x1} {
  if {![info exists ::spare_taken($row_y)]} {
    return 1
  }
  foreach span $::spare_taken($row_y) {
    lassign $span taken0 taken1
    if {$x0 < $taken1 && $x1 > $taken0} {
      return 0
    }
  }
  return 1
}

# Gain stack and channels
set halo [dbu $macro_halo]
set core [[block] getCoreArea]
set stack_east 0
set stack_south [$core yMax]
set channel_rows {}
set channel_spans {}
foreach view $views {
  set memory [[find_instance $gain_ram_master [format $gain_ram_pattern [lsearch $views $view]]] getBBox]
  set stack_east [expr {max($stack_east, [$memory xMax])}]
  set channel_bottom [expr {[$memory yMin] - [dbu $gain_channel_height]}]
  set stack_south [expr {min($stack_south, $channel_bottom)}]
  if {$view ne [lindex $views end]} {
    set channel_bottom [expr {$channel_bottom + $halo}]
  }
  lappend channel_rows $view [expr {($channel_bottom + [$memory yMin] - $halo) / 2}]
  lappend channel_spans $view [list [expr {[$memory yMin] - [dbu $gain_channel_height]}] [$memory yMin]]
}

# Take the macros with their halos and every cell placed so far with a site
# each side. Cells that the floorplan fixed in each channel west of the stack
# and at its east mouth mark the strip's register band and the mouth, which
# are taken whole. The rows beside the memories stay open, since the cells
# east of the U memory lay 180 um from a cluster with the mouths taken as one
# column.
set bands {}
foreach inst [[block] getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    take_box [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    continue
  }
  take_box [expr {[$box xMin] - $spare_site}] [$box yMin] [expr {[$box xMax] + $spare_site}] [$box yMax]
  if {[$box yMin] < $stack_south || [$inst getPlacementStatus] ne "FIRM"} {
    continue
  }
  set view ""
  dict for {channel span} $channel_spans {
    if {[$box yMin] >= [lindex $span 0] && [$box yMax] <= [lindex $span 1]} {
      set view $channel
    }
  }
  if {$view eq ""} {
    continue
  } elseif {[$box xMax] < $stack_east - $halo} {
    set band "strip $view"
  } elseif {[$box xMin] > $stack_east && [$box xMin] < $stack_east + [dbu $spare_mouth_depth]} {
    set band "mouth $view"
  } else {
    continue
  }
  if {[dict exists $bands $band]} {
    lassign [dict get $bands $band] x0 y0 x1 y1
    dict set bands $band [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set bands $band [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
dict for {band box} $bands {
  puts [format "%s band (%.2f %.2f) to (%.2f %.2f) kept free of spare cells" $band {*}[lmap value $box {microns $value}]]
  take_box {*}$box
}

# Place a stack of cell rows, lowest first, on the free rows nearest a point,
# so that the stack's centre is as close to the point as the rows allow
proc place_stack {name stack x y} {
  set width 0
  foreach cells $stack {
    set row_width 0
    foreach inst $cells {
      set row_width [expr {$row_width + [[$inst getMaster] getWidth]}]
    }
    set width [expr {max($width, $row_width)}]
  }
  set width [expr {int(ceil(double($width) / $::spare_site)) * $::spare_site}]
  set height [llength $stack]
  set best ""
  set count [llength $::spare_rows]
  for {set index 0} {$index + $height <= $count} {incr index} {
    set first [lindex $::spare_rows $index]
    lassign $first row_y row_x0 row_x1
    set dy [expr {abs($row_y + $height * $::spare_row_height / 2 - $y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} {
      continue
    }

    # Spans that are free in every row of the stack, as cuts of the first row's range
    set low $row_x0
    set high $row_x1
    set spans {}
    for {set level 0} {$level < $height} {incr level} {
      lassign [lindex $::spare_rows [expr {$index + $level}]] level_y level_x0 level_x1
      if {$level_y != $row_y + $level * $::spare_row_height} {
        set low $high
        break
      }
      set low [expr {max($low, $level_x0)}]
      set high [expr {min($high, $level_x1)}]
      if {[info exists ::spare_taken($level_y)]} {
        lappend spans {*}$::spare_taken($level_y)
      }
    }
    if {$high - $low < $width} {
      continue
    }

    # Try sites outward from the point until one is clear
    set target [expr {$low + round(double($x - $width / 2 - $low) / $::spare_site) * $::spare_site}]
    set target [expr {min(max($target, $low), $high - $width)}]
    set limit [expr {($high - $low) / $::spare_site + 1}]
    for {set step 0} {$step < $limit} {incr step} {
      set found ""
      foreach candidate [list [expr {$target + $step * $::spare_site}] [expr {$target - $step * $::spare_site}]] {
        if {$candidate < $low || $candidate + $width > $high} {
          continue
        }
        set clear 1
        foreach span $spans {
          lassign $span taken0 taken1
          if {$candidate < $taken1 && $candidate + $width > $taken0} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set found $candidate
          break
        }
      }
      if {$found ne ""} {
        set cost [expr {$dy + abs($found + $width / 2 - $x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $index $found]
        }
        break
      }
      if {$best ne "" && $dy + $step * $::spare_site >= [lindex $best 0]} {
        break
      }
    }
  }
  if {$best eq ""} {
    error "no free rows for $name near [microns $x] [microns $y]"
  }

  # Put the cells side by side in each row, in the row's orientation, fixed
  lassign $best cost index stack_x
  for {set level 0} {$level < $height} {incr level} {
    lassign [lindex $::spare_rows [expr {$index + $level}]] row_y row_x0 row_x1 orient
    set cell_x $stack_x
    foreach inst [lindex $stack $level] {
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      set cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]
    }
    lappend ::spare_taken($row_y) [list [expr {$stack_x - $::spare_site}] [expr {$stack_x + $width + $::spare_site}]]
  }
  return [list [expr {$stack_x + $width / 2}] [expr {[lindex [lindex $::spare_rows $index] 0] + $height * $::spare_row_height / 2}]]
}

# Grid points: a regular grid over the core outside the gain stack, and a
# row along each gain channel's centre line. Grid rows inside the stack fall
# in the memories' bands, and a channel's cells reach no cluster across a
# memory, so each channel has its own row. The points are spread evenly, at
# the pitch or a little under it, so that no core edge lies more than half a
# pitch from the nearest row or column.
set columns [expr {int(ceil(double([$core dx]) / [dbu $spare_pitch]))}]
set rows [expr {int(ceil(double([$core dy]) / [dbu $spare_pitch]))}]
set points {}
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {[$core xMin] + round((0.5 + $column) * [$core dx] / $columns)}]
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {[$core yMin] + round((0.5 + $row) * [$core dy] / $rows)}]
    if {$x < $stack_east + $halo && $y > $stack_south} {
      if {![info exists channel_columns($column)]} {
        set channel_columns($column) $x
      }
    } else {
      lappend points [list [format "g%02d_%02d" $column $row] $x $y]
    }
  }
}
puts [format "spare grid of %d by %d points, %.1f by %.1f um apart" $columns $rows \
  [microns [expr {[$core dx] / $columns}]] [microns [expr {[$core dy] / $rows}]]]
foreach {view centre_y} $channel_rows {
  foreach column [lsort -integer [array names channel_columns]] {
    lappend points [list [format "ch%s_%02d" $view $column] $channel_columns($column) $centre_y]
  }
}

# Build and place each cluster, with its inputs on the ties
set vdd [[block] findNet VDD]
set vss [[block] findNet VSS]
set spare_instances {}
set moved 0
foreach point $points {
  lassign $point id x y
  set prefix ${spare_prefix}_$id
  array unset member
  foreach {role master} $spare_cluster {
    set member($role) [odb::dbInst_create [block] [[ord::get_db] findMaster $master] ${prefix}_$role]
    lappend spare_instances $member($role)
  }
  foreach {tie pins} $spare_ties {
    set net [odb::dbNet_create [block] ${prefix}_${tie}_net]
    [$member($tie) findITerm [lindex [dict get $spare_tie_outputs [[$member($tie) getMaster] getName]] 0]] connect $net
    foreach {role pin} $pins {
      [$member($role) findITerm $pin] connect $net
    }
    $net setDoNotTouch 1
  }
  set stack [lmap roles $spare_stack {lmap role $roles {set member($role)}}]
  lassign [place_stack $prefix $stack $x $y] placed_x placed_y
  set distance [expr {abs($placed_x - $x) + abs($placed_y - $y)}]
  if {$distance > [dbu $spare_move_report]} {
    incr moved
    puts [format "%s moved %.0f um from its grid point (%.0f %.0f)" $prefix [microns $distance] [microns $x] [microns $y]]
  }
}
global_connect
puts [format "placed %d spare clusters of %d cells, %d moved from their grid points" \
  [llength $points] [llength $spare_instances] $moved]

# Put each revision bit's tie-low and tie-high side by side near the read data
# pins, one pair a row, fixed and untouched, so that a later revision moves a
# bit's net to its tie-high by a Via1 and Metal2 change
set pins_x 0
set pins_y 0
foreach port $revision_read_pins {
  lassign [port_location $port] pin_x pin_y
  set pins_x [expr {$pins_x + $pin_x / [llength $revision_read_pins]}]
  set pins_y [expr {$pins_y + $pin_y / [llength $revision_read_pins]}]
}
set pairs {}
foreach bit {0 1 2 3} {
  set low [[block] findInst [format $revision_pattern $bit lo]]
  set high [[block] findInst [format $revision_pattern $bit hi]]
  if {$low eq "NULL" || $high eq "NULL"} {
    error "revision bit $bit has no tie pair"
  }
  lappend pairs [list $low $high]
  foreach inst [list $low $high] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
place_stack revision_ties $pairs $pins_x [expr {$pins_y + [dbu $revision_offset]}]
puts "placed the revision ties: [join [lmap pair $pairs {[lindex $pair 0] getName}] {, }]"
