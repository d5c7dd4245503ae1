SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place-engine

BUILD ?= build
THREADS ?= 8
KIT_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
export KIT_DIR THREADS

include tools/tools.mk

# A stamp holds the hashes of a stage's inputs and is written only when they change, so a stage
# reruns for a change of content and never for a change of date alone.
define stamp
@mkdir -p $(@D)
@{ echo "KIT_DIR=$(KIT_DIR)"; sha256sum $(filter-out FORCE,$^); } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:
.PHONY: FORCE

FLOW_COMMON := $(wildcard flow/common/*.tcl) $(LAYOUT_HOOKS)

# Sign-off scales the extracted capacitance by corner; the engine's timing views and the hand-off SPEFs do the same.
CAPACITANCE_SCALE := slow:1.12 typ:1.0 fast:0.88
SCAN := flow/scan/masters.tcl flow/scan/swap.tcl flow/scan/stitch.tcl

# domain test engine
ENGINE := $(BUILD)/lbist_engine
ENGINE_JSON := designs/lbist_engine.json
ENGINE_RTL ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ENGINE_JSON))
ENGINE_SDC := constraints/lbist_engine.func.sdc
ENGINE_FLOW := flow/lbist_engine

$(ENGINE)/stamps/synth: $(ENGINE_RTL) $(ENGINE_SDC) tools/synth.tcl FORCE
	$(stamp)

$(ENGINE)/1_synth.v: $(ENGINE)/stamps/synth
	@test -n "$(ENGINE_RTL)" || { echo "$(ENGINE_JSON) lists no RTL files"; exit 1; }
	rm -rf $(ENGINE)/synth && mkdir -p $(ENGINE)/logs
	$(call synthesize,lbist_engine,$(ENGINE_RTL),$(ENGINE_SDC),$@,$(ENGINE)/synth) 2>&1 | tee $(ENGINE)/logs/1_synth.log

$(ENGINE)/stamps/floorplan: $(ENGINE)/1_synth.v $(ENGINE_SDC) $(FLOW_COMMON) $(SCAN) \
    $(ENGINE_FLOW)/setup.tcl $(ENGINE_FLOW)/floorplan.tcl $(ENGINE_FLOW)/pins.tcl FORCE
	$(stamp)

$(ENGINE)/2_floorplan.odb: $(ENGINE)/stamps/floorplan
	$(call layout,$(ENGINE_FLOW)/floorplan.tcl,$(ENGINE),$(ENGINE)/1_synth.v,$(ENGINE_SDC)) 2>&1 | tee $(ENGINE)/logs/2_floorplan.log

$(ENGINE)/stamps/pdn: $(ENGINE)/2_floorplan.odb $(FLOW_COMMON) $(ENGINE_FLOW)/setup.tcl $(ENGINE_FLOW)/pdn.tcl FORCE
	$(stamp)

$(ENGINE)/3_pdn.odb: $(ENGINE)/stamps/pdn
	$(call layout,$(ENGINE_FLOW)/pdn.tcl,$(ENGINE),,$(ENGINE_SDC)) 2>&1 | tee $(ENGINE)/logs/3_pdn.log

$(ENGINE)/stamps/place_global: $(ENGINE)/3_pdn.odb $(FLOW_COMMON) $(SCAN) $(ENGINE_FLOW)/setup.tcl $(ENGINE_FLOW)/place.tcl FORCE
	$(stamp)

$(ENGINE)/4_place_global.odb: $(ENGINE)/stamps/place_global
	$(call layout,$(ENGINE_FLOW)/place.tcl,$(ENGINE),,$(ENGINE_SDC)) 2>&1 | tee $(ENGINE)/logs/4_place_global.log

# spare groups over the free rows after the first placement, then legalized with the repairs
SPARE_SCRIPTS := flow/common/spare_groups.py flow/common/spares.tcl

$(ENGINE)/stamps/spares: $(ENGINE)/4_place_global.odb $(FLOW_COMMON) $(SPARE_SCRIPTS) $(ENGINE_FLOW)/spares.json \
    $(ENGINE_FLOW)/setup.tcl $(ENGINE_FLOW)/place_spares.tcl FORCE
	$(stamp)

$(ENGINE)/4_spares.odb: $(ENGINE)/stamps/spares
	python3 flow/common/spare_groups.py --def $(ENGINE)/4_place_global.def --lef $(KIT_DIR)/lef/sg13g2_stdcell.lef \
	  --settings $(ENGINE_FLOW)/spares.json --out $(ENGINE)/4_spares.csv 2>&1 | tee $(ENGINE)/logs/4_spares.log
	SPARE_TABLE=$(ENGINE)/4_spares.csv \
	  $(call layout,$(ENGINE_FLOW)/place_spares.tcl,$(ENGINE),,$(ENGINE_SDC)) 2>&1 | tee -a $(ENGINE)/logs/4_spares.log

$(ENGINE)/stamps/place: $(ENGINE)/4_spares.odb $(FLOW_COMMON) $(ENGINE_FLOW)/setup.tcl $(ENGINE_FLOW)/repair.tcl FORCE
	$(stamp)

$(ENGINE)/5_place.odb: $(ENGINE)/stamps/place
	$(call layout,$(ENGINE_FLOW)/repair.tcl,$(ENGINE),,$(ENGINE_SDC)) 2>&1 | tee $(ENGINE)/logs/5_place.log

# clock tree with timing repair, global route with antenna diodes, detailed route, then fill and extraction
$(ENGINE)/stamps/cts: $(ENGINE)/5_place.odb $(ENGINE_SDC) $(FLOW_COMMON) $(ENGINE_FLOW)/setup.tcl $(ENGINE_FLOW)/cts.tcl \
    $(ENGINE_FLOW)/corners.tcl FORCE
	$(stamp)

$(ENGINE)/6_cts.odb: $(ENGINE)/stamps/cts
	$(call layout,$(ENGINE_FLOW)/cts.tcl,$(ENGINE),,$(ENGINE_SDC)) 2>&1 | tee $(ENGINE)/logs/6_cts.log

$(ENGINE)/stamps/global_route: $(ENGINE)/6_cts.odb $(ENGINE_SDC) $(FLOW_COMMON) $(ENGINE_FLOW)/setup.tcl \
    $(ENGINE_FLOW)/global_route.tcl $(ENGINE_FLOW)/corners.tcl FORCE
	$(stamp)

$(ENGINE)/7_global_route.odb: $(ENGINE)/stamps/global_route
	$(call layout,$(ENGINE_FLOW)/global_route.tcl,$(ENGINE),,$(ENGINE_SDC)) 2>&1 | tee $(ENGINE)/logs/7_global_route.log

$(ENGINE)/stamps/route: $(ENGINE)/7_global_route.odb $(ENGINE_SDC) $(FLOW_COMMON) $(ENGINE_FLOW)/setup.tcl $(ENGINE_FLOW)/route.tcl FORCE
	$(stamp)

$(ENGINE)/8_route.odb: $(ENGINE)/stamps/route
	$(call layout,$(ENGINE_FLOW)/route.tcl,$(ENGINE),,$(ENGINE_SDC)) 2>&1 | tee $(ENGINE)/logs/8_route.log

$(ENGINE)/stamps/final: $(ENGINE)/8_route.odb $(ENGINE_SDC) $(FLOW_COMMON) $(ENGINE_FLOW)/setup.tcl \
    $(ENGINE_FLOW)/finish.tcl $(ENGINE_FLOW)/corners.tcl FORCE
	$(stamp)

# the DEF, netlist and SPEF are written by the same session
$(ENGINE)/9_final.odb $(ENGINE)/9_final.spef &: $(ENGINE)/stamps/final
	$(call layout,$(ENGINE_FLOW)/finish.tcl,$(ENGINE),,$(ENGINE_SDC)) 2>&1 | tee $(ENGINE)/logs/9_final.log

$(ENGINE)/stamps/gds: $(ENGINE)/9_final.odb flow/common/gds.py FORCE
	$(stamp)

$(ENGINE)/lbist_engine.gds: $(ENGINE)/stamps/gds
	$(call stream,$(ENGINE)/9_final.def,lbist_engine,$@) 2>&1 | tee $(ENGINE)/logs/10_gds.log

# views for the top, from the routed engine: the abstract, and each corner's timing model in a session of its own, on
# that corner's parasitics
ENGINE_CORNERS := slow typ fast
ENGINE_VIEWS_OUT := $(ENGINE)/lbist_engine.lef $(foreach corner,$(ENGINE_CORNERS),$(ENGINE)/lbist_engine_$(corner).lib)

# The scaling hashes the SPEF itself, since a change of extraction alone leaves the database as it was.
$(ENGINE)/stamps/spef_corners: $(ENGINE)/9_final.spef scripts/spef_scale.py Makefile FORCE
	$(stamp)

ENGINE_SPEFS := $(foreach corner,$(ENGINE_CORNERS),$(ENGINE)/9_final_$(corner).spef)
$(ENGINE_SPEFS) &: $(ENGINE)/stamps/spef_corners
	python3 scripts/spef_scale.py $(ENGINE)/9_final.spef \
	  $(foreach pair,$(CAPACITANCE_SCALE),--corner $(lastword $(subst :, ,$(pair))):$(ENGINE)/9_final_$(firstword $(subst :, ,$(pair))).spef)

$(ENGINE)/stamps/views: $(ENGINE)/9_final.odb $(ENGINE_SPEFS) $(ENGINE_SDC) $(FLOW_COMMON) $(ENGINE_FLOW)/setup.tcl \
    $(ENGINE_FLOW)/abstract.tcl $(ENGINE_FLOW)/timing_view.tcl FORCE
	$(stamp)

$(ENGINE)/lbist_engine.lef: $(ENGINE)/stamps/views
	VIEW_DATABASE=$(ENGINE)/9_final.odb \
	  $(call layout,$(ENGINE_FLOW)/abstract.tcl,$(ENGINE),,$(ENGINE_SDC)) 2>&1 | tee $(ENGINE)/logs/10_abstract.log

$(ENGINE)/lbist_engine_%.lib: $(ENGINE)/stamps/views
	VIEW_CORNER=$* VIEW_DATABASE=$(ENGINE)/9_final.odb VIEW_SPEF=$(ENGINE)/9_final_$*.spef \
	  $(call layout,$(ENGINE_FLOW)/timing_view.tcl,$(ENGINE),,$(ENGINE_SDC)) 2>&1 | tee $(ENGINE)/logs/10_timing_view_$*.log

# the same views from the placed engine, with an ideal clock and estimated wires, for CI, which does not route
ENGINE_PLACED_VIEWS := $(ENGINE)/placed
ENGINE_PLACED_VIEWS_OUT := $(ENGINE_PLACED_VIEWS)/lbist_engine.lef \
  $(foreach corner,$(ENGINE_CORNERS),$(ENGINE_PLACED_VIEWS)/lbist_engine_$(corner).lib)

$(ENGINE)/stamps/views_placed: $(ENGINE)/5_place.odb $(ENGINE_SDC) $(FLOW_COMMON) $(ENGINE_FLOW)/setup.tcl \
    $(ENGINE_FLOW)/abstract.tcl $(ENGINE_FLOW)/timing_view.tcl FORCE
	$(stamp)

$(ENGINE_PLACED_VIEWS)/lbist_engine.lef: $(ENGINE)/stamps/views_placed
	mkdir -p $(@D)
	VIEW_DATABASE=$(ENGINE)/5_place.odb \
	  $(call layout,$(ENGINE_FLOW)/abstract.tcl,$(ENGINE_PLACED_VIEWS),,$(ENGINE_SDC)) 2>&1 | tee $(ENGINE)/logs/6_abstract_placed.log

$(ENGINE_PLACED_VIEWS)/lbist_engine_%.lib: $(ENGINE)/stamps/views_placed
	mkdir -p $(@D)
	VIEW_CORNER=$* VIEW_DATABASE=$(ENGINE)/5_place.odb \
	  $(call layout,$(ENGINE_FLOW)/timing_view.tcl,$(ENGINE_PLACED_VIEWS),,$(ENGINE_SDC)) 2>&1 | tee $(ENGINE)/logs/6_timing_view_placed_$*.log

runs/pictures/lbist_engine_placed.png: $(ENGINE)/5_place.odb flow/common/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$(ENGINE)/5_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/picture.tcl

runs/pictures/lbist_engine_routed.png: $(ENGINE)/9_final.odb $(ENGINE_FLOW)/picture.tcl
	mkdir -p $(@D)
	FLOW_DIR=flow PICTURE_DEF=$(ENGINE)/9_final.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(ENGINE_FLOW)/picture.tcl

# the final engine with its spare groups marked
runs/pictures/lbist_engine_spares.png: $(ENGINE)/9_final.odb flow/common/spare_picture.py
	mkdir -p $(@D)
	python3 flow/common/spare_picture.py --def $(ENGINE)/9_final.def --lef $(KIT_DIR)/lef/sg13g2_stdcell.lef --png $@

.PHONY: synth-engine floorplan-engine pdn-engine place-global-engine spares-engine place-engine cts-engine global-route-engine \
  route-engine finish-engine gds-engine views-engine views-engine-placed picture-engine picture-engine-routed
synth-engine: $(ENGINE)/1_synth.v
floorplan-engine: $(ENGINE)/2_floorplan.odb
pdn-engine: $(ENGINE)/3_pdn.odb
place-global-engine: $(ENGINE)/4_place_global.odb
spares-engine: $(ENGINE)/4_spares.odb
place-engine: $(ENGINE)/5_place.odb
cts-engine: $(ENGINE)/6_cts.odb
global-route-engine: $(ENGINE)/7_global_route.odb
route-engine: $(ENGINE)/8_route.odb
finish-engine: $(ENGINE)/9_final.odb
gds-engine: $(ENGINE)/lbist_engine.gds
views-engine: $(ENGINE_VIEWS_OUT)
views-engine-placed: $(ENGINE_PLACED_VIEWS_OUT)
picture-engine: runs/pictures/lbist_engine_placed.png runs/pictures/lbist_engine_spares.png
picture-engine-routed: runs/pictures/lbist_engine_routed.png

# the whole sign-off of the routed engine, which takes long and runs outside CI
.PHONY: signoff-engine
signoff-engine: $(ENGINE)/lbist_engine.gds
	signoff run signoff/lbist_engine.toml -j $(THREADS) --out $(BUILD)/signoff/lbist_engine

# floorplan and scan targets, on the detailed placement by default and on the global one in CI
ENGINE_CHECK_DEF ?= $(ENGINE)/5_place.def
.PHONY: check-floorplan-engine test-check-floorplan
check-floorplan-engine: $(ENGINE_CHECK_DEF:.def=.odb)
	python3 scripts/check_floorplan.py --def $(ENGINE_CHECK_DEF) --lef $(KIT_DIR)/lef/sg13g2_stdcell.lef --settings $(ENGINE_FLOW)

# the check must reject a broken placement and name each fault planted in it
test-check-floorplan:
	mkdir -p $(BUILD)
	if python3 scripts/check_floorplan.py --def tests/cases/check_floorplan/broken.def \
	    --lef $(KIT_DIR)/lef/sg13g2_stdcell.lef --settings tests/cases/check_floorplan > $(BUILD)/check_floorplan_broken.txt; then \
	  echo "the floorplan check passed a broken placement"; exit 1; fi
	while read -r fault; do \
	  grep -qF "FAIL $$fault" $(BUILD)/check_floorplan_broken.txt || { echo "the floorplan check missed: $$fault"; exit 1; }; \
	done < tests/cases/check_floorplan/expected.txt
	echo "the floorplan check rejects the broken placement for each planted fault"

# each check of the flow must stop a design that breaks it
.PHONY: test-flow-checks
test-flow-checks: $(ENGINE)/4_place_global.odb
	$(call layout,tests/cases/flow_checks/run.tcl,$(ENGINE),,$(ENGINE_SDC)) 2>&1 | tee $(ENGINE)/logs/test_flow_checks.log

# equivalence of the last netlist of the CI flow with the RTL, in functional mode
.PHONY: equivalence-engine
equivalence-engine: $(ENGINE)/4_spares.odb
	$(call equivalence,lbist_engine,$(ENGINE_RTL),$(ENGINE)/4_spares.v,$(ENGINE)/synth/stages,$(ENGINE)/equivalence,dft_scan_out,dft_scan_en: 0)

# constraints and taps of the placed engine against its limits
.PHONY: early-engine
early-engine: $(ENGINE)/4_spares.odb
	signoff run signoff/lbist_engine.toml --early $(ENGINE)/4_spares.def --out $(BUILD)/signoff/lbist_engine.early

# CI: synthesis and the flow through the spare stage with its checks, then equivalence and the early sign-off
CI_FLOW := place-global-engine spares-engine test-flow-checks test-check-floorplan equivalence-engine early-engine
.PHONY: ci-flow
ci-flow:
	$(MAKE) $(CI_FLOW)
	$(MAKE) check-floorplan-engine ENGINE_CHECK_DEF=$(ENGINE)/4_spares.def

CLEAN := $(ENGINE) $(BUILD)/signoff/lbist_engine.early $(BUILD)/signoff/lbist_engine

# The top level adds its own stages, and may append to CI_FLOW and CLEAN.
include flow/lbist_top/top.mk
include flow/lbist_top_eco/eco.mk
include scripts/sim_checks.mk
include scripts/checks.mk
include flow/handoff/handoff.mk

# CI of the top, which CI does not place: the engine through placement and its placed views, the top's synthesis on them, the
# early sign-off of the top's netlist and the test of the top's floorplan check
.PHONY: ci-top
ci-top:
	$(MAKE) views-engine-placed synth-top test-check-floorplan-top ENGINE_VIEWS=$(ENGINE_PLACED_VIEWS)
	signoff run signoff/lbist_top.toml --early $(TOP)/1_synth.v -D engine_views=$(ENGINE_PLACED_VIEWS) \
	  --out $(BUILD)/signoff/lbist_top.early

# function of both levels: the reference model's tests, then the benches, coverage and mutants under sign-off
.PHONY: test-model function-engine function-top
test-model:
	python3 -m pytest -q model/tests

function-engine:
	signoff run signoff/lbist_engine.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/lbist_engine.function

function-top:
	signoff run signoff/lbist_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/lbist_top.function

# the test command of the README
.PHONY: ci
ci: test-model
	$(MAKE) function-engine
	$(MAKE) function-top
	$(MAKE) properties
	$(MAKE) domain-clocks
	$(MAKE) test-level-spefs test-reset-four-state test-properties release-rtl-compare test-release-rtl-compare \
	  test-domain-clocks test-power-census decoder-reset test-decoder-reset acknowledge-reset test-acknowledge-reset
	$(MAKE) ci-flow
	$(MAKE) ci-top
	@echo "ci: every step passed"

# both levels from their sources to GDS, the whole sign-off of each and the project's own checks, outside CI; each step
# runs even when an earlier one fails, and the target fails if any did. SIGNOFF_FLAGS=--release applies the release bars.
SIGNOFF_FLAGS ?=
.PHONY: signoff
signoff:
	$(MAKE) gds-engine views-engine gds-top
	status=0; \
	signoff run signoff/lbist_engine.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/lbist_engine || status=1; \
	signoff run signoff/lbist_top.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/lbist_top || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) check-floorplan-engine ENGINE_CHECK_DEF=$(ENGINE)/9_final.def || status=1; \
	$(MAKE) check-floorplan-top TOP_CHECK_DEF=$(TOP)/10_eco.def || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) reset-four-state || status=1; \
	$(MAKE) properties || status=1; \
	$(MAKE) domain-clocks || status=1; \
	$(MAKE) decoder-reset || status=1; \
	$(MAKE) acknowledge-reset || status=1; \
	$(MAKE) release-rtl-compare || status=1; \
	$(MAKE) test-release-rtl-compare || status=1; \
	$(MAKE) power-census || status=1; \
	$(MAKE) channel-census CHANNEL_STAGE=7_groute_first CHANNEL_LOG=$(TOP)/logs/7_groute.log \
	  CHANNEL_FLAGS='--first-pass --free-share 0.2' CHANNEL_OUT=$(BUILD)/census/channels_first || status=1; \
	exit $$status

.PHONY: clean
clean:
	rm -rf $(CLEAN)
