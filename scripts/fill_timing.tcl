# Block timing with totals and worst paths

source [file join [file dirname [file normalize [info script]]] block_timing.tcl]

# Write the totals
set paths $::env(BLOCK_PATHS)
set summary [open $paths.summary w]
foreach side {max min} {
  set line [format "%s wns %.4f tns %.4f" $side [worst_slack -$side] [total_negative_slack -$side]]
  puts $summary $line
  puts "block timing: $line"
}
close $summary

# List the worst endpoints of each side, and report the worst paths in full
set list [open $paths.tsv w]
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 500 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $list [join [list $side $end $start [get_property $path slack]] \t]
  }
}
close $list
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 4 > $paths
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 4 >> $paths
puts "block timing: wrote $paths and $paths.tsv"
