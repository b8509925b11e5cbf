# the project's own checks of what signoff does not measure
.PHONY: checks checks-selftest check-scan_shift-lane check-scan_shift-top check-reset_xcheck check-bist_netlist \
  check-physical-lane check-physical-top scan_shift-selftest reset_xcheck-selftest bist_netlist-selftest physical-selftest \
  check-ir-top ir-trial ir-selftest

CHECKS := build/checks
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads 3

# the lane's netlist from its placed database until the final one exists
LANE_CHECK_DB ?= $(firstword $(wildcard build/ckpt_lane/final.odb) build/ckpt_lane/place.odb)
LANE_CHECK_NAME = $(basename $(notdir $(LANE_CHECK_DB)))
TOP_CHECK_DB ?= build/shiso_ckpt/final.odb
TOP_CHECK_NAME = $(basename $(notdir $(TOP_CHECK_DB)))
TOP_CHECK_CHAINS ?= build/shiso_ckpt/reports/scan_chains.rpt
TOP_CHECK_OUT ?= $(CHECKS)/scan_shift/top_$(TOP_CHECK_NAME)

# netlists for the simulations, empty for RTL
CHECK_NETLISTS ?=
CHECK_DESIGN ?= design.json
CHECK_IDCODE ?= 0x25C4B001
CHECK_RUN ?= $(if $(CHECK_NETLISTS),netlist,rtl)

check-scan_shift-lane:
	@mkdir -p $(CHECKS)/scan_shift/lane_$(LANE_CHECK_NAME)
	env CHECK_DB=$(LANE_CHECK_DB) CHECK_NETLIST=$(CHECKS)/scan_shift/lane_$(LANE_CHECK_NAME)/ckpt_lane.v \
	  $(CHECK_OPENROAD) scripts/checks/write_netlist.tcl > $(CHECKS)/scan_shift/lane_$(LANE_CHECK_NAME)/netlist.log 2>&1
	python3 scripts/checks/scan_shift.py --top ckpt_lane --netlist $(CHECKS)/scan_shift/lane_$(LANE_CHECK_NAME)/ckpt_lane.v \
	  --flow-report build/ckpt_lane/logs/place.log --out $(CHECKS)/scan_shift/lane_$(LANE_CHECK_NAME)

# the top's chains run through the lanes, so both netlists are simulated
check-scan_shift-top:
	@mkdir -p $(TOP_CHECK_OUT)
	env CHECK_DB=$(TOP_CHECK_DB) CHECK_NETLIST=$(TOP_CHECK_OUT)/shiso_ckpt.v \
	  $(CHECK_OPENROAD) scripts/checks/write_netlist.tcl > $(TOP_CHECK_OUT)/netlist.log 2>&1
	env CHECK_DB=$(LANE_CHECK_DB) CHECK_NETLIST=$(TOP_CHECK_OUT)/ckpt_lane.v \
	  $(CHECK_OPENROAD) scripts/checks/write_netlist.tcl >> $(TOP_CHECK_OUT)/netlist.log 2>&1
	python3 scripts/checks/scan_shift.py --top shiso_ckpt --netlist $(TOP_CHECK_OUT)/shiso_ckpt.v \
	  --netlist $(TOP_CHECK_OUT)/ckpt_lane.v --flow-report $(TOP_CHECK_CHAINS) \
	  --lane-chains build/abstract/ckpt_lane.chains --out $(TOP_CHECK_OUT)

check-reset_xcheck:
	python3 scripts/checks/reset_xcheck.py --design $(CHECK_DESIGN) $(addprefix --netlist ,$(CHECK_NETLISTS)) \
	  --out $(CHECKS)/reset_xcheck/$(CHECK_RUN)

# a clean run, then one with a stuck read bit in lane 2's bank 1 meta ring that must set its flag alone
BIST_FAULT_INSTANCE ?= bist_tap_tb.dut.u_lane2.g_bank[1].u_bank.u_meta.u_macro
BIST_FAULT_FLAG := 29

