PNR_LEVEL ?= gauze_rfc
BUILD_DIR ?= $(CURDIR)/build
CHECKS_DIR ?= $(BUILD_DIR)/checks
CHECK_THREADS ?= 2

include flow/platform.mk
include flow/$(PNR_LEVEL)/config.mk

RESULTS_DIR = $(BUILD_DIR)/pnr/$(PNR_LEVEL)
LAYPNR = laypnr -threads $(CHECK_THREADS) -no_splash -exit

# CORNERS
# The partitions' and the sensor's views follow the naming of the slow ones, and the kit's memories have one view.
FAST_ADDITIONAL_LIBS = $(subst _slow.lib,_fast.lib,$(subst _ss.lib,_ff.lib,$(ADDITIONAL_LIBS)))
PARTITION_VIEWS = $(filter $(BUILD_DIR)/pnr/%,$(ADDITIONAL_LIBS))
FAST_PARTITION_VIEWS = $(filter $(BUILD_DIR)/pnr/%,$(FAST_ADDITIONAL_LIBS))

# FLAT TIMING
# Every level's netlist and SPEF, the cells' and memories' Liberty and the sensor's views, without the
# partitions' timing views. FLAT_INSTANCES pairs each partition instance with its level (u_rate:rfc_rate).
FLAT_INSTANCES ?=
FLAT_MODES ?= func shift
TYPICAL_ONLY_CELLS ?=
flat_levels = $(sort $(foreach pair,$(FLAT_INSTANCES),$(word 2,$(subst :, ,$(pair)))))
FLAT_NETLISTS = $(RESULTS_DIR)/final.v $(foreach level,$(flat_levels),$(BUILD_DIR)/pnr/$(level)/final.v)
FLAT_PARASITICS = . $(RESULTS_DIR)/final.spef \
    $(foreach pair,$(FLAT_INSTANCES),$(word 1,$(subst :, ,$(pair))) $(BUILD_DIR)/pnr/$(word 2,$(subst :, ,$(pair)))/final.spef)
FLAT_MEMORY_LIBS = $(foreach cell,$(TYPICAL_ONLY_CELLS),$(LIB_DIR)/$(cell).lib)
FLAT_SLOW_LIBS = $(LIB_FILES) $(FLAT_MEMORY_LIBS) $(filter-out $(PARTITION_VIEWS),$(ADDITIONAL_LIBS))
FLAT_FAST_LIBS = $(FAST_LIB_FILES) $(FLAT_MEMORY_LIBS) $(filter-out $(FAST_PARTITION_VIEWS),$(FAST_ADDITIONAL_LIBS))

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(CHECKS_DIR)/flat_timing/$(DESIGN_NAME); \
	failed=0; \
	for mode in $(FLAT_MODES); do \
	    echo "flat timing of $(DESIGN_NAME), $$mode mode"; \
	    rm -f $(CHECKS_DIR)/flat_timing/$(DESIGN_NAME)/$$mode.log; \
	    FLAT_TOP=$(DESIGN_NAME) FLAT_MODE=$$mode FLAT_SDC=constraints/$(DESIGN_NAME)_flat_$$mode.sdc \
	    FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_PARASITICS="$(FLAT_PARASITICS)" \
	    FLAT_SLOW_LIBS="$(FLAT_SLOW_LIBS)" FLAT_FAST_LIBS="$(FLAT_FAST_LIBS)" \
	    FLAT_REPORT_DIR=$(CHECKS_DIR)/flat_timing/$(DESIGN_NAME)/$$mode \
	    $(LAYPNR) -log $(CHECKS_DIR)/flat_timing/$(DESIGN_NAME)/$$mode.log scripts/flat_timing.tcl > /dev/null 2>&1 || failed=1; \
	    grep -E '^(setup|hold|      failing|FAIL|FLAT TIMING|unconstrained|unread|drivers)' $(CHECKS_DIR)/flat_timing/$(DESIGN_NAME)/$$mode.log \
	        || { echo "FLAT TIMING $(DESIGN_NAME) $$mode FAIL: no result in $(CHECKS_DIR)/flat_timing/$(DESIGN_NAME)/$$mode.log"; failed=1; }; \
	done; \
	exit $$failed

