# Metal-only ECO on spare cells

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

# Note every cell's master, place and orientation
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "metal eco: [dict size $places] cells in [file tail $start_db]"

# Start an incremental global route on the released routes
global_route -start_incremental

# Read the edit list
# Names in the database keep the backslash before a bus bracket.
proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc find_inst {name} {
  set inst [$::block findInst [database_name $name]]
  if {$inst eq "NULL"} {
    error "metal eco: no cell $name"
  }
  return $inst
}
proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}
proc find_net {reference} {
  if {[regexp {^(.+)/([A-Z0-9]+)$} $reference -> name pin]} {
    set net [[find_iterm [find_inst $name] $pin] getNet]
  } else {
    set net [$::block findNet [database_name $reference]]
  }
  if {$net eq "NULL"} {
    error "metal eco: no net $reference"
  }
  return $net
}

# Move one pin to a net, noting both nets
# Spare gates and tie nets are dont_touch, which the database enforces on
# every connection, so the hold is lifted for the edit and set again after.
set touched [dict create]
proc move_pin {inst pin net} {
  set iterm [find_iterm $inst $pin]
  set old [$iterm getNet]
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set held_net [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held_net
    dict set ::touched [$old getName] 1
  }
  set held_net [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held_net
  $inst setDoNotTouch $held_inst
  dict set ::touched [$net getName] 1
}

# Apply the edits
set spare_prefix spare_
set counts [dict create net 0 connect 0 move 0 register 0]
set spares_used [dict create]
set new_nets {}
set registers {}
set file [open $::env(JME_EDITS) r]
foreach line [split [read $file] "\n"] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  set kind [lindex $fields 0]
  switch $kind {
    net {
      set name [lindex $fields 1]
      if {[$block findNet $name] ne "NULL"} {
        error "metal eco: net $name already exists"
      }
      odb::dbNet_create $block $name
      lappend new_nets $name
    }
    connect {
      lassign $fields - name pin reference
      if {![string match ${spare_prefix}* $name]} {
        error "metal eco: $name is not a spare, so connect may not take it"
      }
      move_pin [find_inst $name] $pin [find_net $reference]
      dict set spares_used $name 1
    }
    move {
      lassign $fields - name pin reference
      move_pin [find_inst $name] $pin [find_net $reference]
      puts "metal eco: $name/$pin moves to $reference"
    }
    register {
      lassign $fields - register name
      lappend registers $register [find_inst $name]
    }
    default {
      error "metal eco: unknown edit: $line"
    }
  }
  dict incr counts $kind
}
close $file
puts "metal eco: [dict get $counts net] nets added, [dict get $counts connect] spare pins and\
  [dict get $counts move] design pins connected, [dict size $spares_used] spares used"

# Check that each spare flop named for an RTL register has its data
# The proof's hints pair the register with the spare by these lines.
foreach {register inst} $registers {
  if {![[$inst getMaster] isSequential]} {
    error "metal eco: [$inst getName] for $register is no flop"
  }
  set data [[find_iterm $inst D] getNet]
  if {$data eq "NULL" || ![dict exists $touched [$data getName]]} {
    error "metal eco: [$inst getName] for $register has no new data net"
  }
  puts "metal eco: [$inst getName] holds $register"
}

# Check that no touched net lost every pin
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    error "metal eco: net $name lost every pin"
  }
}

# Move one spare for the bad trial, which the frozen check must reject
set moved_spare ""
if {[info exists ::env(JME_MOVE_SPARE)] && $::env(JME_MOVE_SPARE) ne ""} {
  set inst [find_inst $::env(JME_MOVE_SPARE)]
  set moved_spare [$inst getName]
  lassign [$inst getLocation] x y
  set step [expr {[[[lindex [$block getRows] 0] getSite] getWidth] * 4}]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $step}] $y
  $inst setPlacementStatus FIRM
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  puts "metal eco: bad trial, $moved_spare moved by [expr {double($step) / [$block getDbUnitsPerMicron]}] um"
}

# Rip up the touched nets
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "metal eco: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"
global_route -end_incremental
puts "metal eco: global route done at [elapsed] s"

# Route in detail
# Antennas are cured with metal bridges alone, because a diode or a repeater
# would be a new cell in the base layers.
set drc_report $build/6_final_drc.rpt
detailed_route -output_drc $drc_report -bridge_antennas -verbose 1
set violations 0
set drc_file [open $drc_report r]
foreach line [split [read $drc_file] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $drc_file
puts "metal eco: detailed route done at [elapsed] s, $violations router violations left"
check_antennas
check_wiring

# Hold the base layers
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $places $name]} {
    lappend changed "$name added"
  } elseif {[dict get $places $name] ne $now && $name ne $moved_spare} {
    lappend changed "$name changed"
  }
}
if {[llength [$block getInsts]] != [dict size $places]} {
  lappend changed "[expr {[dict size $places] - [llength [$block getInsts]]}] cells removed"
}
if {[llength $changed] > 0} {
  error "metal eco: the base layers changed: [lrange $changed 0 9]"
}
puts "metal eco: every cell kept its master, place and orientation"

# Write the layout
# The fillers have no Liberty view, so -remove_cells can't name them; their
# lines are taken out of the netlist, which the final stage writes before
# the fill.
write_verilog $build/6_final.v
set file [open $build/6_final.v r]
set lines [split [read $file] "\n"]
close $file
set kept [lsearch -all -inline -not -regexp $lines {^\s*FILLER\S*_ASAP7_75t_\S+\s+\S+\s*\(\);\s*$}]
set file [open $build/6_final.v w]
puts -nonewline $file [join $kept "\n"]
close $file
puts "metal eco: [expr {[llength $lines] - [llength $kept]}] fillers left out of the netlist"
write_db $build/6_final.odb
write_def $build/6_final.def
puts "metal eco: layout written at [elapsed] s"

# Time the new logic on the extracted routes
set_cut_resistance
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set timing_report $build/6_final_timing.rpt
file delete -force $timing_report
foreach command {{report_worst_slack -max} {report_tns -max} {report_worst_slack -min} {report_tns -min}} {
  {*}$command -digits 1
  {*}$command -digits 1 >> $timing_report
}
foreach name $new_nets {
  set slacks {}
  foreach {delay scene} {max ss min ff} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -through [get_nets $name]]
    if {[llength $paths] == 0} {
      error "metal eco: no timed path through $name"
    }
    lappend slacks [format "%.1f" [get_property [lindex $paths 0] slack]]
  }
  puts "metal eco: through $name, setup [lindex $slacks 0] ps at SS, hold [lindex $slacks 1] ps at FF"
  report_checks -path_delay max -scenes ss -through [get_nets $name] -digits 1 >> $timing_report
  report_checks -path_delay min -scenes ff -through [get_nets $name] -digits 1 >> $timing_report
}
report_checks -path_delay max -scenes ss -group_path_count 10 -format end -digits 1 >> $timing_report
report_checks -path_delay min -scenes ff -group_path_count 10 -format end -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
puts "metal eco: finished in [elapsed] s"
