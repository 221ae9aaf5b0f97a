PNR_LEVEL ?= rfc_lane
BUILD_DIR ?= $(CURDIR)/build
PNR_THREADS ?= 8

include flow/platform.mk
include flow/$(PNR_LEVEL)/config.mk
include tools/stamps.mk

export FLOW_DIR = $(CURDIR)/flow
export RESULTS_DIR = $(BUILD_DIR)/pnr/$(PNR_LEVEL)
LAYPNR = laypnr -threads $(PNR_THREADS) -no_splash -exit

# CORNERS
# The partitions' and the sensor's views follow the naming of the slow ones, and the kit's memories have one view.
export FAST_LIB_FILES
export FAST_ADDITIONAL_LIBS = $(subst _slow.lib,_fast.lib,$(subst _ss.lib,_ff.lib,$(ADDITIONAL_LIBS)))
TYPICAL_ADDITIONAL_LIBS = $(subst _slow.lib,_typical.lib,$(subst _ss.lib,_tt.lib,$(ADDITIONAL_LIBS)))

# ALL LEVELS
# The partitions come first, since the top's clock tree and timing read their routed views.
.PHONY: route-all
route-all:
	$(MAKE) -f tools/route.mk PNR_LEVEL=rfc_lane gds views picture
	$(MAKE) -f tools/route.mk PNR_LEVEL=rfc_rate gds views picture
	$(MAKE) -f tools/route.mk PNR_LEVEL=gauze_rfc gds picture

# CLOCK TREE
.PHONY: cts
cts: $(RESULTS_DIR)/cts.odb
$(RESULTS_DIR)/cts.odb: $(RESULTS_DIR)/placed.odb $(call inputs,$(SDC_FILE) $(ADDITIONAL_LIBS) $(FAST_ADDITIONAL_LIBS) flow/cts.tcl)
	$(LAYPNR) -log $(RESULTS_DIR)/cts.log -metrics $(RESULTS_DIR)/cts.json flow/cts.tcl

# ROUTING
.PHONY: route
route: $(RESULTS_DIR)/routed.odb
$(RESULTS_DIR)/routed.odb: $(RESULTS_DIR)/cts.odb $(call inputs,flow/route.tcl)
	$(LAYPNR) -log $(RESULTS_DIR)/route.log -metrics $(RESULTS_DIR)/route.json flow/route.tcl

# ECO ON THE ROUTED DATABASE
.PHONY: eco
eco: $(RESULTS_DIR)/eco.odb
$(RESULTS_DIR)/eco.odb: $(RESULTS_DIR)/routed.odb $(call inputs,$(SDC_FILE) flow/eco.tcl)
	$(LAYPNR) -log $(RESULTS_DIR)/eco.log -metrics $(RESULTS_DIR)/eco.json flow/eco.tcl

# FILL AND FINAL CHECKS
.PHONY: finish
finish: $(RESULTS_DIR)/final.odb
$(RESULTS_DIR)/final.def $(RESULTS_DIR)/final.v: $(RESULTS_DIR)/final.odb
$(RESULTS_DIR)/final.odb: $(RESULTS_DIR)/eco.odb $(call inputs,$(FUNC_SDC_FILE) flow/finish.tcl)
	$(LAYPNR) -log $(RESULTS_DIR)/finish.log -metrics $(RESULTS_DIR)/finish.json flow/finish.tcl

# GDS MERGE
# KLayout streams the DEF with the kit's cells and the routed partitions. The memories and the sensor have no
# layout, and stay empty cells. The technology file's LEF paths count from the DEF's folder.
GDS_FILES = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
            $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
BLOCK_GDS = $(foreach lef,$(filter $(BUILD_DIR)/pnr/%,$(ADDITIONAL_LEFS)),$(dir $(lef))final.gds)

.PHONY: gds
gds: $(RESULTS_DIR)/final.gds
$(RESULTS_DIR)/final.gds: $(RESULTS_DIR)/final.odb $(call inputs,$(BLOCK_GDS))
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(RESULTS_DIR)/klayout.lyt \
	    --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	    --reference-dir $(RESULTS_DIR)
	GDS_ALLOW_EMPTY='fakeram.*|fakeregfile.*|rfc_tsensor' klayout -zz \
	    -rd design_name=$(DESIGN_NAME) \
	    -rd in_def=$(RESULTS_DIR)/final.def \
	    -rd in_files="$(GDS_FILES) $(BLOCK_GDS)" \
	    -rd seal_file="" \
	    -rd layer_map="" \
	    -rd tech_file=$(RESULTS_DIR)/klayout.lyt \
	    -rd out_file=$@ \
	    -r $(FLOW_HOME)/util/def2stream.py > $(RESULTS_DIR)/gds.log 2>&1 || { tail -20 $(RESULTS_DIR)/gds.log; rm -f $@; false; }
	! grep "ERROR" $(RESULTS_DIR)/gds.log || { rm -f $@; false; }

# ABSTRACT AND TIMING VIEWS OF A ROUTED PARTITION
# One corner a session, so that no view takes another corner's delays.
.PHONY: views
views: $(RESULTS_DIR)/$(DESIGN_NAME).lef $(foreach corner,slow typical fast,$(RESULTS_DIR)/$(DESIGN_NAME)_$(corner).lib)
$(RESULTS_DIR)/$(DESIGN_NAME).lef: $(RESULTS_DIR)/$(DESIGN_NAME)_slow.lib
$(RESULTS_DIR)/$(DESIGN_NAME)_slow.lib: $(RESULTS_DIR)/final.odb $(call inputs,flow/views.tcl)
	VIEW_CORNER=slow $(LAYPNR) -log $(RESULTS_DIR)/views_slow.log flow/views.tcl
$(RESULTS_DIR)/$(DESIGN_NAME)_typical.lib: $(RESULTS_DIR)/final.odb $(call inputs,flow/views.tcl)
	VIEW_CORNER=typical LIB_FILES="$(TYPICAL_LIB_FILES)" ADDITIONAL_LIBS="$(TYPICAL_ADDITIONAL_LIBS)" \
	    $(LAYPNR) -log $(RESULTS_DIR)/views_typical.log flow/views.tcl
$(RESULTS_DIR)/$(DESIGN_NAME)_fast.lib: $(RESULTS_DIR)/final.odb $(call inputs,flow/views.tcl)
	VIEW_CORNER=fast LIB_FILES="$(FAST_LIB_FILES)" ADDITIONAL_LIBS="$(FAST_ADDITIONAL_LIBS)" \
	    $(LAYPNR) -log $(RESULTS_DIR)/views_fast.log flow/views.tcl

# PICTURE
# The committed pictures in runs/, 900 pixels wide: the placed and the final layout of the level.
.PHONY: picture
picture: runs/$(PNR_LEVEL)_placed.png runs/$(PNR_LEVEL)_final.png
runs/$(PNR_LEVEL)_placed.png: $(RESULTS_DIR)/placed.def $(call inputs,flow/picture.tcl)
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl
runs/$(PNR_LEVEL)_final.png: $(RESULTS_DIR)/final.def $(call inputs,flow/picture.tcl)
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=900 QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl
