export DESIGN_NAME = rfc_lane
export PDN_TCL = pdn_partition.tcl
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/syn/rfc_lane/synth.v
export SDC_FILE = constraints/rfc_lane.sdc
export FUNC_SDC_FILE = constraints/rfc_lane_func.sdc

# MEMORIES
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeregfile_64x64.lib

# FLOORPLAN
export CORE_UTILIZATION = 62
# The lanes and the rate partition's column share one band of the top. Its height (926 rows) makes the top about
# 2:1 for the synthesized areas of all levels, and each partition's width follows from its own area.
export DIE_HEIGHT = 250.02
export CORE_MARGIN = 1.08
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
# Four rows between stacked macros: no row fits between their halos, and the router gets room for their M4 edges.
export MACRO_GAP = 1.08

# POWER
export MACRO_POWER =

# LAYERS
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export PORT_BAND = 6
export PLACE_DENSITY = 0.68

# SCAN
export SCAN_CHAINS = clk:12
