export DESIGN_NAME = gauze_rfc
export PDN_TCL = gauze_rfc/pdn.tcl
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/syn/gauze_rfc/synth.v
export SDC_FILE = constraints/gauze_rfc.sdc
export FUNC_SDC_FILE = constraints/gauze_rfc_func.sdc

# PARTITIONS AND SENSOR
export ADDITIONAL_LEFS = views/rfc_tsensor.lef $(BUILD_DIR)/pnr/rfc_lane/rfc_lane.lef $(BUILD_DIR)/pnr/rfc_rate/rfc_rate.lef
export ADDITIONAL_LIBS = views/rfc_tsensor_ss.lib $(BUILD_DIR)/pnr/rfc_lane/rfc_lane_slow.lib $(BUILD_DIR)/pnr/rfc_rate/rfc_rate_slow.lib

# FLOORPLAN
export CHANNEL_WIDTH = 12
export CORRIDOR_HEIGHT = 40
export EAST_COLUMN_WIDTH = 70
export NORTH_MARGIN = 2.16
# Four rows' height between the south edge and the core, which keeps every cell, rail and via inside the outline.
export CORE_MARGIN = 1.08
# Twelve rows, ten of them clear of the partitions' halo, for the buffers of about 400 fabric pins over each lane.
export PORT_STRIP = 3.24
export SENSOR_DEPTH = 30
export SENSOR_KEEPOUT = 5
export BUMP_PITCH = 40
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.54

# POWER
# For the IR estimate (make -f tools/pnr.mk ir): each partition draws the power of its recorded sign-off
# (runs/signoff.csv: lane 96.1 mW, rate partition 58.0 mW, at SS), in watts; the sensor draws 0.5 mA at 0.63 V.
export MACRO_POWER = rfc_lane 0.0961 rfc_rate 0.058 rfc_tsensor 0.000315

# LAYERS
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M6
export IO_PLACER_V = M5

# PLACEMENT
export PORT_BAND = 10
# The reset synchronizers stay among their loads. Led to the rst_n pin by its reset, the AXI reset's second stage
# stood 225 um from the handshake ANDs while repair buffered it, and legalization then took it back into its band
# (placed -256 ps, runs/margin.rst). The partitions keep the moves with which they were signed off.
export PORT_MOVES_SKIP_SYNCHRONIZERS = 1
# The top's own cells fill only a few percent of the free core. At a higher density the corridor logic stood in
# the 10 um under the partitions' south pins, where the buses and the pins' wires could not pass.
export PLACE_DENSITY = 0.15
export AXI_DENSITY = 0.45

# ROUTING
# The global routes' estimate puts the lanes' clock pins 33 ps later at FF than the placement estimate does, and the
# extraction 44 ps earlier again. Hold repair on that estimate inserted 8,888 buffers, and the routed top then read
# 45 to 58 ps of hold and 0.4 ps of setup at the lanes' fabric inputs, up to four hold buffers deep (runs/margin.rst).
# Hold is repaired after the tree and on the extracted wires only, with 15 ps in hand, so that every port keeps
# 10 ps of hold against the hand-off constraints after sign-off's extraction.
export GLOBAL_ROUTE_HOLD = 0
export HOLD_MARGIN = 15

# SCAN
export SCAN_CHAINS = clk:7 pclk:1
