# Global-route overflow of a routed layout, measured afresh
#
# Reads a final database, drops every signal and clock wire and the stored
# congestion markers in this session only, and routes every net globally at
# the routing stage's adjusted capacity. Nothing is written back to the
# database; the congestion report is the result. Run on two layouts with the
# same placement rules, the reports compare like with like.

set start_db $::env(JME_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
if {[info exists ::env(JME_THREADS)]} {
  set_thread_count $::env(JME_THREADS)
}

set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
if {$cleared == 0} {
  error "congestion: no routed net in $start_db"
}
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
  odb::dbMarkerCategory_destroy $category
}
puts "congestion: $cleared routed nets dropped in this session, routing every net globally"

global_route -verbose -congestion_report_file $build/congestion.rpt
puts "congestion: report in $build/congestion.rpt"
