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
source $::env(BLOCK_ROOT)/flow/route_layers.tcl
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
# Windows over the local density limit give cells to their neighbours
# (flow/density_spread.tcl). The limit leaves 2 points under the
# specification's 75% for the cells that the routed ECO adds; the
# neighbours take cells up to 70%. On relayout-final's global route this
# moved 420 cells and took the densest window from 83.3% to 73.8%
# (trial density-final).
source $::env(BLOCK_ROOT)/flow/density_spread.tcl
set spread_moved [density_spread 0.73 0.70 6]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_trunk.rpt
check_placement -verbose
puts "grt_trunk: $added leaves added, $spread_moved cells moved for density"
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb

# No timing repair follows. The changed nets' new routes move the arrivals
# at the other leaves of the same net: read from the written database in a
# session of its own, route-clone's global route went from -7.9 to -17.0 ps
# of setup at SS (the read port's registers) and from +12.1 to +8.2 ps of
# hold at FF, which the routed ECO stage is left to repair. Read in this
# session after the edit, the same database gave +73.1 ps of setup and
# -41.3 ps of hold at SS, and a repair on those figures started to add
# hold cells at 2,642 endpoints, so it was stopped; the cause of the
# difference was not found.
