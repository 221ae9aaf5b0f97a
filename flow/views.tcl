foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/final.odb

# ABSTRACT
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}

# TIMING VIEW
# One corner a session, so that no view takes another corner's delays. The view is written without the ports'
# driving cells, whose delay would otherwise sit in every arc, and with the routed tree's latency.
set sdc_port_drivers 0
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/views_$::env(VIEW_CORNER).spef
read_spef $::env(RESULTS_DIR)/views_$::env(VIEW_CORNER).spef
report_clock_latency
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib
