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

# Stack the gain memories from the north-west corner down
set gain_master [[ord::get_db] findMaster $gain_ram_master]
set gain_height [microns [$gain_master getHeight]]
set top $core_ury
foreach view $views {
  set inst [find_instance $gain_ram_master [format $gain_ram_pattern [lsearch $views $view]]]
  if {$view eq [lindex $views 0]} {
    set y [expr {$top - $gain_height}]
  } else {
    set y [snap [expr {$top - $gain_height}] $core_lly $row_height]
  }
  place_fixed $inst $core_llx $y $gain_ram_orient
  set gain_channel_top($view) $y
  set top [expr {$y - $gain_channel_height}]
}
set gain_stack_east [expr {$core_llx + [microns [$gain_master getWidth]]}]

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

# Give every macro its halo, which falls outside the core where the macro touches the core edge
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set halo [dbu $macro_halo]
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}
