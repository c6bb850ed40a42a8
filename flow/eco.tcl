# Timing ECO on the routed database
#
# The routed and filled database is extracted (flow/eco_extract.tcl, in a
# session of its own), and the setup-failing paths
# then take faster Vt flavours of their cells. An ASAP7 cell has the same
# footprint and pins in all three flavours, so the routing stays as it is and
# only the cell masters change. Drivers of nets over 300 ps of slew move to
# SLVT first (flow/eco_slew.tcl). Hold and the SLVT share are reported after
# the swap. Clock buffers on the capture branch of a path that still fails
# then take a slower flavour. The final stage extracts and reports the
# result again.
#
# Reads 5_3_fillcell.odb and 5_4_eco_in.spef, writes 5_4_eco.odb, 5_4_eco.sdc and the report
# 5_4_eco.rpt. A run that ends with unrouted nets fails.

utl::set_metrics_stage "eco__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design [expr {[info exists ::env(ECO_ODB)] ? $::env(ECO_ODB) : "5_3_fillcell.odb"}] 5_1_grt.sdc
set_propagated_clock [all_clocks]
source $::env(BLOCK_ROOT)/flow/final_rc.tcl

# The second round, after the routed ECO (ECO_APPEND), adds to the report
set report [open $::env(REPORTS_DIR)/5_4_eco.rpt [expr {[info exists ::env(ECO_APPEND)] ? "a" : "w"}]]

proc eco_line {text} {
  puts $text
  puts $::report $text
  flush $::report
}

proc eco_timing {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    eco_line [format "%-12s %-4s setup WNS %8.1f ps  TNS %10.1f ps   hold WNS %8.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  eco_line [format "%-12s failing endpoints over both corners: setup %d, hold %d" $label \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
}

proc vt_counts {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}

proc eco_vt {label} {
  set counts [vt_counts]
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  eco_line [format "%-12s cells %6d  LVT %6d  RVT %6d  SLVT %6d (%.1f%%)" $label $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}]]
}

# Parasitics of the routed wires, read for each corner. ECO_ESTIMATE=1 takes
# placement estimates instead, for a trial of the script on an unrouted
# database; such a run stops before it writes anything. Its figures after the
# swap are not meaningful, since the swapped cells' nets lose their estimates.
if {[info exists ::env(ECO_ESTIMATE)]} {
  estimate_parasitics -placement
} else {
  # flow/eco_extract.tcl wrote the SPEF in a session of its own.
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_in.spef
  }
}

eco_timing "routed"
eco_vt "routed"

# Masters before the swap, to list what changed
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Vt swap on the failing paths only
# repair_timing's Vt move crashes on a routed database read from disk (its
# incremental global route has no grid), so the swap is a loop of its own.
# Each round moves the cells of the worst path to every failing endpoint to
# SLVT, while the SLVT share stays under 24%.
set slvt_cap 0.24
set cells_total [expr {[dict get [vt_counts] L] + [dict get [vt_counts] R] + [dict get [vt_counts] SL]}]
set slvt_count [dict get [vt_counts] SL]
set db_libs [[ord::get_db] getLibs]

proc slvt_master {master} {
  if {![regsub {_ASAP7_75t_(L|R)$} [$master getName] {_ASAP7_75t_SL} name]} {
    return ""
  }
  foreach lib $::db_libs {
    set found [$lib findMaster $name]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return ""
}

# A faster cell also shortens the hold paths through it, so the cells on any
# hold path with under 20 ps of slack keep their flavour. They are found from
# paths: a pin slack read between swaps left the timing graph inconsistent
# (grt-blockcarry's ECO then reported -574 ps with no failing endpoint).
set hold_guard 20

proc path_cells {paths} {
  set cells {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell ne ""} {
        dict set cells [get_full_name $cell] $cell
      }
    }
  }
  return $cells
}

source $::env(BLOCK_ROOT)/flow/eco_slew.tcl

for {set round 1} {$round <= 20} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0]
  if {[llength $paths] == 0} {
    break
  }
  # Path ends go stale once the timing changes, so every query comes before
  # the first swap of the round.
  set candidates [path_cells $paths]
  set hold_cells [path_cells [find_timing_paths -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $hold_guard]]
  set swaps {}
  dict for {name cell} $candidates {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock] || [dict exists $hold_cells $name]} {
      continue
    }
    set target [slvt_master [$inst getMaster]]
    if {$target ne ""} {
      lappend swaps $cell [$target getName]
    }
  }
  set moved 0
  foreach {cell target} $swaps {
    if {$slvt_count >= $slvt_cap * $cells_total} {
      break
    }
    replace_cell $cell $target
    incr slvt_count
    incr moved
  }
  eco_line [format "round %2d     %4d failing endpoints, %5d cells moved to SLVT" $round [llength $paths] $moved]
  if {$moved == 0} {
    break
  }
}

# Capture clocks of the paths that still fail
# Where a failing path's capture register is clocked earlier than its launch
# register, the clock buffers that lie on the capture branch only take a
# slower Vt: the capture edge comes later, by a few picoseconds a buffer,
# and the routing stays as it is. Buffers that also clock the launch register
# are left, since slowing them moves both ends. Each change is kept only if
# the setup shortfall against a small target falls and the fast corner's
# worst hold slack and count of hold misses do not get worse; the hold step
# (flow/eco_hold.tcl) then restores its margin on data paths.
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

source $::env(BLOCK_ROOT)/flow/eco_clock.tcl

# Setup slack aimed at, in ps (the SDC's unit): a little above zero, since
# sign-off's own extraction may read a picosecond or two apart
set capture_target 2.0

