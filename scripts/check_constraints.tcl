# Constraints check

# Read the mode and the SDC
lassign $argv mode sdc
if {$mode ni {func shift} || ![file exists $sdc]} {
  puts "check-constraints: FAIL usage: tclsh scripts/check_constraints.tcl func|shift SDC"
  exit 1
}

# Budget figures, in ps
set pin_skew_needed 20
set late_derate 1.05
set early_derate 0.95
set macro_late_derate 1.10
set macro_early_derate 0.90
set macros {fakeram_256x128 fakeram7_64x256}
if {$mode eq "func"} {
  set periods {clk 740.7 reg_clk 1481.4}
  set setup_needed {clk 22 reg_clk 44}
} else {
  set periods {clk 5000 reg_clk 5000}
  set setup_needed {clk 22 reg_clk 22}
}
set hold_needed {clk 8 reg_clk 8}

# Record the commands that the check reads
# The SDC is read in plain Tcl, where these commands only note their
# arguments, so the check needs no netlist and no timer.
set clocks [dict create]
set uncertainty [dict create]
set derates [dict create]

proc get_ports {args} { return [lindex $args end] }
proc get_clocks {args} { return [lindex $args end] }
proc get_lib_cells {args} { return [lindex $args end] }
proc all_clocks {} { return [dict keys $::clocks] }

proc create_clock {args} {
  set name [lindex $args end]
  set period ""
  for {set i 0} {$i < [llength $args]} {incr i} {
    switch -- [lindex $args $i] {
      -name { set name [lindex $args [incr i]] }
      -period { set period [lindex $args [incr i]] }
    }
  }
  dict set ::clocks $name $period
}

proc set_clock_uncertainty {args} {
  set from ""
  set to ""
  set kinds {}
  set rest {}
  for {set i 0} {$i < [llength $args]} {incr i} {
    switch -- [lindex $args $i] {
      -from { set from [lindex $args [incr i]] }
      -to { set to [lindex $args [incr i]] }
      -setup { lappend kinds setup }
      -hold { lappend kinds hold }
      default { lappend rest [lindex $args $i] }
    }
  }
  if {$kinds eq {}} {
    set kinds {setup hold}
  }
  set value [lindex $rest 0]
  foreach kind $kinds {
    if {$from ne ""} {
      dict set ::uncertainty "$kind $from $to" $value
    } else {
      foreach clock [lindex $rest 1] {
        dict set ::uncertainty "$kind $clock" $value
      }
    }
  }
}

proc set_timing_derate {args} {
  set edges {}
  set kinds {}
  set rest {}
  foreach word $args {
    switch -- $word {
      -early - -late { lappend edges [string range $word 1 end] }
      -cell_delay { lappend kinds cell }
      -net_delay { lappend kinds net }
      default { lappend rest $word }
    }
  }
  set value [lindex $rest 0]
  set object [expr {[llength $rest] > 1 ? [lindex $rest 1] : "all"}]
  foreach edge $edges {
    foreach kind $kinds {
      dict set ::derates "$edge $kind $object" $value
    }
  }
}

# Skip helpers outside the project, which need a timer, and every command
# that the check does not read
rename source tcl_source
proc source {path} {
  if {[file pathtype $path] eq "absolute"} {
    return
  }
  uplevel #0 [list tcl_source $path]
}
proc unknown {args} { return "" }

# Read the constraints
if {[catch {uplevel #0 [list source $sdc]} message]} {
  puts "check-constraints: FAIL $sdc does not read: $message"
  exit 1
}
puts "check-constraints: $sdc read in mode $mode, clocks [dict keys $clocks]"

set failures 0
proc judge {ok text} {
  if {$ok} {
    puts "check-constraints: pass $text"
  } else {
    puts "check-constraints: FAIL $text"
    incr ::failures
  }
}

proc value_of {table key} {
  if {[dict exists $table $key]} {
    return [dict get $table $key]
  }
  return "none"
}

proc at_least {value needed} {
  return [expr {[string is double -strict $value] && $value >= $needed - 1e-6}]
}

proc at_most {value needed} {
  return [expr {[string is double -strict $value] && $value <= $needed + 1e-6}]
}

# Check the clock periods
dict for {clock period} $periods {
  set value [value_of $clocks $clock]
  judge [at_most $value $period] "clock $clock period $value ps, at most $period"
}

# Check each clock's own uncertainty
foreach kind {setup hold} table [list $setup_needed $hold_needed] {
  dict for {clock needed} $table {
    set value [value_of $uncertainty "$kind $clock"]
    judge [at_least $value $needed] "clock $clock $kind uncertainty $value ps, at least $needed"
  }
}

# Check the inter-clock uncertainty: the capturing clock's own plus the pin skew
foreach kind {setup hold} table [list $setup_needed $hold_needed] {
  foreach {from to} {clk reg_clk reg_clk clk} {
    set needed [expr {[dict get $table $to] + $pin_skew_needed}]
    set value [value_of $uncertainty "$kind $from $to"]
    judge [at_least $value $needed] "inter-clock $kind uncertainty $from to $to $value ps, at least $needed"
  }
}

# Check the derates on every cell and net, and on the SRAM macros
foreach kind {cell net} {
  set value [value_of $derates "late $kind all"]
  judge [at_least $value $late_derate] "late $kind derate $value, at least $late_derate"
  set value [value_of $derates "early $kind all"]
  judge [at_most $value $early_derate] "early $kind derate $value, at most $early_derate"
}
foreach macro $macros {
  set value [value_of $derates "late cell */$macro"]
  judge [at_least $value $macro_late_derate] "late cell derate of $macro $value, at least $macro_late_derate"
  set value [value_of $derates "early cell */$macro"]
  judge [at_most $value $macro_early_derate] "early cell derate of $macro $value, at most $macro_early_derate"
}

if {$failures > 0} {
  puts "check-constraints: FAIL $failures of the checks of $sdc"
  exit 1
}
puts "check-constraints: PASS $sdc"
