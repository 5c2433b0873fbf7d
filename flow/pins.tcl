# Pin placement

lassign $die_area die_llx die_lly die_urx die_ury
lassign $core_box core_llx core_lly core_urx core_ury

proc bus {name high low} {
  set bits {}
  for {set i $high} {$i >= $low} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Place pins one after another along an edge, from a start point in a given direction
proc place_row {pins edge start step} {
  global die_llx die_lly die_urx die_ury placed_pins
  global pin_layer_vertical pin_layer_horizontal track_x_offset track_y_offset track_x_pitch track_y_pitch
  set position $start
  foreach pin $pins {
    if {[[block] findBTerm $pin] eq "NULL"} {
      error "no port $pin"
    }
    switch $edge {
      west  { set layer $pin_layer_horizontal; set xy [list $die_llx [on_track $position $track_y_offset $track_y_pitch]] }
      east  { set layer $pin_layer_horizontal; set xy [list $die_urx [on_track $position $track_y_offset $track_y_pitch]] }
      south { set layer $pin_layer_vertical; set xy [list [on_track $position $track_x_offset $track_x_pitch] $die_lly] }
      north { set layer $pin_layer_vertical; set xy [list [on_track $position $track_x_offset $track_x_pitch] $die_ury] }
    }
    place_pin -pin_name $pin -layer $layer -location $xy -force_to_die_boundary
    lappend placed_pins $pin
    set position [expr {$position + $step}]
  }
}

set placed_pins {}

# Strip inputs at the height of their view's channel, north to south
foreach view $views {
  set pins [concat strip_${view}_valid strip_${view}_start [bus strip_${view}_energy 51 0]]
  set center [expr {$gain_channel_top($view) - $gain_channel_height / 2.0}]
  set span [expr {($strip_pin_pitch) * ([llength $pins] - 1)}]
  place_row $pins west [expr {$center + $span / 2.0}] -$strip_pin_pitch
}

# Cluster outputs on the east edge above the attenuation row, north to south
set pins [concat cluster_valid cluster_last [bus cluster_word 63 0]]
set span [expr {$cluster_pin_pitch * ([llength $pins] - 1)}]
set low [expr {$atten_row_top + $macro_halo}]
set center [expr {$low + $cluster_pin_position * ($core_ury - $low)}]
place_row $pins east [expr {$center + $span / 2.0}] -$cluster_pin_pitch

# Register port, resets, clocks and scan on the south edge, west of the attenuation row
set pins [concat cfg_req cfg_write [bus cfg_addr 15 0] [bus cfg_wdata 31 0] \
  cfg_ack cfg_error [bus cfg_rdata 31 0] rst_cfg_n clk_cfg]
for {set chain 7} {$chain >= 0} {incr chain -1} {
  lappend pins "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"
}
lappend pins scan_mode $scan_enable_port rst_trig_n clk_trig
set west [expr {$core_llx + $south_pin_margin}]
set east [expr {$atten_row_west - $south_pin_margin}]
set pitch [expr {min($south_pin_pitch, ($east - $west) / ([llength $pins] - 1))}]
set span [expr {$pitch * ([llength $pins] - 1)}]
place_row $pins south [expr {($west + $east - $span) / 2.0}] $pitch

# BIST on the north edge, east of the gain stack and its halo
set pins [concat bist_en [bus bist_men 5 0] bist_wen bist_ren [bus bist_addr 8 0] \
  [bus bist_din 63 0] [bus bist_bm 63 0] [bus bist_dout 63 0]]
set west [expr {$gain_stack_east + $macro_halo + $north_pin_margin}]
set east [expr {$core_urx - $north_pin_margin}]
set pitch [expr {min($north_pin_pitch, ($east - $west) / ([llength $pins] - 1))}]
set span [expr {$pitch * ([llength $pins] - 1)}]
place_row $pins north [expr {($west + $east - $span) / 2.0}] $pitch

# Check that every port has its place
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact $placed_pins $name] < 0 && [$bterm getSigType] eq "SIGNAL"} {
    error "port $name has no place on the edge"
  }
}
