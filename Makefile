# shiso-ckpt build

SHELL := /bin/bash
.DEFAULT_GOAL := help

THREADS ?= 8
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= /opt/eda/bin/python3

help:
	@echo "targets: model sim lane-place top-place checks ci"

-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk

# placed-design gate: no unconstrained endpoint, no constraint that matches
# nothing, legal macros and connected supplies
GATE_RUN = env FLOW_LEVEL=$(1) KIT=$(KIT) KIT_LIB=$(KIT_LIB) FLOW_SDC="$(2)" \
  openroad -no_init -no_splash -exit -threads $(THREADS) flow/common/gate.tcl > $(3) 2>&1 \
  && ! grep -E 'STA-0366|STA-0367|STA-0368|not found' $(3)

.PHONY: lane-gate gate-selftest
lane-gate: build/ckpt_lane/place.odb
	@mkdir -p build/ckpt_lane/logs
	$(call GATE_RUN,ckpt_lane,constraints/ckpt_lane/func.sdc,build/ckpt_lane/logs/gate.log)
	@tail -1 build/ckpt_lane/logs/gate.log

# the gate must refuse a constraint on a port that the lane does not have
gate-selftest: build/ckpt_lane/place.odb
	@mkdir -p build/ckpt_lane/logs
	@if $(call GATE_RUN,ckpt_lane,tests/cases/gate/unmatched.sdc,build/ckpt_lane/logs/gate_selftest.log); then \
	  echo "gate-selftest: the gate passed a bad input"; exit 1; \
	else echo "gate-selftest: the gate refused the unmatched constraint, as it must"; fi
-include flow/checks.mk

# continuous integration: bench, coverage and mutants at both levels, the lane
# and the top through placement with their gates, and the early sign-off runs
CI_OUT := build/ci

.PHONY: ci ci-function ci-lane ci-top
ci: ci-function ci-lane ci-top
	@echo "ci: every step passed"

ci-function:
	signoff run signoff/shiso_ckpt.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/shiso_ckpt_function
	signoff run signoff/ckpt_lane.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/ckpt_lane_function

ci-lane: lane-place lane-gate gate-selftest
	signoff run signoff/ckpt_lane.toml --early build/ckpt_lane/place.odb --out $(CI_OUT)/ckpt_lane_early

ci-top: top-place check-floorplan check-floorplan-selftest
	signoff run signoff/shiso_ckpt.toml --early build/shiso_ckpt/place.odb --out $(CI_OUT)/shiso_ckpt_early

# proof behind the top's setup false path from the lane chain ends
.PHONY: proofs proofs-selftest
proofs:
	@mkdir -p build/proofs
	env KIT=$(KIT) yosys -c scripts/proofs/scan_select.tcl > build/proofs/scan_select.log 2>&1
	@grep -q "Induction step proven: SUCCESS" build/proofs/scan_select.log && echo "proof scan_select: SI never reaches the state with scan_en low"

# with scan_en high the same proof must fail
proofs-selftest:
	@mkdir -p build/proofs/selftest/scripts/proofs
	sed "s/.SE  (1'b0)/.SE  (1'b1)/" scripts/proofs/scan_select.sv > build/proofs/selftest/scripts/proofs/scan_select.sv
	@if (cd build/proofs/selftest && env KIT=$(KIT) yosys -c $(CURDIR)/scripts/proofs/scan_select.tcl > selftest.log 2>&1); then \
	  echo "proofs-selftest: the proof passed with scan_en high"; exit 1; \
	else echo "proofs-selftest: the proof fails with scan_en high, as it must"; fi

# whole rebuild and sign-off: the lane to GDS and its run, then its views,
# the top to GDS and its run, then the project's own checks on the final
# netlists and databases
SIGNOFF_OUT := build/signoff

# SIGNOFF_RECORD=--record renews both levels' rows of runs/signoff.csv
SIGNOFF_RECORD ?=

.PHONY: signoff signoff-lane signoff-top signoff-checks top-flow handoff
signoff: signoff-lane signoff-top signoff-checks

signoff-lane: lane-gds
	signoff run signoff/ckpt_lane.toml -j $(THREADS) --out $(SIGNOFF_OUT)/ckpt_lane $(SIGNOFF_RECORD)

# The lane's views come from its final database here, named outright: the
# default source is the lane's latest database at the time make starts, which
# in an empty build folder is its floorplan. With make -j2 the lane's sign-off
# runs beside the top's flow, and the top's run, which reads the lane's, after both.
top-flow: lane-gds top-synth
	$(MAKE) lane-abstract top-gds LANE_VIEW_SOURCE=build/ckpt_lane/final.odb

