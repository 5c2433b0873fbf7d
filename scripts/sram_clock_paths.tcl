# SRAM clock paths, stage by stage

source [file join [file dirname [info script]] .. flow common.tcl]
set clock_tree_built 1
set stage $::env(SRAM_CLOCK_STAGE)
load_stage $stage $cts_corners

# Time on the stage's own wires: extracted where a SPEF was written, else estimated
if {[file exists $results_dir/$stage.spef]} {
  read_spef $results_dir/$stage.spef
  set wires extracted
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  if {[info exists ::env(SRAM_CLOCK_CUTS)]} {
    foreach {layer ohms} [array get cut_resistance] {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
  }
  estimate_parasitics -placement
  set wires estimated
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walk back from each SRAM clock pin to the first net that also feeds registers
puts [format "%s (%s wires)" $stage $wires]
foreach corner $cts_corners {
  puts [format "mean clk_trig register arrival, %s: %.3f ns" $corner [mean_clock_arrival clk_trig $corner]]
}
puts [format "%-34s %-6s %-28s %8s %8s %8s %8s" sram corner tap_net tap_ns in_ns out_ns pin_ns]
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  set points {}
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set input [$cell findITerm A]
    if {$input eq "NULL" || ![string match sram_clock* [$cell getName]]} {
      break
    }
    lappend points $driver $input
    set net [$input getNet]
  }
  set tap [net_driver $net]
  foreach corner $cts_corners {
    set row [list [clock_arrival [pin_name $tap] $corner]]
    set input [lindex $points end]
    set output [lindex $points 0]
    lappend row [clock_arrival [pin_name $input] $corner] [clock_arrival [pin_name $output] $corner] \
      [clock_arrival [pin_name $pin] $corner]
    puts [format "%-34s %-6s %-28s %8.3f %8.3f %8.3f %8.3f" [$inst getName] $corner [$net getName] {*}$row]
  }
  puts "  chain: [expr {[llength $points] / 2}] buffers, tap driver [pin_name $tap], tap net [$net getName]"
}
