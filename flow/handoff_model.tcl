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

# Time the compared ports from their clock pin, as in the flat session
set compared {src_data clk in ref_data clk in rec_data clk in axil_wdata reg_clk in res_data clk out axil_rdata reg_clk out}
foreach {bus clock direction} $compared {
  set ports [get_ports $bus\[*\]]
  if {$direction eq "in"} {
    set_input_delay 0 -clock $clock $ports
  } else {
    set_output_delay 0 -clock $clock $ports
  }
}
set port_json {}
foreach {bus clock direction} $compared {
  foreach port [get_ports $bus\[*\]] {
    lappend port_json [format "[json_string [get_full_name $port]]: \{\"bus\": %s, \"clock\": %s, \"direction\": %s, \"max_slack_ps\": %s, \"min_slack_ps\": %s\}" \
      [json_string $bus] [json_string $clock] [json_string $direction] \
      [json_number [get_property $port slack_max]] [json_number [get_property $port slack_min]]]
  }
}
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
