# Routing

set start_db $::env(JME_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
if {[info exists ::env(JME_THREADS)]} {
  set_thread_count $::env(JME_THREADS)
}
set block [ord::get_db_block]
set stage_start [clock seconds]

proc elapsed {} {
  return [expr {[clock seconds] - $::stage_start}]
}

# Report the hold buffers against the cell area, without taps and fillers
proc report_hold_buffers {label} {
  set dbu [$::block getDbUnitsPerMicron]
  set hold_count 0
  set hold_area 0.0
  set total_area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set total_area [expr {$total_area + $area}]
    if {[string match hold* [$inst getName]]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
  }
  puts [format "route: %s hold buffers %d, %.1f um2 of %.1f um2 cell area (%.2f%%)" \
    $label $hold_count $hold_area $total_area [expr {100.0 * $hold_area / $total_area}]]
}

# Report setup at SS and hold at FF, to the log and the timing report
proc report_timing_summary {label} {
  set report $::build/4_route_timing.rpt
  set file [open $report a]
  puts $file "== $label"
  close $file
  puts "route: $label"
  foreach command {{report_worst_slack -max} {report_tns -max} {report_worst_slack -min} {report_tns -min}} {
    {*}$command -digits 1
    {*}$command -digits 1 >> $report
  }
  puts "route: $label at [elapsed] s"
}

# Judge congestion before routing
# A placement that will not route clean stops the stage here, before detailed
# routing, because the router cannot clear what the global route overfills.
set congestion_report $build/4_route_congestion.rpt
set routable [check_routability -report_file $congestion_report]
puts "route: routability check gives $routable, crowded places in $congestion_report"
if {!$routable} {
  error "the placement will not route clean"
}

# Route globally
report_hold_buffers "from the clock tree stage,"
global_route -verbose
puts "route: global route done at [elapsed] s"

# Repair timing on the global routes
set timing_report $build/4_route_timing.rpt
file delete -force $timing_report
estimate_parasitics -global_routing
report_timing_summary "global route, before repair"
repair_design_all
repair_timing -setup
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_timing_summary "global route, repaired"
report_hold_buffers "after repair at global route,"
report_checks -path_delay max -scenes ss -group_path_count 10 -format end -digits 1 >> $timing_report
report_checks -path_delay min -scenes ff -group_path_count 10 -format end -digits 1 >> $timing_report

# Judge timing before detailed routing
# Detailed routing is the longest step, so it starts only when setup misses
# by less than 2% of the period and hold by less than 5 ps.
set setup_floor -15.0
set hold_floor -5.0
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "route: at global route setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < $setup_floor || $hold_slack < $hold_floor} {
  write_db $build/4_route_global.odb
  error "timing at global route is too far from closure for detailed routing"
}

# Repair antennas on the global routes
repair_antennas
puts "route: antenna repair done at [elapsed] s"

# Route in detail
# Creating the stop file ends a route whose violation count stalls.
set drc_report $build/4_route_drc.rpt
file delete -force $build/4_route.stop
detailed_route -output_drc $drc_report -droute_stop_file $build/4_route.stop -verbose 1
set violations 0
set drc_file [open $drc_report r]
foreach line [split [read $drc_file] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
}
close $drc_file
puts "route: detailed route done at [elapsed] s, $violations router violations left, see $drc_report"
check_antennas
check_wiring
write_db $build/4_route.odb
write_def $build/4_route.def

puts "route: finished in [elapsed] s"
