# Placement

set start_db $::env(JME_DB)
source [file join [file dirname [info script]] setup.tcl]

# Place for timing
set place_density 0.60
global_placement -timing_driven -density $place_density

# Stitch the scan chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Buffer every port
# A buffer next to each pin gives the neighbour one known load and driver.
# Clock inputs are left to the tree and scan_en, held by case analysis, to
# repair_design.
buffer_ports -inputs -outputs

# Buffer long nets and scan_en, then legalize
estimate_parasitics -placement
repair_design_all

# Repair setup on the placed wires
# Setup only: hold is repaired after the clock tree, against real clock arrivals.
repair_timing -setup
detailed_placement
check_placement

# Report timing at SS
estimate_parasitics -placement
set timing_report $build/2_place_timing.rpt
report_tns -digits 1 > $timing_report
report_wns -digits 1 >> $timing_report
report_checks -path_delay max -scenes ss -group_path_count 20 -format end -digits 1 >> $timing_report
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {capacitance slew fanout} -digits 1 >> $timing_report
report_design_area
report_wns -digits 1
report_tns -digits 1

write_db $build/2_place.odb
write_def $build/2_place.def
