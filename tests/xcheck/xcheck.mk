XCHECK_LEVELS := rfc_lane rfc_rate gauze_rfc
XCHECK_DIR := build/xcheck
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# SOURCES
# Files in XCHECK_OVERRIDES come ahead of the searched folders, so their modules replace those in rtl/.
XCHECK_OVERRIDES ?=
# XCHECK_RTL_DIR stands for rtl/, so that a functional ECO's patched copy is checked alike.
XCHECK_RTL_DIR ?= rtl
xcheck_bench = $(XCHECK_RTL_DIR)/rfc_pkg.sv tests/xcheck/xcheck_pkg.sv tests/xcheck/xcheck_memory_probe.sv \
    tests/xcheck/$(1)_xcheck_tb.sv views/models/rfc_tsensor.sv $(XCHECK_OVERRIDES)

# The clock gate and reset bypass wrappers instantiate the kit's cells, whose models need the kit's primitives.
XCHECK_RTL_CELLS := $(KIT_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT_CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
    $(KIT_CELL_MODELS)/asap7sc7p5t_OA_RVT_TT_201020.v

# NETLISTS
# The top's netlist holds the partitions as black boxes, so their own netlists complete it.
XCHECK_NETLIST_rfc_lane ?= build/syn/rfc_lane/synth.v
XCHECK_NETLIST_rfc_rate ?= build/syn/rfc_rate/synth.v
XCHECK_NETLIST_gauze_rfc ?= build/syn/gauze_rfc/synth.v
xcheck_netlists = $(XCHECK_NETLIST_$(1)) $(if $(filter gauze_rfc,$(1)),$(XCHECK_NETLIST_rfc_lane) $(XCHECK_NETLIST_rfc_rate))

# CELL MODELS
# The kit has models for its regular threshold cells only. The low and super-low threshold cells have the same
# function, so their models are copies with the cell names changed.
XCHECK_CELLS := $(foreach vt,RVT LVT SLVT,$(addprefix $(XCHECK_DIR)/cells/,\
    $(subst _RVT_,_$(vt)_,$(notdir $(wildcard $(KIT_CELL_MODELS)/asap7sc7p5t_*_RVT_*.v))))) $(XCHECK_DIR)/cells/empty.v

$(XCHECK_DIR)/cells/copied: $(wildcard $(KIT_CELL_MODELS)/*.v)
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
# $(call xcheck_level,VIEW,LEVEL,SOURCES,LIBRARY FILES,SEARCHED FOLDERS) prints the level's verdict and sets failed.
define xcheck_level
mkdir -p $(XCHECK_DIR)/$(1); \
log=$(XCHECK_DIR)/$(1)/$(2).log; \
if $(call simulate,$(2)_xcheck_tb,$(3),$(4),$(5)) > $$log 2>&1 && grep -q "^XCHECK $(2) PASS" $$log; then \
    grep "^XCHECK $(2) PASS" $$log; \
else \
    grep "^XCHECK $(2)" $$log || { tail -5 $$log; echo "XCHECK $(2) FAIL: no verdict, see $$log"; }; \
    failed=1; \
fi;
endef

xcheck_rtl = $(call xcheck_level,rtl,$(1),$(call xcheck_bench,$(1)),$(XCHECK_RTL_CELLS),$(XCHECK_RTL_DIR) views/models)
xcheck_netlist = $(call xcheck_level,netlist,$(1),$(call xcheck_bench,$(1)) $(call xcheck_netlists,$(1)),$(XCHECK_CELLS),views/models)

# TARGETS
# make xcheck runs the RTL of every level, make xcheck-netlist the synthesized netlists.
.PHONY: xcheck xcheck-netlist $(addprefix xcheck-rtl-,$(XCHECK_LEVELS)) $(addprefix xcheck-netlist-,$(XCHECK_LEVELS))

xcheck:
	@failed=0; \
	$(foreach level,$(XCHECK_LEVELS),$(call xcheck_rtl,$(level))) \
	if [ $$failed = 0 ]; then echo "XCHECK PASS (RTL)"; else echo "XCHECK FAIL (RTL)"; exit 1; fi

xcheck-netlist: $(XCHECK_DIR)/cells/copied $(foreach level,$(XCHECK_LEVELS),$(call xcheck_netlists,$(level)))
	@failed=0; \
	$(foreach level,$(XCHECK_LEVELS),$(call xcheck_netlist,$(level))) \
	if [ $$failed = 0 ]; then echo "XCHECK PASS (netlist)"; else echo "XCHECK FAIL (netlist)"; exit 1; fi

$(addprefix xcheck-rtl-,$(XCHECK_LEVELS)): xcheck-rtl-%:
	@failed=0; $(call xcheck_rtl,$*) exit $$failed

xcheck-netlist-rfc_lane: $(call xcheck_netlists,rfc_lane)
xcheck-netlist-rfc_rate: $(call xcheck_netlists,rfc_rate)
xcheck-netlist-gauze_rfc: $(call xcheck_netlists,gauze_rfc)
$(addprefix xcheck-netlist-,$(XCHECK_LEVELS)): xcheck-netlist-%: $(XCHECK_DIR)/cells/copied
	@failed=0; $(call xcheck_netlist,$*) exit $$failed
