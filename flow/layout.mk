PNR_LEVEL ?= rfc_lane
BUILD_DIR ?= $(CURDIR)/build
STAGE ?= placed
PICTURE_WIDTH ?= 900

include flow/platform.mk
include flow/$(PNR_LEVEL)/config.mk

export FLOW_DIR = $(CURDIR)/flow
export RESULTS_DIR = $(BUILD_DIR)/pnr/$(PNR_LEVEL)

.PHONY: check picture
check: $(RESULTS_DIR)/$(STAGE).def
	CHECK_DEF=$< CHECK_CONFIG=flow/$(PNR_LEVEL)/config.mk openroad -no_splash -exit scripts/check_floorplan.tcl

picture: runs/$(PNR_LEVEL)_$(STAGE).png
runs/$(PNR_LEVEL)_$(STAGE).png: $(RESULTS_DIR)/$(STAGE).def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl
