# Hold cells of a database, by the kind of pin they end on
#   HOLD_DB=DB openroad -no_init -exit scripts/hold_cells.tcl

read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells that the resizer and flow/hold_scan.tcl insert for hold
proc is_hold {inst} {
  return [regexp {^hold(_scan_)?[0-9]+$} [$inst getName]]
}

# Pins that a hold cell's chain ends on
proc chain_ends {inst} {
  set ends {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_hold $load]} {
      lappend ends {*}[chain_ends $load]
    } else {
      lappend ends $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend ends $bterm
  }
  return $ends
}

set count 0
set area 0.0
set kinds [dict create scan 0 macro 0 data 0 port 0 mixed 0]
set kind_area [dict create scan 0.0 macro 0.0 data 0.0 port 0.0 mixed 0.0]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr count
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set area [expr {$area + $cell_area}]

  # A cell counts under the kind of every pin its chain ends on, or as mixed.
  set found {}
  foreach end [chain_ends $inst] {
    if {[$end getObjectType] eq "dbBTerm"} {
      lappend found port
    } elseif {[[[$end getInst] getMaster] isBlock]} {
      lappend found macro
    } elseif {[[$end getMTerm] getName] eq "SI"} {
      lappend found scan
    } else {
      lappend found data
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] != 1} {
    set found mixed
  }
  dict incr kinds $found
  dict set kind_area $found [expr {[dict get $kind_area $found] + $cell_area}]
}
puts [format "HOLD cells %d, area %.1f um2" $count $area]
dict for {kind cells} $kinds {
  puts [format "HOLD cells ending on %s pins: %d, %.1f um2" $kind $cells [dict get $kind_area $kind]]
}
