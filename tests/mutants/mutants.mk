MUTANT_DIR := build/mutants

# MODEL CHECKS
# Each item applies tests/mutants/NAME.sed to a copy of its RTL in build/mutants/NAME and checks a miter of the
# original and the copy (prove.sh). A name ending in _control is a negative control, which must be told apart.
# lane104_unruled is lane104 without the loader's rule, which must be told apart too.
MUTANT_MODEL_ITEMS := lane0 lane0_control lane92 lane92_control lane104 lane104_control lane104_unruled

mutant_top_lane0 := write_measure
mutant_files_lane0 := rtl/rfc_pkg.sv rtl/rfc_lane_wr_quantizer.sv rtl/rfc_lane_wr_ingress.sv rtl/rfc_lane_wr_measure.sv \
    tests/mutants/write_measure.sv

# The staging store's gated registers enter through their model in gated_register.sv.
mutant_top_lane92 := write_encode
mutant_files_lane92 := rtl/rfc_pkg.sv rtl/rfc_lane_wr_quantizer.sv rtl/rfc_lane_wr_stage.sv rtl/rfc_lane_wr_encoder.sv \
    tests/mutants/gated_register.sv tests/mutants/write_encode.sv

mutant_top_lane104 := read_unpack
mutant_files_lane104 := rtl/rfc_pkg.sv rtl/rfc_lane_rd_unpack.sv tests/mutants/read_unpack.sv
mutant_defines_lane104_unruled := -D LOADER_UNRULED

mutant_base = $(patsubst %_unruled,%,$(patsubst %_control,%,$(1)))
mutant_sed = $(patsubst %_unruled,%,$(1))
mutant_expect = $(if $(filter %_control %_unruled,$(1)),different,equal)

# $(call mutant_model_check,NAME) prints the item's verdict line and counts it in passed or failed.
define mutant_model_check
rm -rf $(MUTANT_DIR)/$(1); mkdir -p $(MUTANT_DIR)/$(1); \
if tests/mutants/apply.sh tests/mutants/$(call mutant_sed,$(1)).sed $(MUTANT_DIR)/$(1)/mutated \
        && PROOF_DEFINES="$(mutant_defines_$(1))" tests/mutants/prove.sh $(1) $(call mutant_expect,$(1)) $(mutant_top_$(call mutant_base,$(1))) \
            tests/mutants/$(call mutant_base,$(1)).apart $(MUTANT_DIR)/$(1) $(mutant_files_$(call mutant_base,$(1))); then \
    passed=$$((passed + 1)); \
else \
    failed=$$((failed + 1)); \
fi;
endef

# WRITE PORT'S MISS FLAG
# top96 is proved by k-induction on the rate write port (port_missed.py). Its control drops the bound of two
# edges on the reset, which the design keeps by its synchronizer.
MUTANT_PORT_ITEMS := top96 top96_control

# $(call mutant_port_check,NAME) prints the item's verdict line and counts it in passed or failed.
define mutant_port_check
rm -rf $(MUTANT_DIR)/$(1); mkdir -p $(MUTANT_DIR)/$(1); \
if tests/mutants/port_missed.sh $(1) $(call mutant_expect,$(1)) $(MUTANT_DIR)/$(1) \
        $(if $(filter %_control,$(1)),--one-edge-reset); then \
    passed=$$((passed + 1)); \
else \
    failed=$$((failed + 1)); \
fi;
endef

# TARGETS
# make mutant-proofs runs every item, those that the equivalence check decides (tools/proofs.mk) first.
.PHONY: mutant-proofs $(addprefix mutant-proof-,$(MUTANT_MODEL_ITEMS) $(MUTANT_EQUIVALENCE_ITEMS) $(MUTANT_PORT_ITEMS))

mutant-proofs:
	@passed=0; failed=0; \
	$(foreach item,$(MUTANT_EQUIVALENCE_ITEMS),$(call mutant_equivalence,$(item))) \
	$(foreach item,$(MUTANT_MODEL_ITEMS),$(call mutant_model_check,$(item))) \
	$(foreach item,$(MUTANT_PORT_ITEMS),$(call mutant_port_check,$(item))) \
	echo "mutant proofs: $$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

$(addprefix mutant-proof-,$(MUTANT_MODEL_ITEMS)): mutant-proof-%:
	@passed=0; failed=0; $(call mutant_model_check,$*) [ $$failed = 0 ]

$(addprefix mutant-proof-,$(MUTANT_EQUIVALENCE_ITEMS)): mutant-proof-%:
	@passed=0; failed=0; $(call mutant_equivalence,$*) [ $$failed = 0 ]

$(addprefix mutant-proof-,$(MUTANT_PORT_ITEMS)): mutant-proof-%:
	@passed=0; failed=0; $(call mutant_port_check,$*) [ $$failed = 0 ]
