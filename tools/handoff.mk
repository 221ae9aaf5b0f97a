# HANDOFF_RELEASE selects the build: 1.1 (the default) takes the frozen layouts in build/pnr; 1.2 takes release
# 1.2's ECO build, the top's release 1.1 layout with the patched rate partition (build/pnr/gauze_rfc_eco and
# rfc_rate_eco), through a folder of links that names its levels as the rules below expect.
HANDOFF_RELEASE ?= 1.1
ifeq ($(HANDOFF_RELEASE),1.2)
HANDOFF_DIR ?= build/handoff_1.2
HANDOFF_PNR ?= build/pnr_1.2
handoff_link_dirs := gauze_rfc:gauze_rfc_eco rfc_lane:rfc_lane rfc_rate:rfc_rate_eco
else ifeq ($(HANDOFF_RELEASE),1.1)
HANDOFF_DIR ?= build/handoff
HANDOFF_PNR ?= build/pnr
handoff_link_dirs :=
else
$(error HANDOFF_RELEASE is 1.1 or 1.2, not $(HANDOFF_RELEASE))
endif
HANDOFF_THREADS ?= 4

handoff_out := $(abspath $(HANDOFF_DIR))
handoff_pnr := $(abspath $(HANDOFF_PNR))
handoff_make = $(MAKE) --no-print-directory -f tools/handoff.mk HANDOFF_DIR=$(handoff_out) HANDOFF_PNR=$(handoff_pnr) \
    HANDOFF_THREADS=$(HANDOFF_THREADS)
handoff_laypnr = laypnr -threads $(HANDOFF_THREADS) -no_splash -exit
handoff_openroad = openroad -threads $(HANDOFF_THREADS) -no_splash -exit

