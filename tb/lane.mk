# quick runs of the lane's own bench with verilator, outside signoff

LANE_TB_BUILD := build/lanetb
LANE_TB_THREADS ?= 4
LANE_TB_SOURCES := $(sort $(wildcard rtl/models/*.sv)) tb/cells/ICGx1_ASAP7_75t_R.sv \
  $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) tb/ckpt_lane_tb.sv
LANE_TB_TESTS := sustained workload stress forward pop bist clear
LANE_TB_PERIOD := 0.94118

.PHONY: sim-lane $(addprefix sim-lane-,$(LANE_TB_TESTS))

$(LANE_TB_BUILD)/obj/Vckpt_lane_tb: $(LANE_TB_SOURCES)
	mkdir -p $(LANE_TB_BUILD)
	verilator --binary --timing -j $(LANE_TB_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module ckpt_lane_tb -Mdir $(LANE_TB_BUILD)/obj $(LANE_TB_SOURCES) > $(LANE_TB_BUILD)/build.log 2>&1 \
	  || (tail -40 $(LANE_TB_BUILD)/build.log; exit 1)

$(addprefix sim-lane-,$(LANE_TB_TESTS)): sim-lane-%: $(LANE_TB_BUILD)/obj/Vckpt_lane_tb
	@mkdir -p $(LANE_TB_BUILD)/runs
	@$(LANE_TB_BUILD)/obj/Vckpt_lane_tb +test=$* +period_ns=$(LANE_TB_PERIOD) > $(LANE_TB_BUILD)/runs/$*.log 2>&1; \
	last=$$(grep -v "^- " $(LANE_TB_BUILD)/runs/$*.log | tail -1); \
	printf '%-10s %s\n' $* "$$last"; \
	test "$$last" = "BENCH PASS"

sim-lane: $(LANE_TB_BUILD)/obj/Vckpt_lane_tb
	@status=0; for test in $(LANE_TB_TESTS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-lane-$$test || status=1; done; exit $$status
