# Port registers' clock after the routed ECO (final revision, last step)
# The whole-block route of the ECO's third step lays the clock wires again,
# and the Vt steps after it look at slack alone. At run relayout-final the
# new wiring left the output registers of cov_data late on their own tree:
# sign-off read them up to 55.6 ps after the port registers' mean at SS,
# against 5% of the period (47.15 ps; specification, Interfaces), behind a
# leaf buffer fed over 53 ps of wire with 181 ps of slew.
# This step gives the buffers on the clock paths of the port registers of
# clk that lie more than port_target from their mean a faster Vt (RVT to
# LVT, LVT to SLVT), footprint for footprint, one at a time: the change
# that lowers the largest distance from the mean most goes first, and a
# change is kept only while setup and hold stay above their guards at both
# corners. Neither a wire nor a footprint changes.
# Reads 5_4_eco_hold.odb and 5_4_eco_in.spef, writes 5_4_eco_hold.odb and
# appends to 5_4_eco.rpt.

utl::set_metrics_stage "eco_port_clock__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_hold.odb 5_4_eco_hold.sdc
set_propagated_clock [all_clocks]
source $::env(BLOCK_ROOT)/flow/final_rc.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_in.spef
}

set report [open $::env(REPORTS_DIR)/5_4_eco.rpt a]
proc port_line {text} {
  puts $text
  puts $::report $text
  flush $::report
}

# In ps. This step reads the late arrival, and sign-off the mean of early
# and late: at relayout-final this step read 50.6 ps where sign-off read
# 55.6 ps, so the target lies well under the 47.15 ps bound.
set port_target 35.0
set setup_guard 1.0
set hold_guard 1.0

# Port registers of clk: every register behind a budgeted input or ahead
# of a budgeted output, as flow/clock_skew.tcl finds them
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
set clk_registers [dict create]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
  dict set clk_registers [file dirname [get_full_name $pin]] $pin
}
set port_pins [dict create]
foreach path [find_timing_paths -from [budgeted [all_inputs]] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
  set inst [file dirname [get_full_name [get_property $path endpoint]]]
  if {[dict exists $clk_registers $inst]} {
    dict set port_pins $inst [dict get $clk_registers $inst]
  }
}
foreach path [find_timing_paths -to [budgeted [all_outputs]] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {
  set inst [file dirname [get_full_name [get_property $path startpoint]]]
  if {[dict exists $clk_registers $inst]} {
    dict set port_pins $inst [dict get $clk_registers $inst]
  }
}
if {[dict size $port_pins] == 0} {
  error "no port register of clk found"
}

# Rising arrival at each port register's clock pin at the slow corner, in
# ps, and the largest distance from their mean
proc port_spread {} {
  sta::find_timing
  set arrivals {}
  dict for {inst pin} $::port_pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      error "no clock arrival at $inst"
    }
    lappend arrivals [list $inst [expr {[$path arrival] * 1e12}]]
  }
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 1]}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set worst 0.0
  set worst_inst ""
  set over {}
  foreach entry $arrivals {
    lassign $entry inst arrival
    set distance [expr {abs($arrival - $mean)}]
    if {$distance > $worst} {
      set worst $distance
      set worst_inst $inst
    }
    if {$distance > $::port_target} {
      lappend over $inst
    }
  }
  return [list $worst $mean $worst_inst $over]
}

proc worst_ps {corner kind} {
  return [expr {[sta::worst_slack_scene [sta::find_scene $corner] $kind] * 1e12}]
}
proc checks_met {} {
  return [expr {[worst_ps slow max] >= $::setup_guard && [worst_ps fast max] >= $::setup_guard \
    && [worst_ps slow min] >= $::hold_guard && [worst_ps fast min] >= $::hold_guard}]
}

# RVT and LVT buffers on a register's clock path, from the register up to
# the port
proc faster {master} {
  if {[regsub {_R$} $master {_L} faster]} {
    return $faster
  }
  regsub {_L$} $master {_SL} faster
  return $faster
}
proc clock_path_buffers {inst_name} {
  set buffers {}
  set inst [sta::sta_to_db_inst [[dict get $::port_pins $inst_name] instance]]
  if {$inst eq "NULL" || $inst eq ""} {
    error "no database instance for $inst_name"
  }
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
    set master [[$cell getMaster] getName]
    if {[string match BUF*_ASAP7_75t_R $master] || [string match BUF*_ASAP7_75t_L $master]} {
      lappend buffers [$cell getName]
    }
    # A buffer's input, or a clock gate's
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

lassign [port_spread] worst mean worst_inst over
port_line [format "port clock   %d port registers of clk, mean %.1f ps at SS, worst %.1f ps from it (%s), %d over %.1f ps" \
  [dict size $port_pins] $mean $worst $worst_inst [llength $over] $port_target]
set base_met [checks_met]
port_line [format "port clock   before: setup %.1f / %.1f ps, hold %.1f / %.1f ps (slow / fast)" \
  [worst_ps slow max] [worst_ps fast max] [worst_ps slow min] [worst_ps fast min]]
if {!$base_met} {
  error "setup or hold is under its guard before the port clock step"
}

set changed 0
set round 0
while {[llength $over] > 0} {
  incr round
  set candidates {}
  foreach inst $over {
    foreach buffer [clock_path_buffers $inst] {
      if {$buffer ni $candidates} {
        lappend candidates $buffer
      }
    }
  }
  set best ""
  set best_worst $worst
  foreach buffer $candidates {
    set cell [get_cells $buffer]
    set old [[[[ord::get_db_block] findInst $buffer] getMaster] getName]
    set new [faster $old]
    replace_cell $cell $new
    lassign [port_spread] trial_worst
    if {$trial_worst < $best_worst - 0.05 && [checks_met]} {
      set best $buffer
      set best_worst $trial_worst
    }
    replace_cell $cell $old
  }
  if {$best eq ""} {
    port_line "port clock   round $round: no change among [llength $candidates] buffers lowers the spread within the guards"
    break
  }
  set cell [get_cells $best]
  set old [[[[ord::get_db_block] findInst $best] getMaster] getName]
  set new [faster $old]
  replace_cell $cell $new
  incr changed
  lassign [port_spread] worst mean worst_inst over
  port_line [format "port clock   round %d: %s %s to %s, worst %.1f ps from the mean (%s), %d over" \
    $round $best $old $new $worst $worst_inst [llength $over]]
}
port_line [format "port clock   %d clock buffers to a faster Vt; worst %.1f ps from the mean %.1f ps at SS" \
  $changed $worst $mean]
port_line [format "port clock   after: setup %.1f / %.1f ps, hold %.1f / %.1f ps (slow / fast)" \
  [worst_ps slow max] [worst_ps fast max] [worst_ps slow min] [worst_ps fast min]]
close $report

if {![design_is_routed]} {
  error "Design has unrouted nets."
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_hold.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_hold.sdc
