# Planted Via1 landings beside decap cells

source [file join [file dirname [info script]] .. .. flow common.tcl]
load_stage 10_2_eco
set landing_count 5
set landing_via Via1_YY

# Take the sites of the first decap_8 cells by name, then empty the rows
set names {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_decap_8"} {
    lappend names [$inst getName]
  }
}
set sites {}
foreach name [lrange [lsort $names] 0 [expr {$landing_count - 1}]] {
  lappend sites [[[block] findInst $name] getTransform]
}
if {[llength $sites] < $landing_count} {
  error "decap_landings: found [llength $sites] decap_8 cells, expected $landing_count"
}
remove_fillers

# Plant each landing on a net of its own, 0.085 um from the decap's VSS finger
set via [[ord::get_db_tech] findVia $landing_via]
set metal1 [[ord::get_db_tech] findLayer Metal1]
set index 0
foreach transform $sites {
  set point [odb::Rect [dbu 1.0] [dbu 1.9] [dbu 1.0] [dbu 1.9]]
  $transform apply $point
  set net [odb::dbNet_create [block] planted_landing_$index]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath $metal1 ROUTED
  $encoder addPoint [$point xMin] [$point yMin]
  $encoder addTechVia $via
  $encoder end
  puts [format "decap_landings: %s at %.3f %.3f" [$net getName] [microns [$point xMin]] [microns [$point yMin]]]
  incr index
}

# Fill the rows, then put a decap_8 back on each planted site whatever the filler stage chose
filler_placement [concat $decap_cells $gap_filler_cells]
set decap_master [[ord::get_db] findMaster sg13g2_decap_8]
set index 0
foreach transform $sites {
  set box [odb::Rect 0 0 [$decap_master getWidth] [$decap_master getHeight]]
  $transform apply $box
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMax] && [$cell xMax] > [$box xMin] && [$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
      odb::dbInst_destroy $inst
    }
  }
  set inst [odb::dbInst_create [block] $decap_master planted_decap_$index]
  $inst setOrient [$transform getOrient]
  $inst setLocation {*}[$transform getOffset]
  $inst setPlacementStatus PLACED
  incr index
}
filler_placement $plain_filler_cells
global_connect

# Count the router's markers other than the lone landings' own minimum area
proc spacing_markers {file} {
  drt::check_drc -output_file $file
  set channel [open $file]
  set count [regexp -all -line {^\s*violation type: (?!Min Area)} [read $channel]]
  close $channel
  return $count
}

# The forced decaps must break the spacing, and the flow's rule must mend it
set forced [spacing_markers $reports_dir/decap_landings.forced.rpt]
puts "decap_landings: $forced spacing markers with the decaps forced onto the landings"
source $flow_dir/decap_cells.tcl
global_connect
set ruled [spacing_markers $reports_dir/decap_landings.rule.rpt]
puts "decap_landings: $ruled spacing markers after the decap rule"
if {$forced == 0 || $ruled > 0} {
  error "decap_landings: expected spacing markers before the rule and none after it, found $forced and $ruled"
}
puts "decap_landings: the rule keeps decaps off the planted landings"
