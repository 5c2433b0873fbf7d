# Memory band crossings

# Report, for each gain memory, the global router's capacity and usage over the
# west strip at the memory's middle, and every net whose route guides cross the
# memory's rows west of the stack's east end, by kind. Reads a database saved
# after global routing, whose guides and congestion grid it holds.
source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_db $::env(BAND_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [$block getDbUnitsPerMicron]
set report [open $::env(BAND_REPORT) w]

proc um {value} {
  return [expr {double($value) / $::unit}]
}

proc say {line} {
  puts $line
  puts $::report $line
}

# Find the gain memories and the stack's extent
set gains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $gain_ram_master} {
    lappend gains $inst
  }
}
if {[llength $gains] != [llength $views]} {
  error "found [llength $gains] gain memories, not [llength $views]"
}
set stack_west [lindex [lsort -integer [lmap inst $gains {[$inst getBBox] xMin}]] 0]
set stack_east [lindex [lsort -integer -decreasing [lmap inst $gains {[$inst getBBox] xMax}]] 0]
set die_west [[$block getDieArea] xMin]
say [format "database %s" $::env(BAND_DB)]
say [format "gain stack x %.2f to %.2f um, strip %.2f to %.2f um" \
  [um $stack_west] [um $stack_east] [um $die_west] [um $stack_west]]

# Name the unit of an instance, or the port, at each end of a net
proc unit {name} {
  if {[regexp {^(g_[a-z]+\\?\[[0-9]+\\?\])} $name -> unit]} {
    return [string map {\\ {}} $unit]
  }
  if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
    return $unit
  }
  return glue
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match $::buffer_master_pattern $master] || [string match $::inverter_master_pattern $master]}]
}

# Trace a net back through buffers and inverters to its source
proc source_of {net} {
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [unit [$inst getName]]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return "undriven"
    }
    set net $input
  }
  return "buffer chain"
}

# Trace a net forward through buffers and inverters to its loads
proc loads_of {net {depth 0}} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads "port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::gain_ram_master} {
      lappend loads "[$inst getName] [regsub {\[.*} [[$iterm getMTerm] getName] {}]"
    } elseif {[is_buffer $inst] && $depth < 64} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[loads_of [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend loads [unit [$inst getName]]
    }
  }
  return $loads
}

# Sort a net by what it joins
proc kind {net} {
  set name [$net getName]
  set source [source_of $net]
  if {[$net getSigType] eq "CLOCK" || [string match clknet* $name] || [string match "port clk_*" $source]} {
    return clock
  }
  if {[string match *_tree_* $name] || [string match "port rst_*" $source] || [string match "port scan_en" $source]} {
    return "reset and scan enable trees"
  }
  if {[string match "port strip_*" $source]} {
    return "strip input"
  }
  set loads [lsort -unique [loads_of $net]]
  set memories [lsort -unique [lmap load [lsearch -all -inline -glob $loads *u_gain_ram*] {lindex $load 0}]]
  set pins [lsort -unique [lmap load [lsearch -all -inline -glob $loads *u_gain_ram*] {lindex $load 1}]]
  if {[llength $memories] > 0} {
    set shared [expr {[llength $memories] > 1 ? "shared" : "one memory"}]
    if {[llength [lsearch -all -regexp $pins {^A_BIST_(DIN|BM)$}]] > 0} {
      return "$shared, BIST data and mask"
    }
    if {[llength [lsearch -all -regexp $pins {^A_(DIN|BM)$}]] > 0} {
      return "$shared, table data and mask"
    }
    return "$shared, memory control"
  }
  set units [lsort -unique [lmap load $loads {lindex $load 0}]]
  return "$source to [join $units {, }]"
}

# Gather every net's guide boxes that cross a band's middle line west of the stack's east end
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
foreach inst [lsort -command {apply {{a b} {expr {[[$b getBBox] yMin] - [[$a getBBox] yMin]}}}} $gains] {
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  say ""
  say [format "band %s, y %.2f to %.2f um, middle %.2f um" [$inst getName] \
    [um [$box yMin]] [um [$box yMax]] [um $middle]]

  # Capacity and usage over the strip in the gcell row at the middle
  set row [expr {[lsearch -sorted -integer -bisect $grid_y $middle]}]
  foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $layer_name]
    set capacity 0
    set usage 0
    set column 0
    foreach x $grid_x {
      if {$x >= $stack_west} {
        break
      }
      set capacity [expr {$capacity + int([$grid getCapacity $layer $column $row])}]
      set usage [expr {$usage + int([$grid getUsage $layer $column $row])}]
      incr column
    }
    say [format "  %-7s %s gcells west of the stack: capacity %d, usage %d" $layer_name $column $capacity $usage]
  }

  # Nets whose guides cross the middle line west of the stack's east end
  set counts [dict create]
  set crossing {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    foreach guide [$net getGuides] {
      set gbox [$guide getBox]
      if {[$gbox yMin] < $middle && [$gbox yMax] > $middle && [$gbox xMin] < $stack_east} {
        set net_kind [kind $net]
        dict incr counts $net_kind
        lappend crossing [list $net_kind [$net getName] [um [$gbox xMin]] [[$guide getLayer] getName]]
        break
      }
    }
  }
  say [format "  nets crossing west of x %.2f um: %d" [um $stack_east] [llength $crossing]]
  dict for {net_kind count} $counts {
    say [format "    %-28s %d" $net_kind $count]
  }
  foreach item [lsort -index 0 $crossing] {
    puts $report [format "    net %-28s %-40s x %.1f %s" {*}$item]
  }
}
close $report

# Write every gcell's capacity and usage, north-south and east-west, for the congestion map
if {[info exists ::env(BAND_MAP)]} {
  set map [open $::env(BAND_MAP) w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $map [format "macro,%.2f,%.2f,%.2f,%.2f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  set die [$block getDieArea]
  puts $map [format "die,%.2f,%.2f,%.2f,%.2f" [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
  puts $map "gcell,x_um,y_um,vertical_capacity,vertical_usage,horizontal_capacity,horizontal_usage"
  set layers {}
  foreach layer_name {Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $layer_name]
    lappend layers $layer [$layer getDirection]
  }
  for {set column 0} {$column < [llength $grid_x]} {incr column} {
    for {set row 0} {$row < [llength $grid_y]} {incr row} {
      array set sum {VERTICAL,capacity 0 VERTICAL,usage 0 HORIZONTAL,capacity 0 HORIZONTAL,usage 0}
      foreach {layer direction} $layers {
        set sum($direction,capacity) [expr {$sum($direction,capacity) + int([$grid getCapacity $layer $column $row])}]
        set sum($direction,usage) [expr {$sum($direction,usage) + int([$grid getUsage $layer $column $row])}]
      }
      puts $map [format "gcell,%.2f,%.2f,%d,%d,%d,%d" [um [lindex $grid_x $column]] [um [lindex $grid_y $row]] \
        $sum(VERTICAL,capacity) $sum(VERTICAL,usage) $sum(HORIZONTAL,capacity) $sum(HORIZONTAL,usage)]
    }
  }
  close $map
}
