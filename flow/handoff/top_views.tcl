foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# CONSTRAINTS
# One corner a session, so that no view takes another corner's delays. The view is written without the ports'
# driving cells, whose delay would otherwise sit in every arc, and with the routed tree's latency.
set sdc_port_drivers 0
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
source $::env(HANDOFF_SET_RC)
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
write_spef $::env(HANDOFF_WORK_SPEF)
read_spef $::env(HANDOFF_WORK_SPEF)

# TIMING VIEW
report_clock_latency
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_LIB)
