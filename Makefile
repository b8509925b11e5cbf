# shiso-ckpt build

SHELL := /bin/bash
.DEFAULT_GOAL := help

THREADS ?= 8
export TMPDIR := /tmp

help:
	@echo "targets: model sim synth place signoff early ci"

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
