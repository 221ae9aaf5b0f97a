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
# Release 1.2's functional ECO: the patched rate partition and the top around it.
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
# Every level is rebuilt to GDS, the partitions first with their routed views. The levels are then signed off one
# at a time in the same order, and the own checks follow. Release 1.2's ECO is then built on those layouts, signed
# off and checked alike. A failing step does not stop the rest, and the summary counts it.
SIGNOFF_THREADS ?= 8
# Extra options for each level's sign-off run: --record writes the figures to runs/signoff.csv, and a later
# --release run compares them with that record (the two do not go together).
SIGNOFF_FLAGS ?=
SIGNOFF_LOG = $(CHECKS_DIR)/signoff
PARTITIONS := rfc_lane rfc_rate
# Named apart from MAKE, so that make -n signoff prints the steps and runs none of them.
signoff_make = $(MAKE) --no-print-directory

# $(call signoff_step,NAME,COMMAND)
define signoff_step
if $(2) > $(SIGNOFF_LOG)/$(1).log 2>&1; then \
    echo "PASS $(1)"; \
else \
    echo "FAIL $(1) (see $(SIGNOFF_LOG)/$(1).log)"; \
fi | tee -a $(SIGNOFF_LOG)/summary.txt;
endef

# The sign-off command exits 0 on OPEN too, so the verdict line decides. Each level keeps the default out folder,
# build/signoff/LEVEL, where the top's check of its levels looks for the partitions' runs.
define signoff_level
status=0; \
signoff run signoff/$(1).toml $(SIGNOFF_FLAGS) > $(SIGNOFF_LOG)/signoff_$(1).log 2>&1 || status=$$?; \
verdict=$$(grep -o 'SIGNOFF [A-Z]*' $(SIGNOFF_LOG)/signoff_$(1).log | tail -n 1); \
case "$$status:$$verdict" in \
    "0:SIGNOFF PASS") echo "PASS signoff_$(1)";; \
    "0:SIGNOFF OPEN") echo "OPEN signoff_$(1): every failure is on the pending list";; \
    *) echo "FAIL signoff_$(1): $${verdict:-no verdict} (see $(SIGNOFF_LOG)/signoff_$(1).log)";; \
esac | tee -a $(SIGNOFF_LOG)/summary.txt;
endef

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOG); \
	rm -f $(SIGNOFF_LOG)/summary.txt; \
	$(call signoff_step,synthesis,$(signoff_make) syn) \
	$(foreach level,$(PARTITIONS),\
	    $(call signoff_step,place_$(level),$(signoff_make) -f tools/pnr.mk PNR_LEVEL=$(level) PNR_THREADS=$(SIGNOFF_THREADS) place) \
	    $(call signoff_step,route_$(level),$(signoff_make) -f tools/route.mk PNR_LEVEL=$(level) PNR_THREADS=$(SIGNOFF_THREADS) gds views)) \
	$(call signoff_step,place_gauze_rfc,$(signoff_make) -f tools/pnr.mk PNR_LEVEL=gauze_rfc PNR_THREADS=$(SIGNOFF_THREADS) place) \
	$(call signoff_step,route_gauze_rfc,$(signoff_make) -f tools/route.mk PNR_LEVEL=gauze_rfc PNR_THREADS=$(SIGNOFF_THREADS) gds) \
	$(foreach level,$(LEVELS),$(call signoff_level,$(level))) \
	$(foreach level,$(LEVELS),$(call signoff_step,floorplan_$(level),$(signoff_make) -f flow/layout.mk PNR_LEVEL=$(level) check)) \
	$(call signoff_step,floorplan_routed_gauze_rfc,$(signoff_make) floorplan-routed) \
	$(foreach level,$(LEVELS),$(call signoff_step,vt_share_$(level),tclsh scripts/vt_share.tcl build/pnr/$(level)/final.v $(SLVT_LIMIT))) \
	$(call signoff_step,flat_timing,$(signoff_make) flat-timing) \
	$(foreach level,$(LEVELS),$(call signoff_step,clock_tree_$(level),$(signoff_make) clock-tree-$(level))) \
	$(call signoff_step,sensor_supply,$(signoff_make) sensor-supply) \
	$(call signoff_step,scan,$(signoff_make) scan) \
	$(call signoff_step,xcheck,$(signoff_make) xcheck) \
	$(call signoff_step,eco_build,$(signoff_make) -f tools/eco.mk eco ECO_THREADS=$(SIGNOFF_THREADS)) \
	$(call signoff_step,eco_equivalence,$(signoff_make) -f tools/eco.mk eco-eq) \
	$(foreach level,$(ECO_LEVELS),$(call signoff_level,$(level))) \
	$(call signoff_step,floorplan_routed_gauze_rfc_eco,$(signoff_make) floorplan-routed-eco) \
	$(foreach level,$(ECO_LEVELS),$(call signoff_step,vt_share_$(level),tclsh scripts/vt_share.tcl build/pnr/$(level)/final.v $(SLVT_LIMIT))) \
	$(call signoff_step,flat_timing_eco,$(signoff_make) flat-timing-eco) \
	$(foreach level,$(ECO_LEVELS),$(call signoff_step,clock_tree_$(level),$(signoff_make) clock-tree-$(level))) \
	$(call signoff_step,scan_eco,$(signoff_make) scan-eco) \
	$(call signoff_step,xcheck_eco,$(signoff_make) xcheck-eco) \
	echo; \
	echo "SIGN-OFF SUMMARY"; \
	cat $(SIGNOFF_LOG)/summary.txt; \
	failed=$$(grep -c '^FAIL' $(SIGNOFF_LOG)/summary.txt); \
	open=$$(grep -c '^OPEN' $(SIGNOFF_LOG)/summary.txt); \
	passed=$$(grep -c '^PASS' $(SIGNOFF_LOG)/summary.txt); \
	echo "$$passed passed, $$open open, $$failed failed"; \
	[ "$$failed" -eq 0 ]
