# Routed ECO with new cells, after the Vt steps
# Hold endpoints still under the target at FF get a delay cell in front of
# their pin, and drivers still over the slew limit take a stronger size.
# A register that the tree builder hung on a net of the tree's upper levels,
# among clock buffers, moves to the nearest leaf net when its clock slew is
# over the limit (route-clone: u_bins.u_read_port.cov_data[121], 70 um from
# its driver, 106 ps at TT against 60 ps).
# A leaf buffer whose registers are over the clock slew limit moves to
# their centre.
# A long net on a failing path gets repeaters along its length.
# All of these change nets or footprints. The changed nets get a new global
# route; then every wire is dropped and the guides kept, for a detailed
# route of the whole block (flow/eco_reroute.tcl). Reads 5_4_eco_hold.odb
# and its extraction 5_4_eco_route_in.spef, writes 5_4_eco_edit.odb.

utl::set_metrics_stage "eco_route__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_hold.odb 5_4_eco_hold.sdc
# Layers and adjustments of the flow's global route
source $::env(FASTROUTE_TCL)
source $::env(BLOCK_ROOT)/flow/route_layers.tcl
set_propagated_clock [all_clocks]
source $::env(BLOCK_ROOT)/flow/final_rc.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_route_in.spef
}

set report [open $::env(REPORTS_DIR)/5_4_eco.rpt a]
proc route_line {text} {
  puts $text
  puts $::report $text
  flush $::report
}

# In ps, the SDC's unit
set hold_target 5.0
set setup_guard 30.0
set slew_limit 300.0
set block [ord::get_db_block]
set db [ord::get_db]

proc route_summary {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    route_line [format "%-12s %-4s setup WNS %8.1f ps   hold WNS %8.1f ps" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
}
route_summary "before route ECO"

# Hold endpoints, read before any edit
# A delay cell goes in only where setup keeps the guard, sized from the
# hold that is missing.
# The path ends are read out first: a setup query on a pin starts a new
# search, which frees the hold search's path ends (a later read of one
# crashed the session).
set hold_ends {}
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $hold_target] {
  lappend hold_ends [list [get_property $path endpoint] [get_property $path slack]]
}
set hold_pins {}
foreach end $hold_ends {
  lassign $end pin slack
  if {[get_property $pin is_port]} {
    continue
  }
  set missing [expr {$hold_target - $slack}]
  set setup [get_property $pin slack_max]
  lappend hold_pins [list $pin $missing $setup]
}

# Drivers over the slew limit at either corner
set slew_cells {}
foreach net [get_nets *] {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > $slew_limit} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 1} {
      lappend slew_cells [list [get_cells -of_objects $driver] $worst]
    }
  }
}

# Long nets on failing paths
# A signal net whose driver sees negative setup slack at either corner, or
# whose loads see more than the slew limit, and whose loads' centre lies
# more than long_net_length from its driver (Manhattan) gets repeaters,
# one for each repeater_spacing of that distance, evenly on the straight
# line from the driver to that centre. A stronger driver does not mend a
# wire's own delay, and an SRAM's output cannot be resized. At run
# relayout-idle, the final revision's routed database missed setup by
# 79.0 ps at SS on the net u_bins.gen_bank[8].u_bank.rdata[90], about
# 250 um from bank 8's pin to the read port's AO22 cells, 88 fF, with no
# buffer; the Vt steps moved no cell on it. Nets with a port are left to
# the ports' own budgets.
set long_net_length 100.0
set repeater_spacing 100.0
set repeater_master [$db findMaster BUFx6f_ASAP7_75t_L]
if {$repeater_master eq "NULL"} {
  error "no repeater master BUFx6f_ASAP7_75t_L"
}
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  if {$driver_pin eq "NULL" || $driver_pin eq ""} {
    continue
  }
  set slack [get_property $driver_pin slack_max]
  set loads {}
  set worst_slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend loads $iterm
    set load_pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst_slew [expr {max($worst_slew, [get_property $load_pin slew_max])}]
  }
  if {[llength $loads] == 0 || ($slack eq "" || $slack >= 0.0) && $worst_slew <= $slew_limit} {
    continue
  }
  lassign [box_centre [$driver getBBox]] dx dy
  set cx 0
  set cy 0
  foreach iterm $loads {
    lassign [box_centre [[$iterm getInst] getBBox]] lx ly
    incr cx $lx
    incr cy $ly
  }
  set cx [expr {$cx / [llength $loads]}]
  set cy [expr {$cy / [llength $loads]}]
  set distance [expr {(abs($cx - $dx) + abs($cy - $dy)) / double([$block getDbUnitsPerMicron])}]
  if {$distance <= $long_net_length} {
    continue
  }
  lappend long_nets [list $net $driver $loads $dx $dy $cx $cy $distance $slack $worst_slew]
}

