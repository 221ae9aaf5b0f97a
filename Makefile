# Gauze-RFC build. Tool command lines live in the includes under tools/.

LEVELS := rfc_lane rfc_rate gauze_rfc

.PHONY: all
all: syn

include tools/tools.mk
include tools/sim.mk
include tests/xcheck/xcheck.mk
include tests/scan/scan.mk
include tools/proofs.mk
include tests/mutants/mutants.mk
include scripts/checks.mk

# MODEL CHECKING
.PHONY: model
model:
	$(MAKE) -C model model

# LANDING CHECKS
.PHONY: ci
ci:
	bash scripts/ci.sh

# HAND-OFF VIEWS
include tools/handoff.mk
.PHONY: handoff
handoff: handoff-all