signoff-top: signoff-lane top-flow
	signoff run signoff/shiso_ckpt.toml -j $(THREADS) --out $(SIGNOFF_OUT)/shiso_ckpt $(SIGNOFF_RECORD)

FINAL_NETLISTS = build/shiso_ckpt/final.v build/ckpt_lane/final.v

signoff-checks: signoff-lane signoff-top
	$(MAKE) flat-timing proofs
	$(MAKE) check-scan_shift-lane check-scan_shift-top check-physical-lane check-physical-top \
	  LANE_CHECK_DB=build/ckpt_lane/final.odb TOP_CHECK_DB=build/shiso_ckpt/final.odb
	$(MAKE) check-reset_xcheck check-bist_netlist CHECK_NETLISTS="$(FINAL_NETLISTS)"

# hand-off views of both levels for chip integration, written from the final
# databases into $(HANDOFF)/LEVEL with a manifest; HANDOFF_DEPS can be emptied
# to write them from the databases already built
HANDOFF ?= build/handoff
HANDOFF_DEPS ?= lane-gds lane-abstract top-gds
LANE_HANDOFF_BUILD ?= build/ckpt_lane
TOP_HANDOFF_BUILD ?= build/shiso_ckpt
HANDOFF_MODES = func shift capture bist
HANDOFF_LOGS = $(patsubst build/%,%,$(HANDOFF))
LANE_HANDOFF = $(HANDOFF)/ckpt_lane
TOP_HANDOFF = $(HANDOFF)/shiso_ckpt
LANE_HANDOFF_RUN = env HANDOFF_DIR=$(HANDOFF) HANDOFF_LEVEL=ckpt_lane HANDOFF_SOURCE=$(LANE_HANDOFF_BUILD)/final.odb $(OPENROAD)
TOP_HANDOFF_RUN = env HANDOFF_DIR=$(HANDOFF) HANDOFF_LEVEL=shiso_ckpt HANDOFF_SOURCE=$(TOP_HANDOFF_BUILD)/final.odb $(OPENROAD)

# one session a mode: $(1) names the log, $(2) is the mode, $(3) the level's command
define handoff_sdc
$(call run_stage,$(HANDOFF_LOGS),$(1)_sdc_$(2),env HANDOFF_MODE=$(2) $(3) flow/handoff/write_mode_sdc.tcl)

endef

handoff: $(HANDOFF_DEPS)
	rm -rf $(LANE_HANDOFF) $(TOP_HANDOFF) $(HANDOFF)/MANIFEST.txt
	mkdir -p $(LANE_HANDOFF) $(TOP_HANDOFF)
	cp $(LANE_HANDOFF_BUILD)/final.gds $(LANE_HANDOFF)/ckpt_lane.gds
	cp build/abstract/ckpt_lane.lef $(LANE_HANDOFF)/
	for corner in SS TT FF; do cp build/abstract/ckpt_lane_$$corner.lib build/abstract/ckpt_lane_$$corner.spef $(LANE_HANDOFF)/ || exit 1; done
	$(call run_stage,$(HANDOFF_LOGS),lane_netlists,$(LANE_HANDOFF_RUN) flow/handoff/write_netlists.tcl)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,lane,$(mode),$(LANE_HANDOFF_RUN)))
	cp $(TOP_HANDOFF_BUILD)/final.gds $(TOP_HANDOFF)/shiso_ckpt.gds
	cp $(TOP_HANDOFF_BUILD)/power_sources.toml $(TOP_HANDOFF)/shiso_ckpt.power.toml
	$(call run_stage,$(HANDOFF_LOGS),top_views_SS,env VIEW_CORNER=SS VIEW_LEF=1 $(TOP_HANDOFF_RUN) flow/handoff/write_top_views.tcl)
	$(call run_stage,$(HANDOFF_LOGS),top_views_TT,env VIEW_CORNER=TT VIEW_LEF=0 $(TOP_HANDOFF_RUN) flow/handoff/write_top_views.tcl)
	$(call run_stage,$(HANDOFF_LOGS),top_views_FF,env VIEW_CORNER=FF VIEW_LEF=0 $(TOP_HANDOFF_RUN) flow/handoff/write_top_views.tcl)
	$(call run_stage,$(HANDOFF_LOGS),top_netlists,$(TOP_HANDOFF_RUN) flow/handoff/write_netlists.tcl)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,top,$(mode),$(TOP_HANDOFF_RUN)))
	python3 scripts/handoff_manifest.py --handoff $(HANDOFF) --lane-build $(LANE_HANDOFF_BUILD) --top-build $(TOP_HANDOFF_BUILD) \
	  --signoff $(SIGNOFF_OUT)

