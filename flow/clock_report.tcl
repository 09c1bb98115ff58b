# Clock trees and crossings on the sign-off's extraction

set start_db $::env(JME_DB)
set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]
set corner $::env(JME_CORNER)
set spef $::env(JME_SPEF)
if {![file exists $spef]} {
  error "no parasitics at $spef: run the sign-off first"
}
read_spef $spef
set report $build/clock_$corner.txt
set file [open $report w]
puts $file "Clock trees at [string toupper $corner] on $spef"

# Report each tree's insertion at its registers
set property [expr {$corner eq "ss" ? "arrival_max_rise" : "arrival_min_rise"}]
foreach clock {clk reg_clk} {
  lassign [register_arrivals $clock $property] count earliest mean latest
  puts $file [format "%-7s registers %5d insertion min %.1f mean %.1f max %.1f ps" \
    $clock $count $earliest $mean $latest]
}

# Report the worst paths between the clocks, with the pin skew in the uncertainty
foreach {from to} {clk reg_clk reg_clk clk} {
  foreach delay {max min} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
      -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} {
      error "no timed path from $from to $to"
    }
    set path [lindex $paths 0]
    puts $file [format "%-7s to %-7s %s slack %.1f ps at %s" $from $to \
      [expr {$delay eq "max" ? "setup" : "hold "}] [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $file
puts "clock report: [string toupper $corner] written to $report"
