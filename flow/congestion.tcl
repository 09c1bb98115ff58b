# Congestion map at global route

set start_db $::env(JME_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
if {[info exists ::env(JME_THREADS)]} {
  set_thread_count $::env(JME_THREADS)
}

# Route globally as the routing stage does, and list the crowded gcells
global_route -verbose -congestion_report_file $build/congestion.rpt
puts "congestion: report in $build/congestion.rpt"
