SYN_LEVELS := rfc_lane rfc_rate gauze_rfc
SYN_DIR := build/syn
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

syn_empty :=
syn_space := $(syn_empty) $(syn_empty)
syn_comma := ,

# LIBRARIES
# Slow corner at three thresholds. Macros follow the standard cells, whose units (ps, fF) hold.
STD_LIBS := $(foreach vt,RVT LVT SLVT,\
    $(foreach group,INVBUF SIMPLE AO OA,$(firstword $(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) \
    $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBS_rfc_lane := $(ASAP7_LIB)/fakeregfile_64x64.lib
MACRO_LIBS_rfc_rate := $(ASAP7_LIB)/fakeram_256x128.lib $(ASAP7_LIB)/fakeram7_256x32.lib
MACRO_LIBS_gauze_rfc := views/rfc_tsensor_ss.lib
BLACKBOXES_gauze_rfc := rfc_lane rfc_rate

# RTL files of a level, in the order of its designs/LEVEL.json. RTL_DIR stands for rtl/, so that the same
# rules serve the patched copy of a functional ECO.
RTL_DIR ?= rtl
design_files = $(foreach pattern,$(patsubst rtl/%,$(RTL_DIR)/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)),$(wildcard $(pattern)))

# SYNTHESIS
.PHONY: syn $(addprefix syn-,$(SYN_LEVELS))
syn: $(addprefix syn-,$(SYN_LEVELS))

$(addprefix syn-,$(SYN_LEVELS)): syn-%: $(SYN_DIR)/%/counts.txt
	tclsh scripts/vt_share.tcl $(SYN_DIR)/$*/synth.v 35

.SECONDARY: $(foreach level,$(SYN_LEVELS),$(SYN_DIR)/$(level)/synth.v)

$(SYN_DIR)/%/synth.v: designs/%.json constraints/%.sdc tools/synth.tcl $(wildcard $(RTL_DIR)/*.sv)
	rm -f $@
	mkdir -p $(@D)
	gatesyn --run-record $(@D)/run.json tools/synth.tcl $* $(@D) "$(STD_LIBS) $(MACRO_LIBS_$*)" "$(call design_files,$*)" \
	    > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; }
	grep -h "FLOW-040" $(@D)/synth.log

$(SYN_DIR)/%/counts.txt: $(SYN_DIR)/%/synth.v scripts/cell_counts.tcl
	tclsh scripts/cell_counts.tcl $< $* > $@
	cat $@

# EQUIVALENCE
# make eq-LEVEL proves build/syn/LEVEL/synth.v; EQ_NETLIST=FILE proves a later netlist of the level.
# The checker refuses links and inputs in its own folder, so it runs in the real folder with its inputs in in/.
# Scan is held off and the scan outputs leave both sides, since the chains are stitched after synthesis.
EQ_LIBERTY = $(subst $(syn_space),$(syn_comma)$(syn_space),$(foreach library,$(realpath $(STD_LIBS) $(MACRO_LIBS_$*)),'$(library)'))

.PHONY: eq $(addprefix eq-,$(SYN_LEVELS))
eq: $(addprefix eq-,$(SYN_LEVELS))

$(addprefix eq-,$(SYN_LEVELS)): eq-%: $(SYN_DIR)/%/synth.v
	@set -e; \
	netlist=$(or $(EQ_NETLIST),$(SYN_DIR)/$*/synth.v); \
	work=$(realpath $(SYN_DIR))/$*/eq_$$(basename $$netlist .v); \
	rm -rf $$work; mkdir -p $$work/in; \
	gatesyn ref --top $* $(addprefix --lib ,$(STD_LIBS) $(MACRO_LIBS_$*)) $(addprefix --blackbox ,$(BLACKBOXES_$*)) \
	    --remove-port scan_out --findings $$work/in/findings.txt -o $$work/in/ref.v $(call design_files,$*) > $$work/ref.log 2>&1 || { tail -5 $$work/ref.log; exit 1; }; \
	perl -0777 -pe 'if (/\A(.*?\);)/s) { my $$head = $$1; (my $$port = $$head) =~ s/,\s*scan_out\s*\)/)/; $$port =~ s/\bscan_out\s*,\s*//; substr($$_, 0, length $$head) = $$port; } s/^(\s*)output(.*)\bscan_out;/$$1wire$$2scan_out;/m' $$netlist > $$work/in/net.v; \
	cp -r $(SYN_DIR)/$*/stages $$work/in/stages; \
	sed -e "s|@LIBERTY@|$(EQ_LIBERTY)|" tools/eqcheck/$*.yaml > $$work/job.yaml; \
	cd $$work; \
	echo "eqcheck $* on $$netlist in $$work"; \
	eqcheck --config job.yaml > eq.log 2>&1 || { tail -5 eq.log; exit 1; }; \
	tail -1 eq.log
