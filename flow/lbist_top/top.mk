# top level: engines and the monitor as placed blocks, SRAMs from the kit
TOP := $(BUILD)/lbist_top
TOP_JSON := design.json
TOP_RTL ?= $(if $(wildcard $(TOP_JSON)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_JSON)))
TOP_SDC := constraints/lbist_top.func.sdc
TOP_FLOW := flow/lbist_top

# views of the blocks: the engine's come from its own flow unless given elsewhere
ENGINE_VIEWS ?= $(ENGINE)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
TOP_SLOW_LIBS := $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
  $(ENGINE_VIEWS)/lbist_engine_slow.lib views/vt_monitor_slow.lib
TOP_VIEWS := $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lef/$(sram).lef $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(SRAM_DIR)/lib/$(sram)_$(corner).lib)) \
  $(ENGINE_VIEWS)/lbist_engine.lef $(foreach corner,slow typ fast,$(ENGINE_VIEWS)/lbist_engine_$(corner).lib) \
  views/vt_monitor.lef $(foreach corner,slow typ fast,views/vt_monitor_$(corner).lib)
TOP_BOXES := lbist_engine vt_monitor
TOP_DONT_TOUCH := *u_revision*

export ENGINE_VIEWS

$(TOP)/stamps/synth: $(TOP_RTL) $(TOP_SDC) $(TOP_SLOW_LIBS) tools/synth.tcl FORCE
	$(stamp)

$(TOP)/1_synth.v: $(TOP)/stamps/synth
	@test -n "$(TOP_RTL)" || { echo "$(TOP_JSON) lists no RTL files"; exit 1; }
	rm -rf $(TOP)/synth && mkdir -p $(TOP)/logs
	SYNTH_LIBS="$(TOP_SLOW_LIBS)" SYNTH_BLACKBOXES="$(TOP_BOXES)" SYNTH_DONT_TOUCH="$(TOP_DONT_TOUCH)" \
	  $(call synthesize,lbist_top,$(TOP_RTL),$(TOP_SDC),$@,$(TOP)/synth) 2>&1 | tee $(TOP)/logs/1_synth.log

$(TOP)/stamps/floorplan: $(TOP)/1_synth.v $(TOP_SDC) $(TOP_VIEWS) $(FLOW_COMMON) $(SCAN) \
    $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pins.tcl FORCE
	$(stamp)

$(TOP)/2_floorplan.odb: $(TOP)/stamps/floorplan
	mkdir -p $(TOP)/logs
	$(call layout,$(TOP_FLOW)/floorplan.tcl,$(TOP),$(TOP)/1_synth.v,$(TOP_SDC)) 2>&1 | tee $(TOP)/logs/2_floorplan.log

$(TOP)/stamps/pdn: $(TOP)/2_floorplan.odb $(TOP_VIEWS) $(FLOW_COMMON) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/pdn.tcl FORCE
	$(stamp)

$(TOP)/3_pdn.odb: $(TOP)/stamps/pdn
	$(call layout,$(TOP_FLOW)/pdn.tcl,$(TOP),,$(TOP_SDC)) 2>&1 | tee $(TOP)/logs/3_pdn.log

$(TOP)/stamps/place_global: $(TOP)/3_pdn.odb $(TOP_VIEWS) $(FLOW_COMMON) flow/scan/masters.tcl \
    $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/place.tcl $(TOP_FLOW)/stitch.tcl FORCE
	$(stamp)

$(TOP)/4_place_global.odb: $(TOP)/stamps/place_global
	$(call layout,$(TOP_FLOW)/place.tcl,$(TOP),,$(TOP_SDC)) 2>&1 | tee $(TOP)/logs/4_place_global.log

$(TOP)/stamps/spares: $(TOP)/4_place_global.odb $(TOP_VIEWS) $(FLOW_COMMON) $(SPARE_SCRIPTS) $(TOP_FLOW)/spares.json \
    $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/place_spares.tcl FORCE
	$(stamp)

$(TOP)/4_spares.odb: $(TOP)/stamps/spares
	python3 flow/common/spare_groups.py --def $(TOP)/4_place_global.def \
	  $(foreach lef,$(KIT_DIR)/lef/sg13g2_stdcell.lef $(filter %.lef,$(TOP_VIEWS)),--lef $(lef)) \
	  --settings $(TOP_FLOW)/spares.json --out $(TOP)/4_spares.csv 2>&1 | tee $(TOP)/logs/4_spares.log
	SPARE_TABLE=$(TOP)/4_spares.csv \
	  $(call layout,$(TOP_FLOW)/place_spares.tcl,$(TOP),,$(TOP_SDC)) 2>&1 | tee -a $(TOP)/logs/4_spares.log

$(TOP)/stamps/place: $(TOP)/4_spares.odb $(TOP_VIEWS) $(FLOW_COMMON) constraints/lbist_top.shift.sdc \
    $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/repair.tcl $(TOP_FLOW)/scan_enable.tcl FORCE
	$(stamp)

$(TOP)/5_place.odb: $(TOP)/stamps/place
	$(call layout,$(TOP_FLOW)/repair.tcl,$(TOP),,$(TOP_SDC)) 2>&1 | tee $(TOP)/logs/5_place.log

