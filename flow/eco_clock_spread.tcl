# Spread of clk's arrivals at its registers after the routed ECO (last step
# of the ECO stage, both revisions)
# The tree stage balances on estimated and global-route wires, and the
# routed ECO's Vt steps look at slack alone. The spread of clk's arrival at
# its registers (specification, Clock tree) is set by a few branches at
# either end: 156.6 ps at SS on the base revision after the change to idle
# (base-launch), 113.0 ps on the final revision (relayout-final).
# This step moves the buffers above the registers at the ends of the
# spread, footprint for footprint: buffers above the latest registers take
# a faster Vt (RVT to LVT, LVT to SLVT), buffers above the earliest a
# slower one (SLVT to LVT, LVT to RVT). One change a round: the one that
# narrows the spread most, or leaves it and takes the most registers away
# from its ends, goes first, and a change is kept only while setup and hold
# stay above their guards at both corners and the port registers stay
# within the port clock step's target at SS (late arrival) and at FF
# (early arrival): on relayout-final's ECO database a first version that
# read SS alone took the port registers at FF from 40.6 to 43.5 ps of
# their mean (make clock-skew), against 47.15 ps. Neither a wire nor a footprint
# changes.
# Reads 5_4_eco_hold.odb and 5_4_eco_in.spef, writes 5_4_eco_hold.odb and
# appends to 5_4_eco.rpt.

utl::set_metrics_stage "eco_clock_spread__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_hold.odb 5_4_eco_hold.sdc
set_propagated_clock [all_clocks]
source $::env(BLOCK_ROOT)/flow/final_rc.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_in.spef
}

set report [open $::env(REPORTS_DIR)/5_4_eco.rpt a]
proc spread_line {text} {
  puts $text
  puts $::report $text
  flush $::report
}

# In ps. The spread's bound is the specification's (Clock tree); the step
# stops there. Registers within end_band of an end count as at that end,
# and buffers above registers within candidate_band of an end are tried.
set spread_target 60.0
set end_band 2.0
set candidate_band 5.0
set max_candidates 40
set max_rounds 60
# Changes whose setup and hold check failed are not tried again, and at
# most max_checks changes are checked a round: each check is a full
# timing update.
set max_checks 8
set max_checked 120
set port_target 35.0

set block [ord::get_db_block]

# Registers of clk, macros left out, as flow/clock_skew.tcl counts them
# Each register by its timing name, with its clock pin and its database
# instance
set flop_pins [dict create]
set flop_insts [dict create]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [file dirname [get_full_name $pin]]
  dict set flop_pins $name $pin
  dict set flop_insts $name $inst
}
if {[dict size $flop_pins] == 0} {
  error "no register of clk found"
}

# Port registers of clk, as flow/eco_port_clock.tcl finds them
set unbudgeted {clk reg_clk rst_n reg_rst_n test_mode scan_en scan_in* scan_out*}
proc budgeted {ports} {
  set kept {}
  foreach port $ports {
    set name [get_full_name $port]
    set match 0
    foreach pattern $::unbudgeted {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} {
      lappend kept $port
    }
  }
  return $kept
}
set port_insts [dict create]
foreach path [find_timing_paths -from [budgeted [all_inputs]] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
  set inst [file dirname [get_full_name [get_property $path endpoint]]]
  if {[dict exists $flop_pins $inst]} {
    dict set port_insts $inst 1
  }
}
foreach path [find_timing_paths -to [budgeted [all_outputs]] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
  set inst [file dirname [get_full_name [get_property $path startpoint]]]
  if {[dict exists $flop_pins $inst]} {
    dict set port_insts $inst 1
  }
}
if {[dict size $port_insts] == 0} {
  error "no port register of clk found"
}

# Rising arrival at a register's clock pin at the slow corner, in ps. The
# pin's property brings the arrivals up to date only as far as the pin's
# level, so a trial change costs no full timing update; it is in the SDC's
# unit, which the first register's arrival path confirms as ps.
proc arrival_ps {inst} {
  set value [get_property [dict get $::flop_pins $inst] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no clock arrival at $inst"
  }
  return $value
}
sta::find_timing
dict for {inst pin} $flop_pins {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || abs([$path arrival] * 1e12 - [arrival_ps $inst]) > 0.01} {
    error "clock arrival at $inst: the pin property does not read in ps"
  }
  break
}
# Early arrival at a port register's clock pin at the fast corner, in ps:
# the port registers' bound holds at every corner
proc early_ps {inst} {
  set value [get_property [dict get $::flop_pins $inst] arrival_min_rise]
  if {![string is double -strict $value]} {
    error "no early clock arrival at $inst"
  }
  return $value
}
proc read_all_arrivals {} {
  set ::arrivals [dict create]
  dict for {inst pin} $::flop_pins {
    dict set ::arrivals $inst [arrival_ps $inst]
  }
  set ::early [dict create]
  dict for {inst flag} $::port_insts {
    dict set ::early $inst [early_ps $inst]
  }
}

