# Floorplan, macros and pins

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints

# Drop the synthesis buffers, which placement rebuilds from real distances
remove_buffers

# Make the outline and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site $site

# Take the core as snapped to the site grid
set core [[block] getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
lassign $core_box core_llx core_lly core_urx core_ury
puts "core $core_box"

# Put tracks on the cell grid
set track_x_offset [expr {fmod($core_llx, $track_x_pitch)}]
set track_y_offset [expr {fmod($core_lly, $track_y_pitch)}]
foreach layer $track_layers {
  make_tracks $layer -x_pitch $track_x_pitch -y_pitch $track_y_pitch \
    -x_offset $track_x_offset -y_offset $track_y_offset
}
foreach {layer track} $top_tracks {
  lassign $track offset pitch
  make_tracks $layer -x_offset $offset -x_pitch $pitch -y_offset $offset -y_pitch $pitch
}

source $flow_dir/macros.tcl
source $flow_dir/pins.tcl

# Cut rows under the macros and their halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

save_stage 1_floorplan
