# Strip input chains

# Each timing stage's hold repair adds a buffer between a strip energy input's
# buffer and its register, and legalization puts it wherever the strip's rows
# have room. The chains then zigzag, up to 2.2 times their distance in release
# 2.4. These procs put a chain's repeaters in order on the line from the input
# buffer to the register, each in the free site nearest its point.

# Return the input buffer, the repeaters in order and the register of a port,
# or nothing where the chain branches or ends elsewhere
proc strip_chain {port} {
  set port_net [[[block] findBTerm $port] getNet]
  set loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $loads] != 1 || ![is_repeater [lindex $loads 0]]} {
    return {}
  }
  set chain $loads
  set net [output_net [lindex $loads 0]]
  for {set depth 0} {$depth < 12} {incr depth} {
    set repeaters {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
        lappend registers $inst
      } elseif {[is_repeater $inst] || [string match $::delay_master_pattern [[$inst getMaster] getName]]} {
        lappend repeaters $inst
      }
    }
    if {[llength $registers] == 1 && [llength $repeaters] == 0} {
      return [concat $chain $registers]
    }
    if {[llength $registers] != 0 || [llength $repeaters] != 1} {
      return {}
    }
    lappend chain [lindex $repeaters 0]
    set net [output_net [lindex $repeaters 0]]
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc chain_length {chain} {
  set length 0
  foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
    lassign [cell_centre $from] x0 y0
    lassign [cell_centre $to] x1 y1
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

# Note the spans that placed cells and blockages take in each row west of a line
proc strip_rows {east} {
  set ::chain_rows {}
  array unset ::chain_taken
  foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $east} {
      continue
    }
    lappend ::chain_rows [list [$box yMin] [$box xMin] [expr {min([$box xMax], $east)}] [$row getOrient] \
      [[$row getSite] getWidth] [[$row getSite] getHeight]]
    set ::chain_taken([$box yMin]) {}
  }
  foreach blockage [[block] getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    foreach row $::chain_rows {
      set row_y [lindex $row 0]
      if {[$box yMin] < $row_y + [lindex $row 5] && [$box yMax] > $row_y} {
        lappend ::chain_taken($row_y) [list [$box xMin] [$box xMax] blockage]
      }
    }
  }
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= $east} {
      continue
    }
    foreach row $::chain_rows {
      set row_y [lindex $row 0]
      if {[$box yMin] < $row_y + [lindex $row 5] && [$box yMax] > $row_y} {
        lappend ::chain_taken($row_y) [list [$box xMin] [$box xMax] [$inst getName]]
      }
    }
  }
}

proc release_cell {inst} {
  set name [$inst getName]
  foreach row_y [array names ::chain_taken] {
    set ::chain_taken($row_y) [lmap span $::chain_taken($row_y) {expr {[lindex $span 2] eq $name ? [continue] : $span}}]
  }
}

# Put a cell in the free site nearest a point, with a site kept free on each
# side for pin access, within a few rows of the point
proc place_chain_cell {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach row $::chain_rows {
    lassign $row row_y row_x0 row_x1 orient site height
    set row_distance [expr {abs($row_y + $height / 2 - $y)}]
    if {$row_distance > 4 * $height || ($best ne "" && $row_distance >= [lindex $best 0])} {
      continue
    }
    set target [expr {$row_x0 + round(double($x - $width / 2 - $row_x0) / $site) * $site}]
    for {set step 0} {$step < 200} {incr step} {
      set found ""
      foreach candidate [list [expr {$target + $step * $site}] [expr {$target - $step * $site}]] {
        if {$candidate < $row_x0 || $candidate + $width > $row_x1} {
          continue
        }
        set free 1
        foreach span $::chain_taken($row_y) {
          if {$candidate < [lindex $span 1] + $site && $candidate + $width + $site > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          set found $candidate
          break
        }
      }
      if {$found ne ""} {
        set cost [expr {$row_distance + abs($found + $width / 2 - $x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row_y $found $orient]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    return 0
  }
  lassign $best cost row_y cell_x orient
  $inst setOrient $orient
  $inst setLocation $cell_x $row_y
  lappend ::chain_taken($row_y) [list $cell_x [expr {$cell_x + $width}] [$inst getName]]
  return 1
}

# Straighten every strip energy chain longer than the limit, and keep the new
# places only where the chain gets shorter
proc straighten_strip_chains {stage} {
  set east [lindex [lsort -integer [lmap inst [[block] getInsts] \
    {expr {[[$inst getMaster] getName] eq $::gain_ram_master ? [[$inst getBBox] xMin] : [continue]}}]] 0]
  strip_rows $east
  set chains 0
  set moved 0
  set before_total 0
  set after_total 0
  foreach bterm [[block] getBTerms] {
    if {![regexp {^strip_[a-z]_energy\[[0-9]+\]$} [$bterm getName]]} {
      continue
    }
    set chain [strip_chain [$bterm getName]]
    if {[llength $chain] < 3} {
      continue
    }
    incr chains
    set repeaters [lrange $chain 1 end-1]
    lassign [cell_centre [lindex $chain 0]] x0 y0
    lassign [cell_centre [lindex $chain end]] x1 y1
    set direct [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set before [chain_length $chain]
    if {$before <= $direct * $::strip_chain_ratio + [dbu $::strip_chain_allowance]} {
      continue
    }
    set places [lmap inst $repeaters {list [$inst getLocation] [$inst getOrient]}]
    foreach inst $repeaters {
      release_cell $inst
    }
    set count [llength $repeaters]
    set placed 1
    set index 0
    foreach inst $repeaters {
      incr index
      set x [expr {$x0 + ($x1 - $x0) * $index / ($count + 1)}]
      set y [expr {$y0 + ($y1 - $y0) * $index / ($count + 1)}]
      if {![place_chain_cell $inst $x $y]} {
        set placed 0
        break
      }
    }
    set after [chain_length $chain]
    if {!$placed || $after >= $before} {
      foreach inst $repeaters place $places {
        release_cell $inst
        $inst setOrient [lindex $place 1]
        $inst setLocation {*}[lindex $place 0]
        set box [$inst getBBox]
        foreach row $::chain_rows {
          set row_y [lindex $row 0]
          if {[$box yMin] < $row_y + [lindex $row 5] && [$box yMax] > $row_y} {
            lappend ::chain_taken($row_y) [list [$box xMin] [$box xMax] [$inst getName]]
          }
        }
      }
      continue
    }
    incr moved
    set before_total [expr {$before_total + $before}]
    set after_total [expr {$after_total + $after}]
    puts [format "%s: strip chain %s, %d repeaters, %.1f um to %.1f um, %.1f um apart" $stage [$bterm getName] \
      $count [microns $before] [microns $after] [microns $direct]]
  }
  puts [format "%s: %d strip energy chains, %d straightened, %.1f um to %.1f um" $stage $chains $moved \
    [microns $before_total] [microns $after_total]]
  if {$chains == 0} {
    error "no strip energy chain found"
  }
}