# Largest distance of the port registers' early arrivals from their mean,
# with some of them overridden
proc port_early_worst {overrides} {
  set values {}
  set sum 0.0
  dict for {inst arrival} $::early {
    if {[dict exists $overrides $inst]} {
      set arrival [dict get $overrides $inst]
    }
    lappend values $arrival
    set sum [expr {$sum + $arrival}]
  }
  set mean [expr {$sum / [llength $values]}]
  set worst 0.0
  foreach arrival $values {
    set worst [expr {max($worst, abs($arrival - $mean))}]
  }
  return $worst
}

# Spread, registers at its ends and the port registers' largest distance
# from their mean, over the arrivals with some of them overridden
proc spread_of {overrides} {
  set high -1e9
  set low 1e9
  dict for {inst arrival} $::arrivals {
    if {[dict exists $overrides $inst]} {
      set arrival [dict get $overrides $inst]
    }
    if {$arrival > $high} {
      set high $arrival
    }
    if {$arrival < $low} {
      set low $arrival
    }
  }
  set at_ends 0
  set port_sum 0.0
  set port_values {}
  dict for {inst arrival} $::arrivals {
    if {[dict exists $overrides $inst]} {
      set arrival [dict get $overrides $inst]
    }
    if {$arrival > $high - $::end_band || $arrival < $low + $::end_band} {
      incr at_ends
    }
    if {[dict exists $::port_insts $inst]} {
      lappend port_values $arrival
      set port_sum [expr {$port_sum + $arrival}]
    }
  }
  set port_mean [expr {$port_sum / [llength $port_values]}]
  set port_worst 0.0
  foreach arrival $port_values {
    set port_worst [expr {max($port_worst, abs($arrival - $port_mean))}]
  }
  return [list [expr {$high - $low}] $at_ends $high $low $port_worst]
}

proc worst_ps {corner kind} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $kind] * 1e12}]
}
proc checks_met {} {
  return [expr {[worst_ps slow max] >= $::setup_guard && [worst_ps fast max] >= $::setup_guard \
    && [worst_ps slow min] >= $::hold_guard && [worst_ps fast min] >= $::hold_guard}]
}

proc faster {master} {
  if {[regsub {_R$} $master {_L} faster]} {
    return $faster
  }
  if {[regsub {_L$} $master {_SL} faster]} {
    return $faster
  }
  return ""
}
proc slower {master} {
  if {[regsub {_SL$} $master {_L} slower]} {
    return $slower
  }
  if {[regsub {_L$} $master {_R} slower]} {
    return $slower
  }
  return ""
}

# Buffers on each register's clock path, from the register up to the port,
# and the registers below each buffer
set below [dict create]
proc clock_path_buffers {inst_name} {
  set buffers {}
  set inst [dict get $::flop_insts $inst_name]
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    return {}
  }
  set net [$clock_pin getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[string match BUF*_ASAP7_75t_* [[$cell getMaster] getName]]} {
      lappend buffers [$cell getName]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $buffers
}
dict for {inst pin} $flop_pins {
  set path_buffers [clock_path_buffers $inst]
  dict set flop_buffers $inst $path_buffers
  foreach buffer $path_buffers {
    dict lappend below $buffer $inst
  }
}

read_all_arrivals
lassign [spread_of {}] spread at_ends high low port_worst
set setup_guard [expr {min(1.0, [worst_ps slow max], [worst_ps fast max])}]
set hold_guard [expr {min(1.0, [worst_ps slow min], [worst_ps fast min])}]
set port_guard [expr {max($port_target, $port_worst)}]
set port_early [port_early_worst {}]
set port_early_guard [expr {max($port_target, $port_early)}]
spread_line [format "clock spread %d registers of clk, %.1f to %.1f ps at SS, spread %.1f ps, %d within %.1f ps of an end" \
  [dict size $flop_pins] $low $high $spread $at_ends $end_band]
spread_line [format "clock spread before: setup %.1f / %.1f ps, hold %.1f / %.1f ps (slow / fast), %d port registers within %.1f ps of their mean" \
  [worst_ps slow max] [worst_ps fast max] [worst_ps slow min] [worst_ps fast min] [dict size $port_insts] $port_worst]
