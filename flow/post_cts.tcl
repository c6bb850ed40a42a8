# After the clock tree

source $::env(BLOCK_ROOT)/flow/clock_leaves.tcl
source $::env(BLOCK_ROOT)/flow/clock_balance.tcl
source $::env(BLOCK_ROOT)/flow/sram_clock.tcl
detailed_placement
# The tree is balanced again on a global route, which stays for the repairs
# below: on placement estimates they would see the branches as the
# placement draws them, not as balanced.
source $::env(BLOCK_ROOT)/flow/clock_route_balance.tcl

# Port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -global_routing
write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Hold repair may use the delay cells, which the platform's list bars.
# The resizer reroutes what it changes; the delay cells of hold_scan.tcl
# and the legalisation are rerouted incrementally.
unset_dont_use [get_lib_cells HB*xp67*]
repair_timing_helper
source $::env(BLOCK_ROOT)/flow/hold_scan.tcl
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose
set_dont_use [get_lib_cells HB*xp67*]
report_clock_skew
report_worst_slack -max
report_worst_slack -min
# The global route stage routes afresh.
grt::clear_route_guides
