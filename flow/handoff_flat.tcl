# Flat timing of the hand-off views in one mode at one corner

set platform $::env(JME_PLATFORM)
set handoff $::env(JME_HANDOFF)
set corner $::env(JME_CORNER)
set mode $::env(JME_MODE)
set out $::env(JME_OUT)
file mkdir $out
set tag [string toupper $corner]
set lib_dir $platform/lib/NLDM
set stage_start [clock seconds]

proc progress {message} {
  puts "flat $::mode $::corner: $message at [expr {[clock seconds] - $::stage_start}] s"
}
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
proc json_number {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return null
  }
  return [format %.2f $value]
}

# Read the cell and SRAM libraries of the corner
# The sequential cells come from JME_SEQ_DIR, whose copies drop the condition
# on the clock-gate arc that blocks the clock in the shift mode.
set seq_dir $::env(JME_SEQ_DIR)
set cell_libs {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt {LVT RVT SLVT} {
  foreach {group release} $cell_libs {
    set dir [expr {$group eq "SEQ" ? $seq_dir : $lib_dir}]
    read_liberty $dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}

# Read the routed netlist, its parasitics and the constraints of the mode
set sdc $handoff/jaleo_me_$mode.sdc
read_verilog $handoff/jaleo_me.v
link_design jaleo_me
read_spef $handoff/jaleo_me_$corner.spef
read_sdc $sdc
progress "netlist, parasitics and constraints read"

# List the instances without a timing view, and the loop registers
# Only the taps and fillers, which have no pins, may be black boxes. The key
# register of list L and partition P holds bits 21 * (5 * L + P) to
# 21 * (5 * L + P) + 20 of the flattened best_key vector.
set black_boxes [dict create]
set loop_flops [dict create]
foreach inst [get_cells *] {
  if {[get_property $inst liberty_cell] in {"" NULL}} {
    dict incr black_boxes [get_property $inst ref_name]
  } elseif {[regexp {^u_best\.best_key\[([0-9]+)\]} [get_full_name $inst] -> bit]} {
    dict lappend loop_flops [expr {$bit / 21}] $inst
  }
}
set unexpected {}
dict for {master count} $black_boxes {
  if {![string match TAPCELL_* $master] && ![string match FILLER*_* $master]} {
    lappend unexpected $master
  }
}
progress "black boxes $black_boxes, [llength $unexpected] unexpected"

# Check the constraints and time the design
set check_text ""
with_output_to_variable check_text {check_setup -verbose}
set check_lines {}
foreach line [split $check_text \n] {
  if {[string trim $line] ne ""} {
    lappend check_lines [string trim $line]
  }
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
progress [format "worst setup slack %.1f ps, hold %.1f ps, %d lines from check_setup" $setup $hold [llength $check_lines]]
set name [expr {$mode eq "func" ? "flat_$corner" : "${mode}_$corner"}]
report_checks -path_delay max -digits 1 > $out/${name}_setup.rpt
report_checks -path_delay min -digits 1 > $out/${name}_hold.rpt

# Measure the insertion delay of each clock
# The registers and the SRAM clock pins are counted apart, each with its
# early and late arrival.
proc summary {values} {
  set values [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [format "\{\"count\": %d, \"min_ps\": %s, \"mean_ps\": %s, \"max_ps\": %s\}" [llength $values] \
    [json_number [lindex $values 0]] [json_number [expr {[llength $values] ? $sum / [llength $values] : ""}]] \
    [json_number [lindex $values end]]]
}
set clock_json {}
foreach clock_name {clk reg_clk} {
  foreach kind {register sram} {
    set early($kind) {}
    set late($kind) {}
  }
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set kind [expr {[string match fakeram* [get_property [$pin instance] ref_name]] ? "sram" : "register"}]
    lappend early($kind) [get_property $pin arrival_min_rise]
    lappend late($kind) [get_property $pin arrival_max_rise]
  }
  lappend clock_json [format "[json_string $clock_name]: \{\"register_early\": %s, \"register_late\": %s, \"sram_early\": %s, \"sram_late\": %s\}" \
    [summary $early(register)] [summary $late(register)] [summary $early(sram)] [summary $late(sram)]]
  progress "$clock_name: [llength $late(register)] register and [llength $late(sram)] SRAM clock pins"
}

# Time the loop registers at their data pins
set loop_json {}
foreach loop [lsort -integer [dict keys $loop_flops]] {
  set flops [dict get $loop_flops $loop]
  set loop_setup ""
  set loop_hold ""
  set flop_early {}
  set flop_late {}
  foreach inst $flops {
    set pin [$inst find_pin D]
    set slack [get_property $pin slack_max]
    set loop_setup [expr {$loop_setup eq "" ? $slack : min($loop_setup, $slack)}]
    set slack [get_property $pin slack_min]
    set loop_hold [expr {$loop_hold eq "" ? $slack : min($loop_hold, $slack)}]
    set clock_pin [$inst find_pin CLK]
    lappend flop_early [get_property $clock_pin arrival_min_rise]
    lappend flop_late [get_property $clock_pin arrival_max_rise]
  }
  lappend loop_json [format "\{\"list\": %d, \"part\": %d, \"flops\": %d, \"setup_slack_ps\": %s, \"hold_slack_ps\": %s, \"early\": %s, \"late\": %s\}" \
    [expr {$loop / 5}] [expr {$loop % 5}] [llength $flops] [json_number $loop_setup] [json_number $loop_hold] \
    [summary $flop_early] [summary $flop_late]]
}
progress "[llength $loop_json] loop registers timed"

# Find the reference registers of the port budgets
set file [open $sdc r]
set references {}
foreach {match clock pin} [regexp -all -inline {\-clock\s+(\w+)\s+-reference_pin\s+\[get_pins\s+\{([^\}]+)\}\]} [read $file]] {
  set pin_object [get_pins $pin]
  lappend references [format "\{\"clock\": %s, \"pin\": %s, \"early_ps\": %s, \"late_ps\": %s\}" [json_string $clock] \
    [json_string $pin] [json_number [get_property $pin_object arrival_min_rise]] \
    [json_number [get_property $pin_object arrival_max_rise]]]
}
close $file

# Time every port from the edge of its clock
# The check compares the model with the flat design on every port, so each
# port that the constraints time against a clock gets a delay of 0 from that
# clock's edge at its pin, and its slack is the port timing that the model
# must reproduce. The clock of an input is that of the arrivals at its pin,
# which its input delay sets, and the clock of an output that of its check,
# which its output delay sets. An input that the constraints bound by a path
# delay alone, as they bound the resets, has no clock at its pin: it is timed
# against the clock of the check that it reaches, with the path delay taken
# out and a false hold path kept, since the model's setup arc counts from that
# clock's pin. The clock pins, the constant ports and the ports that the
# constraints leave untimed keep their constraints. Every port is written,
# with its clock or none, so that the check can tell the compared ports from
# the others, and a port bounded by a path delay with its setup slack under
# that bound too. A port that the netlist connects to nothing has no timing,
# whatever slack the timer gives its pin (0 for a floating input), so it is
# written without slack. The models hold the functional mode alone, so the shift
# mode's ports are not timed.
proc time_ports {} {
  set check_clocks [dict create]
  foreach end [find_timing_paths -to [all_outputs] -path_delay min_max -group_path_count 1000000 \
      -endpoint_path_count 1] {
    set clock [get_property $end endpoint_clock]
    if {$clock ni {"" NULL}} {
      dict lappend check_clocks [get_full_name [get_property $end endpoint]] [get_name $clock]
    }
  }
  set records {}
  set delays [dict create]
  set unbound {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set pin [sta::get_port_pin $port]
    set source [sta::is_clock_src $pin]
    set constant [sta::pin_case_logic_value $pin]
    set constant [expr {$constant in {0 1} ? $constant : ""}]
    set connections -1
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
      $pins next
      incr connections
    }
    $pins finish
    set clocks {}
    set from ""
    set bounded ""
    if {$source || $constant ne ""} {
    } elseif {$direction eq "input"} {
      set clocks [lmap clock [get_property $pin clock_domains] {get_name $clock}]
      set from "input delay"
      if {![llength $clocks]} {
        foreach end [find_timing_paths -from $port -path_delay max] {
          set clock [get_property $end endpoint_clock]
          if {$clock ni {"" NULL}} {
            lappend clocks [get_name $clock]
          }
        }
        set from "path delay"
        if {[llength $clocks]} {
          set bounded [get_property $port slack_max]
          lappend unbound $port
        }
      }
    } elseif {[dict exists $check_clocks $name]} {
      set clocks [dict get $check_clocks $name]
      set from "output delay"
    }
    set clocks [lsort -unique $clocks]
    set from [expr {[llength $clocks] ? $from : ""}]
    set index 0
    foreach clock $clocks {
      dict lappend delays [list [expr {$index > 0}] $direction $clock] $port
      incr index
    }
    lappend records [list $port $name $direction $source $constant $connections $clocks $from $bounded]
  }
  foreach port $unbound {
    unset_path_exceptions -setup -from $port
  }
  foreach key [lsort [dict keys $delays]] {
    lassign $key add direction clock
    set command [expr {$direction eq "input" ? "set_input_delay" : "set_output_delay"}]
    $command 0 -clock $clock {*}[expr {$add ? "-add_delay" : ""}] [dict get $delays $key]
  }
  set port_json {}
  foreach record $records {
    lassign $record port name direction source constant connections clocks from bounded
    set slacks [lmap key {slack_max slack_min} {expr {$connections > 0 ? [get_property $port $key] : ""}}]
    set bus [expr {[regexp {^(\w+)\[[0-9]+\]$} $name -> bus] ? $bus : ""}]
    lappend port_json [format "[json_string $name]: \{\"bus\": %s, \"direction\": %s, \"clock_source\": %s, \"constant\": %s, \"connections\": %d, \"clocks\": \[%s\], \"clock_from\": %s, \"path_delay_slack_ps\": %s, \"max_slack_ps\": %s, \"min_slack_ps\": %s\}" \
      [json_string $bus] [json_string $direction] [expr {$source ? "true" : "false"}] \
      [expr {$constant eq "" ? "null" : $constant}] $connections [join [lmap clock $clocks {json_string $clock}] {, }] \
      [expr {$from eq "" ? "null" : [json_string $from]}] [json_number $bounded] \
      [json_number [lindex $slacks 0]] [json_number [lindex $slacks 1]]]
  }
  return $port_json
}
set port_json {}
if {$mode eq "func"} {
  set port_json [time_ports]
}
progress "[llength $port_json] ports timed"

# Write the figures
set file [open $out/$name.json w]
puts $file "\{"
puts $file "  \"corner\": [json_string $corner],"
puts $file "  \"mode\": [json_string $mode],"
puts $file "  \"netlist\": [json_string $handoff/jaleo_me.v],"
puts $file "  \"parasitics\": [json_string $handoff/jaleo_me_$corner.spef],"
puts $file "  \"constraints\": [json_string $sdc],"
puts $file "  \"instances\": [llength [get_cells *]],"
puts $file "  \"black_boxes\": \{[join [lmap {master count} $black_boxes {format "%s: %d" [json_string $master] $count}] {, }]\},"
puts $file "  \"unexpected_black_boxes\": \[[join [lmap master $unexpected {json_string $master}] {, }]\],"
puts $file "  \"check_setup\": \[[join [lmap line $check_lines {json_string $line}] {, }]\],"
puts $file "  \"setup_slack_ps\": [json_number $setup],"
puts $file "  \"hold_slack_ps\": [json_number $hold],"
puts $file "  \"clocks\": \{[join $clock_json {, }]\},"
puts $file "  \"references\": \[[join $references {, }]\],"
puts $file "  \"loops\": \[\n    [join $loop_json ",\n    "]\n  \],"
puts $file "  \"ports\": \{\n    [join $port_json ",\n    "]\n  \}"
puts $file "\}"
close $file
progress "wrote $out/$name.json"
