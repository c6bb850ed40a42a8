# Clock branches balanced again on a global route of the tree
# Placement estimates draw each clock net straight across the bin array,
# but the global router takes many nets that cross its macros round the
# macros' ends on M2 and M4. On route-balance the gate groups, which the
# tree stage had within 503 to 594 ps on placement estimates, came out of
# routing 468 to 630 ps apart (group means at SS, extracted). Against the
# extracted arrivals, the groups' offsets spread over 148 ps with placement
# estimates and over 54 ps with estimates from the global route. So after
# the tree stage the block is routed globally here, and the balance passes
# of flow/clock_balance.tcl run again on those parasitics, each pass
# rerouting the nets it changed. The routes are then dropped, and the
# global route stage routes and repairs afresh in a session of its own (a
# repair in the same session as these incremental routes stopped with
# EST-0104).
#
# Reads 4_1_cts.odb and 4_cts.sdc, writes 4_2_balance.odb, which make then
# copies to 4_cts.odb.

utl::set_metrics_stage "balance__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

source $::env(BLOCK_ROOT)/flow/clock_balance.tcl
set ::balance_mode grt
set ::balance_prefix clkgrt
set_propagated_clock [all_clocks]
source $::env(BLOCK_ROOT)/flow/route_layers.tcl
global_route -congestion_iterations 30
balance_clocks
check_placement -verbose
grt::clear_route_guides
write_db $::env(RESULTS_DIR)/4_2_balance.odb