$(TOP)/stamps/cts: $(TOP)/5_place.odb $(TOP_VIEWS) $(FLOW_COMMON) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/clock_report.tcl \
    $(TOP_FLOW)/clock_balance.tcl $(TOP_FLOW)/cts.tcl FORCE
	$(stamp)

$(TOP)/6_cts.odb: $(TOP)/stamps/cts
	$(call layout,$(TOP_FLOW)/cts.tcl,$(TOP),,$(TOP_SDC)) 2>&1 | tee $(TOP)/logs/6_cts.log

$(TOP)/stamps/global_route: $(TOP)/6_cts.odb $(TOP_VIEWS) $(FLOW_COMMON) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/clock_report.tcl \
    $(TOP_FLOW)/clock_balance.tcl $(TOP_FLOW)/global_route.tcl FORCE
	$(stamp)

$(TOP)/7_groute.odb: $(TOP)/stamps/global_route
	$(call layout,$(TOP_FLOW)/global_route.tcl,$(TOP),,$(TOP_SDC)) 2>&1 | tee $(TOP)/logs/7_groute.log
	python3 $(TOP_FLOW)/congestion_map.py --report $(TOP)/7_groute_congestion.rpt --def $(TOP)/7_groute.def \
	  $(foreach lef,$(filter %.lef,$(TOP_VIEWS)),--lef $(lef)) --png $(TOP)/7_groute_congestion.png

$(TOP)/stamps/route: $(TOP)/7_groute.odb $(TOP_VIEWS) $(FLOW_COMMON) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/route.tcl FORCE
	$(stamp)

$(TOP)/8_route.odb: $(TOP)/stamps/route
	$(call layout,$(TOP_FLOW)/route.tcl,$(TOP),,$(TOP_SDC)) 2>&1 | tee $(TOP)/logs/8_route.log

$(TOP)/stamps/finish: $(TOP)/8_route.odb $(TOP_VIEWS) $(FLOW_COMMON) constraints/lbist_top.shift.sdc \
    $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/clock_report.tcl $(TOP_FLOW)/scan_enable.tcl $(TOP_FLOW)/finish.tcl FORCE
	$(stamp)

$(TOP)/9_final.odb: $(TOP)/stamps/finish
	$(call layout,$(TOP_FLOW)/finish.tcl,$(TOP),,$(TOP_SDC)) 2>&1 | tee $(TOP)/logs/9_final.log

# repair on the routed database against the extracted, corner-scaled wires, then routed again
$(TOP)/stamps/eco: $(TOP)/9_final.odb $(TOP_VIEWS) $(FLOW_COMMON) constraints/lbist_top.shift.sdc \
    $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/scan_enable.tcl $(TOP_FLOW)/clock_report.tcl $(TOP_FLOW)/scan_out_budget.tcl $(TOP_FLOW)/eco.tcl FORCE
	$(stamp)

$(TOP)/10_eco.odb: $(TOP)/stamps/eco
	$(call layout,$(TOP_FLOW)/eco.tcl,$(TOP),,$(TOP_SDC)) 2>&1 | tee $(TOP)/logs/10_eco.log

# GDS from KLayout: the kit's cells and SRAMs and the engine's own layout; the monitor keeps the pins of its abstract
TOP_GDS_LEFS := $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef $(filter %.lef,$(TOP_VIEWS))
TOP_GDS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds
TOP_GDS_MACROS := $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/gds/$(sram).gds) $(ENGINE_VIEWS)/lbist_engine.gds

$(TOP)/stamps/gds: $(TOP)/10_eco.odb $(TOP_GDS_LEFS) $(TOP_GDS_CELLS) $(TOP_GDS_MACROS) $(TOP_FLOW)/gds.py FORCE
	$(stamp)

$(TOP)/10_eco.gds: $(TOP)/stamps/gds
	klayout -zz -r $(TOP_FLOW)/gds.py -rd tech=$(KIT_DIR)/sg13g2.lyt -rd def=$(TOP)/10_eco.def \
	  -rd lefs="$(abspath $(TOP_GDS_LEFS))" -rd cells="$(abspath $(TOP_GDS_CELLS))" -rd macros="$(abspath $(TOP_GDS_MACROS))" \
	  -rd boxes=vt_monitor -rd top=lbist_top -rd out=$@ 2>&1 | grep -v '^Warning: No mapping for' | tee $(TOP)/logs/10_gds.log
	test -s $@

runs/pictures/lbist_top_routed.png: $(TOP)/10_eco.odb $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/picture.tcl
	mkdir -p $(@D)
	FLOW_DIR=flow PICTURE_DEF=$(TOP)/10_eco.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(TOP_FLOW)/picture.tcl

# the final top with its spare groups, the revision cluster and the congested segment marked
runs/pictures/lbist_top_spares.png: $(TOP)/10_eco.odb flow/common/spare_picture.py
	mkdir -p $(@D)
	python3 flow/common/spare_picture.py --def $(TOP)/10_eco.def --keepout 1080,1357.86,1400,1417.92 \
	  $(foreach lef,$(KIT_DIR)/lef/sg13g2_stdcell.lef $(filter %.lef,$(TOP_VIEWS)),--lef $(lef)) --png $@

