# Strip and mouth cells

# Rows, with what is taken in each
set placement_rows {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  lappend placement_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
array unset row_taken

# Put a cell in the free site nearest a point, in a row whose x-range holds it
# east of min_x, and fix it there. A site is kept free on each side for pin access.
proc place_near {inst x y {min_x ""}} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best ""
  foreach row $::placement_rows {
    lassign $row row_y row_x0 row_x1 orient site
    set row_distance [expr {abs($row_y + $height / 2 - $y)}]
    if {$best ne "" && $row_distance >= [lindex $best 0]} {
      continue
    }
    set low [expr {$min_x eq "" ? $row_x0 : max($row_x0, $min_x)}]
    set start [expr {$row_x0 + int(ceil(double($low - $row_x0) / $site)) * $site}]
    set target [expr {$row_x0 + round(double(max($x - $width / 2, $start) - $row_x0) / $site) * $site}]
    set taken [expr {[info exists ::row_taken($row_y)] ? $::row_taken($row_y) : {}}]
    for {set step 0} {$step < 400} {incr step} {
      set free 0
      foreach candidate [list [expr {$target + $step * $site}] [expr {$target - $step * $site}]] {
        if {$candidate < $start || $candidate + $width > $row_x1} {
          continue
        }
        set free 1
        foreach span $taken {
          lassign $span x0 x1
          if {$candidate < $x1 + $site && $candidate + $width + $site > $x0} {
            set free 0
            break
          }
        }
        if {$free} {
          set cost [expr {$row_distance + abs($candidate + $width / 2 - $x)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row_y $candidate $orient]
          }
          break
        }
      }
      if {$free} {
        break
      }
    }
  }
  if {$best eq ""} {
    error "no free site for [$inst getName] near [microns $x] [microns $y]"
  }
  lassign $best cost row_y cell_x orient
  $inst setOrient $orient
  $inst setLocation $cell_x $row_y
  $inst setPlacementStatus FIRM
  lappend ::row_taken($row_y) [list $cell_x [expr {$cell_x + $width}]]
}

# Gain memories by view, and the stack's east end
set gain_by_view [dict create]
foreach view $views {
  dict set gain_by_view $view [find_instance $gain_ram_master [format $gain_ram_pattern [lsearch $views $view]]]
}
set stack_east 0
foreach inst [dict values $gain_by_view] {
  set stack_east [expr {max($stack_east, [[$inst getBBox] xMax])}]
}
set halo [dbu $macro_halo]

# Find the nets that feed the data and mask pins of more than one gain memory,
# directly or through a few gates and the pin registers, with the loads that
# serve each memory
proc mark_cone {net view depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[[$driver getMaster] isBlock] || [$driver isDoNotTouch]} {
      return
    }
    foreach input [$driver getITerms] {
      set from [$input getNet]
      if {![$input isInputSignal] || $from eq "NULL" || [$from getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$driver findITerm CLK] ne "NULL" && [[$input getMTerm] getName] ne "D"} {
        continue
      }
      dict set ::cone_loads $from $input $view 1
      if {$depth > 0} {
        mark_cone $from $view [expr {$depth - 1}]
      }
    }
  }
}
set cone_loads [dict create]
dict for {view memory} $gain_by_view {
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp $mouth_bus_pins [[$iterm getMTerm] getName]]} {
      continue
    }
    dict set cone_loads $net $iterm $view 1
    mark_cone $net $view $mouth_cone_depth
  }
}

# Keep the loads that serve one memory alone, on nets driven by logic
set shared_nets {}
set view_loads [dict create]
dict for {net loads} $cone_loads {
  set driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match $tie_master_pattern [[[$iterm getInst] getMaster] getName]]} {
      set driven 1
    }
  }
  if {!$driven && [llength [$net getBTerms]] == 0} {
    continue
  }
  set by_view [dict create]
  dict for {iterm seen} $loads {
    if {[dict size $seen] == 1} {
      dict lappend by_view [lindex [dict keys $seen] 0] $iterm
    }
  }
  if {[dict size $by_view] > 1} {
    lappend shared_nets $net
    dict set view_loads $net $by_view
  }
}

# Drive each memory's loads of a shared net from a buffer at its channel's east
# mouth, so that the net stays east of the stack and off the west strip's tracks
set mouth_count 0
foreach view $views {
  set memory [dict get $gain_by_view $view]
  set box [$memory getBBox]
  set mouth_x [expr {$stack_east + $halo}]
  set mouth_y [expr {[$box yMin] - $halo}]
  foreach net $shared_nets {
    if {![dict exists $view_loads $net $view]} {
      continue
    }
    set name "mouth_${view}_$mouth_count"
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $mouth_buffer] $name]
    set branch [odb::dbNet_create [block] "${name}_net"]
    # Move every input of a load that the net reaches, so that an unstitched
    # scan flop keeps its scan data on its own D
    foreach load [dict get $view_loads $net $view] {
      foreach iterm [[$load getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $net} {
          $iterm disconnect
          $iterm connect $branch
        }
      }
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $branch
      }
    }
    place_near $buffer $mouth_x $mouth_y $mouth_x
    $buffer setDoNotTouch 1
    incr mouth_count
  }
}
global_connect
set mouth_report [open $reports_dir/4_global_place.mouths.rpt w]
foreach net $shared_nets {
  puts $mouth_report [format "%-48s %s" [$net getName] [dict keys [dict get $view_loads $net]]]
}
close $mouth_report
puts "[llength $shared_nets] shared bus nets, $mouth_count mouth buffers"
if {[llength $shared_nets] == 0} {
  error "no bus is shared by the gain memories"
}