# Shortfall against the target summed over the endpoints under it (ps,
# negative), the fast corner's worst hold slack, and the count of hold misses
proc capture_state {} {
  set shortfall 0.0
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $::capture_target] {
    set shortfall [expr {$shortfall + [get_property $path slack] - $::capture_target}]
  }
  set fast [sta::find_scene fast]
  return [list $shortfall [sta::worst_slack_scene $fast min] [sta::endpoint_violation_count min]]
}

set clock_slowed 0
set tried [dict create]
for {set round 1} {$round <= 40} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
    -slack_max $capture_target]
  if {[llength $paths] == 0} {
    break
  }
  # One buffer a round: the one nearest the capture register of the worst
  # failing path, on the capture branch only, not yet tried
  set choice ""
  foreach path $paths {
    set capture [get_cells -quiet -of_objects [get_property $path endpoint]]
    set launch [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$capture eq "" || $launch eq ""} {
      continue
    }
    set capture_inst [sta::sta_to_db_inst $capture]
    set launch_inst [sta::sta_to_db_inst $launch]
    if {[$capture_inst findITerm CLK] eq "NULL"} {
      continue
    }
    set shared [dict create]
    if {[$launch_inst findITerm CLK] ne "NULL"} {
      foreach cell [clock_chain $launch_inst] {
        dict set shared [$cell getName] 1
      }
    }
    foreach cell [clock_chain $capture_inst] {
      set name [$cell getName]
      if {[dict exists $shared $name] || [dict exists $tried $name]} {
        continue
      }
      if {[slower_master [$cell getMaster]] ne ""} {
        set choice $cell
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
  dict set tried [$choice getName] 1
  lassign [capture_state] tns hold misses
  set old [[$choice getMaster] getName]
  set sta_cell [sta::find_instance [$choice getName]]
  if {$sta_cell eq "NULL" || $sta_cell eq ""} {
    error "capture clock cell [$choice getName] not found by the timer"
  }
  replace_cell $sta_cell [[slower_master [$choice getMaster]] getName]
  lassign [capture_state] new_tns new_hold new_misses
  if {$new_tns > $tns && $new_hold >= min($hold, 0.0) && $new_misses <= $misses} {
    incr clock_slowed
    eco_line [format "capture %2d   %s %s to %s: shortfall %.1f to %.1f ps" $round [$choice getName] \
      $old [[$choice getMaster] getName] $tns $new_tns]
  } else {
    replace_cell $sta_cell $old
  }
}
eco_line "capture      $clock_slowed clock buffers on capture branches moved to a slower Vt"

# Launch clocks of the paths that still fail
# Where a failing path starts late, at a macro on a long clock branch above
# all, the clock buffers on its launch branch only take a faster Vt, which
# brings the launch edge forward and, at a macro, also its capture of the
# address paths that miss hold. Each change is kept on the capture pass's
# terms. Only the base revision's chain asks for it (ECO_LAUNCH=1): the
# final revision's ECO stage adds cells and routes again instead.
if {[info exists ::env(ECO_LAUNCH)] && $::env(ECO_LAUNCH) == 1} {
  set clock_hastened 0
  set tried_launch [dict create]
  for {set round 1} {$round <= 40} {incr round} {
    set paths [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
      -slack_max $capture_target]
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
      set launch_pin [clock_pin $launch_inst]
      if {$launch_pin eq ""} {
        continue
      }
      set shared [dict create]
      set capture_pin [clock_pin $capture_inst]
      if {$capture_pin ne ""} {
        foreach cell [clock_chain $capture_inst $capture_pin] {
          dict set shared [$cell getName] 1
        }
      }
      foreach cell [clock_chain $launch_inst $launch_pin] {
        set name [$cell getName]
        if {[dict exists $shared $name] || [dict exists $tried_launch $name]} {
          continue
        }
        if {[faster_master [$cell getMaster]] ne ""} {
          set choice $cell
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
    dict set tried_launch [$choice getName] 1
    lassign [capture_state] tns hold misses
    set old [[$choice getMaster] getName]
    set sta_cell [sta::find_instance [$choice getName]]
    if {$sta_cell eq "NULL" || $sta_cell eq ""} {
      error "launch clock cell [$choice getName] not found by the timer"
    }
    replace_cell $sta_cell [[faster_master [$choice getMaster]] getName]
    lassign [capture_state] new_tns new_hold new_misses
    if {$new_tns > $tns && $new_hold >= min($hold, 0.0) && $new_misses <= $misses} {
      incr clock_hastened
      eco_line [format "launch  %2d   %s %s to %s: shortfall %.1f to %.1f ps" $round [$choice getName] \
        $old [[$choice getMaster] getName] $tns $new_tns]
    } else {
      replace_cell $sta_cell $old
    }
  }
  eco_line "launch       $clock_hastened clock buffers on launch branches moved to a faster Vt"
}

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "the Vt swap added instance $name"
  }
  set master [[$inst getMaster] getName]
  if {[dict get $before $name] ne $master} {
    incr swapped
    regsub {_ASAP7_75t_(SL|L|R)$} [dict get $before $name] {} old_base
    regsub {_ASAP7_75t_(SL|L|R)$} $master {} new_base
    if {$old_base ne $new_base} {
      error "the Vt swap changed $name from [dict get $before $name] to $master"
    }
  }
}
if {[llength [[ord::get_db_block] getInsts]] != [dict size $before]} {
  error "the Vt swap removed instances"
}
eco_line "swapped      $swapped cells to another Vt flavour, none added, moved or resized"

eco_timing "after swap"
eco_vt "after swap"
close $report

if {[info exists ::env(ECO_ESTIMATE)] || ![design_is_routed]} {
  error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
