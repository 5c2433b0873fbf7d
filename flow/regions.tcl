# Planned regions of the units

set core [[block] getCoreArea]
lassign [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]] \
  core_llx core_lly core_urx core_ury

proc box_microns {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Find the gain stack and each view's band: its channel and the memory above it
set stack_east 0.0
set stack_south $core_ury
foreach view $views {
  set index [lsearch $views $view]
  lassign [box_microns [find_instance $gain_ram_master [format $gain_ram_pattern $index]]] llx lly urx ury
  set stack_east [expr {max($stack_east, $urx)}]
  set band_bottom($view) [expr {$lly - $gain_channel_height}]
  set band_top($view) $ury
  set stack_south [expr {min($stack_south, $band_bottom($view))}]
}
set band_top([lindex $views 0]) $core_ury

# Find the attenuation row
set atten_west $core_urx
set atten_top $core_lly
foreach view $views {
  set index [lsearch $views $view]
  set atten_box($view) [box_microns [find_instance $atten_ram_master [format $atten_ram_pattern $index]]]
  lassign $atten_box($view) llx lly urx ury
  set atten_west [expr {min($atten_west, $llx)}]
  set atten_top [expr {max($atten_top, $ury)}]
}
puts [format "stack east end %.2f um, stack south end %.2f um, attenuation row west end %.2f um, top %.2f um" \
  $stack_east $stack_south $atten_west $atten_top]

# Write the regions, each a name, the units it holds and its boxes
set mouth_west [expr {$stack_east + $macro_halo}]
set atten_north [expr {$atten_top + $macro_halo}]
set regions {}
lappend regions [list registers {u_cfg_frontend u_cfg_regs u_reset_sync_* u_sync_reset_*} \
  [list $core_llx $core_lly [expr {$atten_west - $macro_halo}] $stack_south]]
lappend regions [list strip {u_strip_input} [list $core_llx $stack_south $mouth_west $core_ury]]
foreach view $views {
  set index [lsearch $views $view]
  set bottom $band_bottom($view)
  if {$view eq [lindex $views end]} {
    set bottom [expr {$atten_top + $atten_region_depth}]
  }
  lappend regions [list channel_$view [list "g_view\[$index\].g_lane*" "g_view\[$index\].u_gain_ram"] \
    [list $core_llx $band_bottom($view) $mouth_west $band_top($view)]]
  lappend regions [list mouth_$view [list "g_view\[$index\].u_peak_finder"] \
    [list $mouth_west $bottom [expr {$mouth_west + $mouth_region_width}] $band_top($view)]]
}
lappend regions [list bist {u_bist_if} [list $mouth_west [expr {$core_ury - $bist_region_depth}] $core_urx $core_ury]]
foreach view $views {
  set index [lsearch $views $view]
  lassign $atten_box($view) llx lly urx ury
  lappend regions [list atten_$view [list "g_atten\[$index\].*"] \
    [list [expr {$llx - $atten_ram_gap / 2.0}] $atten_top [expr {$urx + $atten_ram_gap / 2.0}] \
      [expr {$atten_top + $atten_region_depth}]]]
}
lappend regions [list centre {u_triplet_array u_cluster_select u_energy_split u_cluster_output} \
  [list $mouth_west $atten_north $core_urx $core_ury]]
lappend regions [list core {top} [list $core_llx $core_lly $core_urx $core_ury]]

set regions_file $results_dir/regions.txt
set file [open $regions_file w]
foreach region $regions {
  lassign $region name units box
  puts $file [format "%s %s %s" $name [join $units ,] [join [lmap value $box {format %.2f $value}] " "]]
}
close $file
puts "wrote $regions_file"