# the views read back as a user would: manifest, pins against the pin plan,
# the top's timing against its sign-off run, and the top's Liberty view
# against flat timing of the block at its ports, one sta thread a session
READBACK_OUT ?= $(HANDOFF)/readback
READBACK_JOBS ?= 4
READBACK_VIEW_MODES ?= func
.PHONY: handoff-readback handoff-readback-selftest
handoff-readback:
	python3 scripts/checks/handoff_readback.py --handoff $(HANDOFF) --signoff $(SIGNOFF_OUT) --top-build $(TOP_HANDOFF_BUILD) --out $(READBACK_OUT) \
	  --view-modes $(READBACK_VIEW_MODES) --jobs $(READBACK_JOBS)

# A copy of the views by links, with one lane pin moved to the east edge, then
# with the top's LEF missing, then with the top's SS view timed as for a clock
# 50 ps late; the read-back must fail on each, and the manifest on the missing
# LEF. The late clock must show as at least 40 ps of west setup that the view
# has and the block lacks.
READBACK_SELFTEST ?= $(HANDOFF)/readback_selftest
comma := ,

handoff-readback-selftest:
	rm -rf $(READBACK_SELFTEST)
	mkdir -p $(READBACK_SELFTEST)/moved_pin $(READBACK_SELFTEST)/missing_file $(READBACK_SELFTEST)/late_clock
	cp -rs $(abspath $(LANE_HANDOFF) $(TOP_HANDOFF) $(HANDOFF)/MANIFEST.txt) $(READBACK_SELFTEST)/moved_pin/
	rm $(READBACK_SELFTEST)/moved_pin/ckpt_lane/ckpt_lane.lef
	python3 tests/cases/handoff/move_pin.py $(LANE_HANDOFF)/ckpt_lane.lef $(READBACK_SELFTEST)/moved_pin/ckpt_lane/ckpt_lane.lef 'west_data[5]'
	$(call expect_failure,python3 scripts/checks/handoff_readback.py --handoff $(READBACK_SELFTEST)/moved_pin --parts pins \
	  --out $(READBACK_SELFTEST)/moved_pin/readback,$(READBACK_SELFTEST)/moved_pin.log,handoff_readback,pins ckpt_lane: west_data\[5\] at)
	cp -rs $(abspath $(LANE_HANDOFF) $(TOP_HANDOFF) $(HANDOFF)/MANIFEST.txt) $(READBACK_SELFTEST)/missing_file/
	rm $(READBACK_SELFTEST)/missing_file/shiso_ckpt/shiso_ckpt.lef
	$(call expect_failure,python3 scripts/checks/handoff_readback.py --handoff $(READBACK_SELFTEST)/missing_file --parts manifest$(comma)pins \
	  --out $(READBACK_SELFTEST)/missing_file/readback,$(READBACK_SELFTEST)/missing_file.log,handoff_readback,manifest shiso_ckpt/shiso_ckpt.lef: missing)
	$(call expect_failure,python3 scripts/handoff_manifest.py --handoff $(READBACK_SELFTEST)/missing_file,$(READBACK_SELFTEST)/manifest.log,handoff_manifest,shiso_ckpt/shiso_ckpt.lef is missing)
	cp -rs $(abspath $(LANE_HANDOFF) $(TOP_HANDOFF) $(HANDOFF)/MANIFEST.txt) $(READBACK_SELFTEST)/late_clock/
	rm $(READBACK_SELFTEST)/late_clock/shiso_ckpt/shiso_ckpt_SS.lib
	python3 tests/cases/handoff/late_clock.py $(TOP_HANDOFF)/shiso_ckpt_SS.lib $(READBACK_SELFTEST)/late_clock/shiso_ckpt/shiso_ckpt_SS.lib 50
	$(call expect_failure,python3 scripts/checks/handoff_readback.py --handoff $(READBACK_SELFTEST)/late_clock --parts views --view-corners SS --pending '' \
	  --jobs $(READBACK_JOBS) --out $(READBACK_SELFTEST)/late_clock/readback,$(READBACK_SELFTEST)/late_clock.log,handoff_readback,views func SS west setup: largest error +[4-9][0-9]\.)

-include tb/lane.mk
