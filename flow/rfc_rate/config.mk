export DESIGN_NAME = rfc_rate
export PDN_TCL = pdn_partition.tcl
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/syn/rfc_rate/synth.v
export SDC_FILE = constraints/rfc_rate.sdc
export FUNC_SDC_FILE = constraints/rfc_rate_func.sdc

# MEMORIES
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib

# FLOORPLAN
export CORE_UTILIZATION = 60
# The top's sensor column (222 rows, 59.94 um) stands over the partition within the lanes' band.
export DIE_HEIGHT = 190.08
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
export PLACE_DENSITY = 0.66

# SCAN
export SCAN_CHAINS = clk:10
