# Scan shift mode constraints

# Return the ports that match, and stop on a pattern that matches none,
# so that a renamed port fails the run instead of losing its constraint.
proc matching_ports {patterns} {
  set found [get_ports $patterns]
  if {[llength $found] == 0} {
    error "no port matches $patterns"
  }
  return $found
}

# Ideal clocks until the flow sets this after clock tree synthesis
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# Trigger clock at the shift rate, 25 MHz
create_clock -name clk_trig -period 40.0 [matching_ports clk_trig]
set_clock_uncertainty -setup 0.25 [get_clocks clk_trig]
set_clock_uncertainty -hold 0.05 [get_clocks clk_trig]

# Register port clock, 25 MHz
create_clock -name clk_cfg -period 40.0 [matching_ports clk_cfg]
set_clock_uncertainty -setup 0.25 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

# Propagate both clocks once the tree exists
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# The clocks stay asynchronous in test. No chain mixes them, so the only
# register paths between them are the functional crossings, bounded as in
# functional mode. The bounds start at registers, since scan_en reaches the
# flops of both clocks from the one tester clock in shift and is timed on each.
set trig_registers [all_registers -clock clk_trig]
set cfg_registers [all_registers -clock clk_cfg]
set_max_delay 8.0 -ignore_clock_latency -from $trig_registers -to [get_clocks clk_cfg]
# Crossing from clk_trig to clk_cfg, bounded by the maximum delay above
set_false_path -hold -from $trig_registers -to [get_clocks clk_cfg]
# Crossing from clk_cfg to clk_trig, synchronized or qualified on the clk_trig side
set_max_delay 8.0 -ignore_clock_latency -from $cfg_registers -to [get_clocks clk_trig]
# Crossing from clk_cfg to clk_trig, bounded by the maximum delay above
set_false_path -hold -from $cfg_registers -to [get_clocks clk_trig]

# Test mode: every reset follows its pin and the clock gates open with
# scan_en. The enable itself is timed, since it switches between shift and capture.
set_case_analysis 1 [matching_ports scan_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive and load at the boundary
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set trig_outside [at_mean_arrival clk_trig]
set cfg_outside [at_mean_arrival clk_cfg]

# Scan chains 0 to 6 on clk_trig
set trig_scan_inputs [matching_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set trig_scan_outputs [matching_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$trig_outside -max 10.0 $trig_scan_inputs
set_input_delay {*}$trig_outside -min 0.0 $trig_scan_inputs
set_output_delay {*}$trig_outside -max 10.0 $trig_scan_outputs
set_output_delay {*}$trig_outside -min 0.0 $trig_scan_outputs

# Scan chain 7 on clk_cfg
set cfg_scan_input [matching_ports {scan_in[7]}]
set cfg_scan_output [matching_ports {scan_out[7]}]
set_input_delay {*}$cfg_outside -max 10.0 $cfg_scan_input
set_input_delay {*}$cfg_outside -min 0.0 $cfg_scan_input
set_output_delay {*}$cfg_outside -max 10.0 $cfg_scan_output
set_output_delay {*}$cfg_outside -min 0.0 $cfg_scan_output

# Scan enable reaches the flops and clock gates of both clocks
set scan_enable [matching_ports scan_en]
set_input_delay {*}$trig_outside -max 10.0 $scan_enable
set_input_delay {*}$trig_outside -min 0.0 $scan_enable
set_input_delay {*}$cfg_outside -max 10.0 -add_delay $scan_enable
set_input_delay {*}$cfg_outside -min 0.0 -add_delay $scan_enable

# Strip receivers, west edge
set strip_inputs [matching_ports strip_*]
set_input_delay {*}$trig_outside -max 4.0 $strip_inputs
set_input_delay {*}$trig_outside -min 0.0 $strip_inputs

# Cluster output framer, east edge
set cluster_outputs [matching_ports cluster_*]
set_output_delay {*}$trig_outside -max 4.0 $cluster_outputs
set_output_delay {*}$trig_outside -min 0.0 $cluster_outputs

# Register port, south edge
set cfg_inputs [matching_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set cfg_outputs [matching_ports {cfg_ack cfg_error cfg_rdata*}]
set_input_delay {*}$cfg_outside -max 4.0 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$cfg_outside -max 4.0 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0.0 $cfg_outputs

# SRAM BIST, north edge
set bist_inputs [matching_ports {bist_en bist_men* bist_wen bist_ren bist_addr* bist_din* bist_bm*}]
set bist_outputs [matching_ports bist_dout*]
set_input_delay {*}$trig_outside -max 4.0 $bist_inputs
set_input_delay {*}$trig_outside -min 0.0 $bist_inputs
set_output_delay {*}$trig_outside -max 4.0 $bist_outputs
set_output_delay {*}$trig_outside -min 0.0 $bist_outputs

# Resets
set reset_inputs [matching_ports {rst_trig_n rst_cfg_n}]
# In test the pins reach every flop's reset through the bypass, with no
# synchronizer, so bound them to the functional period rather than the shift
# period. The input delay counts from the clock's mean arrival, so the bound
# counts the clock at each flop as well.
set_max_delay 8.0 -from $reset_inputs
# Asynchronous reset inputs have no hold relation to either clock
set_false_path -hold -from $reset_inputs
# Give each reset its 4.0 ns outside on its own clock, as in functional mode.
# The reset tree and the recovery time share the rest of the period.
set_input_delay {*}$trig_outside -max 4.0 [matching_ports rst_trig_n]
set_input_delay {*}$trig_outside -min 0.0 [matching_ports rst_trig_n]
set_input_delay {*}$cfg_outside -max 4.0 [matching_ports rst_cfg_n]
set_input_delay {*}$cfg_outside -min 0.0 [matching_ports rst_cfg_n]
