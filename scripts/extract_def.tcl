# Extraction of a routed DEF

set def $::env(EXTRACT_DEF)
set spef $::env(EXTRACT_SPEF)
puts "extract: $def"

# Read the layout as the sign-off command does, from the LEFs and the DEF
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $def

# Set the LEF's cut resistances, which the extraction takes from the layers
foreach {layer ohms} $::env(EXTRACT_CUTS) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $spef
puts "extract: wrote $spef"
