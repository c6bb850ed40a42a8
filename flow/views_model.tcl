# Liberty timing model of one corner for the hand-off views
#
# One corner a session: with several loaded, a fast model took the slow
# corner's clock-to-output, which hides hold at the chip level.

source $::env(BLOCK_ROOT)/flow/views_corners.tcl
set corner $::env(VIEWS_CORNER)
define_corners $corner
foreach file [dict get $views_libraries $corner] {
  read_liberty -corner $corner $file
}
read_db $::env(VIEWS_ODB)
read_spef -corner $corner $::env(VIEWS_OUT)/line_coverage_$corner.spef
read_sdc $::env(VIEWS_MODEL_SDC)

write_timing_model -scene $corner -library_name line_coverage_$corner -cell_name line_coverage \
  $::env(VIEWS_OUT)/line_coverage_$corner.lib
