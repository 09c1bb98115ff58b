# Final layout

set start_db $::env(JME_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
if {[info exists ::env(JME_THREADS)]} {
  set_thread_count $::env(JME_THREADS)
}
set block [ord::get_db_block]
set stage_start [clock seconds]

# Set the reg_clk delay chain to the flavours that the clock match chose
set file [open $::env(JME_CLOCK_SWAPS) r]
foreach line [split [string trim [read $file]] "\n"] {
  lassign $line name suffix
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no chain buffer $name in the routed design"
  }
  swap_flavour $inst $suffix
  puts "final: $name is [[$inst getMaster] getName]"
}
close $file

# Write the netlist before the fillers, which have no pins
write_verilog $build/6_final.v

# Fill the rows
filler_placement {FILLER*_ASAP7_75t_*}
global_connect
check_placement

# Write the layout and its constraints
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_sdc -digits 3 $build/jaleo_me_func.sdc
puts "final: layout written at [expr {[clock seconds] - $stage_start}] s"

# Time the extracted routes at both corners
set_cut_resistance
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set timing_report $build/6_final_timing.rpt
file delete -force $timing_report
foreach command {{report_worst_slack -max} {report_tns -max} {report_worst_slack -min} {report_tns -min}} {
  {*}$command -digits 1
  {*}$command -digits 1 >> $timing_report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report
report_checks -path_delay max -scenes ss -group_path_count 10 -format end -digits 1 >> $timing_report
report_checks -path_delay min -scenes ff -group_path_count 10 -format end -digits 1 >> $timing_report
report_checks -path_delay max -scenes ss -digits 1 >> $timing_report
report_checks -path_delay min -scenes ff -digits 1 >> $timing_report
report_design_area
puts "final: finished in [expr {[clock seconds] - $stage_start}] s"
