# Parasitics of the routed database for the timing ECO
#
# extract_parasitics drops the router's patches from the database that it
# works on, and a database written after it loses them (27,422 M2 minimum
# area violations in route-blockcarry). The extraction therefore runs in a
# session of its own, which writes only the SPEF.

utl::set_metrics_stage "eco_extract__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design [expr {[info exists ::env(ECO_ODB)] ? $::env(ECO_ODB) : "5_3_fillcell.odb"}] 5_1_grt.sdc
source $::env(BLOCK_ROOT)/flow/final_rc.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/[expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : "5_4_eco_in.spef"}]
file delete $::env(DESIGN_NAME).totCap
