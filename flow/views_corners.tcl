# Libraries of each corner for the hand-off views
# The fakeram macros have one Liberty view, a typical one, which serves at
# every corner.
set views_libraries [dict create \
  SS [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  TT [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
  FF [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
