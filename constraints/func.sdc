# line_coverage, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Test mode is off in functional use.
set_case_analysis 0 [get_ports test_mode]
# The scan enable is off in functional use.
set_case_analysis 0 [get_ports scan_en]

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

# Line input, clk
set core [at_mean_arrival clk]
set line_in [get_ports {line_valid line_data[*]}]
set_input_delay {*}$core -max 380 $line_in
set_input_delay {*}$core -min 0 $line_in
set_output_delay {*}$core -max 380 [get_ports line_ready]
set_output_delay {*}$core -min 0 [get_ports line_ready]

# Coverage read, clk
set cov_in [get_ports {cov_req_valid cov_req_bin[*] cov_ready}]
set cov_out [get_ports {cov_req_ready cov_valid cov_data[*]}]
set_input_delay {*}$core -max 420 $cov_in
set_input_delay {*}$core -min 0 $cov_in
set_output_delay {*}$core -max 470 $cov_out
set_output_delay {*}$core -min 0 $cov_out

# Register port and sideband, reg_clk
set register [at_mean_arrival reg_clk]
set reg_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*] irq idle}]
set_input_delay {*}$register -max 2250 $reg_in
set_input_delay {*}$register -min 0 $reg_in
set_output_delay {*}$register -max 2250 $reg_out
set_output_delay {*}$register -min 0 $reg_out

# Scan inputs
# scan_in is held still in functional use and reaches only the scan input of
# the first flop of its chain. Chain 15 holds the reg_clk flops.
set scan_core {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_core "scan_in\[$chain\]"
}
set_input_delay {*}$core 0 [get_ports $scan_core]
set_input_delay {*}$register 0 [get_ports {scan_in[15]}]
# A static input is bounded to one clk period.
set_max_delay 943 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# A static input needs no hold check. The flow's constraints keep it, for
# the shift mode's sake.
if {![info exists ::scan_in_hold]} {
  set_false_path -hold -from [get_ports {scan_in[*]}]
}

# Reset inputs
# rst_n and reg_rst_n are asynchronous and reach only the first stage of their
# reset synchroniser.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports reg_rst_n]
# An asynchronous reset is bounded to one clk period.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# An asynchronous reset needs no hold check.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Clock domain crossings
# clk and reg_clk are asynchronous. Every crossing is bounded to one clk
# period without clock latency and has no hold check. The request and
# acknowledge levels, irq and idle enter two-flop synchronisers. The held
# access and the held read data stay stable while the far side samples them,
# which happens at least two synchroniser cycles after they were written.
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
