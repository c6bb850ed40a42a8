# Clock arrival at every register and at the port registers, after the tree

# One corner a session, so that each arrival is that corner's own
set ::env(CORNERS) $::env(CHECK_CORNER)
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(BLOCK_ROOT)/constraints/func.sdc
puts "CLOCKS corner $::env(CHECK_CORNER)"

# Parasitics
# A routed database is extracted, an unrouted one estimated from placement.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  # The extraction stays in the database until it is written out and read
  # back; without this the timer saw no wire at all.
  write_spef $::env(CHECK_SPEF)
  read_spef $::env(CHECK_SPEF)
  puts "CLOCKS parasitics extracted"
} else {
  # Clock wires as the tree builder counted them (flow/cts_prepare.tcl):
  # M5, not the platform's estimate of 51 ohm/um.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "CLOCKS parasitics placement (clock wires on M5)"
}
sta::find_timing

# Rising arrival at each register clock pin, in ps
# Registers of a clock that reaches them inverted would show half a period
# more, and none is expected.
foreach clock {clk reg_clk} {
  puts [format "CLOCK %s period %.1f" $clock [get_property [get_clocks $clock] period]]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    set inst [file dirname $name]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      puts "NOARRIVAL $clock $name"
      continue
    }
    set db_inst [sta::sta_to_db_inst [$pin instance]]
    set kind [expr {[[$db_inst getMaster] isBlock] ? "macro" : "flop"}]
    puts [format "ARRIVAL %s %s %.2f %s" $clock $kind [expr {[$path arrival] * 1e12}] $inst]
  }
}

# Port registers
# Every data port with a budget, in both directions. The test and reset
# inputs have none: scan_in and the resets are bounded by set_max_delay, and
# test_mode and scan_en are constant in func.
set unbudgeted {clk reg_clk rst_n reg_rst_n test_mode scan_en scan_in* scan_out*}
proc budgeted {ports unbudgeted} {
  set kept {}
  foreach port $ports {
    set name [get_full_name $port]
    set match 0
    foreach pattern $unbudgeted {
      if {[string match $pattern $name]} {
        set match 1
      }
    }
    if {!$match} {
      lappend kept $port
    }
  }
  return $kept
}
set inputs [budgeted [all_inputs] $unbudgeted]
set outputs [budgeted [all_outputs] $unbudgeted]
puts "CLOCKS budgeted ports: [llength $inputs] in, [llength $outputs] out"

foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set port [get_full_name [get_property $path startpoint]]
  set inst [file dirname [get_full_name [get_property $path endpoint]]]
  puts "PORTREG in $port $inst"
}
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set port [get_full_name [get_property $path endpoint]]
  set inst [file dirname [get_full_name [get_property $path startpoint]]]
  puts "PORTREG out $port $inst"
}

report_clock_latency -clock [get_clocks {clk reg_clk}]
puts "CLOCKS done"
