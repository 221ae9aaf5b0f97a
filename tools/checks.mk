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
# The parasitics are sign-off's own extraction of each level (its runs' folders under FLAT_SIGNOFF_DIR), and the
# timer is OpenSTA, as in sign-off. With the router's SPEF and timer, the rate partition's worst path read 9.6 ps
# less than its sign-off: 3.2 ps from the extraction and 6.4 ps from the router's delay of one OA33x2.
FLAT_SIGNOFF_DIR ?= $(BUILD_DIR)/signoff
flat_parasitics = . $(FLAT_SIGNOFF_DIR)/$(PNR_LEVEL)/parasitics/$(1).spef \
    $(foreach pair,$(FLAT_INSTANCES),$(word 1,$(subst :, ,$(pair))) \
        $(FLAT_SIGNOFF_DIR)/$(word 2,$(subst :, ,$(pair)))/parasitics/$(1).spef)
FLAT_STA = sta -threads $(CHECK_THREADS) -no_init -exit
# OpenSTA passes no edge through a clock gate whose test enable is held at 1, which leaves shift mode's gated
# registers untimed (35,652 endpoints). The layout tool times them, and shift mode keeps 280 ps of setup, so its
# timer stands in there.
FLAT_MEMORY_LIBS = $(foreach cell,$(TYPICAL_ONLY_CELLS),$(LIB_DIR)/$(cell).lib)
FLAT_SLOW_LIBS = $(LIB_FILES) $(FLAT_MEMORY_LIBS) $(filter-out $(PARTITION_VIEWS),$(ADDITIONAL_LIBS))
FLAT_FAST_LIBS = $(FAST_LIB_FILES) $(FLAT_MEMORY_LIBS) $(filter-out $(FAST_PARTITION_VIEWS),$(FAST_ADDITIONAL_LIBS))

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(CHECKS_DIR)/flat_timing/$(PNR_LEVEL); \
	failed=0; \
	for mode in $(FLAT_MODES); do \
	    for corner in slow fast; do \
	        echo "flat timing of $(PNR_LEVEL), $$mode mode, $$corner corner"; \
	        if [ $$corner = slow ]; then \
	            libs="$(FLAT_SLOW_LIBS)"; parasitics="$(call flat_parasitics,SS)"; \
	        else \
	            libs="$(FLAT_FAST_LIBS)"; parasitics="$(call flat_parasitics,FF)"; \
	        fi; \
	        log=$(CHECKS_DIR)/flat_timing/$(PNR_LEVEL)/$${mode}_$$corner.log; \
	        rm -f $$log; \
	        if [ $$mode = shift ]; then timer="$(LAYPNR)"; else timer="$(FLAT_STA)"; fi; \
	        FLAT_TOP=$(DESIGN_NAME) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	        FLAT_SDC=constraints/$(DESIGN_NAME)_flat_$$mode.sdc FLAT_NETLISTS="$(FLAT_NETLISTS)" \
	        FLAT_LIBS="$$libs" FLAT_PARASITICS="$$parasitics" \
	        FLAT_REPORT_DIR=$(CHECKS_DIR)/flat_timing/$(PNR_LEVEL)/$$mode \
	        $$timer scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	        grep -E '^(setup|hold|      failing|FAIL|FLAT TIMING|unconstrained|unread|drivers)' $$log \
	            || { echo "FLAT TIMING $(PNR_LEVEL) $$mode $$corner FAIL: no result in $$log"; failed=1; }; \
	    done; \
	done; \
	exit $$failed

# CLOCK TREES
# One corner a session, so that each corner's latency stands alone.
CLOCK_SKEW_LIMIT ?=

.PHONY: clock-tree
clock-tree:
	@mkdir -p $(CHECKS_DIR)/clock_tree/$(PNR_LEVEL); \
	failed=0; \
	for corner in slow fast; do \
	    if [ $$corner = slow ]; then \
	        libs="$(LIB_FILES) $(ADDITIONAL_LIBS)"; views="$(PARTITION_VIEWS)"; \
	    else \
	        libs="$(FAST_LIB_FILES) $(FAST_ADDITIONAL_LIBS)"; views="$(FAST_PARTITION_VIEWS)"; \
	    fi; \
	    log=$(CHECKS_DIR)/clock_tree/$(PNR_LEVEL)/$$corner.log; \
	    rm -f $$log; \
	    CLOCK_LEVEL=$(DESIGN_NAME) CLOCK_CORNER=$$corner CLOCK_DB=$(RESULTS_DIR)/final.odb \
	    CLOCK_SPEF=$(RESULTS_DIR)/final.spef CLOCK_SDC=$(FUNC_SDC_FILE) CLOCK_LIBS="$$libs" CLOCK_VIEWS="$$views" \
	    CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_REPORT_DIR=$(CHECKS_DIR)/clock_tree/$(PNR_LEVEL) \
	    $(LAYPNR) -log $$log scripts/clock_tree.tcl > /dev/null 2>&1 || failed=1; \
	    grep -E '^(u_|clk|pclk|view|FAIL|CLOCK TREE)' $$log \
	        || { echo "CLOCK TREE $(DESIGN_NAME) $$corner FAIL: no result in $$log"; failed=1; }; \
	done; \
	exit $$failed

# FLOORPLAN OF A ROUTED LEVEL
# The floorplan check on the layout tool's database of one stage, by default the final one, where the chains'
# clocks pass the whole routed tree.
CHECK_STAGE ?= final
# The settings that the check holds against its targets; an ECO level reads those of the level it patches.
CHECK_CONFIG ?= flow/$(PNR_LEVEL)/config.mk

.PHONY: floorplan
floorplan:
	@mkdir -p $(CHECKS_DIR)/floorplan; \
	log=$(CHECKS_DIR)/floorplan/$(PNR_LEVEL)_$(CHECK_STAGE).log; \
	rm -f $$log; \
	CHECK_DB=$(RESULTS_DIR)/$(CHECK_STAGE).odb CHECK_CONFIG=$(CHECK_CONFIG) \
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
