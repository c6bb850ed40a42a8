# Worst setup paths of a synthesised netlist in func at SS, on ideal clocks with no wires

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(BLOCK_ROOT)/constraints/func.sdc

report_worst_slack -max
report_tns

# Worst endpoint per unit
set groups {}
set counts {}
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 100] {
  set pin [get_full_name [get_property $path endpoint]]
  regsub {\..*} $pin {} unit
  regsub {/.*$} $unit {} unit
  set slack [get_property $path slack]
  if {![dict exists $groups $unit] || $slack < [dict get $groups $unit]} {
    dict set groups $unit $slack
  }
  dict incr counts $unit
}
foreach unit [lsort [dict keys $groups]] {
  puts [format "GROUP %-24s worst %8.1f ps  endpoints under 100 ps %d" $unit [dict get $groups $unit] [dict get $counts $unit]]
}

# Setup's own worst path
report_checks -path_delay max -to [get_pins -hierarchical u_setup*/D] -format full -fields {fanout}
