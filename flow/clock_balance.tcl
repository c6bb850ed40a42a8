# Clock branches balanced after the tree
# The tree builder balances gated branches on its own delay model, and the
# branches came out up to 155 ps apart at SS on placement parasitics
# (route-leaves), which is where most scan hold cells came from. Here each
# branch is measured with the timer and moved toward the mean arrival of
# the clock's ungated registers. A late branch takes its clock through a
# new buffer from a net further up its own path, and an early one gets
# buffers in front. A gate moves with its whole group, in three passes.
# flow/post_cts.tcl runs the passes on placement estimates after the tree,
# and flow/clock_route_balance.tcl again on a global route.
# No branch is moved above the clock gate it sits under. ORFS sources this
# file inside a procedure, so the settings the procedures share are global.

set ::balance_block [ord::get_db_block]
set ::balance_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set ::balance_tolerance 8.0
set ::balance_step 18.0
set ::balance_tap_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set ::balance_tap 25.0
set ::balance_index 0
set ::balance_loads {}
# Parasitics of the passes: placement estimates here, global routes in
# flow/clock_route_balance.tcl, which sets this to grt and routes the
# nets that a pass changes incrementally.
set ::balance_mode placement
# Names of the buffers and nets a pass adds; each session has its own.
set ::balance_prefix clkbal

proc balance_estimate {} {
  if {$::balance_mode eq "grt"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

proc balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc balance_is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc balance_input {inst} {
  if {[balance_is_gate $inst]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc balance_arrival {iterm} {
  sta::find_timing
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# Nets above a branch input, with the arrival on each, up to the port, a
# clock gate, or anything that is not a plain buffer
proc balance_path_up {input} {
  set path {}
  set iterm $input
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      break
    }
    set driver [balance_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      break
    }
    set iterm [$inst findITerm A]
    set above [$iterm getNet]
    if {$above eq "NULL" || [llength [$above getBTerms]] > 0} {
      break
    }
    lappend path [list $above [balance_arrival $iterm] $inst]
  }
  return $path
}

# Registers of a clock with their clock gate
proc balance_sinks {clock} {
  sta::find_timing
  set sinks {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set gate root
    set walk $iterm
    while {1} {
      set driver [balance_driver [$walk getNet]]
      if {$driver eq "NULL"} {
        break
      }
      set driver_inst [$driver getInst]
      if {[balance_is_gate $driver_inst]} {
        set gate $driver_inst
        break
      }
      set walk [$driver_inst findITerm A]
      if {$walk eq "NULL" || [$walk getNet] eq "NULL"} {
        break
      }
    }
    lappend sinks [list [expr {[$path arrival] * 1e12}] $gate]
  }
  return $sinks
}

proc balance_median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Plans a move of one branch by about shift ps (positive: later): a net
# further up to take the clock from, or a number of buffers
proc balance_plan {inst shift} {
  global balance_step balance_tap balance_loads
  set input [balance_input $inst]
  if {$shift > 0} {
    return [list $inst buffers [expr {max(1, int(round($shift / $balance_step)))}]]
  }
  set here [balance_arrival $input]
  set best ""
  set best_error [expr {abs($shift)}]
  foreach candidate [balance_path_up $input] {
    lassign $candidate net arrival load
    if {$arrival eq ""} {
      continue
    }
    if {[dict exists $balance_loads $net] && [dict get $balance_loads $net] >= 6} {
      continue
    }
    set error [expr {abs($here + $shift - $arrival - $balance_tap)}]
    if {$error < $best_error} {
      set best [list $net $load]
      set best_error $error
    }
  }
  if {$best eq ""} {
    return {}
  }
  dict incr balance_loads [lindex $best 0]
  return [list $inst tap $best]
}

proc balance_apply {move} {
  global balance_block balance_master balance_tap_master balance_index
  lassign $move inst kind value
  set input [balance_input $inst]
  # A tap is a new buffer beside a load of the chosen net, so that the net
  # itself gains no wire and its other branches keep their timing.
  if {$kind eq "tap"} {
    lassign $value net load
    set buffer [odb::dbInst_create $balance_block $balance_tap_master "${::balance_prefix}_$balance_index"]
    set fed [odb::dbNet_create $balance_block "${::balance_prefix}net_$balance_index"]
    incr balance_index
    $fed setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $fed
    $input disconnect
    $input connect $fed
    lassign [$load getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return
  }
  lassign [$inst getLocation] x y
  for {set stage 0} {$stage < $value} {incr stage} {
    set net [$input getNet]
    set buffer [odb::dbInst_create $balance_block $balance_master "${::balance_prefix}_$balance_index"]
    set fed [odb::dbNet_create $balance_block "${::balance_prefix}net_$balance_index"]
    incr balance_index
    $fed setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $fed
    $input disconnect
    $input connect $fed
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
  }
}

proc balance_report {clock label} {
  set arrivals [lmap sink [balance_sinks $clock] {lindex $sink 0}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "clock_balance: %s %s %d registers, %.1f to %.1f ps, mean %.1f, median %.1f" \
    $clock $label [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals] $mean [balance_median $arrivals]]
}

# One pass over the clock gates
proc balance_pass {clock target} {
  global balance_tolerance
  set groups [dict create]
  foreach sink [balance_sinks $clock] {
    lassign $sink arrival gate
    if {$gate ne "root"} {
      dict lappend groups $gate $arrival
    }
  }
  global balance_loads
  set balance_loads [dict create]
  set moves {}
  dict for {inst arrivals} $groups {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set shift [expr {$target - $mean}]
    if {abs($shift) > $balance_tolerance} {
      set move [balance_plan $inst $shift]
      if {[llength $move]} {
        lappend moves $move
      }
    }
  }
  if {$::balance_mode eq "grt"} {
    global_route -start_incremental
  }
  foreach move $moves {
    balance_apply $move
  }
  if {$::balance_mode eq "grt"} {
    detailed_placement
    global_route -end_incremental
  }
  puts "clock_balance: $clock gate pass ($::balance_mode) moved [llength $moves] of [dict size $groups] gates"
  return [llength $moves]
}

# Three passes over each clock's gates toward its ungated registers' mean
proc balance_clocks {} {
  set_propagated_clock [all_clocks]
  foreach clock {clk reg_clk} {
    balance_estimate
    # The ungated registers set the target where there are any, since their
    # branches cannot move at the gate level.
    set sinks [balance_sinks $clock]
    set ungated {}
    foreach sink $sinks {
      if {[lindex $sink 1] eq "root"} {
        lappend ungated [lindex $sink 0]
      }
    }
    if {[llength $ungated]} {
      set target [expr {[tcl::mathop::+ {*}$ungated] / [llength $ungated]}]
    } else {
      set target [balance_median [lmap sink $sinks {lindex $sink 0}]]
    }
    balance_report $clock "before ($::balance_mode)"
    puts [format "clock_balance: %s target %.1f ps" $clock $target]
    for {set pass 0} {$pass < 3} {incr pass} {
      balance_estimate
      balance_pass $clock $target
    }
    balance_estimate
    balance_report $clock "after ($::balance_mode)"
  }

  # Buffers left without loads by a move
  if {$::balance_mode eq "grt"} {
    global_route -start_incremental
  }
  set removed 1
  set dead 0
  while {$removed} {
    set removed 0
    foreach inst [$::balance_block getInsts] {
      if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set removed 1
        incr dead
      }
    }
  }
  if {$::balance_mode eq "grt"} {
    global_route -end_incremental
  }
  puts "clock_balance: $dead clock buffers without loads removed"
}
