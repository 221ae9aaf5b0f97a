# MUTANT PROOFS BY EQUIVALENCE
# Items of make mutant-proofs (tests/mutants/mutants.mk) that eqcheck decides. Each applies tests/mutants/NAME.sed
# to a copy of its RTL in build/mutants/NAME and proves the copy against the original, from a reset. A name
# ending in _control is a negative control, which must come out different.
MUTANT_EQUIVALENCE_ITEMS := lane12 lane12_control top95 top95_control
MUTANT_EQ_LIBERTY = $(subst $(syn_space),$(syn_comma),$(realpath $(foreach library,$(STD_LIBS),$(if $(findstring _RVT_SS_,$(library)),$(library))) $(MACRO_LIBS_rfc_lane)))

mutant_eq_top_lane12 := write_length_seen
mutant_eq_job_lane12 := tools/proofs/write_length.yaml
mutant_eq_files_lane12 := rtl/rfc_pkg.sv rtl/rfc_sram_1r1w_64x64.sv rtl/rfc_lane_wr_buffer.sv tests/mutants/write_length.sv

mutant_eq_top_top95 := rfc_lane_rd_rebuild
mutant_eq_job_top95 := tools/proofs/read_rebuild.yaml
mutant_eq_files_top95 := rtl/rfc_pkg.sv rtl/rfc_clock_gate.sv rtl/rfc_lane_rd_rebuild.sv

mutant_eq_base = $(patsubst %_control,%,$(1))
mutant_eq_expect = $(if $(filter %_control,$(1)),different,equal)

# $(call mutant_equivalence,NAME) prints the item's verdict line and counts it in passed or failed.
define mutant_equivalence
rm -rf $(MUTANT_DIR)/$(1); mkdir -p $(MUTANT_DIR)/$(1); \
if tests/mutants/apply.sh tests/mutants/$(1).sed $(MUTANT_DIR)/$(1)/mutated \
        && tools/proofs/mutant_equivalence.sh $(1) $(call mutant_eq_expect,$(1)) \
            $(mutant_eq_top_$(call mutant_eq_base,$(1))) $(mutant_eq_job_$(call mutant_eq_base,$(1))) \
            $(MUTANT_DIR)/$(1) $(MUTANT_EQ_LIBERTY) $(mutant_eq_files_$(call mutant_eq_base,$(1))); then \
    passed=$$((passed + 1)); \
else \
    failed=$$((failed + 1)); \
fi;
endef
