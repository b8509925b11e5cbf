.PHONY: lane-abstract top-synth top-floorplan top-place top-image check-floorplan check-floorplan-selftest

# lane views: the routed lane once it exists, the placed one before, the floorplan until then
LANE_VIEW_SOURCE ?= $(firstword $(wildcard build/ckpt_lane/final.odb build/ckpt_lane/route.odb build/ckpt_lane/place.odb) build/ckpt_lane/floorplan.odb)
LANE_VIEW_SDC ?= $(ckpt_lane_SDC)
ABSTRACT_SCRIPTS = flow/abstract/write_views.tcl flow/abstract/view_arcs.tcl flow/abstract/view_clock.tcl flow/shiso_ckpt/settings.tcl flow/shiso_ckpt/scan.tcl
ABSTRACT_INPUTS = $(LANE_VIEW_SOURCE) $(LANE_VIEW_SDC) $(ckpt_lane_SDC_FILES) $(ABSTRACT_SCRIPTS)
LANE_VIEWS = build/abstract/ckpt_lane.lef build/abstract/ckpt_lane_SS.lib build/abstract/ckpt_lane_TT.lib build/abstract/ckpt_lane_FF.lib build/abstract/ckpt_lane.chains
TOP_OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)

# the lane's source database is built by the lane's rules
build/abstract/views.sha256: $(ABSTRACT_SCRIPTS) $(LANE_VIEW_SOURCE) FORCE
	$(call hash_inputs,$(ABSTRACT_INPUTS),$(LANE_VIEW_SOURCE) $(LANE_VIEW_SDC))

# one session a corner, so that each view keeps its own clock-to-output
build/abstract/ckpt_lane.lef: build/abstract/views.sha256
	$(call run_stage,abstract,views_SS,env VIEW_SOURCE=$(LANE_VIEW_SOURCE) VIEW_SDC=$(LANE_VIEW_SDC) VIEW_CORNER=SS VIEW_LEF=1 $(TOP_OPENROAD) flow/abstract/write_views.tcl)
	$(call run_stage,abstract,views_TT,env VIEW_SOURCE=$(LANE_VIEW_SOURCE) VIEW_SDC=$(LANE_VIEW_SDC) VIEW_CORNER=TT VIEW_LEF=0 $(TOP_OPENROAD) flow/abstract/write_views.tcl)
	$(call run_stage,abstract,views_FF,env VIEW_SOURCE=$(LANE_VIEW_SOURCE) VIEW_SDC=$(LANE_VIEW_SDC) VIEW_CORNER=FF VIEW_LEF=0 $(TOP_OPENROAD) flow/abstract/write_views.tcl)

# the other views and the arrivals are written with the LEF
LANE_ARRIVALS = build/abstract/ckpt_lane_SS.arrival build/abstract/ckpt_lane_FF.arrival
$(filter-out build/abstract/ckpt_lane.lef,$(LANE_VIEWS)) $(LANE_ARRIVALS): build/abstract/ckpt_lane.lef ;

lane-abstract: build/abstract/ckpt_lane.lef

