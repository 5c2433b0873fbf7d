# Synthesis of macroom_ecf

# Arguments: top module, output folder, constraints, then the RTL in order
set top [lindex $argv 0]
set out [lindex $argv 1]
set sdc [lindex $argv 2]
set sources [lrange $argv 3 end]

set_thread_count 4

# Slow corner cells, then the SRAM macros
read_liberty $env(STDCELL_SLOW_LIB)
read_liberty {*}$env(SRAM_SLOW_LIBS)
read_lef $env(TECH_LEF) $env(STDCELL_LEF)

# Keep latches, tristates, scan flops, delay and physical cells out of the
# netlist. Scan flops are swapped in after the floorplan, and delay cells are
# left to hold repair. The instantiated clock gate stays, and the inferred
# one is barred because no enable becomes a gate here.
set_dont_use {
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
  sg13g2_dfrbp_2
  sg13g2_dlygate4sd*
  sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# The library bars its clock gate, which the RTL instantiates on purpose
unset_dont_use sg13g2_slgcp_1

# Registers keep their names and stored polarity, for the equivalence proof
# and the sign-off comparison against the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_trig_n rst_cfg_n}

# Design
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Build at high effort from four seeds, keeping the smallest netlist that
# meets the clock by the layout estimate
synthesize -stages $out/stages -effort high -tries 4

# Reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record -flat $out/registers.tsv

# Netlist
write_netlist -flat $out/netlist.v
