# Clock branches balanced again on a global route of the tree
# Placement estimates draw each clock net straight across the bin array,
# but the global router takes many nets that cross its macros round the
# macros' ends on M2 and M4. On route-balance the gate groups, which the
# tree stage had within 503 to 594 ps on placement estimates, came out of
# routing 468 to 630 ps apart (group means at SS, extracted). Against the
# extracted arrivals, the groups' offsets spread over 148 ps with placement
# estimates and over 54 ps with estimates from the global route. So after
# the tree the block is routed globally here, and the balance passes of
# flow/clock_balance.tcl run again on those parasitics, each pass rerouting
# the nets it changed. The routes stay for the tree stage's repairs
# (flow/post_cts.tcl); the global route stage routes afresh.

set ::balance_mode grt
set_propagated_clock [all_clocks]
global_route -congestion_iterations 30
balance_clocks
set ::balance_mode placement
