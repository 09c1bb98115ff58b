# jaleo_me scan shift mode
# Times in ps, capacitances in fF.

# Core clock at the shift rate
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register clock at the shift rate, phase-aligned with clk
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 22 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Paths between the clocks
# The 20 ps of skew that the integration notes allow between the clock pins
# applies while shifting too.
set pin_skew 20
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks reg_clk] -setup [expr {22 + $pin_skew}]
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks reg_clk] -hold [expr {8 + $pin_skew}]
set_clock_uncertainty -from [get_clocks reg_clk] -to [get_clocks clk] -setup [expr {22 + $pin_skew}]
set_clock_uncertainty -from [get_clocks reg_clk] -to [get_clocks clk] -hold [expr {8 + $pin_skew}]

# Time the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold the scan enable high
# Every flop takes its scan input and every clock gate is open while shifting.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAM macros twice as much because they have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Core ports and chains 0 to 14
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {src_valid src_last src_data[*] rec_valid rec_addr[*] rec_data[*]
  ref_valid ref_last ref_addr[*] ref_data[*] seed_valid seed_last seed_data[*] res_ready} $core_scan_in]]
set core_outputs [get_ports [concat {src_ready rec_ready ref_ready seed_ready res_valid res_last res_issue
  res_data[*]} $core_scan_out]]
set_input_delay {*}$core -max 1000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 1000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Register ports and chain 15
set register_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*]
  axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_rready scan_in[15]}]
set register_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready
  axil_rvalid axil_rdata[*] axil_rresp[*] scan_out[15]}]
set_input_delay {*}$register -max 1000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 1000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Resets
# Both reset pins are asynchronous and enter a two-flop synchronizer, so each
# gets one shift period to reach the first stage and no hold check. While
# shifting, the first stage's data input is not selected at all.
set_max_delay -ignore_clock_latency 5000 -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
