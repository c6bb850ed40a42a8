# Slew on the routed database, by a faster Vt of the driver
# Sourced by flow/eco.tcl before its setup swap. A driver whose loads see
# more than eco_slew_limit at either corner moves to SLVT, which drives
# harder in the same footprint, unless it sits on a hold path under the
# guard. What is left is reported for a repair with a new route.

set eco_slew_limit 300.0

proc slew_drivers {} {
  set drivers [dict create]
  foreach net [get_nets *] {
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $::eco_slew_limit} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] == 1} {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] $worst
      }
    }
  }
  return $drivers
}

set slew_hold_cells [path_cells [find_timing_paths -path_delay min -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max $hold_guard]]
set slew_moved 0
set slew_kept {}
dict for {name slew} [slew_drivers] {
  set cell [get_cells $name]
  set inst [sta::sta_to_db_inst $cell]
  set target [slvt_master [$inst getMaster]]
  if {$target eq "" || [dict exists $slew_hold_cells $name]} {
    lappend slew_kept [format "%s (%s, %.0f ps)" $name [[$inst getMaster] getName] $slew]
    continue
  }
  replace_cell $cell [$target getName]
  incr slew_moved
}
eco_line "slew         $slew_moved drivers over [format %.0f $eco_slew_limit] ps moved to SLVT"
set slew_left [slew_drivers]
eco_line "slew         [dict size $slew_left] drivers still over [format %.0f $eco_slew_limit] ps"
dict for {name slew} $slew_left {
  eco_line [format "  %s %.0f ps" $name $slew]
}
