# Decap and filler cells

# Fill the rows with decap cells, and with filler cells where no decap fits
filler_placement [concat $decap_cells $gap_filler_cells]

# Bin the Metal1 of the routed signal nets, which is the Via1 landings
set metal1 [[ord::get_db_tech] findLayer Metal1]
set metal1_space [$metal1 getSpacing]
set bin [dbu 4.0]
array unset landings
set shape_iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [[block] getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || $wire eq "NULL"} {
    continue
  }
  $shape_iterator begin $wire
  while {[$shape_iterator next $shape]} {
    set boxes {}
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $metal1} {
          lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    } elseif {[$shape getTechLayer] eq $metal1} {
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
          lappend landings($i,$j) $box
        }
      }
    }
  }
}

# A decap placed after routing can come closer than the Metal1 spacing (M1.b)
# to a Via1 landing that overhangs its pin into an empty site. Take out every
# decap whose Metal1 comes that close to routed Metal1, and leave its sites to
# filler cells, whose Metal1 is the rails alone.
set crowded {}
set decap_count 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni $decap_cells} {
    continue
  }
  incr decap_count
  if {![info exists decap_metal1([$master getName])]} {
    set boxes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    lappend boxes {*}[$master getObstructions]
    set decap_metal1([$master getName]) {}
    foreach box $boxes {
      if {[$box getTechLayer] eq $metal1} {
        lappend decap_metal1([$master getName]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set transform [$inst getTransform]
  set near 0
  foreach box $decap_metal1([$master getName]) {
    set rect [odb::Rect {*}$box]
    $transform apply $rect
    set x0 [expr {[$rect xMin] - $metal1_space}]
    set y0 [expr {[$rect yMin] - $metal1_space}]
    set x1 [expr {[$rect xMax] + $metal1_space}]
    set y1 [expr {[$rect yMax] + $metal1_space}]
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin && !$near} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin && !$near} {incr j} {
        if {![info exists landings($i,$j)]} {
          continue
        }
        foreach landing $landings($i,$j) {
          lassign $landing lx0 ly0 lx1 ly1
          if {$lx0 < $x1 && $lx1 > $x0 && $ly0 < $y1 && $ly1 > $y0} {
            set near 1
            break
          }
        }
      }
    }
    if {$near} {
      lappend crowded $inst
      break
    }
  }
}
foreach inst $crowded {
  odb::dbInst_destroy $inst
}
puts "decap_cells: $decap_count decap cells placed, [llength $crowded] of them beside routed Metal1 replaced by filler cells"

# Fill what the crowded decaps left
filler_placement $plain_filler_cells
