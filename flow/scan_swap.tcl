# Scan flop swap

source [file join [file dirname [info script]] common.tcl]
load_stage 1_floorplan

set db [ord::get_db]
set scan_enable [[[block] findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  error "port $scan_enable_port drives no net"
}

# Replace each plain flop by its scan twin on the same nets.
# Scan data takes the flop's own D until the chains are stitched.
set swapped 0
foreach inst [[block] getInsts] {
  set plain [[$inst getMaster] getName]
  if {![info exists scan_twin($plain)]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  $inst rename "${name}_plain"
  set twin [odb::dbInst_create [block] [$db findMaster $scan_twin($plain)] $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  [$twin findITerm SCD] connect [[$twin findITerm D] getNet]
  if {$status ne "NONE"} {
    $twin setLocation {*}$location
    $twin setPlacementStatus $status
  }
  incr swapped
}
puts "swapped $swapped flops for their scan twins"

# Fail on any flop left without scan
set scan_masters {}
foreach {plain twin} [array get scan_twin] {
  lappend scan_masters $twin
}
set plain_left 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isSequential] && ![$master isBlock]
      && [lsearch -exact $scan_masters $master_name] < 0
      && [lsearch -exact $clock_gate_masters $master_name] < 0} {
    puts "no scan twin: [$inst getName] ($master_name)"
    incr plain_left
  }
}
if {$plain_left > 0} {
  error "$plain_left flops have no scan twin"
}

save_stage 2_scan_swap
