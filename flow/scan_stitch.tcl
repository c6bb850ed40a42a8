# Scan stitching by location after global placement
#
# The reg_clk flops form the last chain and the clk flops share the others, so
# no chain mixes the two domains. Each clk chain takes a horizontal band of
# flops, runs east along its lower half and back west along its upper half,
# so that both of its ends lie near the scan pins on the west edge. SDFHx1
# has only QN, so every stage inverts the shifted data.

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
# A band is split at its median height. The lower half runs east, the upper
# half runs back west.
proc band_order {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set lower [lsort -integer -index 0 [lrange $flops 0 [expr {$half - 1}]]]
  set upper [lsort -integer -decreasing -index 0 [lrange $flops $half end]]
  return [lmap flop [concat $lower $upper] {lindex $flop 2}]
}

set order {}
set core_flops [lsort -integer -index 1 [dict get $domains clk]]
set core_chains [expr {$chains - 1}]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend order [band_order [lrange $core_flops $first $last]]
}
lappend order [band_order [dict get $domains reg_clk]]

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
