# Registers on the tree's upper nets
# The tree builder can hang a register on a net that feeds further clock
# buffers, far from the net's driver: route-clone's
# u_bins.u_read_port.cov_data[121] sat on a net of the tree's third level,
# 70 um from its BUFx12, and saw 106 ps of slew at TT against 60 ps once
# routed. Such registers get a leaf of their own, a BUFx12 at their centre
# fed from the same net, so that they sit one stage below the net like the
# registers of its other leaves; each register gets a leaf of its own.
# flow/grt_trunk.tcl calls it on the global route stage's database. Done in
# the tree stage, the one added buffer changed every later balance pass,
# and the tree came out of the balance at 391.5 to 769.1 ps instead of
# route-clone's 463.5 to 630.3 ps (grt-trunkleaf); done at the end of the
# balance stage, it changed the global route stage's fresh route of the
# whole block (route-trunk).

proc trunk_registers {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set index 0
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set inst_master [$inst getMaster]
      if {[$inst_master isBlock]} {
        continue
      }
      if {[string match {BUF*} [$inst_master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            incr buffers
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match {ICG*} [$inst_master getName]]} {
        lappend registers $iterm
      }
    }
    if {$buffers == 0 || [llength $registers] == 0} {
      continue
    }
    foreach iterm $registers {
      set box [[$iterm getInst] getBBox]
      set x [$box xMin]
      set y [expr {[$box yMin] - [$box yMin] % 270}]
      set buffer [odb::dbInst_create $block $master "clktrunk_buf_$index"]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set leaf [odb::dbNet_create $block "clktrunk_net_$index"]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf
      $iterm disconnect
      $iterm connect $leaf
      puts [format "trunk_registers: %s on %s, which feeds %d buffers, moved to a leaf of its own" \
        [[$iterm getInst] getName] [$net getName] $buffers]
      incr moved
      incr index
    }
  }
  global_connect
  puts "trunk_registers: $moved registers on upper tree nets moved to $index new leaves"
  return $index
}
