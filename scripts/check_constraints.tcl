# Constraints check

# Read the mode and the SDC
lassign $argv mode sdc
if {$mode ni {func shift} || ![file exists $sdc]} {
  puts "check-constraints: FAIL usage: tclsh scripts/check_constraints.tcl func|shift SDC"
  exit 1
}

# Skew allowed between the clk and reg_clk pins, in ps
# The clock periods, each clock's own uncertainty and the derates are the
# sign-off's to judge; this check holds only the project's own rule that
# every path between the two clocks carries the pin skew on top.
set pin_skew_needed 20

# Record the commands that the check reads
# The SDC is read in plain Tcl, where these commands only note their
# arguments, so the check needs no netlist and no timer.
set clocks [dict create]
set uncertainty [dict create]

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

# Check the inter-clock uncertainty: the capturing clock's own plus the pin skew
foreach kind {setup hold} {
  foreach {from to} {clk reg_clk reg_clk clk} {
    set own [value_of $uncertainty "$kind $to"]
    set value [value_of $uncertainty "$kind $from $to"]
    if {![string is double -strict $own]} {
      judge 0 "$kind uncertainty of $to is not set"
      continue
    }
    set needed [expr {$own + $pin_skew_needed}]
    judge [at_least $value $needed] "inter-clock $kind uncertainty $from to $to $value ps, at least $needed"
  }
}

if {$failures > 0} {
  puts "check-constraints: FAIL $failures of the checks of $sdc"
  exit 1
}
puts "check-constraints: PASS $sdc"