# Return a port's input buffer and the cells that it drives
proc port_fanout {port} {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no port $port"
  }
  set buffers {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend buffers [$iterm getInst]
    }
  }
  set buffers [lsort -unique $buffers]
  if {[llength $buffers] != 1 || ![is_buffer [lindex $buffers 0]]} {
    error "$port has no input buffer of its own"
  }
  set buffer [lindex $buffers 0]
  set loads {}
  foreach iterm [[output_net $buffer] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return [list $buffer [lsort -unique $loads]]
}

proc port_location {port} {
  set box [[lindex [[[block] findBTerm $port] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Put each view's energy input registers in the strip, beside their pins and in
# their order, in as many columns as the pins' pitch needs, with each input
# buffer west of its register
set strip_x [[[block] getCoreArea] xMin]
set buffer_slot 0
foreach view $views {
  set buffer [lindex [port_fanout strip_${view}_valid] 0]
  set buffer_slot [expr {max($buffer_slot, 2 * ([[$buffer getMaster] getWidth] + [dbu $site_width]))}]
}
set registers 0
set register_width 0
set zero_test_loads 0
foreach view $views {
  set index 0
  set bits {}
  foreach bterm [[block] getBTerms] {
    if {[regexp {^strip_([a-z])_energy\[([0-9]+)\]$} [$bterm getName] -> port_view bit] && $port_view eq $view} {
      lappend bits $bit
    }
  }
  foreach bit [lsort -integer -decreasing $bits] {
    set port "strip_${view}_energy\[$bit\]"
    # Each bit also feeds its view's zero test, which decides the gain read in
    # the same cycle, so only the register is counted here
    lassign [port_fanout $port] buffer loads
    set flops [lmap inst $loads {expr {[$inst findITerm CLK] eq "NULL" ? [continue] : $inst}}]
    if {[llength $flops] != 1} {
      error "$port does not feed exactly one register: [lmap inst $loads {list [$inst getName] [[$inst getMaster] getName]}]"
    }
    incr zero_test_loads [expr {[llength $loads] - 1}]
    set register [lindex $flops 0]
    lassign [port_location $port] pin_x pin_y
    set column [expr {$index % $strip_register_columns}]
    set width [[$register getMaster] getWidth]
    set register_width [expr {max($register_width, $width)}]
    set x [expr {$strip_x + $buffer_slot + $column * ($width + [dbu 1.0]) + $width / 2}]
    place_near $register $x $pin_y
    place_near $buffer $strip_x $pin_y
    incr index
    incr registers
  }
}
puts "$registers strip input registers in the strip, $zero_test_loads other loads of their inputs"

# Put the gates that join the views' valid and start inputs in the strip at
# the middle view's memory, since their inputs come from all three channels
set joins {}
set join_ports {}
foreach view $views {
  lappend join_ports strip_${view}_valid strip_${view}_start
}
foreach port $join_ports {
  lassign [port_fanout $port] buffer loads
  lassign [port_location $port] pin_x pin_y
  place_near $buffer $strip_x $pin_y
  foreach inst $loads {
    dict lappend join_views [$inst getName] [string index [lindex [split $port _] 1] 0]
  }
}
set middle [dict get $gain_by_view [lindex $views [expr {[llength $views] / 2}]]]
set middle_y [expr {([[$middle getBBox] yMin] + [[$middle getBBox] yMax]) / 2}]
set strip_middle [expr {($strip_x + [[$middle getBBox] xMin] - $halo) / 2}]
dict for {name seen} $join_views {
  if {[llength [lsort -unique $seen]] < 2} {
    continue
  }
  set inst [[block] findInst $name]
  place_near $inst $strip_middle $middle_y
  lappend joins $name
}
puts "[llength $joins] joining gates at the [lindex $views [expr {[llength $views] / 2}]] memory: $joins"
if {[llength $joins] == 0} {
  error "no gate joins the views' valid and start inputs"
}

# Keep other logic out of the strip in global placement, so that its rows are
# left to the input cells and their repair and hold buffers, and its tracks to
# the nets that cross the memory rows. Legalization and repair may still use it.
set lowest [lindex [lsort -integer [lmap inst [dict values $gain_by_view] {[$inst getBBox] yMin}]] 0]
set strip_box [list $strip_x [expr {$lowest - [dbu $gain_channel_height]}] \
  [expr {[[[lindex [dict values $gain_by_view] 0] getBBox] xMin] - $halo}] [[[block] getCoreArea] yMax]]
set strip_blockage [odb::dbBlockage_create [block] {*}$strip_box]
$strip_blockage setSoft
puts [format "soft blockage over the strip: %.2f %.2f %.2f %.2f um" {*}[lmap value $strip_box {microns $value}]]

# Keep every cell out of the strip beside the lowest memory's rows until the
# fill. No spare cluster reaches that corner within the spare pitch, since
# the memory stands between it and both channels' cluster rows (a repair
# buffer placed there lay 180 um from the nearest cluster).
set keep_out_box [list $strip_x $lowest [lindex $strip_box 2] \
  [expr {$lowest + [[[lindex [dict values $gain_by_view] 0] getMaster] getHeight]}]]
set strip_keep_out [odb::dbBlockage_create [block] {*}$keep_out_box]
puts [format "blockage beside the lowest memory: %.2f %.2f %.2f %.2f um" {*}[lmap value $keep_out_box {microns $value}]]
