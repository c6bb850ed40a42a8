# line_coverage, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
# The tester runs both clocks at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# The tester holds test mode on while shifting.
set_case_analysis 1 [get_ports test_mode]
# The tester holds the scan enable on while shifting.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram Liberty is typical only, so the macros carry twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {cov_req_ready cov_valid cov_data[*]}]

# Ports on clk, 5 ns outside the block
# Scan chains 0 to 14 hold the clk flops.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core [at_mean_arrival clk]
set core_in [get_ports [concat {line_valid line_data[*] cov_req_valid cov_req_bin[*] cov_ready} $core_scan_in]]
set core_out [get_ports [concat {line_ready cov_req_ready cov_valid cov_data[*]} $core_scan_out]]
set_input_delay {*}$core -max 5000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0 $core_out

# Ports on reg_clk, 5 ns outside the block
# Scan chain 15 holds the reg_clk flops.
set register [at_mean_arrival reg_clk]
set reg_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[15]}]
set reg_out [get_ports {reg_ack reg_rdata[*] irq idle scan_out[15]}]
set_input_delay {*}$register -max 5000 $reg_in
set_input_delay {*}$register -min 0 $reg_in
set_output_delay {*}$register -max 5000 $reg_out
set_output_delay {*}$register -min 0 $reg_out

# Test ports, on both clocks
set test_ports [get_ports {test_mode scan_en}]
set_input_delay {*}$core -max 5000 $test_ports
set_input_delay {*}$core -min 0 $test_ports
set_input_delay {*}$register -max 5000 -add_delay $test_ports
set_input_delay {*}$register -min 0 -add_delay $test_ports

# Reset inputs
# rst_n and reg_rst_n are asynchronous and reach only the first stage of their
# reset synchroniser.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports reg_rst_n]
# An asynchronous reset is bounded to one clk period of the functional mode.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# An asynchronous reset needs no hold check.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Clock domain crossings
# The functional crossings stay asynchronous while shifting and keep their
# functional bound with no hold check. No scan chain crosses.
set sync_req [get_pins u_bridge.u_sync_req.meta*/D]
set sync_reg [get_pins {u_bridge.u_sync_ack.meta*/D u_bridge.u_sync_irq.meta*/D u_bridge.u_sync_idle.meta*/D}]
set held_access [get_cells {u_bridge.core_write* u_bridge.core_addr* u_bridge.core_wdata*}]
set held_result [get_cells u_bridge.core_result*]

# Request level into its clk synchroniser
set_max_delay 943 -ignore_clock_latency -from [get_clocks reg_clk] -to $sync_req
# The request synchroniser samples asynchronously.
set_false_path -hold -from [get_clocks reg_clk] -to $sync_req
# Acknowledge, irq and idle levels into their reg_clk synchronisers
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to $sync_reg
# The reg_clk synchronisers sample asynchronously.
set_false_path -hold -from [get_clocks clk] -to $sync_reg
# Held access, stable before its request level crosses
set_max_delay 943 -ignore_clock_latency -from $held_access -to [get_clocks clk]
# The held access is stable while the core samples it.
set_false_path -hold -from $held_access -to [get_clocks clk]
# Held read data, stable before its acknowledge level crosses
set_max_delay 943 -ignore_clock_latency -from $held_result -to [get_clocks reg_clk]
# The held read data is stable while reg_clk samples it.
set_false_path -hold -from $held_result -to [get_clocks reg_clk]
