# Hold on scan inputs after timing repair
# Chains are stitched by location before the tree, so a chain can cross
# into a branch clocked 180 ps later, and the resizer left such scan inputs
# failing. Each one gets a delay cell in front of its pin, which drives
# only that pin.

set scan_hold_block [ord::get_db_block]
set scan_hold_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
if {$scan_hold_master eq "NULL"} {
  error "hold_scan: no master HB4xp67_ASAP7_75t_R"
}

# The flow's hold margin, in ps as the SDC
set scan_hold_target $::env(HOLD_SLACK_MARGIN)
set scan_hold_added 0
for {set round 1} {$round <= 8} {incr round} {
  # Path ends go stale at the next query: read them all first.
  set pins {}
  set worst 0.0
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $scan_hold_target] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port] || [get_property $pin lib_pin_name] ne "SI"} {
      continue
    }
    lappend pins $pin
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  puts [format "hold_scan: round %d, %d scan inputs under %.0f ps, worst %.1f ps" \
    $round [llength $pins] $scan_hold_target $worst]
  if {[llength $pins] == 0} {
    break
  }
  # With a global route in place (flow/post_cts.tcl), the new nets are
  # routed incrementally and the parasitics come from the routes.
  set routed [expr {![catch {grt::have_routes} have] && $have}]
  if {$routed} {
    global_route -start_incremental
  }
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set location [[$iterm getInst] getLocation]
    set cell [odb::dbInst_create $scan_hold_block $scan_hold_master "hold_scan_$scan_hold_added"]
    $cell setLocation [lindex $location 0] [lindex $location 1]
    $cell setPlacementStatus PLACED
    set delayed [odb::dbNet_create $scan_hold_block "hold_scan_net_$scan_hold_added"]
    $iterm disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $delayed
    $iterm connect $delayed
    incr scan_hold_added
  }
  global_connect
  if {$routed} {
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
puts "hold_scan: $scan_hold_added delay cells on scan inputs"