# top synthesis with the lane as a black box that keeps the ports of its RTL
shiso_ckpt_RTL = $(sort $(wildcard rtl/common/*.sv) $(wildcard rtl/lane/*.sv) $(wildcard rtl/top/*.sv))
TOP_SYNTH_INPUTS = $(shiso_ckpt_RTL) flow/common/synth.tcl flow/common/kit.tcl flow/ckpt_lane/synth.tcl flow/shiso_ckpt/synth.tcl

build/shiso_ckpt/synth.sha256: $(TOP_SYNTH_INPUTS) FORCE | kit
	$(call hash_inputs,$(TOP_SYNTH_INPUTS),)

build/shiso_ckpt/synth/shiso_ckpt.v: build/shiso_ckpt/synth.sha256
	$(call run_stage,shiso_ckpt,synth,env FLOW_LEVEL=shiso_ckpt FLOW_RTL="--blackboxed-module ckpt_lane $(shiso_ckpt_RTL)" FLOW_PARAMS= yosys -c flow/common/synth.tcl)

build/shiso_ckpt/synth.v: build/shiso_ckpt/synth/shiso_ckpt.v flow/shiso_ckpt/drop_lane_parameters.py
	python3 flow/shiso_ckpt/drop_lane_parameters.py $< $@ ckpt_lane

top-synth: build/shiso_ckpt/synth.v

TOP_SDC ?= constraints/shiso_ckpt/func.sdc
TOP_STAGE_FILES = flow/shiso_ckpt/settings.tcl flow/shiso_ckpt/load.tcl flow/shiso_ckpt/scan.tcl scripts/scan/swap.tcl $(TOP_SDC) $(wildcard constraints/shiso_ckpt/*.sdc) $(LANE_VIEWS)
TOP_FLOORPLAN_INPUTS = build/shiso_ckpt/synth.v flow/shiso_ckpt/floorplan.tcl flow/shiso_ckpt/pdn.tcl $(TOP_STAGE_FILES)

build/shiso_ckpt/floorplan.sha256: $(TOP_FLOORPLAN_INPUTS) FORCE
	$(call hash_inputs,$(TOP_FLOORPLAN_INPUTS),$(TOP_SDC))

build/shiso_ckpt/floorplan.odb: build/shiso_ckpt/floorplan.sha256
	$(call run_stage,shiso_ckpt,floorplan,env TOP_SDC=$(TOP_SDC) $(TOP_OPENROAD) flow/shiso_ckpt/floorplan.tcl)

top-floorplan: build/shiso_ckpt/floorplan.odb

TOP_PLACE_INPUTS = build/shiso_ckpt/floorplan.odb flow/shiso_ckpt/place.tcl $(TOP_STAGE_FILES)

build/shiso_ckpt/place.sha256: $(TOP_PLACE_INPUTS) FORCE
	$(call hash_inputs,$(TOP_PLACE_INPUTS),$(TOP_SDC))

build/shiso_ckpt/place.odb: build/shiso_ckpt/place.sha256
	$(call run_stage,shiso_ckpt,place,env TOP_SDC=$(TOP_SDC) $(TOP_OPENROAD) flow/shiso_ckpt/place.tcl)

build/shiso_ckpt/floorplan.json: build/shiso_ckpt/place.odb flow/shiso_ckpt/report_floorplan.tcl
	$(call run_stage,shiso_ckpt,report,env REPORT_DB=build/shiso_ckpt/place.odb REPORT_JSON=$@ $(TOP_OPENROAD) flow/shiso_ckpt/report_floorplan.tcl)

top-place: build/shiso_ckpt/place.odb build/shiso_ckpt/floorplan.json

build/shiso_ckpt/place.png: build/shiso_ckpt/place.odb flow/shiso_ckpt/image.tcl
	$(call run_stage,shiso_ckpt,image,env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/shiso_ckpt/image.tcl)

top-image: build/shiso_ckpt/place.png

# floorplan and scan targets of both levels, from reports of the placed databases
LANE_PLACED ?= build/ckpt_lane/place.odb

build/abstract/ckpt_lane.floorplan.json: flow/shiso_ckpt/report_floorplan.tcl flow/shiso_ckpt/settings.tcl FORCE
	$(call run_stage,abstract,report_lane,env REPORT_DB=$(LANE_PLACED) REPORT_JSON=$@ $(TOP_OPENROAD) flow/shiso_ckpt/report_floorplan.tcl)

check-floorplan: build/shiso_ckpt/floorplan.json build/abstract/ckpt_lane.floorplan.json
	python3 scripts/check_floorplan.py --top build/shiso_ckpt/floorplan.json --lane build/abstract/ckpt_lane.floorplan.json

# every case in expected.txt must give its verdict and, when bad, its first failure
check-floorplan-selftest:
	@mkdir -p build/shiso_ckpt
	@while read -r case expected; do \
	  python3 scripts/check_floorplan.py --top tests/cases/check_floorplan/$$case > build/shiso_ckpt/check_floorplan_selftest.log 2>&1; \
	  status=$$?; \
	  if [ "$$expected" = PASS ]; then \
	    [ $$status -eq 0 ] || { echo "check_floorplan fails the good case $$case"; exit 1; }; \
	  else \
	    [ $$status -ne 0 ] || { echo "check_floorplan passes the bad case $$case"; exit 1; }; \
	    grep -m1 '^FAIL' build/shiso_ckpt/check_floorplan_selftest.log | grep -qF "$$expected" || { echo "check_floorplan fails $$case for another reason:"; grep -m1 '^FAIL' build/shiso_ckpt/check_floorplan_selftest.log; exit 1; }; \
	  fi; \
	  echo "$$case: $$expected"; \
	done < tests/cases/check_floorplan/expected.txt

# clock tree, balanced to the lanes' register arrival at each corner
.PHONY: top-cts top-global-route top-route top-eco top-final top-gds top-final-image flat-timing flat-timing-selftest
TOP_CTS_INPUTS = build/shiso_ckpt/place.odb flow/shiso_ckpt/cts.tcl $(TOP_STAGE_FILES) $(LANE_ARRIVALS)

build/shiso_ckpt/cts.sha256: $(TOP_CTS_INPUTS) FORCE
	$(call hash_inputs,$(TOP_CTS_INPUTS),$(TOP_SDC))

build/shiso_ckpt/cts.odb: build/shiso_ckpt/cts.sha256
	$(call run_stage,shiso_ckpt,cts,env TOP_SDC=$(TOP_SDC) $(TOP_OPENROAD) flow/shiso_ckpt/cts.tcl)

top-cts: build/shiso_ckpt/cts.odb

TOP_LATE_FILES = flow/shiso_ckpt/settings.tcl flow/shiso_ckpt/load.tcl flow/shiso_ckpt/scan.tcl $(TOP_SDC) $(wildcard constraints/shiso_ckpt/*.sdc) $(LANE_VIEWS)
TOP_GLOBAL_ROUTE_INPUTS = build/shiso_ckpt/cts.odb flow/shiso_ckpt/global_route.tcl $(TOP_LATE_FILES)

build/shiso_ckpt/global_route.sha256: $(TOP_GLOBAL_ROUTE_INPUTS) FORCE
	$(call hash_inputs,$(TOP_GLOBAL_ROUTE_INPUTS),$(TOP_SDC))

build/shiso_ckpt/global_route.odb: build/shiso_ckpt/global_route.sha256
	$(call run_stage,shiso_ckpt,global_route,env TOP_SDC=$(TOP_SDC) $(TOP_OPENROAD) flow/shiso_ckpt/global_route.tcl)

TOP_ROUTE_INPUTS = build/shiso_ckpt/global_route.odb flow/shiso_ckpt/route.tcl flow/shiso_ckpt/drt.tcl $(TOP_LATE_FILES)

build/shiso_ckpt/route.sha256: $(TOP_ROUTE_INPUTS) FORCE
	$(call hash_inputs,$(TOP_ROUTE_INPUTS),$(TOP_SDC))

build/shiso_ckpt/route.odb: build/shiso_ckpt/route.sha256
	$(call run_stage,shiso_ckpt,route,env TOP_SDC=$(TOP_SDC) $(TOP_OPENROAD) flow/shiso_ckpt/route.tcl)

top-global-route: build/shiso_ckpt/global_route.odb
top-route: build/shiso_ckpt/route.odb

# repair on extracted parasitics, and the touched nets routed again
TOP_ECO_INPUTS = build/shiso_ckpt/route.odb flow/shiso_ckpt/eco.tcl flow/shiso_ckpt/drt.tcl $(TOP_LATE_FILES)

build/shiso_ckpt/eco.sha256: $(TOP_ECO_INPUTS) FORCE
	$(call hash_inputs,$(TOP_ECO_INPUTS),$(TOP_SDC))

build/shiso_ckpt/eco.odb: build/shiso_ckpt/eco.sha256
	$(call run_stage,shiso_ckpt,eco,env TOP_SDC=$(TOP_SDC) $(TOP_OPENROAD) flow/shiso_ckpt/eco.tcl)

top-eco: build/shiso_ckpt/eco.odb

TOP_FINAL_INPUTS = build/shiso_ckpt/eco.odb flow/shiso_ckpt/finish.tcl $(TOP_LATE_FILES)

build/shiso_ckpt/final.sha256: $(TOP_FINAL_INPUTS) FORCE
	$(call hash_inputs,$(TOP_FINAL_INPUTS),$(TOP_SDC))

# the netlist, DEF and SPEF come with the database
build/shiso_ckpt/final.odb: build/shiso_ckpt/final.sha256
	$(call run_stage,shiso_ckpt,final,env TOP_SDC=$(TOP_SDC) $(TOP_OPENROAD) flow/shiso_ckpt/finish.tcl)

top-final: build/shiso_ckpt/final.odb

# the lane's routed stream is merged as the lane cell
TOP_GDS_INPUTS = build/shiso_ckpt/final.odb flow/shiso_ckpt/gds.py build/ckpt_lane/final.gds build/abstract/ckpt_lane.lef

build/shiso_ckpt/gds.sha256: $(TOP_GDS_INPUTS) FORCE
	$(call hash_inputs,$(TOP_GDS_INPUTS),)

build/shiso_ckpt/final.gds: build/shiso_ckpt/gds.sha256
	$(call run_stage,shiso_ckpt,gds,$(PYTHON_EXE) flow/shiso_ckpt/gds.py)

top-gds: build/shiso_ckpt/final.gds

build/shiso_ckpt/final.png: build/shiso_ckpt/final.odb flow/shiso_ckpt/image.tcl
	$(call run_stage,shiso_ckpt,final_image,env IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/shiso_ckpt/image.tcl)

top-final-image: build/shiso_ckpt/final.png

# Flat timing across both levels, each lane copy with the lane's routed netlist
# and parasitics. Sign-off's own extraction is read where its runs exist.
FLAT_LANE_RUN ?= build/signoff/ckpt_lane
FLAT_TOP_RUN ?= build/signoff/shiso_ckpt
FLAT_LANE_NETLIST = $(firstword $(wildcard $(FLAT_LANE_RUN)/layout/final.v) build/ckpt_lane/final.v)
FLAT_TOP_NETLIST = $(firstword $(wildcard $(FLAT_TOP_RUN)/layout/final.v) build/shiso_ckpt/final.v)
FLAT_LANE_SPEF = $(if $(wildcard $(FLAT_LANE_RUN)/parasitics/SS.spef),$(FLAT_LANE_RUN)/parasitics/CORNER.spef,build/ckpt_lane/final.spef)
FLAT_TOP_SPEF = $(if $(wildcard $(FLAT_TOP_RUN)/parasitics/SS.spef),$(FLAT_TOP_RUN)/parasitics/CORNER.spef,build/shiso_ckpt/final.spef)
FLAT_ARGS = --top-netlist $(FLAT_TOP_NETLIST) --lane-netlist $(FLAT_LANE_NETLIST) --top-spef $(FLAT_TOP_SPEF) --lane-spef $(FLAT_LANE_SPEF)

FLAT_OUT ?= build/shiso_ckpt/flat_timing
FLAT_SELFTEST_OUT ?= build/shiso_ckpt/flat_timing_selftest

FLAT_JOBS ?= 16
FLAT_CORNERS ?= SS TT FF

flat-timing:
	python3 scripts/checks/flat_timing.py $(FLAT_ARGS) --corners $(FLAT_CORNERS) --jobs $(FLAT_JOBS) --out $(FLAT_OUT)

# the check must fail on a clock that no path can meet and on a net without parasitics
FLAT_SELFTEST = python3 scripts/checks/flat_timing.py $(FLAT_ARGS) --lane-view '' --modes func --corners SS

flat-timing-selftest:
	@mkdir -p $(FLAT_SELFTEST_OUT)/missing_net
	@if $(FLAT_SELFTEST) --sdc tests/cases/flat_timing/late_clock.sdc \
	  --out $(FLAT_SELFTEST_OUT)/late_clock > $(FLAT_SELFTEST_OUT)/late_clock.log 2>&1; then \
	  echo "flat-timing-selftest: the check passed a clock that no path can meet"; exit 1; fi
	@grep -q '^FAIL flat setup/func/SS' $(FLAT_SELFTEST_OUT)/late_clock.log || { echo "flat-timing-selftest: late clock failed for another reason"; tail -5 $(FLAT_SELFTEST_OUT)/late_clock.log; exit 1; }
	@echo "flat-timing-selftest: `grep -m1 '^FAIL flat setup' $(FLAT_SELFTEST_OUT)/late_clock.log`"
	@awk -f tests/cases/flat_timing/missing_net.awk $(subst CORNER,SS,$(FLAT_TOP_SPEF)) > $(FLAT_SELFTEST_OUT)/missing_net/SS.spef
	@if $(FLAT_SELFTEST) --top-spef $(FLAT_SELFTEST_OUT)/missing_net/CORNER.spef \
	  --out $(FLAT_SELFTEST_OUT)/missing_net > $(FLAT_SELFTEST_OUT)/missing_net.log 2>&1; then \
	  echo "flat-timing-selftest: the check passed a net without parasitics"; exit 1; fi
	@grep -q '^FAIL flat annotation/func/SS: 1 driven net without parasitics' $(FLAT_SELFTEST_OUT)/missing_net.log || { echo "flat-timing-selftest: missing net failed for another reason"; tail -5 $(FLAT_SELFTEST_OUT)/missing_net.log; exit 1; }
	@echo "flat-timing-selftest: `grep -m1 'driven net without parasitics' $(FLAT_SELFTEST_OUT)/missing_net.log`"
	@mkdir -p $(FLAT_SELFTEST_OUT)/late_view
	@python3 tests/cases/flat_timing/late_view.py build/abstract/ckpt_lane_SS.lib $(FLAT_SELFTEST_OUT)/late_view/ckpt_lane_SS.lib 20
	@if python3 scripts/checks/flat_timing.py $(FLAT_ARGS) --lane-view $(FLAT_SELFTEST_OUT)/late_view/ckpt_lane_CORNER.lib \
	  --modes func --corners SS --pending '' --out $(FLAT_SELFTEST_OUT)/late_view > $(FLAT_SELFTEST_OUT)/late_view.log 2>&1; then \
	  echo "flat-timing-selftest: the check passed a lane view clocked 20 ps late"; exit 1; fi
	@grep -qE '^FAIL flat view error/func/SS: east outputs hold \+2[0-9]\.[0-9] ps' $(FLAT_SELFTEST_OUT)/late_view.log || { echo "flat-timing-selftest: the late view failed for another reason"; grep '^FAIL' $(FLAT_SELFTEST_OUT)/late_view.log | head -5; exit 1; }
	@echo "flat-timing-selftest: `grep -m1 '^FAIL flat view error/func/SS: east outputs hold' $(FLAT_SELFTEST_OUT)/late_view.log`"
	@if python3 scripts/checks/flat_timing.py $(FLAT_ARGS) --own-references --modes func --corners SS \
	  --out $(FLAT_SELFTEST_OUT)/own_references > $(FLAT_SELFTEST_OUT)/own_references.log 2>&1; then \
	  echo "flat-timing-selftest: the check passed flat and view sessions with different reference registers"; exit 1; fi
	@grep -q '^FAIL flat view reference/func/SS' $(FLAT_SELFTEST_OUT)/own_references.log || { echo "flat-timing-selftest: own references failed for another reason"; grep '^FAIL' $(FLAT_SELFTEST_OUT)/own_references.log | head -5; exit 1; }
	@echo "flat-timing-selftest: `grep -m1 '^FAIL flat view reference/func/SS' $(FLAT_SELFTEST_OUT)/own_references.log | cut -c1-160`"
