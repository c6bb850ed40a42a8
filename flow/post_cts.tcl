# After the clock tree

source $::env(BLOCK_ROOT)/flow/clock_leaves.tcl
source $::env(BLOCK_ROOT)/flow/clock_balance.tcl
balance_clocks
source $::env(BLOCK_ROOT)/flow/sram_clock.tcl
detailed_placement

# Port budgets count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement
write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Hold repair may use the delay cells, which the platform's list bars.
unset_dont_use [get_lib_cells HB*xp67*]
repair_timing_helper
source $::env(BLOCK_ROOT)/flow/hold_scan.tcl
detailed_placement
check_placement -verbose
set_dont_use [get_lib_cells HB*xp67*]
report_clock_skew
report_worst_slack -max
report_worst_slack -min