check-bist_netlist:
	python3 scripts/checks/bist_netlist.py --design $(CHECK_DESIGN) --idcode $(CHECK_IDCODE) $(addprefix --netlist ,$(CHECK_NETLISTS)) \
	  --out $(CHECKS)/bist_netlist/$(CHECK_RUN)
	python3 scripts/checks/bist_netlist.py --design $(CHECK_DESIGN) --idcode $(CHECK_IDCODE) $(addprefix --netlist ,$(CHECK_NETLISTS)) \
	  --fault-module fakeram7_256x32 --fault-instance '$(BIST_FAULT_INSTANCE)' --fault-flag $(BIST_FAULT_FLAG) \
	  --out $(CHECKS)/bist_netlist/$(CHECK_RUN)_fault

# skew needs a built tree, so these take the clock tree database or a later one
LANE_PHYSICAL_DB ?= $(firstword $(wildcard build/ckpt_lane/final.odb build/ckpt_lane/cts.odb) build/ckpt_lane/cts.odb)
TOP_PHYSICAL_DB ?= $(firstword $(wildcard build/shiso_ckpt/final.odb build/shiso_ckpt/cts.odb) build/shiso_ckpt/cts.odb)

check-physical-lane:
	python3 scripts/checks/physical.py --db $(LANE_PHYSICAL_DB) --sdc constraints/ckpt_lane/func.sdc \
	  --out $(CHECKS)/physical/lane_$(basename $(notdir $(LANE_PHYSICAL_DB)))

check-physical-top:
	python3 scripts/checks/physical.py --db $(TOP_PHYSICAL_DB) --sdc constraints/shiso_ckpt/func.sdc \
	  --block-lib build/abstract/ckpt_lane_CORNER.lib --out $(CHECKS)/physical/top_$(basename $(notdir $(TOP_PHYSICAL_DB)))

checks: check-scan_shift-lane check-scan_shift-top check-reset_xcheck check-bist_netlist check-physical-lane check-physical-top

# Each self-test feeds its check a bad input from tests/cases and passes only
# when the check fails on the item that the bad input breaks.
define expect_failure
@if $(1) > $(2) 2>&1; then echo "$(3) passed its bad input"; exit 1; fi
@grep -q '$(4)' $(2) || { echo "$(3) failed, but not on '$(4)':"; tail -5 $(2); exit 1; }
@echo "$(3) fails its bad input as it should: `grep -m1 '$(4)' $(2)`"
endef

scan_shift-selftest:
	@mkdir -p $(CHECKS)/selftest/scan_shift
	env CHECK_DB=build/ckpt_lane/place.odb CHECK_NETLIST=$(CHECKS)/selftest/scan_shift/ckpt_lane.v \
	  $(CHECK_OPENROAD) tests/cases/scan_shift/skip_flop.tcl > $(CHECKS)/selftest/scan_shift/netlist.log 2>&1
	$(call expect_failure,python3 scripts/checks/scan_shift.py --top ckpt_lane --netlist $(CHECKS)/selftest/scan_shift/ckpt_lane.v \
	  --flow-report build/ckpt_lane/logs/place.log --out $(CHECKS)/selftest/scan_shift,$(CHECKS)/selftest/scan_shift.log,scan_shift,FAIL scan_shift ckpt_lane chain 3)

reset_xcheck-selftest:
	@mkdir -p $(CHECKS)/selftest
	$(call expect_failure,python3 scripts/checks/reset_xcheck.py --patch tests/cases/reset_xcheck/lost_reset.patch \
	  --out $(CHECKS)/selftest/reset_xcheck,$(CHECKS)/selftest/reset_xcheck.log,reset_xcheck,FAIL reset_xcheck lane0.rec_error)

# a stuck read bit, then the RTL against release 1.1's IDCODE
bist_netlist-selftest:
	@mkdir -p $(CHECKS)/selftest
	$(call expect_failure,python3 scripts/checks/bist_netlist.py --fault-module fakeram7_256x32 \
	  --fault-instance '$(BIST_FAULT_INSTANCE)' --out $(CHECKS)/selftest/bist_netlist,$(CHECKS)/selftest/bist_netlist.log,bist_netlist,FAIL bist_netlist lane 2 flags)
	$(call expect_failure,python3 scripts/checks/bist_netlist.py --idcode 0x15C4B001 \
	  --out $(CHECKS)/selftest/bist_idcode,$(CHECKS)/selftest/bist_idcode.log,bist_netlist IDCODE,FAIL bist_netlist IDCODE: read 0x25C4B001$(comma) expected 0x15C4B001)