# Registers on the tree's upper nets
# The clock slew limit is 60 ps at TT (specification, Clock tree); this
# session holds the slow and fast corners, and a register over 60 ps at the
# slow corner is taken, which is stricter.
set clock_slew_limit 60.0
set clock_moves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "A" && [string match BUF* $master]} {
      lappend buffers $inst
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
      lappend registers $iterm
    }
  }
  if {[llength $buffers] < 2 || [llength $registers] == 0} {
    continue
  }
  foreach iterm $registers {
    set pin [sta::find_pin [[$iterm getInst] getName]/CLK]
    set slew [get_property $pin slew_max]
    if {$slew <= $clock_slew_limit} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance 0
    foreach buffer $buffers {
      set out [[$buffer findITerm Y] getNet]
      if {$out eq "NULL"} {
        continue
      }
      # A leaf: its net reaches registers and no further buffer
      set leaf 0
      foreach load [$out getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set name [[$load getMTerm] getName]
        if {$name eq "CLK" && ![string match ICG* [[[$load getInst] getMaster] getName]]} {
          set leaf 1
        } elseif {$name eq "A"} {
          set leaf 0
          break
        }
      }
      if {!$leaf} {
        continue
      }
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      route_line [format "  clock %s %.0f ps at the slow corner: no leaf on its net, kept" \
        [[$iterm getInst] getName] $slew]
      continue
    }
    lappend clock_moves [list $iterm $net [[$best findITerm Y] getNet] $slew [expr {$best_distance / 1000.0}]]
  }
}

# Leaf buffers whose registers see more than the clock slew limit at the
# slow corner move to the centre of those registers. On route-final2's
# database, clkbuf_3_3_0_clkgate_clone_net_94 drove its 18 registers from
# 25 um to their left and 20 um above them, and the registers saw up to
# 63.4 ps at TT (65.9 ps at SS).
set leaf_moves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set registers {}
  set other 0
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]] \
        && ![[$inst getMaster] isBlock]} {
      lappend registers $inst
      set worst [expr {max($worst, [get_property [sta::find_pin [$inst getName]/CLK] slew_max])}]
    } else {
      incr other
    }
  }
  if {$other > 0 || [llength $registers] == 0 || $worst <= $clock_slew_limit} {
    continue
  }
  set sx 0
  set sy 0
  foreach inst $registers {
    set box [$inst getBBox]
    incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $registers]
  lappend leaf_moves [list [$driver getInst] [expr {$sx / $count}] [expr {$sy / $count}] $worst $count]
}

global_route -start_incremental
remove_fillers

# Every cell now placed stays where it is; only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set touched {}
set edited {}
set added 0
foreach entry $hold_pins {
  lassign $entry pin missing setup
  if {$setup ne "" && $setup < $missing + $setup_guard} {
    route_line [format "  hold %s needs %.1f ps, setup slack %.1f ps: kept" [get_full_name $pin] $missing $setup]
    continue
  }
  set master [$db findMaster [expr {$missing > 12.0 ? "HB2xp67_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R"}]]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set location [[$iterm getInst] getLocation]
  set cell [odb::dbInst_create $block $master "hold_eco_$added"]
  $cell setLocation [lindex $location 0] [lindex $location 1]
  $cell setPlacementStatus PLACED
  lappend edited $cell
  set delayed [odb::dbNet_create $block "hold_eco_net_$added"]
  $iterm disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $delayed
  $iterm connect $delayed
  lappend touched $net $delayed
  incr added
}
route_line "hold         $added delay cells added"

