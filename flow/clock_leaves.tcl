# Long clock leaves split after the tree
# The tree builder leaves some gated leaves spread over up to 140 um, and
# their far pins reached 352 ps of slew against 60 ps once routed. We split
# such a leaf between copies of its own buffer, fed from the same net, so
# that no path gains a stage; an added stage made the fine stage's launch
# 32 ps late (route-leaves, first try).

set leaf_block [ord::get_db_block]
set leaf_dbu [$leaf_block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set leaf_span 60.0
set leaf_group_span 36.0

# A leaf whose buffer and registers sit on opposite sides of a macro is split
# at the macro too, however short: the router took such a 40 um leaf round
# the end of an 84 um bin macro on M2 and M3, and its registers saw 189 ps of
# slew at TT (route-balance, u_bins.gen_pair[6]). Macro boxes with a 1 um
# halo, in dbu.
set ::leaf_macros {}
foreach inst [$leaf_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {$leaf_dbu * 1}]
    lappend ::leaf_macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# The first macro that separates two of the points, as {axis cut}: axis 0
# when two points beside its height lie west and east of it, 1 when two
# points beside its width lie south and north of it; the cut is its centre
# on that axis. Empty when none does.
proc leaf_crossing {points} {
  foreach box $::leaf_macros {
    lassign $box x1 y1 x2 y2
    set west 0
    set east 0
    set south 0
    set north 0
    foreach point $points {
      lassign $point x y
      if {$y >= $y1 && $y <= $y2} {
        if {$x < $x1} { set west 1 }
        if {$x > $x2} { set east 1 }
      }
      if {$x >= $x1 && $x <= $x2} {
        if {$y < $y1} { set south 1 }
        if {$y > $y2} { set north 1 }
      }
    }
    if {$west && $east} {
      return [list 0 [expr {($x1 + $x2) / 2}]]
    }
    if {$south && $north} {
      return [list 1 [expr {($y1 + $y2) / 2}]]
    }
  }
  return {}
}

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
  if {[llength $points] < 2} {
    return [list $points]
  }
  set crossing [leaf_crossing $points]
  if {$crossing ne ""} {
    # Split at the macro that lies between them
    lassign $crossing index cut
    set near {}
    set far {}
    foreach point $points {
      if {[lindex $point $index] < $cut} { lappend near $point } else { lappend far $point }
    }
    return [concat [leaf_groups $near $limit] [leaf_groups $far $limit]]
  }
  if {[leaf_span_of $points] <= $limit} {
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
  if {[leaf_span_of $points] > $leaf_span || [leaf_crossing $points] ne ""} {
    set across [expr {[leaf_crossing $points] ne "" ? " across a macro" : ""}]
    lappend leaf_nets [list $net $sinks [leaf_span_of $points] $across]
  }
}

set leaf_index 0
set leaf_split 0
foreach entry $leaf_nets {
  lassign $entry net sinks span across
  set driver [$net getFirstOutput]
  set driver_inst [$driver getInst]
  set driver_master [$driver_inst getMaster]
  set input [$driver_inst findITerm A]
  if {![string match {BUF*} [$driver_master getName]] || $input eq "NULL" || [$input getNet] eq "NULL"} {
    puts [format "clock_leaves: %s spans %.0f um, driven by %s, left as it is" \
      [$net getName] $span [$driver_master getName]]
    continue
  }
  set groups [leaf_groups $sinks $leaf_group_span]
  set first 1
  foreach group $groups {
    set x 0
    set y 0
    foreach point $group {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    set y [expr {$y - $y % 270}]
    if {$first} {
      # The leaf's own buffer moves to the first group and keeps it.
      $driver_inst setLocation $x $y
      set first 0
      continue
    }
    set clone [odb::dbInst_create $leaf_block $driver_master "clkleaf_buf_$leaf_index"]
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    set leaf [odb::dbNet_create $leaf_block "clkleaf_net_$leaf_index"]
    $leaf setSigType CLOCK
    [$clone findITerm A] connect [$input getNet]
    [$clone findITerm Y] connect $leaf
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $leaf
    }
    incr leaf_index
  }
  if {[llength $groups] == 1} {
    puts [format "clock_leaves: %s spans %.0f um%s with its sinks within %.0f um, buffer moved to them" \
      [$net getName] $span $across $leaf_group_span]
  } else {
    puts [format "clock_leaves: %s spans %.0f um%s over %d sinks, split into %d leaves" \
      [$net getName] $span $across [llength $sinks] [llength $groups]]
  }
  incr leaf_split
}
global_connect
puts "clock_leaves: $leaf_split of [llength $leaf_nets] long clock leaves split or moved, $leaf_index buffers added"
