# Per-layer global-route adjustments of a revision, set over the platform's
# flat 0.25 from the clock tree's global route on (the balance stage, the
# global route stage as its PRE_GLOBAL_ROUTE_TCL, the trunk step and the
# ECO's route). ROUTE_LAYER_ADJUST lists LAYER:ADJUSTMENT pairs separated by
# commas, such as M2:0.5,M3:0.35,M4-M7:0.15; empty or unset, nothing changes.
# Placement keeps the platform's values, since the floorplan step sets them
# before this is read.

proc route_layers_adjust {} {
  if {![info exists ::env(ROUTE_LAYER_ADJUST)] || $::env(ROUTE_LAYER_ADJUST) eq ""} {
    return
  }
  foreach pair [split $::env(ROUTE_LAYER_ADJUST) ,] {
    if {![regexp {^(M[0-9]+(-M[0-9]+)?):([0-9.]+)$} $pair -> layers - adjustment]} {
      error "route_layers: cannot parse '$pair' in ROUTE_LAYER_ADJUST"
    }
    set_global_routing_layer_adjustment $layers $adjustment
  }
  puts "route_layers: adjustments $::env(ROUTE_LAYER_ADJUST)"
}
route_layers_adjust