# KIT
handoff_platform := $(FLOW_HOME)/platforms/asap7
handoff_lib_dir := $(handoff_platform)/lib/NLDM
handoff_tech_lef := $(handoff_platform)/lef/asap7_tech_1x_201209.lef
handoff_cell_lefs := $(foreach vt,R L SL,$(handoff_platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
handoff_cell_gds := $(foreach vt,R L SL,$(handoff_platform)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
handoff_set_rc := $(handoff_platform)/setRC.tcl
handoff_rcx_rules := $(handoff_platform)/rcx_patterns.rules
handoff_memories := fakeregfile_64x64 fakeram_256x128 fakeram7_256x32
handoff_fillers := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt)) TAPCELL_ASAP7_75t_R
handoff_ss_cells := $(foreach vt,R L SL,\
    $(handoff_lib_dir)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
    $(handoff_lib_dir)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
    $(handoff_lib_dir)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
    $(handoff_lib_dir)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
    $(handoff_lib_dir)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
# $(call handoff_cells,SS|TT|FF)
handoff_cells = $(subst _SS_,_$(1)_,$(handoff_ss_cells))

# LEVELS
# Corners are named ss, tt and ff here, as in the sensor's views. The partitions' views say slow, typical, fast.
handoff_partitions := rfc_lane rfc_rate
handoff_levels := gauze_rfc $(handoff_partitions)
handoff_view = $(patsubst ss,slow,$(patsubst tt,typical,$(patsubst ff,fast,$(1))))
handoff_partition_libs = $(foreach level,$(handoff_partitions),\
    $(handoff_pnr)/$(level)/$(level)_$(call handoff_view,$(1)).lib)
handoff_top_libs = $(call handoff_cells,$(call handoff_upper,$(1))) views/rfc_tsensor_$(1).lib \
    $(call handoff_partition_libs,$(1))
handoff_upper = $(patsubst ss,SS,$(patsubst tt,TT,$(patsubst ff,FF,$(1))))
handoff_db = $(handoff_pnr)/$(1)/final.odb
handoff_commit = $(shell git rev-parse --short HEAD)
handoff_db_time = $(shell date -r $(call handoff_db,gauze_rfc) '+%Y-%m-%d %H:%M')

# OUTPUTS
handoff_gds := $(handoff_out)/gds/gauze_rfc.gds
handoff_lef := $(handoff_out)/lef/gauze_rfc.lef
handoff_libs := $(foreach corner,ss tt ff,$(handoff_out)/lib/gauze_rfc_$(corner).lib)
handoff_netlists := $(foreach level,$(handoff_levels),$(handoff_out)/netlist/$(level).v)
handoff_spefs := $(foreach level,$(handoff_levels),$(foreach corner,ss ff,$(handoff_out)/spef/$(level)_$(corner).spef))
handoff_sdcs := $(foreach mode,func shift,$(handoff_out)/sdc/gauze_rfc_$(mode).sdc)
handoff_pins := $(handoff_out)/pins/gauze_rfc_pins.csv
handoff_partition_views := $(foreach level,$(handoff_partitions),$(addprefix $(handoff_out)/partitions/$(level),\
    .lef _slow.lib _typical.lib _fast.lib))
handoff_sensor := $(addprefix $(handoff_out)/sensor/,rfc_tsensor.lef rfc_tsensor_ss.lib rfc_tsensor_tt.lib \
    rfc_tsensor_ff.lib rfc_tsensor.sv)
handoff_views := $(handoff_gds) $(handoff_lef) $(handoff_libs) $(handoff_netlists) $(handoff_spefs) $(handoff_sdcs) \
    $(handoff_pins) $(handoff_partition_views) $(handoff_sensor)
handoff_sources := constraints/gauze_rfc.sdc constraints/gauze_rfc_func.sdc constraints/gauze_rfc_shift.sdc \
    flow/pins/north_pins.csv views flow/handoff scripts/pin_table.py scripts/gds_compare.py scripts/lef_compare.py \
    scripts/gds_outline.py tools/handoff.mk
handoff_inputs = $(foreach level,$(handoff_levels),$(handoff_pnr)/$(level)/final.odb) \
    $(handoff_pnr)/gauze_rfc/final.def \
    $(foreach level,$(handoff_partitions),$(addprefix $(handoff_pnr)/$(level)/,final.gds $(level).lef \
        $(level)_slow.lib $(level)_typical.lib $(level)_fast.lib))

# A view that a failed step leaves half written is removed, when this file runs on its own.
ifeq ($(firstword $(MAKEFILE_LIST)),tools/handoff.mk)
.DELETE_ON_ERROR:
endif

.PHONY: handoff-all handoff-start handoff-views handoff-checks handoff-settled handoff-compare
handoff-all:
	@start=$$(date +%s); \
	for pair in $(handoff_link_dirs); do \
	    mkdir -p $(handoff_pnr) && ln -sfn $(abspath build/pnr)/$${pair#*:} $(handoff_pnr)/$${pair%%:*} || exit 1; \
	done; \
	$(handoff_make) handoff-start && \
	$(handoff_make) handoff-views && \
	$(handoff_make) handoff-checks && \
	$(handoff_make) handoff-settled && \
	echo "hand-off views in $(handoff_out), $$(( $$(date +%s) - start )) s"

# INPUTS
# The views must come from one consistent set of layouts: each partition's GDS and views written from its
# current database, and the top routed after that database and those views. Layouts that are being rebuilt fail
# here, and the run is repeated once they are done. Any input that changes during the run fails handoff-settled.
handoff-start:
	@mkdir -p $(handoff_out)/work $(handoff_out)/logs
	@touch $(handoff_out)/work/started
	@failed=0; \
	for file in $(handoff_inputs); do \
	    [ -f $$file ] || { echo "HAND-OFF FAIL: missing $$file"; failed=1; }; \
	done; \
	[ $$failed -eq 0 ] || exit 1; \
	for level in $(handoff_partitions); do \
	    for file in final.gds $$level.lef $${level}_slow.lib $${level}_typical.lib $${level}_fast.lib; do \
	        if [ $(handoff_pnr)/$$level/final.odb -nt $(handoff_pnr)/$$level/$$file ]; then \
	            echo "HAND-OFF FAIL: $$level/$$file is older than $$level/final.odb"; failed=1; \
	        fi; \
	    done; \
	    for file in final.odb $$level.lef $${level}_slow.lib $${level}_typical.lib $${level}_fast.lib; do \
	        if [ $(handoff_pnr)/$$level/$$file -nt $(handoff_pnr)/gauze_rfc/final.odb ]; then \
	            echo "HAND-OFF FAIL: gauze_rfc/final.odb is older than $$level/$$file"; failed=1; \
	        fi; \
	    done; \
	done; \
	if [ $(handoff_pnr)/gauze_rfc/final.odb -nt $(handoff_pnr)/gauze_rfc/final.def ]; then \
	    echo "HAND-OFF FAIL: gauze_rfc/final.def is older than gauze_rfc/final.odb"; failed=1; \
	fi; \
	{ echo "commit $(handoff_commit)"; git status --short -- $(handoff_sources) | sed 's/^/changed /'; \
	  for file in $(handoff_inputs); do echo "input $$(date -r $$file '+%Y-%m-%d %H:%M:%S') $$file"; done; \
	} > $(handoff_out)/work/inputs.txt; \
	cat $(handoff_out)/work/inputs.txt; \
	exit $$failed

handoff-settled:
	@failed=0; \
	for file in $(handoff_inputs); do \
	    if [ $$file -nt $(handoff_out)/work/started ]; then \
	        echo "HAND-OFF FAIL: $$file changed during the run; run make handoff again"; failed=1; \
	    fi; \
	done; \
	exit $$failed
	@{ cat $(handoff_out)/work/inputs.txt; echo; \
	  cd $(handoff_out) && find gds lef lib netlist spef sdc pins partitions sensor -type f \
	      ! -path 'gds/stand_ins/*' ! -name '*.lyt' | sort | xargs sha256sum; \
	} > $(handoff_out)/MANIFEST.txt
	@echo "HAND-OFF PASS: $(words $(handoff_views)) views in $(handoff_out), see MANIFEST.txt"

handoff-views: $(handoff_views)

handoff-checks: $(handoff_out)/checks/sdc_func.ok $(handoff_out)/checks/sdc_shift.ok \
    $(handoff_out)/checks/standalone_func.ok $(handoff_out)/checks/standalone_shift.ok $(handoff_out)/checks/gds.ok \
    $(handoff_out)/checks/lef.ok $(handoff_out)/checks/outline.ok

# The hand-off GDS against the GDS that sign-off reads: equal cell by cell outside the stand-ins, which only the
# hand-off one draws. Sign-off's drc and lvs groups read the flow's file, and this ties their result to ours.
$(handoff_out)/checks/gds.ok: $(handoff_gds) $(handoff_pnr)/gauze_rfc/final.gds scripts/gds_compare.py
	@mkdir -p $(@D) $(handoff_out)/logs
	@echo "GDS against the signed-off GDS"
	@$(PYTHON_EXE) scripts/gds_compare.py $(handoff_pnr)/gauze_rfc/final.gds $< gauze_rfc $(handoff_stand_ins) \
	    > $(handoff_out)/logs/gds_compare.log 2>&1 || { tail -n 25 $(handoff_out)/logs/gds_compare.log; exit 1; }
	@tail -n 1 $(handoff_out)/logs/gds_compare.log
	@touch $@

# The abstract against the routed top: outline, pins, bumps, and obstructions that close M1 to M7 but for the pin
# columns and cover the M8 and M9 straps.
$(handoff_out)/checks/lef.ok: $(handoff_lef) $(handoff_pnr)/gauze_rfc/final.def scripts/lef_compare.py
	@mkdir -p $(@D) $(handoff_out)/logs
	@echo "abstract against the routed DEF"
	@$(PYTHON_EXE) scripts/lef_compare.py $< $(handoff_pnr)/gauze_rfc/final.def M1,M2,M3,M4,M5,M6,M7 M8,M9 \
	    > $(handoff_out)/logs/lef_compare.log 2>&1 || { tail -n 25 $(handoff_out)/logs/lef_compare.log; exit 1; }
	@tail -n 1 $(handoff_out)/logs/lef_compare.log
	@touch $@

# Every shape of the hand-off GDS, on every layer, inside the abstract's outline.
$(handoff_out)/checks/outline.ok: $(handoff_gds) $(handoff_lef) scripts/gds_outline.py
	@mkdir -p $(@D) $(handoff_out)/logs
	@echo "GDS inside the abstract's outline"
	@$(PYTHON_EXE) scripts/gds_outline.py $(handoff_gds) $(handoff_lef) \
	    > $(handoff_out)/logs/gds_outline.log 2>&1 || { tail -n 25 $(handoff_out)/logs/gds_outline.log; exit 1; }
	@tail -n 1 $(handoff_out)/logs/gds_outline.log
	@touch $@

# GDS
# The top's DEF is streamed with the kit's cells, the routed partitions and the stand-ins of the memories and
# the sensor, which the kit and the analog team have not laid out. No cell may stay empty.
handoff_stand_ins := $(handoff_memories) rfc_tsensor
handoff_stand_in_gds := $(foreach cell,$(handoff_stand_ins),$(handoff_out)/gds/stand_ins/$(cell).gds)
handoff_stand_in_lef = $(if $(filter rfc_tsensor,$(1)),$(CURDIR)/views/rfc_tsensor.lef,$(handoff_platform)/lef/$(1).lef)
handoff_block_gds := $(foreach level,$(handoff_partitions),$(handoff_pnr)/$(level)/final.gds)

# $(call handoff_stream,DESIGN,DEF,LYT,IN_FILES,OUT,LOG)
define handoff_stream
klayout -zz -rd design_name=$(1) -rd in_def=$(2) -rd in_files="$(4)" -rd seal_file="" -rd layer_map="" \
    -rd tech_file=$(3) -rd out_file=$(5) -r $(FLOW_HOME)/util/def2stream.py > $(6) 2>&1 \
    || { tail -20 $(6); rm -f $(5); false; }
! grep "ERROR" $(6) || { rm -f $(5); false; }
endef

$(handoff_out)/gds/stand_ins/%.gds: flow/handoff/stand_in.tcl views/rfc_tsensor.lef
	@mkdir -p $(@D)/$* $(handoff_out)/work $(handoff_out)/logs
	@echo "stand-in $*"
	@HANDOFF_LEFS="$(handoff_tech_lef) $(call handoff_stand_in_lef,$*)" HANDOFF_CELL=$* \
	HANDOFF_PINS=$(if $(filter rfc_tsensor,$*),0,1) HANDOFF_DEF=$(@D)/$*/$*.def \
	    $(handoff_laypnr) -log $(handoff_out)/logs/stand_in_$*.log flow/handoff/stand_in.tcl > /dev/null
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(handoff_platform)/KLayout/asap7.lyt \
	    --output $(@D)/$*.lyt --lef-files $(handoff_tech_lef) --reference-dir $(@D)/$*
	@$(call handoff_stream,$*,$(@D)/$*/$*.def,$(@D)/$*.lyt,,$@,$(handoff_out)/logs/stream_$*.log)

$(handoff_gds): $(handoff_pnr)/gauze_rfc/final.def $(handoff_block_gds) $(handoff_stand_in_gds)
	@mkdir -p $(@D) $(handoff_out)/work $(handoff_out)/logs
	@echo "GDS of gauze_rfc"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(handoff_platform)/KLayout/asap7.lyt \
	    --output $(@D)/klayout.lyt \
	    --lef-files $(handoff_tech_lef) $(handoff_cell_lefs) $(CURDIR)/views/rfc_tsensor.lef \
	        $(foreach level,$(handoff_partitions),$(handoff_pnr)/$(level)/$(level).lef) \
	    --reference-dir $(handoff_pnr)/gauze_rfc
	@$(call handoff_stream,gauze_rfc,$<,$(@D)/klayout.lyt,$(handoff_cell_gds) $(handoff_block_gds) \
	    $(handoff_stand_in_gds),$@,$(handoff_out)/logs/stream_gauze_rfc.log)
	@grep -q "All LEF cells have matching GDS/OAS cells" $(handoff_out)/logs/stream_gauze_rfc.log \
	    || { echo "HAND-OFF FAIL: empty cells in $@"; rm -f $@; false; }

# ABSTRACT
$(handoff_lef): $(call handoff_db,gauze_rfc) flow/handoff/abstract.tcl flow/pins/north_pins.csv
	@mkdir -p $(@D) $(handoff_out)/work $(handoff_out)/logs
	@echo "abstract of gauze_rfc"
	@HANDOFF_DB=$< HANDOFF_PIN_ORDER=flow/pins/north_pins.csv HANDOFF_LEF=$@ \
	    $(handoff_laypnr) -log $(handoff_out)/logs/abstract.log flow/handoff/abstract.tcl > /dev/null

# TIMING VIEWS
# One corner a session, so that no view takes another corner's delays.
$(handoff_out)/lib/gauze_rfc_%.lib: $(call handoff_db,gauze_rfc) flow/handoff/top_views.tcl \
    constraints/gauze_rfc_func.sdc constraints/gauze_rfc.sdc \
    $(foreach corner,ss tt ff,$(call handoff_partition_libs,$(corner)))
	@mkdir -p $(@D) $(handoff_out)/work $(handoff_out)/logs
	@echo "timing view of gauze_rfc at $*"
	@HANDOFF_LIBS="$(call handoff_top_libs,$*)" HANDOFF_DB=$< HANDOFF_SDC=constraints/gauze_rfc_func.sdc \
	HANDOFF_SET_RC=$(handoff_set_rc) HANDOFF_RCX_RULES=$(handoff_rcx_rules) \
	HANDOFF_WORK_SPEF=$(handoff_out)/work/gauze_rfc_$*.spef HANDOFF_LIBRARY=gauze_rfc_$* HANDOFF_LIB=$@ \
	    $(handoff_laypnr) -log $(handoff_out)/logs/lib_$*.log flow/handoff/top_views.tcl > /dev/null

# NETLISTS AND PARASITICS
handoff_memory_libs_rfc_lane := $(handoff_lib_dir)/fakeregfile_64x64.lib
handoff_memory_libs_rfc_rate := $(handoff_lib_dir)/fakeram_256x128.lib $(handoff_lib_dir)/fakeram7_256x32.lib
# $(call handoff_level_libs,LEVEL,CORNER)
handoff_level_libs = $(if $(filter gauze_rfc,$(1)),$(call handoff_top_libs,$(2)),\
    $(call handoff_cells,$(call handoff_upper,$(2))) $(handoff_memory_libs_$(1)))

$(handoff_out)/netlist/%.v: $(handoff_pnr)/%/final.odb flow/handoff/level_views.tcl
	@mkdir -p $(@D) $(handoff_out)/work $(handoff_out)/logs
	@echo "netlists of $*"
	@HANDOFF_LIBS="" HANDOFF_DB=$< HANDOFF_REMOVE_CELLS="$(handoff_fillers)" HANDOFF_NETLIST=$@ \
	HANDOFF_PG_NETLIST=$(@D)/$*_pg.v HANDOFF_SPEF="" \
	    $(handoff_laypnr) -log $(handoff_out)/logs/netlist_$*.log flow/handoff/level_views.tcl > /dev/null

# $(call handoff_spef_rule,LEVEL,CORNER)
define handoff_spef_rule
$(handoff_out)/spef/$(1)_$(2).spef: $(handoff_pnr)/$(1)/final.odb flow/handoff/level_views.tcl \
    $(call handoff_level_libs,$(1),$(2))
	@mkdir -p $$(@D) $(handoff_out)/work $(handoff_out)/logs
	@echo "SPEF of $(1) at $(2)"
	@HANDOFF_LIBS="$(call handoff_level_libs,$(1),$(2))" HANDOFF_DB=$(handoff_pnr)/$(1)/final.odb HANDOFF_NETLIST="" \
	HANDOFF_SET_RC=$(handoff_set_rc) HANDOFF_RCX_RULES=$(handoff_rcx_rules) HANDOFF_SPEF=$$@ \
	    $(handoff_laypnr) -log $(handoff_out)/logs/spef_$(1)_$(2).log flow/handoff/level_views.tcl > /dev/null
endef
$(foreach level,$(handoff_levels),$(foreach corner,ss ff,$(eval $(call handoff_spef_rule,$(level),$(corner)))))

# CONSTRAINTS
# The project's files of each mode are joined and their mean-arrival registers resolved. The timer's copy of the
# result must equal its copy of the project's files on the same database.
$(handoff_out)/sdc/gauze_rfc_%.sdc: $(call handoff_db,gauze_rfc) flow/handoff/constraints.tcl \
    constraints/gauze_rfc_%.sdc constraints/gauze_rfc.sdc $(call handoff_partition_libs,ss) \
    $(call handoff_partition_libs,ff)
	@mkdir -p $(@D) $(handoff_out)/work $(handoff_out)/logs $(handoff_out)/checks
	@echo "$* constraints of gauze_rfc"
	@HANDOFF_STAGE=resolve HANDOFF_LIBS="$(call handoff_top_libs,ss)" HANDOFF_FAST_LIBS="$(call handoff_top_libs,ff)" \
	HANDOFF_DB=$< HANDOFF_MODE_SDC=constraints/gauze_rfc_$*.sdc HANDOFF_SDC=$@ \
	HANDOFF_WRITTEN=$(handoff_out)/checks/sdc_$*_project.sdc HANDOFF_SET_RC=$(handoff_set_rc) \
	HANDOFF_RCX_RULES=$(handoff_rcx_rules) HANDOFF_WORK_SPEF=$(handoff_out)/work/constraints_$*.spef \
	HANDOFF_COMMIT="$(handoff_commit)$(if $(shell git status --porcelain -- constraints/gauze_rfc.sdc \
	    constraints/gauze_rfc_$*.sdc), with uncommitted changes)" HANDOFF_DB_TIME="$(handoff_db_time)" \
	    $(handoff_laypnr) -log $(handoff_out)/logs/sdc_$*.log flow/handoff/constraints.tcl > /dev/null

$(handoff_out)/checks/sdc_%.ok: $(handoff_out)/sdc/gauze_rfc_%.sdc
	@mkdir -p $(handoff_out)/logs
	@echo "$* constraints read back"
	@HANDOFF_STAGE=replay HANDOFF_LIBS="$(call handoff_top_libs,ss)" HANDOFF_FAST_LIBS="$(call handoff_top_libs,ff)" \
	HANDOFF_DB=$(call handoff_db,gauze_rfc) HANDOFF_SDC=$< HANDOFF_WRITTEN=$(@D)/sdc_$*_handoff.sdc \
	    $(handoff_laypnr) -log $(handoff_out)/logs/sdc_$*_replay.log flow/handoff/constraints.tcl > /dev/null
	@cmp $(@D)/sdc_$*_project.sdc $(@D)/sdc_$*_handoff.sdc \
	    || { echo "HAND-OFF FAIL: $< does not read as the project's $* constraints"; false; }
	@touch $@

# Plain OpenROAD reads the top's netlist with the partitions' and the sensor's views and the kit's cells.
$(handoff_out)/checks/standalone_%.ok: $(handoff_out)/sdc/gauze_rfc_%.sdc $(handoff_out)/netlist/gauze_rfc.v \
    $(handoff_partition_views) $(handoff_sensor) flow/handoff/standalone.tcl
	@mkdir -p $(handoff_out)/logs
	@echo "$* constraints in plain OpenROAD"
	@HANDOFF_LEFS="$(handoff_tech_lef) $(handoff_cell_lefs) $(filter %.lef,$(handoff_partition_views) $(handoff_sensor))" \
	HANDOFF_LIBS="$(call handoff_cells,SS) $(filter %_slow.lib %_ss.lib,$(handoff_partition_views) $(handoff_sensor))" \
	HANDOFF_NETLISTS=$(handoff_out)/netlist/gauze_rfc.v HANDOFF_TOP=gauze_rfc HANDOFF_SDC=$< HANDOFF_MODE=$* \
	    $(handoff_openroad) flow/handoff/standalone.tcl > $(handoff_out)/logs/standalone_$*.log 2>&1 \
	    || { tail -5 $(handoff_out)/logs/standalone_$*.log; false; }
	@! grep -E "^\[ERROR|not found" $(handoff_out)/logs/standalone_$*.log
	@grep "^STANDALONE" $(handoff_out)/logs/standalone_$*.log
	@touch $@

# PIN TABLE
# The table is written from the routed DEF and fails on any difference from the fabric's order.
$(handoff_pins): $(handoff_pnr)/gauze_rfc/final.def scripts/pin_table.py flow/pins/north_pins.csv
	@mkdir -p $(@D) $(handoff_out)/work $(handoff_out)/logs
	@echo "pin table of gauze_rfc"
	@python3 scripts/pin_table.py $< flow/pins/north_pins.csv --table $@ --bumps $(@D)/gauze_rfc_bumps.csv \
	    || { rm -f $@; false; }

# PARTITION VIEWS
# The top's netlist names the partitions, so their abstracts and timing views go with it.
$(handoff_out)/partitions/rfc_lane%: $(handoff_pnr)/rfc_lane/rfc_lane%
	@mkdir -p $(@D) $(handoff_out)/work $(handoff_out)/logs
	@cp $< $@

$(handoff_out)/partitions/rfc_rate%: $(handoff_pnr)/rfc_rate/rfc_rate%
	@mkdir -p $(@D) $(handoff_out)/work $(handoff_out)/logs
	@cp $< $@

# SENSOR
# The sensor's views are the project's stand-ins, built from the analog team's figures. Each copy says so in its
# first line, so that none is taken for the analog team's own views.
handoff_stand_in_note = stand-in view of rfc_tsensor, written by the Gauze-RFC team from the analog team's figures; \
    replace with the analog team's view when it arrives

$(handoff_out)/sensor/%.lef: views/%.lef
	@mkdir -p $(@D) $(handoff_out)/work $(handoff_out)/logs
	@{ echo "# $(handoff_stand_in_note)"; cat $<; } > $@

$(handoff_out)/sensor/%.lib: views/%.lib
	@mkdir -p $(@D) $(handoff_out)/work $(handoff_out)/logs
	@{ echo "/* $(handoff_stand_in_note) */"; cat $<; } > $@

$(handoff_out)/sensor/%.sv: views/models/%.sv
	@mkdir -p $(@D) $(handoff_out)/work $(handoff_out)/logs
	@{ echo "// $(handoff_stand_in_note)"; cat $<; } > $@

# VIEW AGAINST FLAT TIMING
# Run once, outside handoff-all: setup at SS and hold at FF, each port's slack through the SS or FF view against
# that of the flat netlists with the hand-off SPEF.
handoff_flat_libs = $(call handoff_cells,$(1)) $(foreach cell,$(handoff_memories),$(handoff_lib_dir)/$(cell).lib) \
    views/rfc_tsensor_$(2).lib
handoff_parasitics = . $(handoff_out)/spef/gauze_rfc_$(1).spef \
    $(foreach lane,0 1 2 3,u_lane$(lane) $(handoff_out)/spef/rfc_lane_$(1).spef) \
    u_rate $(handoff_out)/spef/rfc_rate_$(1).spef

# $(call handoff_check,setup_ss) and $(call handoff_corner,setup_ss)
handoff_check = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

handoff-compare: $(foreach check,setup_ss hold_ff,$(handoff_out)/checks/view_$(check).txt \
    $(handoff_out)/checks/ports_$(check).txt)
	@cat $^

# Each port's slack against its budget, from the routed top with the partitions' views and the hand-off
# constraints, setup at SS and hold at FF.
$(handoff_out)/checks/ports_setup_ss.txt $(handoff_out)/checks/ports_hold_ff.txt: \
    $(handoff_out)/checks/ports_%.txt: $(handoff_out)/sdc/gauze_rfc_func.sdc flow/handoff/port_slack.tcl \
    $(call handoff_db,gauze_rfc) $(call handoff_partition_libs,ss) $(call handoff_partition_libs,ff)
	@mkdir -p $(@D) $(handoff_out)/work $(handoff_out)/logs
	@echo "port slack, $*"
	@HANDOFF_LIBS="$(call handoff_top_libs,$(call handoff_corner,$*))" HANDOFF_DB=$(call handoff_db,gauze_rfc) \
	HANDOFF_SDC=$< HANDOFF_SET_RC=$(handoff_set_rc) HANDOFF_RCX_RULES=$(handoff_rcx_rules) \
	HANDOFF_WORK_SPEF=$(handoff_out)/work/ports_$*.spef HANDOFF_CHECK=$(call handoff_check,$*) \
	HANDOFF_PIN_ORDER=flow/pins/north_pins.csv HANDOFF_REPORT=$(@D)/ports_$*_every.txt HANDOFF_SUMMARY=$@ \
	    $(handoff_laypnr) -log $(handoff_out)/logs/ports_$*.log flow/handoff/port_slack.tcl > /dev/null

$(handoff_out)/checks/view_setup_ss.txt $(handoff_out)/checks/view_hold_ff.txt: \
    $(handoff_out)/checks/view_%.txt: $(handoff_libs) $(handoff_netlists) $(handoff_spefs) flow/handoff/compare.tcl
	@mkdir -p $(@D) $(handoff_out)/work $(handoff_out)/logs
	@echo "$* through the view and flat"
	@HANDOFF_SIDE=flat HANDOFF_CHECK=$(call handoff_check,$*) \
	HANDOFF_LIBS="$(call handoff_flat_libs,$(call handoff_upper,$(call handoff_corner,$*)),$(call handoff_corner,$*))" \
	HANDOFF_NETLISTS="$(handoff_netlists)" HANDOFF_TOP=gauze_rfc \
	HANDOFF_PARASITICS="$(call handoff_parasitics,$(call handoff_corner,$*))" \
	HANDOFF_TYPICAL_CELLS="$(handoff_memories)" HANDOFF_REPORT=$(@D)/view_$*_flat.txt \
	    $(handoff_laypnr) -log $(handoff_out)/logs/view_$*_flat.log flow/handoff/compare.tcl > /dev/null
	@HANDOFF_SIDE=model HANDOFF_CHECK=$(call handoff_check,$*) \
	HANDOFF_LIBS=$(handoff_out)/lib/gauze_rfc_$(call handoff_corner,$*).lib \
	HANDOFF_TOP=gauze_rfc HANDOFF_TOP_NETLIST=$(handoff_out)/netlist/gauze_rfc.v \
	HANDOFF_WRAPPER=$(handoff_out)/work/view_$*_wrapper.v HANDOFF_PIN_ORDER=flow/pins/north_pins.csv \
	HANDOFF_REPORT=$(@D)/view_$*_model.txt HANDOFF_FLAT_REPORT=$(@D)/view_$*_flat.txt HANDOFF_SUMMARY=$@ \
	    $(handoff_laypnr) -log $(handoff_out)/logs/view_$*_model.log flow/handoff/compare.tcl > /dev/null
