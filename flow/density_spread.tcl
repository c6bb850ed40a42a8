# Local density outside the bin array, on the global route (trunk step)
# Global placement packs to its uniform target, and the clock tree and the
# repairs after it place their buffers and hold cells beside the pins they
# serve. In a register array with no logic between its stages, such as the
# final revision's lead stages in line setup, the scan inputs' hold cells
# and the leaf buffers then land in windows that placement had already
# filled: run relayout-final's densest window outside the bin array read
# 72.4% after placement, 81.7% after the tree stage and 83.3% after the
# global route stage, against 75% in any 10 um window (specification,
# Floorplan).
# density_spread measures the 10 um windows as scripts/check_floorplan.py
# does (on the core's grid, macros with their halos and hard blockages
# left out, windows over the bin array and windows with less than a
# quarter of their area open skipped) and moves cells out of each window
# over the limit, to the nearest windows under the ceiling: hold cells
# first, then other logic, the cells nearest the window's edge first. Clock
# cells, registers, taps and fixed cells stay. The moved cells are
# legalised with every other cell locked, so nothing else moves; the caller
# routes the changed nets again.

proc spread_box_um {box dbu} {
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc spread_overlap {a b} {
  set width [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set height [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {$width * $height}]
}

# Area of the union of boxes within a window
proc spread_union_area {boxes window} {
  set clipped {}
  foreach box $boxes {
    set x0 [expr {max([lindex $box 0], [lindex $window 0])}]
    set y0 [expr {max([lindex $box 1], [lindex $window 1])}]
    set x1 [expr {min([lindex $box 2], [lindex $window 2])}]
    set y1 [expr {min([lindex $box 3], [lindex $window 3])}]
    if {$x1 > $x0 && $y1 > $y0} {
      lappend clipped [list $x0 $y0 $x1 $y1]
    }
  }
  if {[llength $clipped] == 0} {
    return 0.0
  }
  set xs {}
  foreach box $clipped {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs [expr {$i + 1}]]
    set spans {}
    foreach box $clipped {
      if {[lindex $box 0] <= $left && [lindex $box 2] >= $right} {
        lappend spans [list [lindex $box 1] [lindex $box 3]]
      }
    }
    set covered 0.0
    set reach -1e9
    foreach span [lsort -real -index 0 $spans] {
      lassign $span low high
      if {$low > $reach} {
        set covered [expr {$covered + $high - $low}]
        set reach $high
      } elseif {$high > $reach} {
        set covered [expr {$covered + $high - $reach}]
        set reach $high
      }
    }
    set area [expr {$area + ($right - $left) * $covered}]
  }
  return $area
}

# The windows' grid, open area and cell area, as the floorplan check has them
proc spread_measure {block} {
  set dbu [$block getDbUnitsPerMicron]
  set step 10.0
  set core [spread_box_um [$block getCoreArea] $dbu]
  set keepouts {}
  set banks {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    lassign [spread_box_um [$inst getBBox] $dbu] x0 y0 x1 y1
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set x0 [expr {$x0 - double([$halo xMin]) / $dbu}]
      set y0 [expr {$y0 - double([$halo yMin]) / $dbu}]
      set x1 [expr {$x1 + double([$halo xMax]) / $dbu}]
      set y1 [expr {$y1 + double([$halo yMax]) / $dbu}]
    }
    lappend keepouts [list $x0 $y0 $x1 $y1]
    if {[regexp {gen_bank\\?\[\d+\\?\]} [$inst getName]] && [$master getName] eq "fakeram_256x128"} {
      lappend banks [spread_box_um [$inst getBBox] $dbu]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] in {0 0.0 100 100.0}} {
      lappend keepouts [spread_box_um [$blockage getBBox] $dbu]
    }
  }
  if {[llength $banks] != 16} {
    error "density_spread: found [llength $banks] bin macros, not 16"
  }
  set array [list 1e9 1e9 -1e9 -1e9]
  foreach box $banks {
    set array [list [expr {min([lindex $array 0], [lindex $box 0])}] [expr {min([lindex $array 1], [lindex $box 1])}] \
      [expr {max([lindex $array 2], [lindex $box 2])}] [expr {max([lindex $array 3], [lindex $box 3])}]]
  }
  set columns [expr {int(([lindex $core 2] - [lindex $core 0]) / $step) + 1}]
  set rows [expr {int(([lindex $core 3] - [lindex $core 1]) / $step) + 1}]
  set windows [dict create]
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set window [list [expr {[lindex $core 0] + $column * $step}] [expr {[lindex $core 1] + $row * $step}] \
        [expr {min([lindex $core 0] + ($column + 1) * $step, [lindex $core 2])}] \
        [expr {min([lindex $core 1] + ($row + 1) * $step, [lindex $core 3])}]]
      lassign $window x0 y0 x1 y1
      if {$x1 <= $x0 || $y1 <= $y0 || [spread_overlap $window $array] > 0} {
        continue
      }
      set open [expr {($x1 - $x0) * ($y1 - $y0) - [spread_union_area $keepouts $window]}]
      if {$open < 0.25 * $step * $step} {
        continue
      }
      dict set windows [list $column $row] [dict create box $window open $open used 0.0]
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set box [spread_box_um [$inst getBBox] $dbu]
    for {set column [expr {int(([lindex $box 0] - [lindex $core 0]) / $step)}]} \
        {$column <= int(([lindex $box 2] - [lindex $core 0]) / $step)} {incr column} {
      for {set row [expr {int(([lindex $box 1] - [lindex $core 1]) / $step)}]} \
          {$row <= int(([lindex $box 3] - [lindex $core 1]) / $step)} {incr row} {
        set key [list $column $row]
        if {[dict exists $windows $key]} {
          set window [dict get $windows $key]
          dict set windows $key used [expr {[dict get $window used] + [spread_overlap [dict get $window box] $box]}]
        }
      }
    }
  }
  return [list $core $step $windows]
}

