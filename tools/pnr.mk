PNR_LEVEL ?= rfc_lane
BUILD_DIR ?= $(CURDIR)/build
PNR_THREADS ?= 8

include flow/platform.mk
include flow/$(PNR_LEVEL)/config.mk
include tools/stamps.mk

export FLOW_DIR = $(CURDIR)/flow
export RESULTS_DIR = $(BUILD_DIR)/pnr/$(PNR_LEVEL)
LAYPNR = laypnr -threads $(PNR_THREADS) -no_splash -exit

# ALL LEVELS
# The partitions come first, since the top reads their abstracts and timing views.
.PHONY: pnr-all
pnr-all:
	$(MAKE) -f tools/pnr.mk PNR_LEVEL=rfc_lane abstract
	$(MAKE) -f tools/pnr.mk PNR_LEVEL=rfc_rate abstract
	$(MAKE) -f tools/pnr.mk PNR_LEVEL=gauze_rfc place

# NETLIST
# Synthesis is brought up to date first, so that a layout never starts from a netlist older than its RTL or
# constraints (the rate partition was once laid out from a netlist that predated a change of its SDC).
$(SYNTH_NETLIST_FILES): designs/$(PNR_LEVEL).json constraints/$(PNR_LEVEL).sdc tools/synth.tcl $(wildcard rtl/*.sv)
	$(MAKE) -f Makefile SYN_DIR=$(BUILD_DIR)/syn $@

# FLOORPLAN
.PHONY: floorplan
floorplan: $(RESULTS_DIR)/floorplan.odb
$(RESULTS_DIR)/floorplan.odb: $(SYNTH_NETLIST_FILES) $(call inputs,$(SDC_FILE) $(ADDITIONAL_LEFS) $(ADDITIONAL_LIBS) \
    flow/platform.mk flow/$(PNR_LEVEL)/config.mk flow/$(PNR_LEVEL)/floorplan.tcl flow/floorplan.tcl \
    flow/partition_outline.tcl flow/$(PDN_TCL) flow/scan_swap.tcl flow/port_bands.tcl \
    flow/pins/pins.tcl flow/pins/north_pins.csv $(wildcard flow/$(PNR_LEVEL)/regions.tcl) \
    $(if $(filter gauze_rfc,$(PNR_LEVEL)),tools/top_settings.tcl))
	mkdir -p $(RESULTS_DIR)
	$(LAYPNR) -log $(RESULTS_DIR)/floorplan.log flow/floorplan.tcl
ifeq ($(PNR_LEVEL),gauze_rfc)
	$(LAYPNR) -log $(RESULTS_DIR)/floorplan_settings.log tools/top_settings.tcl
endif

# PLACEMENT
.PHONY: place
place: $(RESULTS_DIR)/placed.odb
$(RESULTS_DIR)/placed.odb: $(RESULTS_DIR)/floorplan.odb $(call inputs,$(FUNC_SDC_FILE) flow/place.tcl flow/scan_stitch.tcl)
	$(LAYPNR) -log $(RESULTS_DIR)/place.log -metrics $(RESULTS_DIR)/place.json flow/place.tcl

# ABSTRACT AND TIMING VIEWS
.PHONY: abstract
abstract: $(RESULTS_DIR)/$(DESIGN_NAME).lef $(foreach corner,slow typical fast,$(RESULTS_DIR)/$(DESIGN_NAME)_$(corner).lib)
$(RESULTS_DIR)/$(DESIGN_NAME).lef: $(RESULTS_DIR)/$(DESIGN_NAME)_slow.lib
$(RESULTS_DIR)/$(DESIGN_NAME)_slow.lib: $(RESULTS_DIR)/placed.odb $(call inputs,flow/abstract.tcl)
	VIEW_CORNER=slow $(LAYPNR) -log $(RESULTS_DIR)/abstract_slow.log flow/abstract.tcl
$(RESULTS_DIR)/$(DESIGN_NAME)_typical.lib: $(RESULTS_DIR)/placed.odb $(call inputs,flow/abstract.tcl)
	VIEW_CORNER=typical LIB_FILES="$(TYPICAL_LIB_FILES)" $(LAYPNR) -log $(RESULTS_DIR)/abstract_typical.log flow/abstract.tcl
$(RESULTS_DIR)/$(DESIGN_NAME)_fast.lib: $(RESULTS_DIR)/placed.odb $(call inputs,flow/abstract.tcl)
	VIEW_CORNER=fast LIB_FILES="$(FAST_LIB_FILES)" $(LAYPNR) -log $(RESULTS_DIR)/abstract_fast.log flow/abstract.tcl

# STATIC DROP ESTIMATE
.PHONY: ir
ir: $(RESULTS_DIR)/placed.odb $(call inputs,flow/ir_estimate.tcl)
	$(LAYPNR) -log $(RESULTS_DIR)/ir.log flow/ir_estimate.tcl
