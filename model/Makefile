BUILD ?= ../build/model
TIME_LIMIT ?= 300
THREADS ?= 2
export TIME_LIMIT THREADS

MODELS := cache_messages bank_pipeline

.PHONY: model mutants clean

model:
	@status=0; \
	for name in $(MODELS); do \
	  ./check.sh $$name $$name.m $(BUILD) pass || status=1; \
	done; \
	exit $$status

# Every line of mutants.txt breaks one model on purpose and names the error that must follow.
mutants:
	@mkdir -p $(BUILD)/mutants
	@status=0; index=0; \
	while IFS='|' read -r name edit message; do \
	  index=$$((index + 1)); \
	  sed "$$edit" $$name.m > $(BUILD)/mutants/$${name}_mutant$$index.m; \
	  if cmp -s $$name.m $(BUILD)/mutants/$${name}_mutant$$index.m; then \
	    echo "mutant $$index: the edit changed nothing"; status=1; continue; \
	  fi; \
	  ./check.sh $$name $(BUILD)/mutants/$${name}_mutant$$index.m $(BUILD)/mutants fail "$$message" || status=1; \
	done < mutants.txt; \
	exit $$status

clean:
	rm -rf $(BUILD)
