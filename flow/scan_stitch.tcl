# Scan stitching by clock gate and location after global placement
#
# The reg_clk flops form the last chain and the clk flops share the others, so
# no chain mixes the two domains. SDFHx1 has only QN, so every stage inverts
# the shifted data.

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set core [$block getCoreArea]
set core_left [$core xMin]

# Source port of a clock pin, through clock gates, buffers and inverters
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Removes the dead cone left behind a net that lost its loads: ties and buffers.
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      return
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_driver $input
    }
  }
  odb::dbNet_destroy $net
}

proc pin_height {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Scan flops by domain
set domains [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    error "scan stitch: [$inst getName] has no clock from clk or reg_clk"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $x $y $inst]
}

# Chain order
# Neighbours in a chain should share a clock leaf, or the shift path crosses
# two branches of the tree and needs hold cells. Flops are grouped by the
# clock gate that drives them, each group is walked in strips across its
# longer side, the groups follow one another by nearest centroid from the
# west edge, and the whole walk is cut into chains of equal length.
proc clock_gate_of {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      return root
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return root
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return root
    }
  }
}

proc strip_order {flops} {
  set xs [lmap flop $flops {lindex $flop 0}]
  set ys [lmap flop $flops {lindex $flop 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  # Strips of 5.4 um (20 rows) run along the longer side.
  set pitch 5400
  if {$width >= $height} {
    set along 0
    set across 1
    set base [tcl::mathfunc::min {*}$ys]
  } else {
    set along 1
    set across 0
    set base [tcl::mathfunc::min {*}$xs]
  }
  set keyed {}
  foreach flop $flops {
    set strip [expr {([lindex $flop $across] - $base) / $pitch}]
    set position [lindex $flop $along]
    if {$strip % 2} {
      set position [expr {-$position}]
    }
    lappend keyed [list $strip $position [lindex $flop 2]]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap flop $keyed {lindex $flop 2}]
}

proc gate_walk {flops} {
  set groups [dict create]
  foreach flop $flops {
    dict lappend groups [clock_gate_of [[lindex $flop 2] findITerm CLK]] $flop
  }
  set pending {}
  dict for {gate members} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      incr sum_x [lindex $flop 0]
      incr sum_y [lindex $flop 1]
    }
    set count [llength $members]
    lappend pending [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $gate]
  }
  set x [tcl::mathfunc::min {*}[lmap group $pending {lindex $group 0}]]
  set y 0
  set walk {}
  while {[llength $pending]} {
    set best 0
    set best_distance -1
    set index 0
    foreach group $pending {
      set distance [expr {abs([lindex $group 0] - $x) + abs([lindex $group 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $pending $best] x y gate
    set pending [lreplace $pending $best $best]
    lappend walk {*}[strip_order [dict get $groups $gate]]
  }
  puts "Scan order: [dict size $groups] clock gate groups"
  return $walk
}

set order {}
set core_walk [gate_walk [dict get $domains clk]]
set core_chains [expr {$chains - 1}]
set count [llength $core_walk]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend order [lrange $core_walk $first $last]
}
lappend order [gate_walk [dict get $domains reg_clk]]

# Connections
set scan_en [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm test_mode] getNet]
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set gate [$db findMaster AND2x2_ASAP7_75t_L]

for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lindex $order $chain]
  if {![llength $flops]} {
    error "scan stitch: chain $chain has no flops"
  }

  # Chain input, through a buffer next to its pin
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port_in connect $port_net
  }
  set input_buffer [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
  [$input_buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
  [$input_buffer findITerm Y] connect $previous
  place_near $input_buffer $core_left [pin_height $port_in]

  # Flops
  set index 0
  foreach flop $flops {
    [$flop findITerm SE] connect $scan_en
    [$flop findITerm SI] connect $previous
    set previous [net_of [$flop findITerm QN] "scan_chain_${chain}_$index"]
    incr index
  }

  # Chain output, gated by test_mode so that it is constant in functional use,
  # and buffered like every other output port
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port_out getNet]
  if {$old_net ne "NULL"} {
    $port_out disconnect
    remove_dead_driver $old_net
  }
  set out_net [odb::dbNet_create $block "scan_chain_${chain}_out"]
  $port_out connect $out_net
  set output_gate [odb::dbInst_create $block $gate "scan_out_gate_$chain"]
  [$output_gate findITerm A] connect $previous
  [$output_gate findITerm B] connect $test_mode
  set gated_net [odb::dbNet_create $block "scan_chain_${chain}_gated"]
  [$output_gate findITerm Y] connect $gated_net
  place_near $output_gate $core_left [pin_height $port_out]
  set output_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$output_buffer findITerm A] connect $gated_net
  [$output_buffer findITerm Y] connect $out_net
  place_near $output_buffer $core_left [pin_height $port_out]

  puts [format "Scan chain %2d: %4d flops on %s" $chain [llength $flops] \
    [expr {$chain < $core_chains ? "clk" : "reg_clk"}]]
}

source [file join [file dirname [info script]] scan_enable.tcl]
