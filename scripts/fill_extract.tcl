# Extraction with metal fill

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

foreach name {FILL_LAYOUT FILL_BOXES FILL_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "fill_extract: $name is not set"
  }
}
set layout $::env(FILL_LAYOUT)
set boxes $::env(FILL_BOXES)
set spef $::env(FILL_SPEF)
if {![file isfile $layout]} {
  error "fill_extract: no layout $layout"
}

# Read the routed layout, as a database or as a DEF with its LEFs
if {[file extension $layout] eq ".def"} {
  foreach lef [list $tech_lef $cell_lef {*}$macro_lefs] {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
puts "fill_extract: read $layout, [llength [$block getNets]] nets"

# Add the fill as special wires of one ground net. The fill floats on the
# chip, so grounding it gives an upper bound on the capacitance that it adds.
if {$boxes ne "none"} {
  if {![file isfile $boxes]} {
    error "fill_extract: no box list $boxes"
  }
  if {[$block findNet FILL] ne "NULL"} {
    error "fill_extract: the layout already has a net FILL"
  }
  set net [odb::dbNet_create $block FILL]
  $net setSpecial
  $net setSigType GROUND
  $net setWildConnected
  set wire [odb::dbSWire_create $net ROUTED]
  set die [$block getDieArea]
  set channel [open $boxes]
  set count 0
  while {[gets $channel line] >= 0} {
    lassign $line name left bottom right top
    if {![info exists layers($name)]} {
      set layers($name) [$tech findLayer $name]
      if {$layers($name) eq "NULL"} {
        error "fill_extract: no layer $name in the technology"
      }
      set counts($name) 0
    }
    set x1 [expr {round($left * $units)}]
    set y1 [expr {round($bottom * $units)}]
    set x2 [expr {round($right * $units)}]
    set y2 [expr {round($top * $units)}]
    if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax] || $x2 <= $x1 || $y2 <= $y1} {
      error "fill_extract: box outside the die or empty: $line"
    }
    odb::dbSBox_create $wire $layers($name) $x1 $y1 $x2 $y2 FILLWIRE
    incr counts($name)
    incr count
  }
  close $channel
  if {$count == 0} {
    error "fill_extract: no box in $boxes"
  }
  foreach name [lsort [array names counts]] {
    puts [format "fill_extract: %-9s %7d boxes" $name $counts($name)]
  }
  puts "fill_extract: added $count boxes to net FILL"
}

# Extract with the flow's rules and cut resistances
foreach {layer ohms} [array get cut_resistance] {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef
puts "fill_extract: wrote $spef"
