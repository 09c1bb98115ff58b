# Hand-off views of one corner

set start_db $::env(JME_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set corner $::env(JME_CORNER)

# Extract the routes and write the parasitics
set_cut_resistance
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/jaleo_me_$corner.spef
read_spef $build/jaleo_me_$corner.spef

# Write the timing model
# The constraints come without their driving cell, since a model written with
# one counts the port driver into every arc.
write_timing_model -corner $corner -library_name jaleo_me_$corner $build/jaleo_me_$corner.lib

# Write the abstract once, from the slow session
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/jaleo_me.lef
}
puts "views: $corner views written"
