# Clock gates cloned by region before the tree
# Synthesis gives each enable one clock gate, however far its registers
# lie apart: the fine stage's sample gate clocks 1,440 registers over
# 220 x 100 um, and the read port's hold gate 128 registers in every channel
# of the bin array. The tree then runs each such branch across the macros,
# and the router takes those nets round the macros' ends: the hold gate's
# registers came out up to 90 ps after the rest of clk on a global route
# of route-balance's tree, after the balance. Here the registers of each
# gate are split at every macro that lies between them, and further into
# groups of at most clone_span um (half-perimeter), and each group beyond the first gets
# its own copy of the gate, with the same clock, enable and test enable,
# placed at the group's centre. The original moves to its own group's
# centre. A copy is the same enable on the same clock, so each register
# keeps its function (the sign-off equivalence check proves it).

set clone_block [ord::get_db_block]
set ::clone_dbu [$clone_block getDbUnitsPerMicron]
set clone_span 100.0
# Gates with fewer registers stay whole.
set clone_min_sinks 16

# Macro boxes with a 1 um halo, in dbu
set ::clone_macros {}
foreach inst [$clone_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo $::clone_dbu
    lappend ::clone_macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# The first macro that separates two points, as {axis cut}, or empty
proc clone_crossing {points} {
  foreach box $::clone_macros {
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

proc clone_span_of {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::clone_dbu}]
}

# Split at separating macros first, then at the median of the longer side
# until each group spans at most limit um (half-perimeter)
proc clone_groups {points limit} {
  if {[llength $points] < 2} {
    return [list $points]
  }
  set crossing [clone_crossing $points]
  if {$crossing ne ""} {
    lassign $crossing index cut
    set near {}
    set far {}
    foreach point $points {
      if {[lindex $point $index] < $cut} { lappend near $point } else { lappend far $point }
    }
    return [concat [clone_groups $near $limit] [clone_groups $far $limit]]
  }
  if {[clone_span_of $points] <= $limit} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clone_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [clone_groups [lrange $sorted $half end] $limit]]
}

proc clone_centre {group} {
  set x 0
  set y 0
  foreach point $group {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set x [expr {$x / [llength $group]}]
  set y [expr {$y / [llength $group]}]
  # On a row: rows are 0.27 um apart
  return [list $x [expr {$y - $y % 270}]]
}

set clone_index 0
set clone_gates 0
foreach inst [$clone_block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set gclk [$inst findITerm GCLK]
  set net [$gclk getNet]
  if {$net eq "NULL"} {
    continue
  }
  # Registers only: a gate that feeds another gate or a macro stays whole.
  set sinks {}
  set whole 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set sink [$iterm getInst]
    if {[[$sink getMaster] isBlock] || [string match ICG* [[$sink getMaster] getName]]} {
      set whole 1
    }
    set box [$sink getBBox]
    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
  }
  if {$whole || [llength $sinks] < $clone_min_sinks} {
    continue
  }
  set groups [clone_groups $sinks $clone_span]
  if {[llength $groups] < 2} {
    continue
  }
  # The largest group keeps the original gate.
  set groups [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]
  lassign [clone_centre [lindex $groups 0]] x y
  $inst setLocation $x $y
  foreach group [lrange $groups 1 end] {
    set clone [odb::dbInst_create $clone_block $master "clkgate_clone_$clone_index"]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      [$clone findITerm [$mterm getName]] connect [$iterm getNet]
    }
    set gated [odb::dbNet_create $clone_block "clkgate_clone_net_$clone_index"]
    $gated setSigType CLOCK
    [$clone findITerm GCLK] connect $gated
    foreach point $group {
      set iterm [lindex $point 2]
      $iterm disconnect
      $iterm connect $gated
    }
    lassign [clone_centre $group] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clone_index
  }
  puts [format "clock_gate_clone: %s, %d registers over %.0f um, in %d groups" \
    [$inst getName] [llength $sinks] [clone_span_of $sinks] [llength $groups]]
  incr clone_gates
}
global_connect
puts "clock_gate_clone: $clone_gates gates cloned, $clone_index copies added"
