# Clock tree match on the routed design

set start_db $::env(JME_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
if {[info exists ::env(JME_THREADS)]} {
  set_thread_count $::env(JME_THREADS)
}
set block [ord::get_db_block]
set report $build/5_clock.rpt
file delete -force $report

proc note {message} {
  puts "clock match: $message"
  set file [open $::report a]
  puts $file $message
  close $file
}

# Extract the routed wires and time both corners on them
set_cut_resistance
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_clock.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/5_clock.spef
}

# Measure how far the reg_clk registers are clocked from the clk registers
proc tree_difference {} {
  set result {}
  foreach property {arrival_max_rise arrival_min_rise} {
    lassign [register_arrivals clk $property] count earliest clk_mean latest
    lassign [register_arrivals reg_clk $property] count earliest register_mean latest
    lappend result [expr {$register_mean - $clk_mean}]
  }
  return $result
}
proc mismatch {difference} {
  return [expr {max(abs([lindex $difference 0]), abs([lindex $difference 1]))}]
}

# Find the delay chain at the reg_clk root, first buffer first
set chain {}
foreach inst [$block getInsts] {
  if {[regexp {^reg_clk_delay_([0-9]+)$} [$inst getName] -> index]} {
    lappend chain [list $index $inst]
  }
}
set chain [lmap entry [lsort -integer -index 0 $chain] {lindex $entry 1}]
if {[llength $chain] == 0} {
  error "no reg_clk delay chain in the routed design"
}

# Trim the chain by threshold voltage
# The flavours share one footprint and pin layout, so a swap needs no new
# placement or wires. Each step moves one buffer one flavour and stays only if
# the worse of the SS and FF differences shrinks.
set flavours {SL L R}
proc flavour {inst} {
  regexp {_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> suffix
  return $suffix
}
set difference [tree_difference]
note [format "start: reg_clk minus clk %+.1f ps at SS, %+.1f ps at FF, chain %s" \
  {*}$difference [lmap inst $chain {flavour $inst}]]
set tolerance 2.0
for {set step 0} {$step < 3 * [llength $chain]} {incr step} {
  if {[mismatch $difference] < $tolerance} {
    break
  }
  set later [expr {[lindex $difference 0] + [lindex $difference 1] > 0}]
  set moved ""
  foreach inst $chain {
    set position [lsearch $flavours [flavour $inst]]
    set target [expr {$later ? $position - 1 : $position + 1}]
    if {$target >= 0 && $target < [llength $flavours]} {
      set moved $inst
      break
    }
  }
  if {$moved eq ""} {
    note "every chain buffer is already at the end of its range"
    break
  }
  set previous [flavour $moved]
  swap_flavour $moved [lindex $flavours $target]
  set trial [tree_difference]
  if {[mismatch $trial] >= [mismatch $difference]} {
    swap_flavour $moved $previous
    break
  }
  set difference $trial
  note [format "step %d: %s to %s, %+.1f ps at SS, %+.1f ps at FF" \
    $step [$moved getName] [lindex $flavours $target] {*}$difference]
}

# Report the trees and the paths between them
foreach {corner property} {ss arrival_max_rise ff arrival_min_rise} {
  foreach clock {clk reg_clk} {
    lassign [register_arrivals $clock $property] count earliest mean latest
    note [format "%s %-7s registers %5d insertion min %.1f mean %.1f max %.1f ps" \
      $corner $clock $count $earliest $mean $latest]
  }
}
foreach {from to} {clk reg_clk reg_clk clk} {
  foreach {corner delay} {ss max ff min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
      -path_delay $delay -scenes $corner -group_path_count 1]
    if {[llength $paths] == 0} {
      error "no timed path from $from to $to"
    }
    note [format "%s to %s, %s %s slack %.1f ps at %s" $from $to $corner \
      [expr {$delay eq "max" ? "setup" : "hold"}] [get_property [lindex $paths 0] slack] \
      [get_full_name [get_property [lindex $paths 0] endpoint]]]
  }
}
note [format "end: reg_clk minus clk %+.1f ps at SS, %+.1f ps at FF, chain %s" \
  {*}$difference [lmap inst $chain {flavour $inst}]]

# Record the flavours for the final stage
# Extraction drops the router's patches from this session's database, so the
# final stage applies the swaps to the routed database itself.
set file [open $build/5_clock_swaps.txt w]
foreach inst $chain {
  puts $file "[$inst getName] [flavour $inst]"
}
close $file
