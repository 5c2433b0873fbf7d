# Scan chain stitching by location

source [file join [file dirname [info script]] common.tcl]
load_stage 5_clone

set db [ord::get_db]
set scan_masters {}
foreach {plain twin} [array get scan_twin] {
  lappend scan_masters $twin
}

proc is_inverter {inst} {
  return [string match $::inverter_master_pattern [[$inst getMaster] getName]]
}

# Trace a clock net back through buffers, inverters and clock gates to its port
proc clock_root {net} {
  global clock_gate_masters
  set start $net
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "clock net [$start getName] has no driver"
    }
    if {[[$driver getMaster] getName] in $clock_gate_masters} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_buffer $driver] || [is_inverter $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "clock net [$start getName] comes from [$driver getName]"
    }
  }
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

# Sort flops by clock, leaving the spare flops, whose clocks are tied, off the chains
set flops {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && ![string match ${spare_prefix}_* [$inst getName]]} {
    lappend flops $inst
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    lappend members($clock) $inst
  }
}
foreach clock [array names members] {
  if {![dict exists $scan_chains $clock]} {
    error "[llength $members($clock)] flops on $clock, which has no scan chain"
  }
}

# Keep each synchronizer's first stage just ahead of its second, so that it never ends a chain
# and its output reaches nothing but the second stage
set first_stages {}
foreach inst $flops {
  set name [$inst getName]
  foreach pattern $sync_first_stage_patterns {
    if {[string match $pattern $name]} {
      set sinks {}
      set buffers {}
      collect_sinks [[$inst findITerm Q] getNet] sinks buffers
      set seconds {}
      foreach sink $sinks {
        set load [$sink getInst]
        if {[[$load getMaster] getName] ni $scan_masters || [[$sink getMTerm] getName] ni {D SCD}} {
          error "synchronizer stage $name drives [$load getName]/[[$sink getMTerm] getName]"
        }
        lappend seconds $load
      }
      set seconds [lsort -unique $seconds]
      if {[llength $seconds] != 1} {
        error "synchronizer stage $name drives [llength $seconds] flops"
      }
      set second_of($name) [lindex $seconds 0]
      set is_second([[lindex $seconds 0] getName]) 1
      lappend first_stages $name
    }
  }
}
puts "kept [llength $first_stages] synchronizer pairs together"

proc location {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]]]
}

# Order units band by band, turning at the end of each band, going up or down
proc band_order {units direction} {
  global scan_band_height
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set band [expr {int(floor($y / $scan_band_height))}]
    if {$direction eq "down"} {
      set band [expr {-$band}]
    }
    set along [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list $band $along $unit]
  }
  # Sort along the band first; lsort keeps that order among equal bands
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Build the chains of one clock: stripes of equal length from west to east,
# each running north on its west half and back south on its east half
proc build_chains {insts count} {
  global second_of is_second
  set units {}
  foreach inst $insts {
    set name [$inst getName]
    if {[info exists is_second($name)]} {
      continue
    }
    if {[info exists second_of($name)]} {
      lappend units [concat [location $inst] [list [list $inst $second_of($name)]]]
    } else {
      lappend units [concat [location $inst] [list [list $inst]]]
    }
  }
  set units [lsort -real -index 0 $units]
  set per_chain [expr {double([llength $units]) / $count}]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set stripe [lrange $units [expr {int(round($k * $per_chain))}] [expr {int(round(($k + 1) * $per_chain)) - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set order [concat [band_order [lrange $stripe 0 [expr {$half - 1}]] up] \
      [band_order [lrange $stripe $half end] down]]
    set chain {}
    foreach unit $order {
      set chain [concat $chain [lindex $unit 2]]
    }
    lappend chains $chain
  }
  return $chains
}

# Stitch each chain from its scan input to its scan output
set listing [open $reports_dir/scan_chains.txt w]
set summary [open $reports_dir/scan_chains.rpt w]
puts $summary [format "%-6s %-9s %7s  %s" chain clock flops "first ... last"]
dict for {clock indexes} $scan_chains {
  if {![info exists members($clock)]} {
    error "no flops on $clock"
  }
  set chains [build_chains $members($clock) [llength $indexes]]
  foreach index $indexes chain $chains {
    # Buffer the scan input at its pin, so that no port meets a flop directly
    set in_port [[block] findBTerm "$scan_in_port\[$index\]"]
    set in_buffer [odb::dbInst_create [block] [$db findMaster $scan_out_buffer] "scan_in_buffer_$index"]
    [$in_buffer findITerm A] connect [port_net "$scan_in_port\[$index\]"]
    set previous [odb::dbNet_create [block] "${scan_in_port}_chain_$index"]
    [$in_buffer findITerm X] connect $previous
    set pin_box [[lindex [$in_port getBPins] 0] getBBox]
    $in_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + [dbu 10]}]
    $in_buffer setPlacementStatus PLACED
    foreach inst $chain {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [net_of [$inst findITerm Q] "[$inst getName]_scan"]
      puts $listing "$index [$inst getName]"
    }
    set last [lindex $chain end]
    if {[lsearch -exact $first_stages [$last getName]] >= 0} {
      error "chain $index ends on synchronizer stage [$last getName]"
    }

    # Give the scan output a net of its own, since a tie can hold several ports on one net,
    # and drive it from the last flop through a buffer of its own
    set out_port [[block] findBTerm "$scan_out_port\[$index\]"]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      # Keep a tie net that repairs have shared with other constant loads
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
          incr loads
        }
      }
      if {$loads > 0 && [$old_net getName] eq "$scan_out_port\[$index\]"} {
        # Rename a kept tie net, whose name would read as the port's bit in a netlist
        $old_net rename "${scan_out_port}_tie_$index"
      }
      if {[llength [$old_net getBTerms]] == 0 && $loads == 0} {
        foreach iterm [$old_net getITerms] {
          set driver [$iterm getInst]
          $iterm disconnect
          if {[output_net $driver] eq "NULL"} {
            odb::dbInst_destroy $driver
          }
        }
        odb::dbNet_destroy $old_net
      }
    }
    set out_name "$scan_out_port\[$index\]"
    if {[[block] findNet $out_name] ne "NULL"} {
      set out_name "${scan_out_port}_chain_$index"
    }
    set out_net [odb::dbNet_create [block] $out_name]
    $out_port connect $out_net
    set buffer [odb::dbInst_create [block] [$db findMaster $scan_out_buffer] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    set pin_box [[lindex [$out_port getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMax] + [dbu 10]}]
    $buffer setPlacementStatus PLACED

    puts $summary [format "%-6d %-9s %7d  %s ... %s" $index $clock [llength $chain] \
      [[lindex $chain 0] getName] [$last getName]]
  }
}
close $listing
close $summary
puts "wrote $reports_dir/scan_chains.rpt"

save_stage 6_scan_stitch
