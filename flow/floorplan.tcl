# LIBRARIES AND NETLIST
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)

# OUTLINE, MACROS AND PINS
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/floorplan.tcl

# TAPS
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# POWER GRID
source $::env(FLOW_DIR)/$::env(PDN_TCL)

# SCAN FLOPS
# The constraints are read once the flops are swapped, because the swap makes new instances under the old names.
source $::env(FLOW_DIR)/scan_swap.tcl
global_connect
read_sdc $::env(SDC_FILE)

# PORT REGISTERS AND REGIONS
# A level's own regions come after the port bands, whose cells keep their band.
source $::env(FLOW_DIR)/port_bands.tcl
if {[file exists $::env(FLOW_DIR)/$::env(DESIGN_NAME)/regions.tcl]} {
  source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/regions.tcl
}

report_design_area
write_db $::env(RESULTS_DIR)/floorplan.odb
write_def $::env(RESULTS_DIR)/floorplan.def
write_verilog $::env(RESULTS_DIR)/floorplan.v
