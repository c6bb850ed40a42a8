# CI reports on the placed design, one session per mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set mode $::env(CHECK_MODE)
set sdc $::env(BLOCK_ROOT)/constraints/$mode.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}

# Constraints as read
puts "CHECK sdc begin"
read_sdc $sdc
puts "CHECK sdc end"

# Unconstrained and unclocked endpoints
# OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
# which leaves every gated register of the shift mode untimed. For this report
# the test enables are left free, so that only a missing constraint shows.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
}
estimate_parasitics -placement
puts "CHECK setup begin"
check_setup -verbose
puts "CHECK setup end"

if {$mode eq "func"} {
  # Placement, macros included
  puts "CHECK placement begin"
  if {[catch {check_placement -verbose} message]} {
    puts "ERROR placement: $message"
  }
  puts "CHECK placement end"

  # Supply pins and grid
  puts "CHECK supply begin"
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        puts "UNCONNECTED [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      puts "GRID $net: $message"
    }
  }
  puts "CHECK supply end"
}

puts "CHECK done"
