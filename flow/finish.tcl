# LIBRARIES AND DATABASE
define_corners slow fast
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FAST_LIB_FILES) $::env(FAST_ADDITIONAL_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/eco.odb

# FILL
# Decap cells are left out, since those laid after routing can break spacing to the wires.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement

# FINAL CHECKS
check_antennas
drt::check_drc -output_file $::env(RESULTS_DIR)/final_drc.rpt
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

# The database and DEF are written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog -remove_cells [concat $fillers $::env(TAP_CELL_NAME)] $::env(RESULTS_DIR)/final.v
report_design_area

# TIMING WITH EXTRACTED PARASITICS
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef
report_clock_latency
report_clock_skew
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
