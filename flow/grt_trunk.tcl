# Registers on the tree's upper nets, on the global route
# Each register that the tree builder left on a clock net that also feeds
# clock buffers gets a leaf buffer of its own (flow/clock_trunk.tcl). The
# step runs on the global route stage's database, after its repairs: only
# the new buffers are placed, every other cell is locked around the
# legalisation, and the global route takes only the changed nets again
# (incremental), so the tree, its balance and the other nets' routes stay
# as the earlier stages left them. Made in the clock tree stage, the one
# buffer changed every later balance pass (grt-trunkleaf); made at the end
# of the balance stage, the global route stage's fresh route of the whole
# block then differed from one without it, and setup at global route went
# from -3.5 to -31.1 ps (route-trunk).

utl::set_metrics_stage "grt_trunk__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_global.odb 5_1_grt.sdc
source $::env(FASTROUTE_TCL)
source $::env(BLOCK_ROOT)/flow/clock_trunk.tcl

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

global_route -start_incremental
set added [trunk_registers]
if {$added > 0} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match clktrunk_buf_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_trunk.rpt

# The changed nets' new routes move the arrivals at the other leaves of the
# same net: on route-clone's global route, setup at SS went from -7.9 to
# -17.0 ps at the read port's registers, and hold at FF from +12.1 to
# +8.2 ps. Timing is repaired as the global route stage repairs it, with
# the same margins, and the repaired cells are legalised and routed again.
set_propagated_clock [all_clocks]
proc trunk_timing {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "grt_trunk: %-7s %-4s setup WNS %6.1f ps, hold WNS %6.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}
estimate_parasitics -global_routing
trunk_timing before
if {$added > 0} {
  set_dont_use $::env(DONT_USE_CELLS)
  repair_timing_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_trunk_repair.rpt
  estimate_parasitics -global_routing
  trunk_timing after
}
check_placement -verbose
puts "grt_trunk: $added leaves added"
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
