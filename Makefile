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