set repeaters 0
set repeated_drivers {}
foreach entry $long_nets {
  lassign $entry net driver loads dx dy cx cy distance slack slew
  # The loads as they stand now: a delay cell added above takes the place
  # of the load pin it serves.
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set count [expr {int(ceil($distance / $repeater_spacing)) - 1}]
  set width [$repeater_master getWidth]
  set height [$repeater_master getHeight]
  set from $net
  for {set k 1} {$k <= $count} {incr k} {
    set fraction [expr {double($k) / ($count + 1)}]
    set x [expr {round($dx + $fraction * ($cx - $dx) - $width / 2)}]
    set y [expr {round($dy + $fraction * ($cy - $dy) - $height / 2)}]
    set cell [odb::dbInst_create $block $repeater_master "long_eco_$repeaters"]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend edited $cell
    set to [odb::dbNet_create $block "long_eco_net_$repeaters"]
    [$cell findITerm A] connect $from
    [$cell findITerm Y] connect $to
    lappend touched $from $to
    set from $to
    incr repeaters
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $from
  }
  lappend repeated_drivers [[$driver getInst] getName]
  route_line [format "  long net %s: %d loads %.0f um from its driver, setup slack %s, slew %.0f ps: %d repeaters" \
    [$net getName] [llength $loads] $distance \
    [expr {$slack eq "" ? "none" : [format "%.1f ps" $slack]}] $slew $count]
}
route_line "long nets    [llength $long_nets] nets given $repeaters repeaters"

# The next stronger master of the same cell and Vt, skipping the flavours
# that the flow bars (x1p and xp sizes)
proc stronger_master {name} {
  if {![regexp {^(.*)x([0-9]+)(f?)_ASAP7_75t_(SL|L|R)$} $name -> base size suffix vt]} {
    return ""
  }
  foreach larger {2 3 4 5 6 8 10 12 16} {
    if {$larger <= $size} {
      continue
    }
    set master [[ord::get_db] findMaster "${base}x${larger}${suffix}_ASAP7_75t_$vt"]
    if {$master ne "NULL"} {
      return $master
    }
  }
  return ""
}

set resized 0
foreach entry $slew_cells {
  lassign $entry cell slew
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst getName] in $repeated_drivers} {
    continue
  }
  set name [[$inst getMaster] getName]
  set master [stronger_master $name]
  if {$master eq "" || [string match clk* [$inst getName]]} {
    route_line [format "  slew %s (%s, %.0f ps): kept" [get_full_name $cell] $name $slew]
    continue
  }
  $inst swapMaster $master
  $inst setPlacementStatus PLACED
  lappend edited $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend touched [$iterm getNet]
    }
  }
  incr resized
}
route_line "slew         $resized drivers resized"

foreach move $clock_moves {
  lassign $move iterm from to slew distance
  $iterm disconnect
  $iterm connect $to
  lappend touched $from $to
  route_line [format "  clock %s %.0f ps at the slow corner: from %s to leaf %s, %.1f um away" \
    [[$iterm getInst] getName] $slew [$from getName] [$to getName] $distance]
}
route_line "clock        [llength $clock_moves] registers moved from upper tree nets to a leaf"

foreach move $leaf_moves {
  lassign $move inst x y slew count
  lassign [$inst getLocation] old_x old_y
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  lappend edited $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      lappend touched [$iterm getNet]
    }
  }
  route_line [format "  leaf %s %.0f ps at the slow corner: from (%.1f, %.1f) to the centre of its %d registers (%.1f, %.1f) um" \
    [$inst getName] $slew [expr {$old_x / 1000.0}] [expr {$old_y / 1000.0}] $count \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
route_line "leaf         [llength $leaf_moves] leaf buffers moved to their registers"

# The edited cells keep a site free on each side, so that no pin of a
# locked neighbour loses its access. This was added against DRT-1231 on
# route-final2's ECO, which it did not cure; it stays as a guard.
foreach cell $edited {
  dpl::set_padding_inst $cell 1 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# A trial of the edits alone stops here.
if {[info exists ::env(ECO_ROUTE_TRIAL)]} {
  route_summary "edited, unrouted"
  exit
}

# Wires of every net whose pins changed or moved get a new global route,
# which gives them guides.
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
route_line "route        [llength [lsort -unique $touched]] nets given a new global route"
global_route -end_incremental

# Then every signal and clock wire is dropped, and the guides stay: the
# detailed route runs again on the whole block, in a session of its own
# (flow/eco_reroute.tcl). An incremental detailed route on route-final2's
# database stopped about ten minutes in with DRT-1231 on the scan-enable
# pin of u_bins.gen_pair[0].entry[0], 5 um or more from any edit, in each
# of four runs, also with that pin's net and the nets of every cell within
# 2 um of an edit routed again. The router reworks the whole block in an
# incremental route anyway (eco-route on the base revision: 49 minutes for
# its first pass), so a route from the guides costs little more than one.
set dropped 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr dropped
  }
}
route_line "route        $dropped wires dropped, guides kept, for a detailed route of the whole block"
close $report
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_edit.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_edit.sdc
