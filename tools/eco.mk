# RELEASE 1.2 ECO
# The frozen RTL, bench and layouts stay as they are. eco/rtl.patch and eco/tb.patch apply to copies of rtl/ and
# tb/, and the rate partition's routed database of the frozen build is patched by flow/eco_patch.tcl into
# build/pnr/rfc_rate_eco.
# The top keeps its routed layout and takes the patched partition's views (build/pnr/gauze_rfc_eco).
BUILD_DIR ?= $(CURDIR)/build
ECO_THREADS ?= 4
ECO_DIR = $(BUILD_DIR)/eco
ECO_RTL = $(ECO_DIR)/rtl
ECO_MODULE = rfc_rate_registers
ECO_LAYPNR = laypnr -threads $(ECO_THREADS) -no_splash -exit
eco_make = $(MAKE) --no-print-directory

include flow/platform.mk
include flow/rfc_rate_eco/config.mk
include tools/stamps.mk
include tools/tools.mk
export FLOW_DIR = $(CURDIR)/flow
export FAST_LIB_FILES
export FAST_ADDITIONAL_LIBS = $(subst _slow.lib,_fast.lib,$(subst _ss.lib,_ff.lib,$(ADDITIONAL_LIBS)))

.DEFAULT_GOAL := eco
.PHONY: eco eco-rtl eco-syn eco-layout eco-views eco-eq
# The ECO build: every file that the ECO's sign-off configurations read, the patched partition's whole synthesis
# (files.synth) among them.
eco:
	$(eco_make) -f tools/eco.mk eco-release-check
	$(eco_make) -f tools/eco.mk eco-views $(ECO_DIR)/syn/rfc_rate/synth.v
	$(eco_make) -f tools/eco.mk eco-release-1.2-check

