# Scan enable and test mode trees
#
# Case analysis holds scan_en constant in both timed modes, so repair never
# buffers it, yet it reaches every scan flop and changes between shift and
# capture. Leaf buffers take clusters of 32 loads, trunk buffers take 16
# leaves, and a root buffer next to the pin drives the trunks.

set block [ord::get_db_block]
set db [ord::get_db]

# Groups of at most size items {x y object}, cut from vertical strips
proc clusters {items size} {
  set count [llength $items]
  set strips [expr {max(1, int(ceil(sqrt(double($count) / $size))))}]
  set per_strip [expr {($count + $strips - 1) / $strips}]
  set items [lsort -integer -index 0 $items]
  set groups {}
  for {set first 0} {$first < $count} {incr first $per_strip} {
    set strip [lsort -integer -index 1 [lrange $items $first [expr {$first + $per_strip - 1}]]]
    for {set start 0} {$start < [llength $strip]} {incr start $size} {
      lappend groups [lrange $strip $start [expr {$start + $size - 1}]]
    }
  }
  return $groups
}

# One buffer per group, at the group's centre, driving the group's pins
proc buffer_groups {groups master prefix} {
  set block [ord::get_db_block]
  set inputs {}
  set index 0
  foreach group $groups {
    set net [odb::dbNet_create $block "${prefix}_$index"]
    set buffer [odb::dbInst_create $block $master "${prefix}_buffer_$index"]
    set x 0
    set y 0
    foreach item $group {
      lassign $item item_x item_y iterm
      $iterm disconnect
      $iterm connect $net
      incr x $item_x
      incr y $item_y
    }
    [$buffer findITerm Y] connect $net
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend inputs [list $x $y [$buffer findITerm A]]
    incr index
  }
  return $inputs
}

# Buffer tree from a port to all its loads, with its root next to the pin
proc buffer_tree {name leaf_size trunk_size} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set port [$block findBTerm $name]
  set port_net [$port getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }

  set leaves [buffer_groups [clusters $loads $leaf_size] [$db findMaster BUFx4_ASAP7_75t_L] ${name}_leaf]
  set trunks [buffer_groups [clusters $leaves $trunk_size] [$db findMaster BUFx12f_ASAP7_75t_L] ${name}_trunk]

  set root [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] ${name}_root_buffer]
  set root_net [odb::dbNet_create $block ${name}_root]
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $root_net
  foreach trunk $trunks {
    [lindex $trunk 2] connect $root_net
  }
  set box [$port getBBox]
  $root setLocation [[$block getCoreArea] xMin] [expr {([$box yMin] + [$box yMax]) / 2}]
  $root setPlacementStatus PLACED

  puts "$name: [llength $loads] loads, [llength $leaves] leaf and [llength $trunks] trunk buffers"
}

buffer_tree scan_en 32 16

# test_mode is held by case analysis as well, and its loads (the scan output
# gates among them) spread over the die: unbuffered, its slew reached 546 ps.
buffer_tree test_mode 8 16
