# Clock tree preparation

# The tree builder counts clock wires on M5, whose resistance is a third of
# the platform's estimate. The router puts them on M2 to M7, so the branches
# are balanced again on a global route (flow/clock_route_balance.tcl).
set_wire_rc -clock -layer M5

# The tree builder gives macros a tree of their own, clocked well ahead of
# the registers. The SRAM clock pins leave the clock net here and join the
# register tree after it is built (flow/post_cts.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::sram_clock_pins $iterm
  $iterm disconnect
}
puts "cts_prepare: [llength $::sram_clock_pins] SRAM clock pins taken off the clock net"

# Clock gates whose registers lie across macros or far apart are cloned by
# region, so that each copy's branch stays local.
source $::env(BLOCK_ROOT)/flow/clock_gate_clone.tcl