spread_line [format "clock spread guards: setup %.1f ps, hold %.1f ps, port registers %.1f ps at SS and %.1f ps at FF (early, %.1f ps before)" \
  $setup_guard $hold_guard $port_guard $port_early_guard $port_early]

set changed 0
set tried 0
set checked 0
set failed [dict create]
for {set round 1} {$round <= $max_rounds && $spread > $spread_target} {incr round} {
  set round_at [clock milliseconds]
  # Candidates: buffers above the registers near either end, each with the
  # direction that moves those registers inward, the ones above the most
  # such registers first
  set late_count [dict create]
  set early_count [dict create]
  dict for {inst arrival} $arrivals {
    if {$arrival > $high - $candidate_band} {
      foreach buffer [dict get $flop_buffers $inst] {
        dict incr late_count $buffer
      }
    }
    if {$arrival < $low + $candidate_band} {
      foreach buffer [dict get $flop_buffers $inst] {
        dict incr early_count $buffer
      }
    }
  }
  set candidates {}
  dict for {buffer count} $late_count {
    if {![dict exists $failed "$buffer faster"]} {
      lappend candidates [list $buffer faster $count]
    }
  }
  dict for {buffer count} $early_count {
    if {![dict exists $failed "$buffer slower"]} {
      lappend candidates [list $buffer slower $count]
    }
  }
  set candidates [lrange [lsort -integer -decreasing -index 2 $candidates] 0 [expr {$max_candidates - 1}]]

  # Spread of each change, from the arrivals of the registers below it
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate buffer direction
    set old [[[$block findInst $buffer] getMaster] getName]
    set new [$direction $old]
    if {$new eq "" || [[ord::get_db] findMaster $new] eq "NULL"} {
      continue
    }
    set cell [get_cells $buffer]
    replace_cell $cell $new
    set overrides [dict create]
    set early_overrides [dict create]
    foreach inst [dict get $below $buffer] {
      dict set overrides $inst [arrival_ps $inst]
      if {[dict exists $port_insts $inst]} {
        dict set early_overrides $inst [early_ps $inst]
      }
    }
    replace_cell $cell $old
    incr tried
    lassign [spread_of $overrides] trial_spread trial_ends trial_high trial_low trial_port
    if {$trial_port > $port_guard} {
      continue
    }
    if {[dict size $early_overrides] > 0 && [port_early_worst $early_overrides] > $port_early_guard} {
      continue
    }
    if {$trial_spread < $spread - 0.05 || ($trial_spread <= $spread + 0.01 && $trial_ends < $at_ends)} {
      lappend ranked [list $buffer $old $new $trial_spread $trial_ends $direction]
    }
  }
  set ranked [lsort -real -index 3 [lsort -integer -index 4 $ranked]]
  set ranked_at [clock milliseconds]

  # The best change that keeps setup and hold
  set taken ""
  foreach entry [lrange $ranked 0 [expr {$max_checks - 1}]] {
    lassign $entry buffer old new trial_spread trial_ends direction
    set cell [get_cells $buffer]
    replace_cell $cell $new
    incr checked
    if {[checks_met]} {
      set taken $entry
      break
    }
    replace_cell $cell $old
    dict set failed "$buffer $direction" 1
  }
  if {$taken eq ""} {
    if {[llength $ranked] == 0 || $checked >= $max_checked} {
      spread_line "clock spread round $round: no change among [llength $candidates] buffers narrows the spread within the guards"
      break
    }
    # Those checked are not tried again: the next round takes others
    continue
  }
  incr changed
  read_all_arrivals
  lassign [spread_of {}] spread at_ends high low port_worst
  lassign $taken buffer old new
  spread_line [format "clock spread round %d: %s %s to %s, %.1f to %.1f ps, spread %.1f ps, %d at an end" \
    $round $buffer $old $new $low $high $spread $at_ends]
  puts [format "clock spread round %d: %d candidates, %d ranked, %.1f s to rank, %.1f s to check" $round \
    [llength $candidates] [llength $ranked] [expr {($ranked_at - $round_at) / 1000.0}] \
    [expr {([clock milliseconds] - $ranked_at) / 1000.0}]]
}
spread_line [format "clock spread %d clock buffers changed, %d changes tried, %d checked; %.1f to %.1f ps at SS, spread %.1f ps" \
  $changed $tried $checked $low $high $spread]
spread_line [format "clock spread after: setup %.1f / %.1f ps, hold %.1f / %.1f ps (slow / fast), port registers within %.1f ps at SS and %.1f ps at FF (early)" \
  [worst_ps slow max] [worst_ps fast max] [worst_ps slow min] [worst_ps fast min] $port_worst [port_early_worst {}]]
close $report

if {![design_is_routed]} {
  error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_hold.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_hold.sdc
