# Port timing of a hand-off timing model at one corner

set platform $::env(JME_PLATFORM)
set liberty $::env(JME_LIBERTY)
set corner $::env(JME_CORNER)
set out $::env(JME_OUT)
file mkdir $out
set tag [string toupper $corner]
set lib_dir $platform/lib/NLDM

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
proc json_number {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return null
  }
  return [format %.2f $value]
}

# Read the cell libraries for the port drivers, then the model
set cell_libs {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt {LVT RVT SLVT} {
  foreach {group release} $cell_libs {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
  }
}
foreach macro {fakeram_256x128 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}
read_liberty $liberty
set model [get_lib_cells */jaleo_me]
if {[llength $model] != 1} {
  error "model: $liberty has no single cell jaleo_me"
}

# Wrap the model in a top with the same ports
set widths [dict create]
set directions [dict create]
foreach pin [get_lib_pins -of_objects $model] {
  set name [get_name $pin]
  if {[regexp {^(\w+)\[([0-9]+)\]$} $name -> bus index]} {
    dict set widths $bus [expr {max([dict get [dict merge [dict create $bus 0] $widths] $bus], $index + 1)}]
    dict set directions $bus [get_property $pin direction]
  } elseif {![dict exists $widths $name]} {
    dict set directions $name [get_property $pin direction]
  }
}
set wrapper $out/model_$corner.v
set file [open $wrapper w]
puts $file "module jaleo_me_model ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
  set range [expr {[dict exists $widths $name] ? "\[[expr {[dict get $widths $name] - 1}]:0\] " : ""}]
  puts $file "  $direction $range$name;"
}
puts $file "  jaleo_me block ([join [lmap name [dict keys $directions] {format ".%s(%s)" $name $name}] {, }]);"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design jaleo_me_model
puts "model $corner: [dict size $directions] ports wrapped"

# Apply the functional constraints without the inner references and derates
# The reference registers lie inside the model, which already holds the
# derated delays, so both are taken out and the clock pin is the reference.
set file [open $::env(JME_SDC) r]
set text [read $file]
close $file
set references [regsub -all {\s+-reference_pin\s+\[get_pins\s+\{[^\}]+\}\]} $text "" text]
set derates [regsub -all -line {^set_timing_derate\s.*$} $text "" text]
if {$references == 0 || $derates == 0} {
  error "model: $::env(JME_SDC) has $references reference pins and $derates derates, expected both"
}
set sdc $out/model_$corner.sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file
read_sdc $sdc
puts "model $corner: constraints read without $references reference pins and $derates derates"

# Time every port from the edge of its clock, as in the flat session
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
# written without slack.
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
set port_json [time_ports]
puts "model $corner: [llength $port_json] ports timed"

# Write the figures
set file [open $out/model_$corner.json w]
puts $file "\{"
puts $file "  \"corner\": [json_string $corner],"
puts $file "  \"liberty\": [json_string $liberty],"
puts $file "  \"ports\": \{\n    [join $port_json ",\n    "]\n  \}"
puts $file "\}"
close $file
puts "model $corner: wrote $out/model_$corner.json"
