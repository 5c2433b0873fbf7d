# Power grid

source [file join [file dirname [info script]] common.tcl]
load_stage 2_scan_swap

# Join cell and memory supplies, the array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: rails fed from TopMetal1 straps, which are the block's pins.
# Metal1 and Metal5 both run horizontally, so the rails reach TopMetal1 through via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins $top_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width \
  -pitch $top_strap_pitch -offset $top_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $top_strap_layer]

# Cross the memories' Metal4 supply pins with Metal5 straps
define_pdn_grid -name sram -macro -cells [list $gain_ram_master $atten_ram_master] \
  -halo [list $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer $sram_strap_layer -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram -layers [list Metal4 $sram_strap_layer]
add_pdn_connect -grid sram -layers [list $sram_strap_layer $top_strap_layer]

pdngen

# Fail on a supply that is not joined up
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $reports_dir/power_grid_$net.rpt
}
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# Fail on a row that no strap of either supply crosses in full, since its rails would float
set strap_spans [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[[block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $top_strap_layer} {
        continue
      }
      dict lappend strap_spans $net_name [list [$wire xMin] [$wire xMax]]
    }
  }
}
set unfed 0
foreach row [[block] getRows] {
  set box [$row getBBox]
  foreach net_name {VDD VSS} {
    set fed 0
    foreach span [dict get $strap_spans $net_name] {
      lassign $span x0 x1
      if {$x0 >= [$box xMin] && $x1 <= [$box xMax]} {
        set fed 1
        break
      }
    }
    if {!$fed} {
      puts [format "row %s at y %.2f um, x %.2f to %.2f um, has no %s strap" [$row getName] \
        [microns [$box yMin]] [microns [$box xMin]] [microns [$box xMax]] $net_name]
      incr unfed
    }
  }
}
if {$unfed > 0} {
  error "$unfed row supplies reach no strap"
}
puts "every row has a VDD and a VSS strap over it"

save_stage 3_power_grid