physical-selftest:
	@mkdir -p $(CHECKS)/selftest/physical
	env CHECK_DB=build/ckpt_lane/place.odb CHECK_BAD_DB=$(CHECKS)/selftest/physical/slvt.odb \
	  $(CHECK_OPENROAD) tests/cases/physical/slvt_swap.tcl > $(CHECKS)/selftest/physical/swap.log 2>&1
	$(call expect_failure,python3 scripts/checks/physical.py --db $(CHECKS)/selftest/physical/slvt.odb \
	  --sdc constraints/ckpt_lane/func.sdc --out $(CHECKS)/selftest/physical,$(CHECKS)/selftest/physical.log,physical,FAIL physical SLVT share)

checks-selftest: scan_shift-selftest reset_xcheck-selftest bist_netlist-selftest physical-selftest

# Static drop of the top from its own estimate: the instance power of a
# sign-off run, the bumps that the grid stage wrote, and the kit's resistances.
# The instance power is kept per run, so that naming another run never reuses
# the power of the last one.
IR_RUN ?= build/signoff/shiso_ckpt
IR_DB ?= build/shiso_ckpt/final.odb
IR_SOURCES ?= build/shiso_ckpt/power_sources.toml
IR_LIMIT ?= 1.8
IR_NAME ?= $(basename $(notdir $(IR_DB)))
IR_OUT = $(CHECKS)/ir/$(IR_NAME)
IR_POWER = $(CHECKS)/ir/power/$(subst /,_,$(IR_RUN)).txt
IR_OPENROAD := openroad -no_init -no_splash -exit -threads 2

$(IR_POWER): $(IR_RUN)/ir/VDD.tcl scripts/checks/ir_power.py
	@mkdir -p $(dir $@)
	python3 scripts/checks/ir_power.py $< $@

check-ir-top: $(IR_POWER)
	@mkdir -p $(IR_OUT)
	for net in VDD VSS; do \
	  env IR_DB=$(IR_DB) IR_NET=$$net IR_POWER=$< IR_SOURCES=$(IR_SOURCES) IR_LIMIT=$(IR_LIMIT) IR_OUT=$(IR_OUT)/$$net \
	    $(IR_OPENROAD) scripts/checks/ir_estimate.tcl > $(IR_OUT)/$$net.log 2>&1 & \
	done; status=0; for job in 1 2; do wait -n || status=1; done; \
	cat $(IR_OUT)/VDD.txt $(IR_OUT)/VSS.txt; grep -h "^FAIL\|^PASS\|^Error" $(IR_OUT)/VDD.log $(IR_OUT)/VSS.log; exit $$status

# a grid design on a placed database: TRIAL_SETTINGS holds the changed settings
TRIAL_DB ?= build/shiso_ckpt/place.odb
TRIAL_SETTINGS ?=
TRIAL_NAME ?= trial

ir-trial: $(IR_POWER)
	@mkdir -p $(CHECKS)/ir/$(TRIAL_NAME)
	env TOP_BUILD_DIR=$(CHECKS)/ir/$(TRIAL_NAME) TRIAL_DB=$(TRIAL_DB) TRIAL_SETTINGS=$(TRIAL_SETTINGS) \
	  $(IR_OPENROAD) scripts/checks/ir_grid_trial.tcl > $(CHECKS)/ir/$(TRIAL_NAME)/trial.log 2>&1
	$(MAKE) check-ir-top IR_DB=$(CHECKS)/ir/$(TRIAL_NAME)/trial.odb IR_SOURCES=$(CHECKS)/ir/$(TRIAL_NAME)/power_sources.toml \
	  IR_NAME=$(TRIAL_NAME)

# the grid of the first routed top, with straps of 1.6 um at 10 um, must fail the limit
ir-selftest: $(IR_POWER)
	! $(MAKE) ir-trial TRIAL_SETTINGS=tests/cases/ir/narrow_grid.tcl TRIAL_NAME=selftest_narrow
