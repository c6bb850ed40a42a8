# Parasitics of a routed database for the hand-off views
#
# The platform has one set of extraction rules, so every corner gets the same
# SPEF. The extraction runs in a session of its own and writes no database,
# because extract_parasitics drops the router's patches from the database it
# works on.

# The layer resistances of setRC.tcl are in the libraries' units.
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
read_db $::env(VIEWS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(BLOCK_ROOT)/flow/final_rc.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEWS_SPEF)
file delete $::env(DESIGN_NAME).totCap
