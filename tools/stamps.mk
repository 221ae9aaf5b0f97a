# CONTENT STAMPS
# Scripts, constraints, settings and the partitions' views reach the stages through stamps whose date moves only
# when the file's content changes, so that a checkout, a touch or a rerun that writes the same view redoes no
# stage. Files outside the checkout keep their dates.
STAMP_DIR = $(BUILD_DIR)/stamps
inputs = $(foreach file,$(patsubst $(CURDIR)/%,%,$(1)),$(if $(filter /%,$(file)),$(file),$(STAMP_DIR)/$(file).md5))

$(STAMP_DIR)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $* > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:
