# Worst setup paths by group on a placed or routed database, in func at SS

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(BLOCK_ROOT)/constraints/func.sdc
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_worst_slack -min

# Worst endpoint per register group
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_full_name [get_property $path endpoint]]
  regsub {\..*} $pin {} unit
  regsub {/[^/]*$} $unit {} unit
  set slack [get_property $path slack]
  if {![dict exists $groups $unit] || $slack < [dict get $groups $unit]} {
    dict set groups $unit $slack
  }
  dict incr counts $unit
}
foreach unit [dict keys $groups] {
  puts [format "GROUP %-40s worst %8.1f ps  failing endpoints %d" $unit [dict get $groups $unit] [dict get $counts $unit]]
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