# CLOCK TREES
# One corner a session, so that each corner's latency stands alone.
CLOCK_SKEW_LIMIT ?=

.PHONY: clock-tree
clock-tree:
	@mkdir -p $(CHECKS_DIR)/clock_tree/$(DESIGN_NAME); \
	failed=0; \
	for corner in slow fast; do \
	    if [ $$corner = slow ]; then \
	        libs="$(LIB_FILES) $(ADDITIONAL_LIBS)"; views="$(PARTITION_VIEWS)"; \
	    else \
	        libs="$(FAST_LIB_FILES) $(FAST_ADDITIONAL_LIBS)"; views="$(FAST_PARTITION_VIEWS)"; \
	    fi; \
	    log=$(CHECKS_DIR)/clock_tree/$(DESIGN_NAME)/$$corner.log; \
	    rm -f $$log; \
	    CLOCK_LEVEL=$(DESIGN_NAME) CLOCK_CORNER=$$corner CLOCK_DB=$(RESULTS_DIR)/final.odb \
	    CLOCK_SPEF=$(RESULTS_DIR)/final.spef CLOCK_SDC=$(FUNC_SDC_FILE) CLOCK_LIBS="$$libs" CLOCK_VIEWS="$$views" \
	    CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_REPORT_DIR=$(CHECKS_DIR)/clock_tree/$(DESIGN_NAME) \
	    $(LAYPNR) -log $$log scripts/clock_tree.tcl > /dev/null 2>&1 || failed=1; \
	    grep -E '^(u_|clk|pclk|view|FAIL|CLOCK TREE)' $$log \
	        || { echo "CLOCK TREE $(DESIGN_NAME) $$corner FAIL: no result in $$log"; failed=1; }; \
	done; \
	exit $$failed

# FLOORPLAN OF A ROUTED LEVEL
# The floorplan check on the layout tool's database of one stage, by default the final one, where the chains'
# clocks pass the whole routed tree.
CHECK_STAGE ?= final

.PHONY: floorplan
floorplan:
	@mkdir -p $(CHECKS_DIR)/floorplan; \
	log=$(CHECKS_DIR)/floorplan/$(DESIGN_NAME)_$(CHECK_STAGE).log; \
	rm -f $$log; \
	CHECK_DB=$(RESULTS_DIR)/$(CHECK_STAGE).odb CHECK_CONFIG=flow/$(PNR_LEVEL)/config.mk \
	    $(LAYPNR) -log $$log scripts/check_floorplan.tcl > /dev/null 2>&1; \
	status=$$?; \
	grep -E '^(pass|FAIL|[0-9]+ passed)' $$log \
	    || { echo "FLOORPLAN $(DESIGN_NAME) $(CHECK_STAGE) FAIL: no result in $$log"; status=1; }; \
	exit $$status

# SENSOR SUPPLY
.PHONY: sensor-supply
sensor-supply:
	@mkdir -p $(CHECKS_DIR)/sensor_supply; \
	rm -f $(CHECKS_DIR)/sensor_supply/$(DESIGN_NAME).log; \
	SUPPLY_LAYOUT=$(RESULTS_DIR)/final.odb $(LAYPNR) -log $(CHECKS_DIR)/sensor_supply/$(DESIGN_NAME).log \
	    scripts/sensor_supply.tcl > /dev/null 2>&1; \
	status=$$?; \
	grep -E '^(pass|FAIL|SENSOR SUPPLY|VDD_SNS)' $(CHECKS_DIR)/sensor_supply/$(DESIGN_NAME).log \
	    || { echo "SENSOR SUPPLY FAIL: no result in $(CHECKS_DIR)/sensor_supply/$(DESIGN_NAME).log"; status=1; }; \
	exit $$status
