# jaleo_me synthesis

set top jaleo_me
set out $::env(JME_OUT)
set lib_dir $::env(JME_PLATFORM)/lib/NLDM
file mkdir $out

set_thread_count $::env(JME_THREADS)

# Read the SS libraries
# Flops and clock gates come from LVT alone, logic from every flavour. The
# macros come last because the first library sets the units (ps, fF).
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz
                 OA_%s_SS_nldm_211120.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# Bar cells that layout or scan can't take
# Every flop must have a scan twin (SDFH*, QN only) for the swap after the
# floorplan, so DFFHQx4 and the other flops without one are barred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF*}

# Read the RTL
set sources {}
set list [open $::env(JME_FILELIST)]
foreach line [split [read $list] "\n"] {
  set line [string trim [regsub {//.*$} $line ""]]
  if {$line ne ""} {
    lappend sources $line
  }
}
close $list
read_rtl -top $top {*}$sources

# Keep registers as the RTL writes them
# The sign-off compares the netlist with the RTL flop by flop, so constant and
# equal registers stay and every flop holds the value, never its complement.
# As a hard macro the block also keeps every output as the RTL drives it from
# the first clock edge, ready outputs held low in reset included.
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n reg_rst_n}
set_design_rules -same_polarity -block

# Read the functional constraints
read_sdc -read_dir /opt/signoff $::env(JME_SDC)

synthesize -stages $out/stages

# Write the netlist and reports
write_netlist $out/$top.v
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_wns > $out/timing.rpt
report_tns >> $out/timing.rpt
report_checks -path_delay max -format end -group_path_count 50 >> $out/timing.rpt
report_checks -path_delay max -digits 1 >> $out/timing.rpt
report_checks -path_delay min -format end -group_path_count 20 >> $out/timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/timing.rpt

# Report the worst path into each unit
file delete $out/units.rpt
foreach unit {u_fill u_candgen u_align u_bcast u_reduce u_best u_regs} {
  set ends [concat [get_pins -quiet $unit.*/D] [get_pins -quiet $unit.*.macro/*]]
  report_checks -path_delay max -to $ends -digits 1 >> $out/units.rpt
}
puts "synthesis: netlist in $out/$top.v"