# PATCHED RTL AND BENCH
eco-rtl: $(ECO_RTL)/patched
$(ECO_RTL)/patched: $(wildcard rtl/*.sv tb/*) eco/rtl.patch eco/tb.patch
	rm -rf $(ECO_RTL) $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_RTL)
	cp -r tb $(ECO_DIR)/tb
	cd $(ECO_DIR) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/rtl.patch > rtl_patch.log
	cd $(ECO_DIR) && patch -p1 --no-backup-if-mismatch < $(CURDIR)/eco/tb.patch > tb_patch.log
	touch $@

# SYNTHESIS
# The whole partition from the patched RTL, the netlist that equivalence and sign-off compare with, and the
# changed module alone from both RTLs, whose difference gives the patch.
eco-syn: $(ECO_DIR)/syn/rfc_rate/synth.v $(ECO_DIR)/rfc_rate_patch.tcl
$(ECO_DIR)/syn/rfc_rate/synth.v: $(ECO_RTL)/patched
	$(eco_make) $(ECO_DIR)/syn/rfc_rate/counts.txt SYN_DIR=$(ECO_DIR)/syn RTL_DIR=$(ECO_RTL)

$(ECO_DIR)/module/%/synth.v: $(ECO_RTL)/patched tools/eco_synth.tcl
	mkdir -p $(@D)
	rtl=$(if $(filter patched,$*),$(ECO_RTL),rtl); \
	gatesyn --run-record $(@D)/run.json tools/eco_synth.tcl $(ECO_MODULE) $(@D) "$(STD_LIBS)" \
	    "$$rtl/rfc_pkg.sv $$rtl/$(ECO_MODULE).sv" > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; false; }

$(ECO_DIR)/rfc_rate_patch.tcl: $(ECO_DIR)/module/frozen/synth.v $(ECO_DIR)/module/patched/synth.v eco/rfc_rate.eco \
    scripts/eco_cones.py $(BUILD_DIR)/syn/rfc_rate/registers.tsv
	python3 scripts/eco_cones.py eco/rfc_rate.eco $(ECO_DIR)/module/frozen/synth.v $(ECO_DIR)/module/patched/synth.v \
	    $(BUILD_DIR)/syn/rfc_rate/registers.tsv $@ $(STD_LIBS) | tee $(ECO_DIR)/rfc_rate_patch.log
	grep -q "^ECO CONES:" $(ECO_DIR)/rfc_rate_patch.log

# LAYOUT
# The start is the rate partition's final database of the frozen build.
eco-layout: $(BUILD_DIR)/pnr/rfc_rate_eco/final.odb
$(BUILD_DIR)/pnr/rfc_rate_eco/final.odb: $(BUILD_DIR)/pnr/rfc_rate/final.odb $(ECO_DIR)/rfc_rate_patch.tcl \
    flow/eco_patch.tcl flow/rfc_rate_eco/config.mk
	mkdir -p $(@D)
	rm -f $(@D)/final.gds $(@D)/rfc_rate.lef $(@D)/rfc_rate_*.lib
	RESULTS_DIR=$(@D) ECO_START=$< ECO_PATCH=$(ECO_DIR)/rfc_rate_patch.tcl \
	    $(ECO_LAYPNR) -log $(@D)/eco_patch.log flow/eco_patch.tcl > /dev/null 2>&1 \
	    || { tail -20 $(@D)/eco_patch.log; rm -f $@; false; }

# VIEWS
# The partition's GDS, abstract and timing views as for any routed partition, then the top's GDS with them.
eco-views: $(BUILD_DIR)/pnr/rfc_rate_eco/final.odb
	$(eco_make) -f tools/route.mk PNR_LEVEL=rfc_rate_eco PNR_THREADS=$(ECO_THREADS) \
	    -o $(BUILD_DIR)/pnr/rfc_rate_eco/final.odb -o $(BUILD_DIR)/pnr/rfc_rate_eco/final.def gds views
	mkdir -p $(BUILD_DIR)/pnr/gauze_rfc_eco
	$(eco_make) -f tools/eco.mk eco-release-check
	for file in final.odb final.def final.v final.spef; do \
	    cmp -s $(BUILD_DIR)/pnr/gauze_rfc/$$file $(BUILD_DIR)/pnr/gauze_rfc_eco/$$file \
	        || cp $(BUILD_DIR)/pnr/gauze_rfc/$$file $(BUILD_DIR)/pnr/gauze_rfc_eco/$$file; \
	done
	$(eco_make) -f tools/route.mk PNR_LEVEL=gauze_rfc_eco PNR_THREADS=$(ECO_THREADS) \
	    -o $(BUILD_DIR)/pnr/gauze_rfc_eco/final.odb -o $(BUILD_DIR)/pnr/gauze_rfc_eco/final.def gds

# RELEASE 1.1'S BUILD
# The ECO stands on release 1.1's layouts. eco/release_1.1.sha256 holds the checksums of release 1.1's netlists,
# DEFs, abstracts, timing views and the top's SPEF, as built from a fresh clone of its commit (20a472b);
# eco-release-check stops the ECO build where the frozen build differs from them, so that the top's placement,
# wires and parasitics, which the ECO build copies, are release 1.1's. eco-release-sums writes that file again from
# the build in place, which must then be release 1.1's.
RELEASE_SUMS = eco/release_1.1.sha256
RELEASE_FILES = $(foreach level,rfc_lane rfc_rate gauze_rfc,syn/$(level)/synth.v pnr/$(level)/final.def \
    pnr/$(level)/final.v) $(foreach level,rfc_lane rfc_rate,pnr/$(level)/$(level).lef \
    $(foreach corner,slow typical fast,pnr/$(level)/$(level)_$(corner).lib)) pnr/gauze_rfc/final.spef

.PHONY: eco-release-check eco-release-sums
eco-release-check:
	@grep -v '^#' $(RELEASE_SUMS) | (cd $(BUILD_DIR) && sha256sum --strict --quiet -c -) \
	    && echo "RELEASE 1.1 BUILD: $$(grep -vc '^#' $(RELEASE_SUMS)) files equal to $(RELEASE_SUMS)" \
	    || { echo "RELEASE 1.1 BUILD DIFFERS from $(RELEASE_SUMS): the ECO would not stand on release 1.1"; false; }

eco-release-sums:
	@{ echo "# Generated by 'make -f tools/eco.mk eco-release-sums' on a build of release 1.1 (commit 20a472b),"; \
	  echo "# paths under build/. Read by eco-release-check."; \
	  cd $(BUILD_DIR) && sha256sum $(RELEASE_FILES); } > $(RELEASE_SUMS).new
	mv $(RELEASE_SUMS).new $(RELEASE_SUMS)

# RELEASE 1.2'S ECO
# Release 1.2 froze the ECO's layouts. eco/release_1.2.sha256 holds the checksums of its synthesis, netlists, DEFs,
# parasitics, abstract and timing views, as built from a fresh clone of its commit (b86fd74); the ECO build ends by
# checking against them, so that a later release keeps release 1.2's layouts.
RELEASE_1_2_SUMS = eco/release_1.2.sha256
RELEASE_1_2_FILES = eco/syn/rfc_rate/synth.v $(addprefix pnr/rfc_rate_eco/,final.def final.v final.spef rfc_rate.lef \
    rfc_rate_slow.lib rfc_rate_typical.lib rfc_rate_fast.lib) $(addprefix pnr/gauze_rfc_eco/,final.def final.v final.spef)

.PHONY: eco-release-1.2-check eco-release-1.2-sums
eco-release-1.2-check:
	@grep -v '^#' $(RELEASE_1_2_SUMS) | (cd $(BUILD_DIR) && sha256sum --strict --quiet -c -) \
	    && echo "RELEASE 1.2 ECO: $$(grep -vc '^#' $(RELEASE_1_2_SUMS)) files equal to $(RELEASE_1_2_SUMS)" \
	    || { echo "RELEASE 1.2 ECO DIFFERS from $(RELEASE_1_2_SUMS)"; false; }

eco-release-1.2-sums:
	@{ echo "# Generated by 'make -f tools/eco.mk eco-release-1.2-sums' on a build of release 1.2 (commit b86fd74),"; \
	  echo "# paths under build/. Read by eco-release-1.2-check."; \
	  cd $(BUILD_DIR) && sha256sum $(RELEASE_1_2_FILES); } > $(RELEASE_1_2_SUMS).new
	mv $(RELEASE_1_2_SUMS).new $(RELEASE_1_2_SUMS)

# EQUIVALENCE
# The patched partition's final netlist against the patched RTL, as CI proves every level.
eco-eq: $(BUILD_DIR)/pnr/rfc_rate_eco/final.odb $(ECO_DIR)/syn/rfc_rate/synth.v
	$(eco_make) eq-rfc_rate SYN_DIR=$(ECO_DIR)/syn RTL_DIR=$(ECO_RTL) EQ_NETLIST=$(BUILD_DIR)/pnr/rfc_rate_eco/final.v
