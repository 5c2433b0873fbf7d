# Unclocked register fault

# Rename one spare flop, whose clock is tied, out of the spare cells' names,
# then run the flow's constraint check, which must stop on it
source [file join [file dirname [info script]] .. .. flow common.tcl]
load_stage 5_clone

set victim ""
foreach inst [[block] getInsts] {
  if {[string match ${spare_prefix}_*_flop [$inst getName]]} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  error "no spare flop to rename"
}
set name [$victim getName]
$victim rename unclocked_flop
puts "unclocked_flop: $name renamed unclocked_flop, with its clock still tied"
check_constraints unclocked_flop
