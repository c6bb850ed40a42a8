# Long clock nets split after the tree
# The tree builder leaves some nets of gated branches spread over up to
# 140 um of half-perimeter with no leaf buffer (the read port's hold
# registers, bin pair 6, the pointers of bins 14 and 15). Routed on the
# lower layers, their far clock pins saw up to 352 ps of slew against the
# 60 ps limit (route-blockcarry). Each clock net whose driver and sinks span
# more than $leaf_span um is split here: its sinks are bisected along the
# longer side until each group spans at most $group_span um, and each group
# gets a buffer of the tree's own kind at its centre; where the sinks lie
# close together but far from the driver, one buffer goes half way. The buffer adds one
# stage, and takes the long wire's delay off the far sinks. Only leaf nets
# are split, so that no path through the tree gains more than one stage;
# nets that feed a buffer or a macro, and the port's own net, are left
# alone.

set leaf_block [ord::get_db_block]
set leaf_dbu [$leaf_block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set leaf_span 60.0
set leaf_group_span 36.0

proc leaf_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Half-perimeter in um of a list of {x y iterm} points
proc leaf_span_of {points} {
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

# Bisect at the median of the longer side until each group is small enough
proc leaf_groups {points limit} {
  if {[llength $points] < 2 || [leaf_span_of $points] <= $limit} {
    return [list $points]
  }
  set xs {}
  set ys {}
  foreach point $points {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [leaf_groups [lrange $sorted $half end] $limit]]
}

set leaf_nets {}
foreach net [$leaf_block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set sinks {}
  set macro 0
  set trunk 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set macro 1
    }
    if {[string match {BUF*} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set trunk 1
        }
      }
    }
    lappend sinks [concat [leaf_xy $iterm] [list $iterm]]
  }
  if {$macro || $trunk || [llength $sinks] < 2} {
    continue
  }
  set points [concat [list [concat [leaf_xy $driver] [list $driver]]] $sinks]
  if {[leaf_span_of $points] > $leaf_span} {
    lappend leaf_nets [list $net $sinks [leaf_span_of $points]]
  }
}

set leaf_index 0
set leaf_split 0
foreach entry $leaf_nets {
  lassign $entry net sinks span
  set groups [leaf_groups $sinks $leaf_group_span]
  lassign [leaf_xy [$net getFirstOutput]] driver_x driver_y
  foreach group $groups {
    set x 0
    set y 0
    foreach point $group {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    # Sinks close together but far from the driver: the buffer goes half
    # way, so that each of the two wires has half the length.
    if {[llength $groups] == 1} {
      set x [expr {($x + $driver_x) / 2}]
      set y [expr {($y + $driver_y) / 2}]
    }
    set buffer [odb::dbInst_create $leaf_block $leaf_master "clkleaf_buf_$leaf_index"]
    $buffer setLocation $x [expr {$y - $y % 270}]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $leaf_block "clkleaf_net_$leaf_index"]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $leaf
    }
    incr leaf_index
  }
  puts [format "clock_leaves: %s spans %.0f um over %d sinks, split into %d groups" \
    [$net getName] $span [llength $sinks] [llength $groups]]
  incr leaf_split
}
global_connect
puts "clock_leaves: $leaf_split of [llength $leaf_nets] long clock nets split, $leaf_index buffers"
