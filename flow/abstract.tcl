foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/placed.odb

# ABSTRACT
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}

# TIMING VIEW
# One corner a session, so that no view takes another corner's delays. The view is written without the ports'
# driving cells, whose delay would otherwise sit in every arc. It rests on ideal clocks and placement parasitics,
# so timing at the top against it is an estimate until the partition is routed.
set sdc_port_drivers 0
read_sdc $::env(FUNC_SDC_FILE)
source $::env(SET_RC_TCL)
estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib
