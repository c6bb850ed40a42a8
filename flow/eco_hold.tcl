# Hold ECO on the routed database, after the setup Vt swap
# Cells on failing hold paths take a slower Vt, one step a round, and go
# back where a setup path then fails. All three flavours share a footprint,
# so the routing stays. Delay cells would need a new detailed route, which
# took up the whole design again in a trial.

utl::set_metrics_stage "eco_hold__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
set_propagated_clock [all_clocks]
source $::env(BLOCK_ROOT)/flow/final_rc.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_in.spef
}

set report [open $::env(REPORTS_DIR)/5_4_eco.rpt a]
proc hold_line {text} {
  puts $text
  puts $::report $text
  flush $::report
}

# Both in ps, the SDC's unit
set hold_target 5.0
set setup_guard 30.0
set db_libs [[ord::get_db] getLibs]

proc hold_summary {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    hold_line [format "%-12s %-4s setup WNS %8.1f ps   hold WNS %8.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  hold_line [format "%-12s failing endpoints over both corners: setup %d, hold %d" $label \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

# The next slower flavour of a master, or "" for RVT and for cells with no
# flavours
proc slower_master {master} {
  set name [$master getName]
  if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} slower] == 0 \
      && [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_R} slower] == 0} {
    return ""
  }
  foreach lib $::db_libs {
    set found [$lib findMaster $slower]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return ""
}

hold_summary "before hold"
set masters_before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

for {set round 1} {$round <= 6} {incr round} {
  # Path ends go stale at the next query, and the timing graph at the first
  # swap: every query of a round comes first.
  set cells [dict create]
  set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $hold_target]
  if {[llength $paths] == 0} {
    break
  }
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      dict set cells [get_full_name $cell] [list $cell $pin]
    }
  }
  set swaps {}
  set guarded 0
  dict for {name entry} $cells {
    lassign $entry cell pin
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set target [slower_master [$inst getMaster]]
    if {$target eq ""} {
      continue
    }
    set setup [find_timing_paths -path_delay max -through $pin -group_path_count 1 -endpoint_path_count 1]
    if {[llength $setup] && [get_property [lindex $setup 0] slack] < $setup_guard} {
      incr guarded
      continue
    }
    lappend swaps $cell [$target getName]
  }
  foreach {cell target} $swaps {
    replace_cell $cell $target
  }
  hold_line [format "round %d      %d endpoints under %.0f ps; %d cells slowed, %d kept for setup" \
    $round [llength $paths] $hold_target [expr {[llength $swaps] / 2}] $guarded]
  if {[llength $swaps] == 0} {
    break
  }
}

# Setup paths through several slowed cells can lose more than the guard:
# cells on any path that now fails setup go back to their first flavour.
for {set round 1} {$round <= 10} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
  if {[llength $paths] == 0} {
    break
  }
  set reverts [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} {
        continue
      }
      set name [get_full_name $cell]
      set inst [sta::sta_to_db_inst $cell]
      if {[dict exists $masters_before [$inst getName]] \
          && [dict get $masters_before [$inst getName]] ne [[$inst getMaster] getName]} {
        dict set reverts $name [list $cell [dict get $masters_before [$inst getName]]]
      }
    }
  }
  dict for {name entry} $reverts {
    replace_cell {*}$entry
  }
  hold_line [format "setup %d      %d endpoints fail setup; %d slowed cells on their paths restored" \
    $round [llength $paths] [dict size $reverts]]
  if {[dict size $reverts] == 0} {
    break
  }
}

# Clock branches of the hold misses left
# A miss with no data cell left to slow, at a macro's address pins above
# all, takes a faster Vt on a clock buffer of its capture branch or a slower
# one on its launch branch, buffers shared by both ends excepted. A change
# is kept only if the shortfall under the hold target falls and no setup
# path drops under 2 ps that was not there before. Only the base revision's
# chain asks for it (ECO_LAUNCH=1).
if {[info exists ::env(ECO_LAUNCH)] && $::env(ECO_LAUNCH) == 1} {
  source $::env(BLOCK_ROOT)/flow/eco_clock.tcl

  proc clock_hold_state {} {
    set hold 0.0
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $::hold_target] {
      set hold [expr {$hold + [get_property $path slack] - $::hold_target}]
    }
    set setup 0.0
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max 2.0] {
      set setup [expr {$setup + [get_property $path slack] - 2.0}]
    }
    return [list $hold $setup]
  }

  set clock_changed 0
  set tried [dict create]
  for {set round 1} {$round <= 40} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 -slack_max 0]
    if {[llength $paths] == 0} {
      break
    }
    set choice ""
    foreach path $paths {
      set capture [get_cells -quiet -of_objects [get_property $path endpoint]]
      set launch [get_cells -quiet -of_objects [get_property $path startpoint]]
      if {$capture eq "" || $launch eq ""} {
        continue
      }
      set capture_inst [sta::sta_to_db_inst $capture]
      set launch_inst [sta::sta_to_db_inst $launch]
      set capture_pin [clock_pin $capture_inst]
      set launch_pin [clock_pin $launch_inst]
      if {$capture_pin eq "" || $launch_pin eq ""} {
        continue
      }
      set capture_chain [clock_chain $capture_inst $capture_pin]
      set launch_chain [clock_chain $launch_inst $launch_pin]
      set shared [dict create]
      foreach cell [concat $capture_chain $launch_chain] {
        dict incr shared [$cell getName]
      }
      foreach {chain kind} [list $capture_chain faster $launch_chain slower] {
        foreach cell $chain {
          set name [$cell getName]
          if {[dict get $shared $name] > 1 || [dict exists $tried $name]} {
            continue
          }
          if {[${kind}_master [$cell getMaster]] ne ""} {
            set choice [list $cell $kind]
            break
          }
        }
        if {$choice ne ""} {
          break
        }
      }
      if {$choice ne ""} {
        break
      }
    }
    if {$choice eq ""} {
      break
    }
    lassign $choice cell kind
    dict set tried [$cell getName] 1
    lassign [clock_hold_state] hold setup
    set old [[$cell getMaster] getName]
    set sta_cell [sta::find_instance [$cell getName]]
    replace_cell $sta_cell [[${kind}_master [$cell getMaster]] getName]
    lassign [clock_hold_state] new_hold new_setup
    if {$new_hold > $hold && $new_setup >= $setup} {
      incr clock_changed
      hold_line [format "clock %2d     %s %s to %s: hold shortfall %.1f to %.1f ps" $round [$cell getName] \
        $old [[$cell getMaster] getName] $hold $new_hold]
    } else {
      replace_cell $sta_cell $old
    }
  }
  hold_line "clock        $clock_changed clock buffers of hold misses moved to another Vt"
}

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name]} {
    error "the hold swap added instance $name"
  }
  set master [[$inst getMaster] getName]
  if {[dict get $masters_before $name] ne $master} {
    incr swapped
    regsub {_ASAP7_75t_(SL|L|R)$} [dict get $masters_before $name] {} old_base
    regsub {_ASAP7_75t_(SL|L|R)$} $master {} new_base
    if {$old_base ne $new_base} {
      error "the hold swap changed $name from [dict get $masters_before $name] to $master"
    }
  }
}
hold_line "hold swap    $swapped cells to a slower Vt flavour, none added, moved or resized"
hold_summary "after hold"
close $report

if {![design_is_routed]} {
  error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_hold.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_hold.sdc
