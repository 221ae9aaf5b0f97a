# OWN CHECKS
# Flat timing, the clock trees, the sensor's supply and the routed top's floorplan run in the layout tool through
# tools/checks.mk. Results go to CHECKS_DIR.
CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 2
FLAT_INSTANCES := u_lane0:rfc_lane u_lane1:rfc_lane u_lane2:rfc_lane u_lane3:rfc_lane u_rate:rfc_rate
TYPICAL_ONLY_CELLS := fakeregfile_64x64 fakeram_256x128 fakeram7_256x32
# The specification gives no skew limit inside a level. Its only figure is the 60 ps that the port budgets leave
# for the buffer, wire and skew between levels, so no level may spread its sinks wider than that.
CLOCK_SKEW_LIMIT ?= 60
SLVT_LIMIT := 35
# Release 1.2's functional ECO (tools/eco.mk): the patched rate partition and the top around it. The ECO targets
# serve release 1.2's tree and run outside the sign-off and CI.
ECO_LEVELS := rfc_rate_eco gauze_rfc_eco
ECO_FLAT_INSTANCES := $(subst u_rate:rfc_rate,u_rate:rfc_rate_eco,$(FLAT_INSTANCES))

run_checks = $(MAKE) --no-print-directory -f tools/checks.mk CHECKS_DIR=$(abspath $(CHECKS_DIR)) CHECK_THREADS=$(CHECK_THREADS)

.PHONY: flat-timing clock-tree $(addprefix clock-tree-,$(LEVELS) $(ECO_LEVELS)) sensor-supply vt-share-final \
    floorplan-routed
flat-timing:
	$(run_checks) PNR_LEVEL=gauze_rfc FLAT_INSTANCES="$(FLAT_INSTANCES)" TYPICAL_ONLY_CELLS="$(TYPICAL_ONLY_CELLS)" flat-timing

$(addprefix clock-tree-,$(LEVELS) $(ECO_LEVELS)): clock-tree-%:
	$(run_checks) PNR_LEVEL=$* CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) clock-tree

clock-tree:
	@failed=0; \
	for level in $(LEVELS); do $(MAKE) --no-print-directory clock-tree-$$level || failed=1; done; \
	exit $$failed

sensor-supply:
	$(run_checks) PNR_LEVEL=gauze_rfc sensor-supply

# The partitions' floorplan targets hold at placement only, since repair and the tree raise their utilization.
floorplan-routed:
	$(run_checks) PNR_LEVEL=gauze_rfc floorplan

# OWN CHECKS OF THE ECO BUILD
.PHONY: flat-timing-eco floorplan-routed-eco scan-eco xcheck-eco
flat-timing-eco:
	$(run_checks) PNR_LEVEL=gauze_rfc_eco FLAT_INSTANCES="$(ECO_FLAT_INSTANCES)" \
	    TYPICAL_ONLY_CELLS="$(TYPICAL_ONLY_CELLS)" flat-timing

floorplan-routed-eco:
	$(run_checks) PNR_LEVEL=gauze_rfc_eco CHECK_CONFIG=flow/gauze_rfc/config.mk floorplan

scan-eco:
	$(MAKE) --no-print-directory scan-rfc_rate scan-gauze_rfc SCAN_DIR=build/scan_eco \
	    SCAN_NETLIST_rfc_rate=build/pnr/rfc_rate_eco/final.v SCAN_NETLIST_gauze_rfc=build/pnr/gauze_rfc_eco/final.v

xcheck-eco:
	$(MAKE) --no-print-directory xcheck-rtl-rfc_rate xcheck-rtl-gauze_rfc XCHECK_DIR=build/xcheck_eco \
	    XCHECK_RTL_DIR=build/eco/rtl

vt-share-final:
	@failed=0; \
	for level in $(LEVELS); do \
	    echo "$$level:"; tclsh scripts/vt_share.tcl build/pnr/$$level/final.v $(SLVT_LIMIT) || failed=1; \
	done; \
	exit $$failed

# SIGN-OFF
# scripts/signoff_all.sh rebuilds every level to GDS, signs off the three levels and runs the own checks, with
# independent runs side by side and their thread counts pinned. A failing step does not stop the rest, and the
# summary counts it.
# Extra options for each sign-off run: --record writes the figures to runs/signoff.csv, and a later --release run
# compares them with that record (the two do not go together). Thread counts: LAYOUT_THREADS, SIGNOFF_J_PARTITION
# and SIGNOFF_J_TOP (defaults in the script).
SIGNOFF_FLAGS ?=
SIGNOFF_LOG = $(CHECKS_DIR)/signoff

.PHONY: signoff
signoff:
	SIGNOFF_LOG=$(abspath $(SIGNOFF_LOG)) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" SLVT_LIMIT=$(SLVT_LIMIT) \
	    MAKE="$(MAKE)" bash scripts/signoff_all.sh