proc spread_worst {windows} {
  set worst 0.0
  set where ""
  dict for {key window} $windows {
    set density [expr {[dict get $window used] / [dict get $window open]}]
    if {$density > $worst} {
      set worst $density
      set where [dict get $window box]
    }
  }
  return [list $worst $where]
}

# A cell that may move: placed, not fixed, not a macro, tap, filler,
# register, clock gate or a cell on a clock net
proc spread_movable {inst} {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    return 0
  }
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAP|FILLER|DECAP|ICG|DFF|SDF|DHL|DLL)} $name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc density_spread {limit ceiling max_rounds} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved_total 0
  for {set round 1} {$round <= $max_rounds} {incr round} {
    lassign [spread_measure $block] core step windows
    lassign [spread_worst $windows] worst where
    set over {}
    dict for {key window} $windows {
      set density [expr {[dict get $window used] / [dict get $window open]}]
      if {$density > $limit} {
        lappend over [list $key $density]
      }
    }
    puts [format "density_spread: round %d, highest %.1f%% at (%.0f, %.0f) um, %d windows over %.0f%%" \
      $round [expr {100 * $worst}] [lindex $where 0] [lindex $where 1] [llength $over] [expr {100 * $limit}]]
    if {[llength $over] == 0} {
      break
    }
    # Cells that legalisation takes back where they were leave the windows
    # as they were: stop there.
    if {$round > 1 && $worst >= $last_worst - 0.0005 && [llength $over] >= $last_over} {
      puts "density_spread: round $round, no window changed since the last round"
      break
    }
    set last_worst $worst
    set last_over [llength $over]
    # Cells wholly inside each window over the limit
    set inside [dict create]
    foreach entry $over {
      dict set inside [lindex $entry 0] {}
    }
    foreach inst [$block getInsts] {
      if {![spread_movable $inst]} {
        continue
      }
      set box [spread_box_um [$inst getBBox] $dbu]
      set column [expr {int(([lindex $box 0] - [lindex $core 0]) / $step)}]
      set row [expr {int(([lindex $box 1] - [lindex $core 1]) / $step)}]
      set key [list $column $row]
      if {[dict exists $inside $key] && $column == int(([lindex $box 2] - [lindex $core 0]) / $step)
          && $row == int(([lindex $box 3] - [lindex $core 1]) / $step)} {
        dict lappend inside $key [list $inst $box]
      }
    }
    set moved {}
    foreach entry [lsort -real -decreasing -index 1 $over] {
      set key [lindex $entry 0]
      set window [dict get $windows $key]
      lassign [dict get $window box] wx0 wy0 wx1 wy1
      set excess [expr {[dict get $window used] - $limit * [dict get $window open]}]
      # Hold cells first, then by distance to the window's nearest edge
      set ranked {}
      foreach cell [dict get $inside $key] {
        lassign $cell inst box
        set cx [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
        set cy [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
        set edge [expr {min($cx - $wx0, $wx1 - $cx, $cy - $wy0, $wy1 - $cy)}]
        set hold [expr {[regexp {^(hold|HB)} [$inst getName]] || [regexp {^HB} [[$inst getMaster] getName]] ? 0 : 1}]
        lappend ranked [list $inst $box $hold $edge $cx $cy]
      }
      set ranked [lsort -integer -index 2 [lsort -real -index 3 $ranked]]
      foreach cell $ranked {
        if {$excess <= 0} {
          break
        }
        lassign $cell inst box hold edge cx cy
        set area [expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
        # The nearest window under the ceiling with the cell in it
        set best ""
        set best_distance 1e9
        lassign $key column row
        for {set dc -2} {$dc <= 2} {incr dc} {
          for {set dr -2} {$dr <= 2} {incr dr} {
            set other [list [expr {$column + $dc}] [expr {$row + $dr}]]
            if {($dc == 0 && $dr == 0) || ![dict exists $windows $other]} {
              continue
            }
            set target [dict get $windows $other]
            if {[dict get $target open] < 0.5 * $step * $step} {
              continue
            }
            if {([dict get $target used] + $area) / [dict get $target open] > $ceiling} {
              continue
            }
            lassign [dict get $target box] tx0 ty0 tx1 ty1
            set px [expr {min(max($cx, $tx0 + 1.5), $tx1 - 1.5)}]
            set py [expr {min(max($cy, $ty0 + 1.0), $ty1 - 1.0)}]
            set distance [expr {abs($px - $cx) + abs($py - $cy)}]
            if {$distance < $best_distance} {
              set best_distance $distance
              set best [list $other $px $py]
            }
          }
        }
        if {$best eq ""} {
          continue
        }
        lassign $best other px py
        set width [expr {[lindex $box 2] - [lindex $box 0]}]
        set height [expr {[lindex $box 3] - [lindex $box 1]}]
        $inst setLocation [expr {round(($px - $width / 2) * $dbu)}] [expr {round(($py - $height / 2) * $dbu)}]
        dict set windows $other used [expr {[dict get $windows $other used] + $area}]
        set excess [expr {$excess - $area}]
        lappend moved $inst
      }
    }
    if {[llength $moved] == 0} {
      puts "density_spread: round $round, no cell can move to a window under [expr {round(100 * $ceiling)}]%"
      break
    }
    # Legalise the moved cells alone
    set moved_names [dict create]
    foreach inst $moved {
      dict set moved_names [$inst getName] 1
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved_names [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    incr moved_total [llength $moved]
    puts "density_spread: round $round, [llength $moved] cells moved"
  }
  lassign [spread_measure $block] core step windows
  lassign [spread_worst $windows] worst where
  puts [format "density_spread: %d cells moved, highest local density outside the bin array %.1f%% at (%.0f, %.0f) um" \
    $moved_total [expr {100 * $worst}] [lindex $where 0] [lindex $where 1]]
  return $moved_total
}
