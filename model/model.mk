MODEL_BUILD := build/model
MODEL_NAMES := bank messages
MODEL_THREADS := 2
MODEL_TIMEOUT ?= 300
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection off --colour off --pack-state off --set-capacity 4294967296
MODEL_CFLAGS := -std=gnu11 -O2 -mcx16

.PRECIOUS: $(MODEL_BUILD)/%.c

.PHONY: model model-selftest $(addprefix model-,$(MODEL_NAMES))

model: $(addprefix model-,$(MODEL_NAMES))

$(MODEL_BUILD)/%.c: model/murphi/%.m
	@mkdir -p $(@D)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a time-out or any error fails the target
$(addprefix model-,$(MODEL_NAMES)): model-%: $(MODEL_BUILD)/%
	@set -o pipefail; \
	/usr/bin/time -f "$* time %e s" timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; \
	rc=$$?; \
	grep -E "error\(s\) found|states, .* rules fired| time " $(MODEL_BUILD)/$*.log; \
	if [ $$rc -ne 0 ]; then echo "model $* FAILED (exit $$rc), see $(MODEL_BUILD)/$*.log"; exit 1; fi; \
	grep -q "No error found" $(MODEL_BUILD)/$*.log || { echo "model $* gave no verdict"; exit 1; }; \
	echo "model $* passed"

# every mutant must be caught by the checker, not by rumur or the compiler
MODEL_MUTANTS := bank:1 bank:2 bank:3 messages:1 messages:2 messages:3

model-selftest:
	@mkdir -p $(MODEL_BUILD)/selftest
	@status=0; \
	for pair in $(MODEL_MUTANTS); do \
	  name=$${pair%%:*}; number=$${pair##*:}; \
	  base=$(MODEL_BUILD)/selftest/$$name-mutant$$number; \
	  sed "s/^  MUTANT: 0;/  MUTANT: $$number;/" model/murphi/$$name.m > $$base.m; \
	  if ! grep -q "^  MUTANT: $$number;" $$base.m; then echo "$$name mutant $$number: not applied"; status=1; continue; fi; \
	  rumur $(RUMUR_FLAGS) --output $$base.c $$base.m > $$base.gen.log 2>&1 \
	    && $(CC) $(MODEL_CFLAGS) -o $$base $$base.c -lpthread > $$base.cc.log 2>&1 \
	    || { echo "$$name mutant $$number: did not build"; status=1; continue; }; \
	  timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; rc=$$?; \
	  if [ $$rc -eq 1 ] && grep -q "error(s) found" $$base.log; then \
	    echo "$$name mutant $$number: caught, $$(grep -m1 -E "^(Invariant|Assertion|Liveness|.*failed)" $$base.log)"; \
	  else \
	    echo "$$name mutant $$number: NOT caught (exit $$rc)"; status=1; \
	  fi; \
	done; \
	exit $$status
