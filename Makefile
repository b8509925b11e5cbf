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

.PHONY: signoff signoff-lane signoff-top signoff-checks handoff
signoff: signoff-lane signoff-top signoff-checks

signoff-lane: lane-gds
	signoff run signoff/ckpt_lane.toml -j $(THREADS) --out $(SIGNOFF_OUT)/ckpt_lane

signoff-top: signoff-lane lane-abstract top-gds
	signoff run signoff/shiso_ckpt.toml -j $(THREADS) --out $(SIGNOFF_OUT)/shiso_ckpt

FINAL_NETLISTS = build/shiso_ckpt/final.v build/ckpt_lane/final.v

signoff-checks: signoff-top
	$(MAKE) flat-timing proofs
	$(MAKE) check-scan_shift-lane check-scan_shift-top check-physical-lane check-physical-top \
	  LANE_CHECK_DB=build/ckpt_lane/final.odb TOP_CHECK_DB=build/shiso_ckpt/final.odb
	$(MAKE) check-reset_xcheck check-bist_netlist CHECK_NETLISTS="$(FINAL_NETLISTS)"

# hand-off views of both levels for chip integration
HANDOFF := build/handoff

handoff: lane-gds lane-abstract top-gds
	@mkdir -p $(HANDOFF)/ckpt_lane $(HANDOFF)/shiso_ckpt
	cp build/ckpt_lane/final.gds build/ckpt_lane/final.v build/abstract/ckpt_lane.lef $(HANDOFF)/ckpt_lane/
	cp build/abstract/ckpt_lane_SS.lib build/abstract/ckpt_lane_TT.lib build/abstract/ckpt_lane_FF.lib $(HANDOFF)/ckpt_lane/
	cp build/abstract/ckpt_lane_SS.spef build/abstract/ckpt_lane_TT.spef build/abstract/ckpt_lane_FF.spef $(HANDOFF)/ckpt_lane/
	cp constraints/ckpt_lane/*.sdc $(HANDOFF)/ckpt_lane/
	$(call run_stage,handoff,views_SS,env VIEW_CORNER=SS VIEW_LEF=1 $(OPENROAD) flow/handoff/write_top_views.tcl)
	$(call run_stage,handoff,views_TT,env VIEW_CORNER=TT VIEW_LEF=0 $(OPENROAD) flow/handoff/write_top_views.tcl)
	$(call run_stage,handoff,views_FF,env VIEW_CORNER=FF VIEW_LEF=0 $(OPENROAD) flow/handoff/write_top_views.tcl)
	cp build/shiso_ckpt/final.gds build/shiso_ckpt/final.v constraints/shiso_ckpt/*.sdc signoff/shiso_ckpt.power.toml $(HANDOFF)/shiso_ckpt/
	@ls -l $(HANDOFF)/ckpt_lane $(HANDOFF)/shiso_ckpt
-include tb/lane.mk
