# Placement

set start_db $::env(JME_DB)
source [file join [file dirname [info script]] setup.tcl]

# Keep the port strip for the port registers
# Without a limit the placer packs the strip under the macros with logic that
# joins the SRAM channels, and the strip's few horizontal tracks overflow. The
# limit binds the global placer only, and is lifted after it, since the
# legalizer takes the tap cells under it for misplaced cells.
set block [ord::get_db_block]
set band_bottom 1e12
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_bottom [expr {min($band_bottom, [lindex [$inst getLocation] 1])}]
  }
}
set core [$block getCoreArea]
set strip_density 40
set strip [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $band_bottom]
$strip setMaxDensity $strip_density

# Place for timing
set place_density 0.60
global_placement -timing_driven -density $place_density
odb::dbBlockage_destroy $strip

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
