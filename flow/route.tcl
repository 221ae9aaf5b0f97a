# LIBRARIES AND DATABASE
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_ADDITIONAL_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set hold_margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 10}]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# GLOBAL ROUTE
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# REPAIR ON GLOBAL ROUTES
# test_mode is held at 0 for timing, which would hide its net from slew repair, so the case is lifted around it.
# A level that sets GLOBAL_ROUTE_HOLD to 0 leaves hold to the repair on extracted wires.
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup
if {![info exists ::env(GLOBAL_ROUTE_HOLD)] || $::env(GLOBAL_ROUTE_HOLD)} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# DETAILED ROUTE
detailed_route -output_drc $::env(RESULTS_DIR)/route_drc.rpt -verbose 1

# REPAIR ON EXTRACTED PARASITICS
# Hold is repaired again on the routed wires, with 10 ps in hand (or HOLD_MARGIN), since the global routes' estimate
# left some scan paths a few ps short and the sign-off extraction reads up to 5 ps less. The touched nets are then
# routed again.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/routed.spef
read_spef $::env(RESULTS_DIR)/routed.spef
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/congestion_routed.rpt
detailed_route -output_drc $::env(RESULTS_DIR)/route_drc.rpt -verbose 1

# ANTENNAS
# The kit's LEF states no antenna rules, so this check is expected to find nothing.
check_antennas -report_file $::env(RESULTS_DIR)/antennas.rpt

write_db $::env(RESULTS_DIR)/routed.odb
report_design_area
