# Pin placement

# Read release 2.1's pins, which this release keeps
set pin_table $flow_dir/pins_release_2_1.txt
set channel [open $pin_table]
set rows [split [read $channel] "\n"]
close $channel

# Place every pin at its own place, layer and shape
set placed_pins {}
foreach row $rows {
  set row [string trim $row]
  if {$row eq "" || [string index $row 0] eq "#"} {
    continue
  }
  if {[llength $row] != 6} {
    error "$pin_table: cannot read the row \"$row\""
  }
  lassign $row pin layer x y width height
  if {[[block] findBTerm $pin] eq "NULL"} {
    error "$pin_table: $pin is no port of the netlist"
  }
  if {$pin in $placed_pins} {
    error "$pin_table: $pin has more than one row"
  }
  place_pin -pin_name $pin -layer $layer -location [list $x $y] -pin_size [list $width $height]
  lappend placed_pins $pin
}
puts "placed [llength $placed_pins] pins from $pin_table"

# Check that every port has its place
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact $placed_pins $name] < 0 && [$bterm getSigType] eq "SIGNAL"} {
    error "port $name has no row in $pin_table"
  }
}
