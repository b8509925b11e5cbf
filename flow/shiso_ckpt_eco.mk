# Release 1.2: the ring overwrite change as an ECO on release 1.1's routed
# top. The start is the database that the top's finish stage reads, before
# fill. The lane and release 1.1's stages are not touched.
.PHONY: eco-synth eco-top eco-final eco-gds eco-image

ECO_BUILD := build/shiso_ckpt_eco
ECO_START := build/shiso_ckpt/eco.odb
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/shiso_ckpt_eco.json"))["files"]))')

# the changed RTL synthesised as the top's synthesis stage does, for equivalence
$(ECO_BUILD)/synth.sha256: $(ECO_SOURCE)/done flow/common/synth.tcl flow/common/kit.tcl flow/shiso_ckpt/synth.tcl FORCE | kit
	$(call hash_inputs,$(ECO_RTL) flow/common/synth.tcl flow/common/kit.tcl flow/shiso_ckpt/synth.tcl,)

$(ECO_BUILD)/synth/shiso_ckpt.v: $(ECO_BUILD)/synth.sha256
	$(call run_stage,shiso_ckpt_eco,synth,env FLOW_LEVEL=shiso_ckpt FLOW_RTL="--blackboxed-module ckpt_lane $(ECO_RTL)" FLOW_PARAMS= FLOW_OUT=$(ECO_BUILD)/synth yosys -c flow/common/synth.tcl)

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/synth/shiso_ckpt.v flow/shiso_ckpt/drop_lane_parameters.py
	python3 flow/shiso_ckpt/drop_lane_parameters.py $< $@ ckpt_lane

eco-synth: $(ECO_BUILD)/synth.v

# The patch finds registers by name, other nets by their function in the
# start's netlist, recoded states in the synthesis log and the chains in the
# scan report, so those are inputs too.
ECO_STAGE_INPUTS = $(ECO_START) build/shiso_ckpt/reports/scan_chains.rpt build/shiso_ckpt/logs/synth.log \
  flow/shiso_ckpt_eco/eco.tcl flow/shiso_ckpt_eco/patch.tcl flow/shiso_ckpt_eco/patch_gates.py flow/shiso_ckpt_eco/route_held.py \
  flow/shiso_ckpt_eco/route.tcl flow/shiso_ckpt_eco/fix.tcl flow/shiso_ckpt/drt.tcl $(TOP_LATE_FILES)
ECO_RUN = env TOP_BUILD_DIR=$(ECO_BUILD) TOP_SDC=$(TOP_SDC)

$(ECO_BUILD)/eco.sha256: $(ECO_STAGE_INPUTS) FORCE
	$(call hash_inputs,$(ECO_STAGE_INPUTS),$(TOP_SDC))

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/eco.sha256
	$(call run_stage,shiso_ckpt_eco,eco,$(ECO_RUN) ECO_START=$(ECO_START) ECO_CHAINS_IN=build/shiso_ckpt/reports/scan_chains.rpt \
	  ECO_SYNTH_LOG=build/shiso_ckpt/logs/synth.log $(TOP_OPENROAD) flow/shiso_ckpt_eco/eco.tcl)

eco-top: $(ECO_BUILD)/eco.odb

# fill, netlist and parasitics by the top's own finish stage
ECO_FINAL_INPUTS = $(ECO_BUILD)/eco.odb flow/shiso_ckpt/finish.tcl $(TOP_LATE_FILES)

$(ECO_BUILD)/final.sha256: $(ECO_FINAL_INPUTS) FORCE
	$(call hash_inputs,$(ECO_FINAL_INPUTS),$(TOP_SDC))

$(ECO_BUILD)/final.odb: $(ECO_BUILD)/final.sha256
	$(call run_stage,shiso_ckpt_eco,final,$(ECO_RUN) $(TOP_OPENROAD) flow/shiso_ckpt/finish.tcl)

eco-final: $(ECO_BUILD)/final.odb

ECO_GDS_INPUTS = $(ECO_BUILD)/final.odb flow/shiso_ckpt/gds.py build/ckpt_lane/final.gds build/abstract/ckpt_lane.lef

$(ECO_BUILD)/gds.sha256: $(ECO_GDS_INPUTS) FORCE
	$(call hash_inputs,$(ECO_GDS_INPUTS),)

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/gds.sha256
	$(call run_stage,shiso_ckpt_eco,gds,$(PYTHON_EXE) flow/shiso_ckpt/gds.py $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds)

eco-gds: $(ECO_BUILD)/final.gds $(ECO_BUILD)/power_sources.toml eco-synth

# the layout picture with the ECO's cells marked
$(ECO_BUILD)/eco.png: $(ECO_BUILD)/final.odb flow/shiso_ckpt_eco/image.tcl
	$(call run_stage,shiso_ckpt_eco,image,$(ECO_RUN) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/shiso_ckpt_eco/image.tcl)

eco-image: $(ECO_BUILD)/eco.png

# side outputs of the top's stages that the patch reads
build/shiso_ckpt/logs/synth.log: build/shiso_ckpt/synth/shiso_ckpt.v ;
build/shiso_ckpt/reports/scan_chains.rpt: build/shiso_ckpt/place.odb ;
build/shiso_ckpt/power_sources.toml: build/shiso_ckpt/floorplan.odb ;

# the supply grid is the start's
$(ECO_BUILD)/power_sources.toml: build/shiso_ckpt/power_sources.toml
	cp $< $@

# Hand-off of the changed top beside release 1.1's lane. Pins and outline
# are kept, so its LEF must equal the one written from release 1.1's top.
.PHONY: handoff-eco handoff-readback-eco handoff-eco-lef
HANDOFF_ECO := build/handoff_eco

handoff-eco: $(ECO_BUILD)/power_sources.toml
	$(MAKE) handoff HANDOFF=$(HANDOFF_ECO) TOP_HANDOFF_BUILD=$(ECO_BUILD) SIGNOFF_OUT=$(SIGNOFF_ECO_OUT) \
	  HANDOFF_DEPS="lane-gds lane-abstract eco-gds"

handoff-readback-eco:
	$(MAKE) handoff-readback HANDOFF=$(HANDOFF_ECO) TOP_HANDOFF_BUILD=$(ECO_BUILD) SIGNOFF_OUT=$(SIGNOFF_ECO_OUT)

handoff-eco-lef:
	cmp $(HANDOFF)/shiso_ckpt/shiso_ckpt.lef $(HANDOFF_ECO)/shiso_ckpt/shiso_ckpt.lef
	@echo "handoff-eco-lef: the changed top's LEF equals release 1.1's"
