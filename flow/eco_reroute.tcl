# Detailed route of the whole block after the routed ECO's edits
# Reads 5_4_eco_edit.odb (flow/eco_route.tcl: edits placed, every signal
# and clock wire dropped, global-route guides kept), routes it as the route
# stage does (20 passes at most), checks that no violation and no antenna
# violation is left, places the fill and writes 5_4_eco_route.odb.
# It runs in a session of its own, without parasitics, so that the router
# has the memory that the route stage's router had (45.3 GB on route-final2).

utl::set_metrics_stage "eco_reroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_edit.odb 5_4_eco_edit.sdc
set_propagated_clock [all_clocks]

if {![grt::have_routes]} {
  error "the ECO's database has no global-route guides"
}

set drc_report $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter 20 -verbose 1

# The router's last report must be there and empty: a violation left is a
# failure.
if {![file exists $drc_report]} {
  error "no violation report from the ECO's detailed route"
}
set drc_file [open $drc_report]
set left [regexp -all -line {^\s*violation type} [read $drc_file]]
close $drc_file
puts "eco_reroute: $left violations left by the detailed route"
if {$left > 0} {
  error "the ECO's detailed route left $left violations ($drc_report)"
}
set antenna_report $::env(REPORTS_DIR)/5_4_eco_route_antennas.log
set antennas [check_antennas -report_file $antenna_report]
puts "eco_reroute: $antennas nets over the antenna rule"
if {$antennas > 0} {
  error "the ECO's detailed route left $antennas antenna violations ($antenna_report)"
}
if {![design_is_routed]} {
  error "Design has unrouted nets."
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_route.sdc
