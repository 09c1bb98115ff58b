# Hand-off views of one corner

set start_db $::env(JME_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set corner $::env(JME_CORNER)
set block [ord::get_db_block]

# Read the sign-off extraction
read_spef $::env(JME_SPEF)

# Write the timing model
# The constraints come without their driving cell, since a model written with
# one counts the port driver into every arc.
write_timing_model -corner $corner -library_name jaleo_me_$corner $build/jaleo_me_$corner.lib

# Record the leakage and the outline for the finishing script
# The model leaves out both, so they are written beside it in microns and watts.
set leakage [lindex [sta::design_power [sta::cmd_scene]] 2]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set facts [open $build/jaleo_me_$corner.json w]
puts $facts [format "\{\"corner\": \"%s\", \"leakage_w\": %.6e, \"die_um\": \[%.3f, %.3f\]\}" $corner $leakage \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
close $facts
puts [format "views: %s leakage %.3f mW" $corner [expr {$leakage * 1e3}]]

# Write the abstract and the netlists once, from the slow session
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $build/jaleo_me_abstract.lef
  write_verilog $build/jaleo_me.v

  # Leave out the cells without signal pins for simulation
  # These are the taps, fillers and decaps, which have no function.
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical} {
      continue
    }
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
  puts "views: physical cells [lsort $physical]"
  write_verilog -remove_cells $physical $build/jaleo_me_sim.v
}
puts "views: $corner views written"
