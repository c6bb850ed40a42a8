# Pin placement: both 128-bit interfaces on the north edge, the rest on the west edge

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set pin_depth 0.48

# Ports of a bus, bit 0 first
proc bus {name} {
  set bits {}
  foreach port [get_ports $name\[*\]] {
    regexp {\[(\d+)\]$} [get_name $port] -> bit
    lappend bits [list $bit [get_name $port]]
  }
  return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}

# Spread pins evenly between two points of an edge, on the edge layer's tracks.
# North pins run west to east on M5, west pins north to south on M4.
proc spread_pins {edge names from to} {
  upvar die_height die_height pin_depth pin_depth
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set along [expr {$from + $index * $step}]
    set along [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}]
    if {$edge eq "north"} {
      place_pin -pin_name $name -layer M5 -pin_size [list 0.024 $pin_depth] \
        -location [list $along [expr {$die_height - $pin_depth / 2}]]
    } else {
      place_pin -pin_name $name -layer M4 -pin_size [list $pin_depth 0.024] \
        -location [list [expr {$pin_depth / 2}] $along]
    }
    incr index
  }
}

# North edge
# Each group is in the neighbour's order, bit 0 at its west end. The line
# input group takes the west half and the coverage read group the east half.
set line_group [concat line_valid [bus line_data] line_ready]
set read_group [concat cov_req_valid [bus cov_req_bin] cov_req_ready cov_valid [bus cov_data] cov_ready]
set middle [expr {$die_width / 2}]
spread_pins north $line_group 4.0 [expr {$middle - 4.0}]
spread_pins north $read_group [expr {$middle + 4.0}] [expr {$die_width - 4.0}]

# West edge
# The setup store stands against the south end of the west edge, so the west
# pins stay north of it. The register port and sideband take the upper part,
# the clocks and resets the middle and the test ports the lower part.
set store [[ord::get_db] findMaster fakeram7_64x256]
set west_bottom [expr {2 * [ord::dbu_to_microns [$store getHeight]] + 6.0}]
set west_top [expr {$die_height - 4.0}]
set west_middle [expr {($west_top + $west_bottom) / 2}]

set register_group [concat reg_clk reg_rst_n reg_req reg_write [bus reg_addr] [bus reg_wdata] \
  reg_ack [bus reg_rdata] irq idle]
set test_group [concat test_mode scan_en [bus scan_in] [bus scan_out]]
spread_pins west $register_group $west_top [expr {$west_middle + 3.0}]
spread_pins west {clk rst_n} [expr {$west_middle + 1.0}] [expr {$west_middle - 1.0}]
spread_pins west $test_group [expr {$west_middle - 3.0}] $west_bottom
