# SRAM clock pins onto the register tree
# An SRAM takes its clock from the net that feeds the clock gate of the
# registers that drive its write data, one buffer beside its clock pin. The
# SRAM is then clocked by a gate and a subtree ahead of those registers, so
# its inputs meet the 50 ps hold time without delay cells, and the read
# data gains the same time. Where those registers are not gated, the SRAM
# hangs two levels above their leaf.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc driving_register {pin} {
  foreach cell [get_fanin -to $pin -startpoints_only -only_cells -flat] {
    if {[string match *DF* [get_property [get_lib_cells -of_objects $cell] name]]} {
      return $cell
    }
  }
  return ""
}

# The clock net above a register: the input of its clock gate, or the net
# two buffers above its leaf
proc source_net {register} {
  set net [[$register findITerm CLK] getNet]
  set above {}
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set gate [$inst findITerm CLK]
    if {$gate ne "NULL"} {
      return [$gate getNet]
    }
    set net [[$inst findITerm A] getNet]
    lappend above $net
  }
  return [lindex $above [expr {min(1, [llength $above] - 1)}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set index 0
foreach iterm $::sram_clock_pins {
  set macro [$iterm getInst]
  set name [$macro getName]
  set register [driving_register [get_pins $name/wd_in[0]]]
  if {$register eq ""} {
    error "sram_clock: no register drives $name/wd_in\[0\]"
  }
  set source [source_net [sta::sta_to_db_inst $register]]
  set box [$iterm getBBox]
  set buffer [odb::dbInst_create $block $master "clkbuf_sram_$index"]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setLocation [expr {[$box xMin] - 4 * $dbu}] [expr {$y - $y % 270}]
  $buffer setPlacementStatus PLACED
  set leaf [odb::dbNet_create $block "clknet_sram_$index"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
  puts "sram_clock: $name clk from [$source getName], data from [get_full_name $register]"
  incr index
}
global_connect
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
foreach iterm $::sram_clock_pins {
  set name [[$iterm getInst] getName]
  set register [driving_register [get_pins $name/wd_in[0]]]
  puts [format "sram_clock: %s clock arrival %.1f ps, data register %.1f ps" $name \
    [get_property [get_pins $name/clk] arrival_max_rise] \
    [get_property [get_pins [get_full_name $register]/CLK] arrival_max_rise]]
}
