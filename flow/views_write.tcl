# Abstract and netlist of a routed database for the hand-off views

source $::env(SCRIPTS_DIR)/util.tcl
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(VIEWS_ODB)

# Abstract
# Every routing layer that the block uses is blocked whole, and the supply
# pins are the M9 straps.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_OUT)/line_coverage.lef

# Netlist without supply pins, taps, fillers and decaps
write_verilog -remove_cells [find_physical_only_masters] $::env(VIEWS_OUT)/line_coverage.v
