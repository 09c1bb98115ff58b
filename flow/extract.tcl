# Sign-off extraction of the final layout

set platform $::env(JME_PLATFORM)
set lef_dir $platform/lef

# Read technology, cells, macros and the final DEF
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256} {
  read_lef $lef_dir/$macro.lef
}
read_def $::env(JME_DEF)

# Give the vias their resistance
# The technology LEF has none, and the platform's RC settings give it, in
# kilohms, to the placement estimate only. The extraction reads it in ohms
# from the layers, as the sign-off's timing does.
set rc_file [open $platform/setRC.tcl r]
set vias 0
foreach {line via kilohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $rc_file]] {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
  incr vias
}
close $rc_file
if {$vias == 0} {
  error "no via resistance in $platform/setRC.tcl"
}
puts "extract: resistance of $vias via layers set"

# Extract one corner and write the parasitics
# The kit has one set of rules, so the same file serves SS, TT and FF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(JME_SPEF)
puts "extract: wrote $::env(JME_SPEF)"
