# Macro placement

lassign $core_box core_llx core_lly core_urx core_ury

proc snap {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc place_fixed {inst x y orient} {
  set name [$inst getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "placed %s %s at (%.2f %.2f) to (%.2f %.2f)" $name $orient \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Size the west strip for the nets that cross the memory rows there
set tracks_per_micron 0.0
foreach layer_name $strip_vertical_layers {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  if {[$layer getDirection] ne "VERTICAL"} {
    error "$layer_name does not run north to south"
  }
  set tracks_per_micron [expr {$tracks_per_micron + (1.0 - $route_layer_adjustment($layer_name)) / $track_x_pitch}]
}
set strip_for_tracks [expr {$strip_band_nets / $strip_track_use / $tracks_per_micron}]

# Run the strip's rows past the first VDD strap that leaves a row of minimum
# width west of it. The grid puts VSS first at the strap offset and VDD half a
# pitch east, which the power grid stage checks.
set vdd_strap [expr {$core_llx + $top_strap_offset + $top_strap_pitch / 2.0}]
while {$vdd_strap - $top_strap_width / 2.0 - $core_llx < $row_min_width} {
  set vdd_strap [expr {$vdd_strap + $top_strap_pitch}]
}
set strip_for_strap [expr {$vdd_strap + $top_strap_width / 2.0 + $strip_strap_margin - $core_llx}]
set strip_width [expr {max($strip_for_tracks, $strip_for_strap)}]
set stack_west [expr {$core_llx + ceil(($strip_width + $macro_halo) / $site_width - 1e-6) * $site_width}]
puts [format "west strip: %.2f um for %d crossing nets at %.2f tracks a um, %.2f um to run past the VDD strap at %.2f um; stack at x %.2f um" \
  $strip_for_tracks $strip_band_nets $tracks_per_micron $strip_for_strap $vdd_strap $stack_west]

# Stack the gain memories from the north core edge down
set gain_master [[ord::get_db] findMaster $gain_ram_master]
set gain_height [microns [$gain_master getHeight]]
set gain_width [microns [$gain_master getWidth]]
set top $core_ury
foreach view $views {
  set inst [find_instance $gain_ram_master [format $gain_ram_pattern [lsearch $views $view]]]
  if {$view eq [lindex $views 0]} {
    set y [expr {$top - $gain_height}]
  } else {
    set y [snap [expr {$top - $gain_height}] $core_lly $row_height]
  }
  place_fixed $inst $stack_west $y $gain_ram_orient
  set gain_channel_top($view) $y
  set top [expr {$y - $gain_channel_height}]
}
set gain_stack_east [expr {$stack_west + $gain_width}]

# Line the attenuation memories up along the south edge, east end first
set atten_master [[ord::get_db] findMaster $atten_ram_master]
set atten_width [microns [$atten_master getWidth]]
set east $core_urx
foreach view [lreverse $views] {
  set inst [find_instance $atten_ram_master [format $atten_ram_pattern [lsearch $views $view]]]
  if {$view eq [lindex $views end]} {
    set x [expr {$east - $atten_width}]
  } else {
    set x [snap [expr {$east - $atten_width}] $core_llx $site_width]
  }
  place_fixed $inst $x $core_lly $atten_ram_orient
  set east [expr {$x - $atten_ram_gap}]
}
set atten_row_west [expr {$east + $atten_ram_gap}]
set atten_row_top [expr {$core_lly + [microns [$atten_master getHeight]]}]

# Give every macro its halo, which falls outside the core where the macro touches the core edge
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set halo [dbu $macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}
