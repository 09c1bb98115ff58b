# Functional ECO on the final layout

set start_db $::env(JME_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
if {[info exists ::env(JME_THREADS)]} {
  set_thread_count $::env(JME_THREADS)
}
set db [ord::get_db]
set block [ord::get_db_block]
set stage_start [clock seconds]
proc elapsed {} {
  return [expr {[clock seconds] - $::stage_start}]
}

# Time the released layout on the sign-off's parasitics
read_spef $::env(JME_SPEF)
set timing_report $build/7_eco_timing.rpt
file delete -force $timing_report
proc report_timing_summary {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set line [format "eco: %s: setup %.1f ps, hold %.1f ps" $label $setup $hold]
  puts $line
  set file [open $::timing_report a]
  puts $file $line
  close $file
}
report_timing_summary "released layout, sign-off parasitics"

# Note where each cell stands, to count moves later
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Take the fillers out, so that new cells find room
remove_fillers
global_route -start_incremental

# Apply the edits of the netlist comparison
set new_insts {}
set touched_nets [dict create]
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" && [regexp {^tie([01])$} $name -> value]} {
    set master [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
    set cell [odb::dbInst_create $::block [$::db findMaster $master] eco1_tie$value]
    set net [odb::dbNet_create $::block $name]
    [$cell findITerm [expr {$value ? "H" : "L"}]] connect $net
    lappend ::new_insts $cell
  }
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  dict set ::touched_nets $name 1
  return $net
}
proc connect_pin {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched_nets [$old getName] 1
    $iterm disconnect
  }
  $iterm connect [find_net $net_name]
}

set new_flops {}
set removed 0
set edits [open $::env(JME_EDITS) r]
foreach line [split [string trim [read $edits]] "\n"] {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    cell {
      lassign $fields - name master
      lappend new_insts [odb::dbInst_create $block [$db findMaster $master] $name]
    }
    connect {
      lassign $fields - name pin net
      connect_pin [$block findInst $name] $pin $net
    }
    flop {
      # Use the scan twin of the synthesized flop
      lassign $fields - name master output data clock
      regsub {^DFFHQNx} $master SDFHx twin
      set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
      lappend new_insts $flop
      lappend new_flops [list $flop $clock]
      connect_pin $flop QN $output
      connect_pin $flop D $data
    }
    move {
      lassign $fields - name pin net
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no instance $name"
      }
      connect_pin $inst $pin $net
    }
    remove {
      set inst [$block findInst [lindex $fields 1]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set touched_nets [$net getName] 1
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    default {
      error "eco: unknown edit $line"
    }
  }
}
close $edits

# Drop the nets that lost every pin
set dropped 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched_nets $name
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "eco: [llength $new_insts] cells added, $removed removed, $dropped nets dropped at [elapsed] s"

# Find the clock source of a flop: the port or clock gate above its buffers
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    set net $input
  }
  return ""
}

# Place each new cell at the middle of the cells that it connects
proc centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE"} {
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}
set unplaced $new_insts
for {set round 0} {$round < 20 && [llength $unplaced] > 0} {incr round} {
  set left {}
  foreach inst $unplaced {
    set point [centre $inst]
    if {$point eq {}} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced] > 0} {
  error "eco: [llength $unplaced] new cells connect no placed cell"
}

# Join each new flop to the nearest flop of its clock, and stitch it into that
# flop's scan chain just ahead of it
set chain_inserts {}
foreach entry $new_flops {
  lassign $entry flop source
  lassign [$flop getLocation] x y
  set candidates {}
  foreach inst [$block getInsts] {
    if {$inst ne $flop && [string match SDFH* [[$inst getMaster] getName]] && [lsearch -exact $new_insts $inst] < 0} {
      lassign [$inst getLocation] ix iy
      lappend candidates [list [expr {abs($ix - $x) + abs($iy - $y)}] $inst]
    }
  }
  set neighbour NULL
  foreach candidate [lsort -integer -index 0 $candidates] {
    set inst [lindex $candidate 1]
    if {[clock_source $inst] eq $source} {
      set neighbour $inst
      break
    }
  }
  if {$neighbour eq "NULL"} {
    error "eco: no flop on clock $source for [$flop getName]"
  }
  foreach pin {CLK SE SI} {
    connect_pin $flop $pin [[[$neighbour findITerm $pin] getNet] getName]
  }
  connect_pin $neighbour SI [[[$flop findITerm QN] getNet] getName]
  lappend chain_inserts [list [$flop getName] [$neighbour getName]]
  puts "eco: [$flop getName] on clock $source joins [[[$flop findITerm CLK] getNet] getName] beside [$neighbour getName]"
}