runs/pictures/lbist_top_placed.png: $(TOP)/5_place.odb $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/picture.tcl
	mkdir -p $(@D)
	FLOW_DIR=flow PICTURE_DEF=$(TOP)/5_place.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit $(TOP_FLOW)/picture.tcl

# the tree's branches at the tree stage against the routed top with sign-off's slow parasitics
CLOCK_BRANCHES_SPEF ?= $(wildcard $(BUILD)/signoff/lbist_top/parasitics/slow_*.spef)
CLOCK_BRANCHES_PRICING ?=
.PHONY: clock-branches
clock-branches: $(TOP)/6_cts.odb $(TOP)/10_eco.odb
	@test -n "$(CLOCK_BRANCHES_SPEF)" || { echo "clock branches: no sign-off parasitics of the top"; exit 1; }
	BRANCH_STAGE=6_cts BRANCH_PRICING=$(CLOCK_BRANCHES_PRICING) BRANCH_OUT=$(TOP)/clock_branches_tree.csv \
	  $(call layout,$(TOP_FLOW)/clock_branches.tcl,$(TOP),,$(TOP_SDC)) 2>&1 | grep '^clock branches:'
	BRANCH_STAGE=10_eco BRANCH_SPEF=$(CLOCK_BRANCHES_SPEF) BRANCH_OUT=$(TOP)/clock_branches_routed.csv \
	  $(call layout,$(TOP_FLOW)/clock_branches.tcl,$(TOP),,$(TOP_SDC)) 2>&1 | grep '^clock branches:'
	python3 scripts/clock_branches.py --tree $(TOP)/clock_branches_tree.csv --routed $(TOP)/clock_branches_routed.csv \
	  --def $(TOP)/10_eco.def --depth 12 --out $(TOP)/clock_branches.csv --rst $(TOP)/clock_branches.rst

.PHONY: synth-top floorplan-top pdn-top place-global-top spares-top place-top cts-top global-route-top route-top finish-top eco-top gds-top picture-top picture-routed-top
synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
pdn-top: $(TOP)/3_pdn.odb
place-global-top: $(TOP)/4_place_global.odb
spares-top: $(TOP)/4_spares.odb
place-top: $(TOP)/5_place.odb
cts-top: $(TOP)/6_cts.odb
global-route-top: $(TOP)/7_groute.odb
route-top: $(TOP)/8_route.odb
finish-top: $(TOP)/9_final.odb
eco-top: $(TOP)/10_eco.odb
gds-top: $(TOP)/10_eco.gds
picture-top: runs/pictures/lbist_top_placed.png runs/pictures/lbist_top_spares.png
picture-routed-top: runs/pictures/lbist_top_routed.png

# floorplan and scan targets, on the detailed placement by default and on the global one in CI
TOP_CHECK_DEF ?= $(TOP)/5_place.def
TOP_CHECK_LEFS := $(KIT_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lef/$(sram).lef) views/vt_monitor.lef
.PHONY: check-floorplan-top test-check-floorplan-top
check-floorplan-top: $(TOP_CHECK_DEF:.def=.odb)
	python3 scripts/check_floorplan_top.py --def $(TOP_CHECK_DEF) --settings $(TOP_FLOW) \
	  $(foreach lef,$(TOP_CHECK_LEFS) $(ENGINE_VIEWS)/lbist_engine.lef,--lef $(lef))

# the check must reject a broken floorplan and name each fault planted in it
test-check-floorplan-top:
	mkdir -p $(BUILD)
	python3 tests/cases/check_floorplan_top/broken.py > $(BUILD)/check_floorplan_top_broken.def
	if python3 scripts/check_floorplan_top.py --def $(BUILD)/check_floorplan_top_broken.def \
	    --settings tests/cases/check_floorplan_top \
	    $(foreach lef,$(TOP_CHECK_LEFS) tests/cases/check_floorplan_top/lbist_engine.lef,--lef $(lef)) \
	    > $(BUILD)/check_floorplan_top_broken.txt; then \
	  echo "the top's floorplan check passed a broken floorplan"; exit 1; fi
	while read -r fault; do \
	  grep -qF "FAIL $$fault" $(BUILD)/check_floorplan_top_broken.txt || { echo "the top's floorplan check missed: $$fault"; exit 1; }; \
	done < tests/cases/check_floorplan_top/expected.txt
	echo "the top's floorplan check rejects the broken floorplan for each planted fault"

# constraints of the placed top against its limits
.PHONY: early-top
early-top: $(TOP)/5_place.odb
	signoff run signoff/lbist_top.toml --early $(TOP)/5_place.def -D engine_views=$(ENGINE_VIEWS) \
	  --out $(BUILD)/signoff/lbist_top.placed.early

CI_FLOW += test-check-floorplan-top
CLEAN += $(TOP) $(BUILD)/signoff/lbist_top.early $(BUILD)/signoff/lbist_top.placed.early
