# Plain SDC of one mode for the hand-off views
#
# The project's constraints place the port budgets with at_mean_arrival,
# which picks the register nearest the mean clock arrival. It is resolved
# here once, with every corner loaded, so that the same register serves at
# SS, TT and FF, and write_sdc then leaves plain commands only.

source $::env(BLOCK_ROOT)/flow/views_corners.tcl
set corners [dict keys $views_libraries]
define_corners {*}$corners
dict for {corner files} $views_libraries {
  foreach file $files {
    read_liberty -corner $corner $file
  }
}
read_db $::env(VIEWS_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_OUT)/line_coverage_$corner.spef
}

set mode $::env(VIEWS_MODE)
set ::clock_tree_built 1
read_sdc $::env(BLOCK_ROOT)/constraints/$mode.sdc

foreach clock {clk reg_clk} {
  foreach corner $corners {
    puts [format "VIEWS mean arrival %s %s %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}

set written $::env(VIEWS_OUT)/logs/$mode.written.sdc
write_sdc -no_timestamp -digits 4 $written

# Header and units
# write_sdc states no units; the values are the libraries' ps and fF. It
# also repeats the macro derates once for each corner's copy of the fakeram
# libraries, and only the first of identical commands is kept.
set source [open $written]
set body [read $source]
close $source
set header "# line_coverage, $mode mode (ps, fF)\nset_units -time ps -capacitance fF\n"
set plain [open $::env(VIEWS_OUT)/line_coverage_$mode.sdc w]
puts -nonewline $plain $header

# Timing model variant
# write_timing_model keeps a driving cell on the clock port and counts its
# delay into every arc, so the model is written from the same commands
# without set_driving_cell.
set model [open $::env(VIEWS_OUT)/logs/${mode}_model.sdc w]
puts -nonewline $model $header

set seen [dict create]
set command ""
foreach line [split [string trimright $body] "\n"] {
  append command $line "\n"
  if {![info complete $command] || [string index $line end] eq "\\"} {
    continue
  }
  if {[string index $command 0] eq "#" || ![dict exists $seen $command]} {
    dict set seen $command 1
    puts -nonewline $plain $command
    if {![regexp {^set_driving_cell } $command]} {
      puts -nonewline $model $command
    }
  }
  set command ""
}
close $plain
close $model
