# CONTENT STAMPS
# Scripts, constraints, settings and the partitions' views reach the stages through stamps whose date moves only
# when the file's content changes, so that a checkout, a touch or a rerun that writes the same view redoes no
# stage. Files outside the checkout keep their dates.
STAMP_DIR = $(BUILD_DIR)/stamps
inputs = $(foreach file,$(patsubst $(CURDIR)/%,%,$(1)),$(if $(filter /%,$(file)),$(file),$(STAMP_DIR)/$(file).md5))

# The partitions are laid out side by side and stamp the same files, so each writes its own temporary file.
$(STAMP_DIR)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $* > $@.$$$$; if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv $@.$$$$ $@; fi

.PHONY: FORCE
