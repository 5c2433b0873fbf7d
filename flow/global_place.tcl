# Global placement

source [file join [file dirname [info script]] common.tcl]
load_stage 3_power_grid

set_routing_layers -signal $signal_layers

# Put a buffer at every switching port, so that no port meets logic directly
buffer_ports -inputs -outputs
source $flow_dir/strip_cells.tcl

# Fix every other input's buffer beside its pin. The hand-off models take the
# net between a port and its buffer as the port's load, and they missed the
# block's own timing by up to 73 ps where the placer had put that buffer
# 1.2 mm from its pin.
set pinned 0
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {$iterm getInst}]
  set buffer [lindex $loads 0]
  if {[llength $loads] != 1 || ![is_buffer $buffer] || [$buffer getPlacementStatus] eq "FIRM"} {
    continue
  }
  lassign [port_location [$bterm getName]] pin_x pin_y
  place_near $buffer $pin_x $pin_y
  incr pinned
}
puts "$pinned more input buffers beside their pins"

# Place the spare clusters and the revision ties, fixed, before the logic
source $flow_dir/spare_cells.tcl

# Find each instance's unit and fence the regions
source $flow_dir/regions.tcl
write_def $results_dir/4_units.def
exec python3 [file join $flow_dir .. scripts unit_regions.py] $results_dir/4_units.def \
  --regions $regions_file --liberty [lindex $slow_libs 0] --macro-liberty {*}[lrange $slow_libs 1 end] \
  --units-out $results_dir/units.txt --unplaced-ok \
  >@ stdout 2>@ stderr
file delete $results_dir/4_units.def
foreach inst [[block] getInsts] {
  set inst_of([string map {\\ {}} [$inst getName]]) $inst
}
set fences {}
set fence_boxes {}
set blockages {}
foreach region $regions {
  lassign $region name units box
  if {![dict exists $fenced_regions $name]} {
    continue
  }
  set members {}
  set area 0.0
  set file [open $results_dir/units.txt]
  while {[gets $file line] >= 0} {
    lassign $line inst_name unit region_name
    if {$region_name eq $name && ![string match $unfenced_units $unit]} {
      set inst $inst_of($inst_name)
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  close $file

  # Fill a sized fence from the region's south edge and keep the rest of the
  # region empty. Spread over the whole south-west, the register port's logic
  # stood 550 um from its pins.
  lassign $box llx lly urx ury
  if {[lsearch -exact $sized_fences $name] >= 0} {
    set depth [expr {ceil($area / $sized_fence_density / ($urx - $llx) / $row_height) * $row_height}]
    set top [expr {min($lly + $depth, $ury)}]
    if {$top < $ury} {
      lappend blockages [create_blockage -region [list $llx $top $urx $ury]]
    }
    set box [list $llx $lly $urx $top]
  }
  set fence [odb::dbRegion_create [block] $name]
  odb::dbBox_create $fence {*}[lmap value $box {dbu $value}]
  $fence setRegionType [dict get $fenced_regions $name]
  set group [odb::dbGroup_create $fence $name]
  foreach inst $members {
    $group addInst $inst
  }

  puts [format "fenced %d instances of %.0f um2 into %s, (%.2f %.2f) to (%.2f %.2f)" \
    [llength $members] $area $name {*}$box]
  lappend fences $fence $group
  lassign $box x0 y0 x1 y1
  lappend fence_boxes [list [expr {($x1 - $x0) * ($y1 - $y0)}] $group {*}[lmap value $box {dbu $value}]]
}

# Put each spare cell inside a fence into the group of the smallest such fence,
# since a fence keeps other cells out
set spares 0
foreach inst $spare_instances {
  set cell [$inst getBBox]
  foreach fence [lsort -real -index 0 $fence_boxes] {
    lassign $fence area group x0 y0 x1 y1
    if {[$cell xMin] >= $x0 && [$cell xMax] <= $x1 && [$cell yMin] >= $y0 && [$cell yMax] <= $y1} {
      $group addInst $inst
      incr spares
      break
    }
  }
}
puts "$spares spare cells joined the groups of their fences"

global_placement -timing_driven -density $place_density

# Lift the fences and blockages, since the trees and repairs to come add cells to these units
foreach {fence group} $fences {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $fence
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}

estimate_parasitics -placement
report_timing_summary 4_global_place
report_design_area

save_stage 4_global_place
