# quick bench runs with verilator, outside signoff

TB_BUILD := build/tb
TB_THREADS ?= 3
TB_SOURCES := $(shell python3 -c "import glob, json; \
  files = json.load(open('design.json'))['files'] or sorted(glob.glob('rtl/common/*.sv') + glob.glob('rtl/lane/*.sv') + glob.glob('rtl/top/*.sv')); \
  extra = sorted(glob.glob('rtl/models/*.sv')) + ['tb/cells/ICGx1_ASAP7_75t_R.sv']; \
  print(' '.join(dict.fromkeys(extra + files + ['tb/shiso_ckpt_tb.sv'])))")
TB_TESTS := $(shell python3 -c "import json; print(' '.join(p.split()[0].split('=')[1] for p in json.load(open('design.json'))['bench']['plusargs']))")
# the plusargs of a run after its +test, such as the stuck read bits of a fault run, quoted for the shell
TB_ARGS = $(shell python3 -c "import json, shlex; print(' '.join(shlex.quote(w) for p in json.load(open('design.json'))['bench']['plusargs'] if p.split()[0] == '+test=$(1)' for w in p.split()[1:]))")
TB_PERIOD := 0.94118

.PHONY: sim cases tb-build $(addprefix sim-,$(TB_TESTS))

cases:
	python3 model/gen_cases.py

$(TB_BUILD)/obj/Vshiso_ckpt_tb: $(TB_SOURCES)
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -j $(TB_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module shiso_ckpt_tb -Mdir $(TB_BUILD)/obj $(TB_SOURCES) > $(TB_BUILD)/build.log 2>&1 \
	  || (tail -40 $(TB_BUILD)/build.log; exit 1)

tb-build: $(TB_BUILD)/obj/Vshiso_ckpt_tb

$(addprefix sim-,$(TB_TESTS)): sim-%: $(TB_BUILD)/obj/Vshiso_ckpt_tb
	@mkdir -p $(TB_BUILD)/runs
	@start=$$(date +%s.%N); \
	$(TB_BUILD)/obj/Vshiso_ckpt_tb +test=$* $(call TB_ARGS,$*) +period_ns=$(TB_PERIOD) > $(TB_BUILD)/runs/$*.log 2>&1; \
	end=$$(date +%s.%N); \
	last=$$(grep -v '^- ' $(TB_BUILD)/runs/$*.log | tail -1); \
	printf '%-12s %6.2f s  %s\n' $* $$(echo "$$end - $$start" | bc) "$$last"; \
	grep -E '^FIGURE' $(TB_BUILD)/runs/$*.log || true; \
	test "$$last" = "BENCH PASS"

sim: $(TB_BUILD)/obj/Vshiso_ckpt_tb
	@status=0; for test in $(TB_TESTS); do $(MAKE) --no-print-directory sim-$$test || status=1; done; exit $$status
