# Copy of a database in which the clock of the cov_data[0] output register
# passes through twelve extra buffers

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Register behind the port, through output buffers
set net [[$block findBTerm {cov_data[0]}] getNet]
set register ""
while {$register eq ""} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "no register drives cov_data\[0\]"
  }
  set master [[$driver getMaster] getName]
  if {[$driver findITerm CLK] ne "NULL"} {
    set register $driver
  } elseif {[regexp {^(BUF|HB|INV)} $master]} {
    set net [[$driver findITerm A] getNet]
  } else {
    error "cov_data\[0\] is driven by a $master"
  }
}

# Buffer chain into its clock pin
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$register getLocation] x y
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
for {set index 0} {$index < 12} {incr index} {
  set buffer [odb::dbInst_create $block $buffer_master "port_clock_delay_$index"]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "port_clock_delay_net_$index"]
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
$clock_pin connect $net

write_db $::env(DELAYED_ODB)
puts "Delayed the clock of [$register getName] by 12 buffers"
