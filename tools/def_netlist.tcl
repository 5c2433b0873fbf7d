# Netlist of a placed DEF

read_lef $env(TECH_LEF)
read_lef $env(STDCELL_LEF)
foreach lef $env(SRAM_LEFS) {
  read_lef $lef
}

# Read the placement and write its cells and connections
read_def $env(PLACED_DEF)
write_verilog $env(PLACED_NETLIST)
