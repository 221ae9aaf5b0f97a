SCAN_LEVELS := rfc_lane rfc_rate gauze_rfc
SCAN_DIR := build/scan

# NETLISTS
# A partition's chains are stitched at placement, so the placed netlist has them and the routed one keeps them.
# The routed netlist is taken where it exists. The top's netlist is completed by the partitions' own.
SCAN_NETLIST_rfc_lane ?= $(firstword $(wildcard build/pnr/rfc_lane/final.v) build/pnr/rfc_lane/placed.v)
SCAN_NETLIST_rfc_rate ?= $(firstword $(wildcard build/pnr/rfc_rate/final.v) build/pnr/rfc_rate/placed.v)
SCAN_NETLIST_gauze_rfc ?= $(firstword $(wildcard build/pnr/gauze_rfc/final.v) build/pnr/gauze_rfc/placed.v)
scan_netlists = $(SCAN_NETLIST_$(1)) $(if $(filter gauze_rfc,$(1)),$(SCAN_NETLIST_rfc_lane) $(SCAN_NETLIST_rfc_rate))

# CELL MODELS
# The kit's regular threshold models, with copies renamed for the other two thresholds.
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS := $(foreach vt,RVT LVT SLVT,$(addprefix $(SCAN_DIR)/cells/,\
    $(subst _RVT_,_$(vt)_,$(notdir $(wildcard $(KIT_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v))))) $(SCAN_DIR)/cells/empty.v

$(SCAN_DIR)/cells/copied: $(wildcard $(KIT_CELL_MODELS)/*.v)
	mkdir -p $(@D)
	cp $(KIT_CELL_MODELS)/empty.v $(@D)
	for model in $(KIT_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v; do \
	    name=$$(basename $$model); \
	    cp $$model $(@D)/$$name; \
	    for vt in L SL; do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(echo $$name | sed "s/_RVT_/_$${vt}VT_/"); \
	    done; \
	done
	touch $@

# ONE LEVEL
# The chains are traced in the netlist first (scan_out bit, scan_in bit, flops, inversion), then shifted through.
define scan_level
mkdir -p $(SCAN_DIR)/$(1); \
chains=$(SCAN_DIR)/$(1)/chains.txt; \
if ! tclsh tests/scan/scan_chains.tcl $(1) $$chains $(call scan_netlists,$(1)) > $(SCAN_DIR)/$(1)/trace.log 2>&1; then \
    tail -5 $(SCAN_DIR)/$(1)/trace.log; \
    echo "SCAN $(1) FAIL: chains not traced in $(call scan_netlists,$(1))"; \
    failed=1; \
elif $(call simulate,$(1)_scan_tb,rtl/rfc_pkg.sv tests/scan/scan_shift_check.sv tests/scan/$(1)_scan_tb.sv \
        $(call scan_netlists,$(1)) +chains=$$chains,$(SCAN_CELLS),views/models) > $(SCAN_DIR)/$(1)/shift.log 2>&1 \
        && grep -q "^SCAN $(1) PASS" $(SCAN_DIR)/$(1)/shift.log; then \
    cat $(SCAN_DIR)/$(1)/trace.log; \
    grep "^SCAN $(1) PASS" $(SCAN_DIR)/$(1)/shift.log; \
else \
    grep "^SCAN $(1)" $(SCAN_DIR)/$(1)/shift.log || { tail -5 $(SCAN_DIR)/$(1)/shift.log; echo "SCAN $(1) FAIL: no verdict"; }; \
    failed=1; \
fi;
endef

# TARGETS
.PHONY: scan $(addprefix scan-,$(SCAN_LEVELS))

scan: $(SCAN_DIR)/cells/copied
	@failed=0; \
	$(foreach level,$(SCAN_LEVELS),$(call scan_level,$(level))) \
	if [ $$failed = 0 ]; then echo "SCAN PASS"; else echo "SCAN FAIL"; exit 1; fi

$(addprefix scan-,$(SCAN_LEVELS)): scan-%: $(SCAN_DIR)/cells/copied
	@failed=0; $(call scan_level,$*) exit $$failed