# Write the scan chains with the new flops in place
set file [open $::env(JME_CHAINS) r]
set chains [split [string trimright [read $file]] "\n"]
close $file
foreach insert $chain_inserts {
  lassign $insert name before
  set index [lsearch -exact $chains "  $before"]
  if {$index < 0} {
    error "eco: $before is in no scan chain"
  }
  set chains [linsert $chains $index "  $name"]
  for {set header $index} {![string match "chain *" [lindex $chains $header]]} {incr header -1} {}
  lassign [lindex $chains $header] - number clock length
  lset chains $header "chain $number $clock [expr {$length + 1}]"
}
set file [open $build/scan_chains.txt w]
puts $file [join $chains "\n"]
close $file

# Lock every cell of route18 for the rest of the stage
# Repair legalizes its buffers by itself, and a firm cell can still give way
# there, so the cells stay locked until the layout is written.
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
proc check_unmoved {label} {
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::places $name]} {
      lassign [dict get $::places $name] x y orient
      lassign [$inst getLocation] now_x now_y
      if {$x != $now_x || $y != $now_y || $orient ne [$inst getOrient]} {
        lappend moved $name
      }
    }
  }
  if {[llength $moved] > 0} {
    error "eco: $label moved [llength $moved] cells of route18, such as [lrange $moved 0 4]"
  }
}

# Legalize the new cells
detailed_placement
check_placement
check_unmoved "legalization"
global_connect

# Rip up the wires of every net whose pins changed
set rerouted 0
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
global_route -end_incremental
puts "eco: $rerouted nets to route again, global route done at [elapsed] s"

# Time the edit on the sign-off's parasitics, which the touched nets lose
report_timing_summary "after the edit, touched nets estimated"

# Hold every cell and net that the edit left alone
foreach inst [$block getInsts] {
  if {[dict exists $places [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $touched_nets [$net getName]] && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
  }
}

# Repair slew, setup and hold on the touched nets, then route them again
# Only the new cells and the buffers that repair adds may move.
proc repair_round {label} {
  global block places touched_nets
  global_route -start_incremental
  repair_design_all
  repair_timing -setup
  repair_timing -hold -hold_margin 10
  detailed_placement
  check_placement
  check_unmoved "repair on the $label"
  global_connect
  foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched_nets [$net getName] 1
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_route -end_incremental
  report_timing_summary "$label, repaired"
}
repair_round "global routes"
report_checks -path_delay max -scenes ss -group_path_count 10 -format end -digits 1 >> $timing_report
report_checks -path_delay min -scenes ff -group_path_count 10 -format end -digits 1 >> $timing_report

# Route in detail, and repair again on the extracted routes where needed
set_cut_resistance
proc route_and_extract {label} {
  global build
  set drc_report $build/7_eco_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  set violations 0
  set drc_file [open $drc_report r]
  foreach line [split [read $drc_file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
  }
  close $drc_file
  puts "eco: $label, detailed route done at [elapsed] s, $violations router violations left"
  extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
  report_timing_summary "$label, extracted"
}
route_and_extract "first route"
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
if {$setup_slack < 0 || $hold_slack < 0} {
  repair_round "extracted routes"
  route_and_extract "second route"
}
check_antennas
check_wiring
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_checks -path_delay max -scenes ss -digits 1 >> $timing_report
report_checks -path_delay min -scenes ff -digits 1 >> $timing_report

# Release the holds and locks, so that the layout carries none
check_unmoved "routing"
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
  set name [$inst getName]
  if {[dict exists $places $name]} {
    $inst setPlacementStatus [lindex [dict get $places $name] 3]
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
puts "eco: [dict size $touched_nets] nets touched in all"

# Write the netlist before the fillers, which have no pins
write_verilog $build/6_final.v

# Fill the rows
filler_placement {FILLER*_ASAP7_75t_*}
global_connect
check_placement

# Write the layout and its constraints
write_db $build/6_final.odb
write_def $build/6_final.def
write_sdc -digits 3 $build/jaleo_me_func.sdc
report_design_area
puts "eco: finished in [elapsed] s"
