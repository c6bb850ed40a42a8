# Hand-off views read back by the timer; scripts/check_views.py judges the log
#
# CHECK_MODE, in OpenROAD with the flow's environment: the netlist with every
# corner's libraries and SPEF, and that mode's SDC. CHECK_CORNER, in sta:
# that corner's timing model alone, instantiated once in a netlist with the
# block's own ports.

set views $::env(CHECK_VIEWS)
set netlist $views/line_coverage.v

# Inputs first, so that a missing view stops the session before the libraries load
if {[info exists ::env(CHECK_MODE)]} {
  set inputs [list $netlist $views/line_coverage_$::env(CHECK_MODE).sdc]
  foreach corner {SS TT FF} {
    lappend inputs $views/line_coverage_$corner.spef
  }
} else {
  set inputs [list $netlist $views/line_coverage_$::env(CHECK_CORNER).lib]
}
foreach input $inputs {
  if {![file exists $input] || [file size $input] == 0} {
    error "$input is missing or empty"
  }
}

if {[info exists ::env(CHECK_MODE)]} {
  source $::env(BLOCK_ROOT)/flow/views_corners.tcl
  set corners [dict keys $views_libraries]
  define_corners {*}$corners
  dict for {corner files} $views_libraries {
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  puts "VIEWS libraries read"

  read_verilog $netlist
  link_design line_coverage
  puts "VIEWS netlist linked: [llength [get_cells *]] cells, [llength [get_ports *]] ports"

  foreach corner $corners {
    read_spef -name $corner -corner $corner $views/line_coverage_$corner.spef

    # Drivers without a load (unused macro outputs and inputs, the tree's
    # dummy loads) carry no wire and are not counted.
    sta::redirect_string_begin
    report_parasitic_annotation -name $corner -report_unannotated
    set annotation [sta::redirect_string_end]
    set drivers 0
    set loaded {}
    foreach line [split $annotation "\n"] {
      if {[regexp {^Found} $line] || [string trim $line] eq ""} {
        continue
      }
      incr drivers
      set name [string trim $line]
      # An output pin left open has no net. A port's net has the port's name.
      set driver [get_pins -quiet $name]
      if {$driver ne ""} {
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq "" || $net eq "NULL"} {
          continue
        }
      } else {
        set net [get_nets -quiet $name]
      }
      if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend loaded $name
      }
    }
    puts "VIEWS parasitics $corner: $drivers drivers unannotated, [llength $loaded] of them with loads"
    foreach name [lrange $loaded 0 9] {
      puts "VIEWS unannotated $name"
    }
  }

  read_sdc $views/line_coverage_$::env(CHECK_MODE).sdc
  puts "VIEWS constraints read"
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  puts "VIEWS clocks [lsort $clocks]"
} else {
  puts "VIEWS start"
  read_liberty $views/line_coverage_$::env(CHECK_CORNER).lib

  # The block's ports, from the netlist's declarations
  set file [open $netlist]
  set text [read $file]
  close $file
  set ports {}
  set declarations {}
  foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $text] {
    lappend ports $name
    lappend declarations "  $direction $range$name;"
  }
  set connections {}
  foreach name $ports {
    lappend connections "    .$name\($name\)"
  }
  set wrapper $::env(CHECK_WORK)/wrapper.v
  set file [open $wrapper w]
  puts $file "module views_top ([join $ports {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  line_coverage u_block (\n[join $connections ",\n"]\n  );"
  puts $file "endmodule"
  close $file

  read_verilog $wrapper
  link_design views_top
  puts "VIEWS netlist linked: [llength [get_cells *]] cells, [llength [get_ports *]] ports"
  foreach pin [get_pins u_block/*] {
    puts "VIEWS model pin [get_property $pin lib_pin_name] [get_property $pin direction]"
  }
  foreach port [get_ports *] {
    puts "VIEWS netlist port [get_name $port] [get_property $port direction]"
  }

  # One input and one output path through the model, with the clock
  # propagated as at the chip level after its tree
  create_clock -name clk -period 943 [get_ports clk]
  set_propagated_clock [all_clocks]
  set_input_delay 0 -clock clk [get_ports {line_data[0]}]
  set_output_delay 0 -clock clk [get_ports {cov_data[0]}]
  report_checks -from [get_ports {line_data[0]}]
  report_checks -to [get_ports {cov_data[0]}]
}
puts "VIEWS done"
