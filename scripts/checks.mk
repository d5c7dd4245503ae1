# The project's own checks of the targets that sign-off leaves to it, run on the routed layouts of both levels.
# Each prints a PASS or FAIL line and fails on FAIL; each test-* target gives its check a bad input and expects FAIL.

OWN = $(BUILD)/own-checks
OWN_JOBS ?= 4
KIT_LIBS = $(KIT_DIR)/lib
SRAM_MODELS = $(foreach name,$(TOP_SRAMS) RM_IHPSG13_1P_core_behavioral_bm_bist,$(SRAM_DIR)/verilog/$(name).v)

# Sign-off's parasitics of a level at each corner where a run has extracted them since its netlist, else the flow's.
# The runs of a level are its own folder and its dotted ones, so that lbist_top never takes lbist_top_eco's.
run_spefs = $(1)/signoff/$(2)/parasitics/{corner}.spef|$(1)/signoff/$(2).*/parasitics/{corner}.spef
level_spefs = '$(call run_spefs,$(BUILD),$(1))' $(2)
FLAT_VIEWS = --lib-dir $(KIT_LIBS) --sram-dir $(SRAM_DIR)/lib --monitor-views views --jobs $(OWN_JOBS)

# $(call flat_levels,TOP NETLIST,TOP SIGN-OFF NAME,TOP SPEF): the top over the engine's final layout
flat_levels = --top-netlist $(1) --block-netlist $(ENGINE)/9_final.v \
  $(foreach spef,$(call level_spefs,$(2),$(3)),--top-spef $(spef)) \
  $(foreach spef,$(call level_spefs,lbist_engine,$(ENGINE)/9_final.spef),--block-spef $(spef))
FLAT_LEVELS = $(call flat_levels,$(TOP)/10_eco.v,lbist_top,$(TOP)/10_eco.spef)

# $(call expect_failure,COMMAND,RESULT,CHECK,EXPECTED): the check must fail and name every expected fault
define expect_failure
mkdir -p $(dir $(2))
if $(1) | tee $(2); then echo "$(3) passed a bad input"; exit 1; fi
while read -r fault; do grep -qF "$$fault" $(2) || { echo "$(3) missed: $$fault"; exit 1; }; done < $(4)
echo "test-$(3): PASS, the check fails on the bad input with each expected fault"
endef

# flat timing of both levels, each mode at the slow and fast corners, with the monitor's other view swapped in
flat_timing = python3 scripts/flat_timing.py $(1) \
  --sdc func=constraints/lbist_top.func.sdc --sdc shift=constraints/lbist_top.shift.sdc \
  --corner slow --corner fast $(FLAT_VIEWS) --out $(2)/flat_timing
FLAT_TIMING = $(call flat_timing,$(FLAT_LEVELS),$(OWN))

.PHONY: flat-timing test-flat-timing
flat-timing:
	$(FLAT_TIMING)

test-flat-timing:
	rm -rf $(OWN)/test-flat-timing
	python3 tests/cases/flat_timing/make_case.py $(OWN)/test-flat-timing/case
	$(call expect_failure,python3 scripts/flat_timing.py --top-netlist $(OWN)/test-flat-timing/case/lbist_top.v \
	  --block-netlist $(OWN)/test-flat-timing/case/lbist_engine.v --top-spef $(OWN)/test-flat-timing/case/lbist_top.spef \
	  --block-spef $(OWN)/test-flat-timing/case/lbist_engine.spef --sdc func=tests/cases/flat_timing/func.sdc \
	  --corner slow --corner fast $(FLAT_VIEWS) --out $(OWN)/test-flat-timing,$(OWN)/test-flat-timing/result.txt,flat-timing,tests/cases/flat_timing/expected.txt)

# spacing beside TopMetal2 lines over 5 um wide in the top's GDS
TOPMETAL2_SPACING = python3 scripts/topmetal2_spacing.py $(TOP)/10_eco.gds --top lbist_top

.PHONY: topmetal2-spacing test-topmetal2-spacing
topmetal2-spacing:
	$(TOPMETAL2_SPACING)

test-topmetal2-spacing:
	mkdir -p $(OWN)/test-topmetal2-spacing
	python3 tests/cases/topmetal2_spacing/make_layout.py $(OWN)/test-topmetal2-spacing/lines.gds
	$(call expect_failure,python3 scripts/topmetal2_spacing.py $(OWN)/test-topmetal2-spacing/lines.gds,$(OWN)/test-topmetal2-spacing/result.txt,topmetal2-spacing,tests/cases/topmetal2_spacing/expected.txt)

# utilization, spare cells, clock insertion and skew, channels between engines and the alarm latency, on the routed layout
FLOORPLAN_LEFS = $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lef/$(sram).lef) views/vt_monitor.lef
# $(call floorplan_measures,TOP DEF,LEVELS,SOURCES,OUT); SOURCES give the alarm run its RTL, bench and models
floorplan_measures = python3 scripts/floorplan_measures.py --top-def $(1) --engine-def $(ENGINE)/9_final.def \
  $(foreach lef,$(FLOORPLAN_LEFS) $(ENGINE)/lbist_engine.lef,--lef $(lef)) \
  --engine-spares flow/lbist_engine/spares.json --top-spares flow/lbist_top/spares.json \
  --engine-spare-table $(ENGINE)/4_spares.csv --top-spare-table $(TOP)/4_spares.csv \
  --top-congestion $(TOP)/7_groute_congestion.rpt --tree-report $(TOP)/6_cts_clock.rpt \
  $(2) --sdc constraints/lbist_top.func.sdc --corner slow --corner fast $(FLAT_VIEWS) \
  $(3) \
  --out $(4)/floorplan_measures
FLOORPLAN_MEASURES = $(call floorplan_measures,$(TOP)/10_eco.def,$(FLAT_LEVELS),--stub rtl/vt_monitor.sv \
  $(foreach model,tb/vt_monitor_model.sv $(call rtl_cells,tb) $(SRAM_MODELS),--model $(model)),$(OWN))

.PHONY: floorplan-measures test-floorplan-measures
floorplan-measures:
	$(FLOORPLAN_MEASURES)

test-floorplan-measures:
	rm -rf $(OWN)/test-floorplan-measures
	python3 tests/cases/floorplan_measures/make_layout.py $(OWN)/test-floorplan-measures/layout
	python3 tests/cases/flat_timing/make_case.py $(OWN)/test-floorplan-measures/netlists
	$(call expect_failure,python3 scripts/floorplan_measures.py --top-def $(OWN)/test-floorplan-measures/layout/lbist_top.def \
	  --engine-def $(OWN)/test-floorplan-measures/layout/lbist_engine.def \
	  $(foreach lef,$(FLOORPLAN_LEFS) $(OWN)/test-floorplan-measures/layout/lbist_engine.lef,--lef $(lef)) \
	  --engine-spares $(OWN)/test-floorplan-measures/layout/engine_spares.json \
	  --top-spares $(OWN)/test-floorplan-measures/layout/top_spares.json \
	  --engine-spare-table $(OWN)/test-floorplan-measures/layout/engine_spares.csv \
	  --top-spare-table $(OWN)/test-floorplan-measures/layout/top_spares.csv \
	  --top-congestion $(OWN)/test-floorplan-measures/layout/top_congestion.rpt \
	  --tree-report tests/cases/floorplan_measures/tree_clock.rpt \
	  --top-netlist $(OWN)/test-floorplan-measures/netlists/lbist_top.v \
	  --block-netlist $(OWN)/test-floorplan-measures/netlists/lbist_engine.v \
	  --top-spef $(OWN)/test-floorplan-measures/netlists/lbist_top.spef \
	  --block-spef $(OWN)/test-floorplan-measures/netlists/lbist_engine.spef \
	  --sdc tests/cases/flat_timing/func.sdc --corner slow --corner fast $(FLAT_VIEWS) \
	  --alarm-log tests/cases/floorplan_measures/alarm_late.log --out $(OWN)/test-floorplan-measures,$(OWN)/test-floorplan-measures/result.txt,floorplan-measures,tests/cases/floorplan_measures/expected.txt)

# Sign-off's DRC with the kit's extra rules, one level at a time (make drc-full DRC_LEVEL=lbist_top). The rules run from
# a copy of the level's configuration without its extra_rules = false, because an included file cannot override a key,
# and into a folder of their own, so that the level's full sign-off run stays as it is.
DRC_LEVEL ?= lbist_engine
DRC_FULL ?= $(BUILD)/drc-full

.PHONY: drc-full
drc-full:
	mkdir -p $(DRC_FULL)
	grep -v '^extra_rules *= *false *$$' signoff/$(DRC_LEVEL).toml > $(DRC_FULL)/$(DRC_LEVEL).toml
	! grep -n 'extra_rules' $(DRC_FULL)/$(DRC_LEVEL).toml || { echo "drc-full: the copy still sets extra_rules"; exit 1; }
	signoff run $(DRC_FULL)/$(DRC_LEVEL).toml --only drc -j $(THREADS) --out $(DRC_FULL)/$(DRC_LEVEL)

# clock-path slew at every clock pin against each mode's limit
CLOCK_SLEW_SDCS = $(foreach level,lbist_engine lbist_top,$(foreach mode,func shift,--sdc $(level):$(mode)=constraints/$(level).$(mode).sdc))
clock_slew_levels = --netlist lbist_engine=$(ENGINE)/9_final.v --netlist lbist_top=$(1) \
  $(foreach spef,$(call level_spefs,lbist_engine,$(ENGINE)/9_final.spef),--spef lbist_engine=$(spef)) \
  $(foreach spef,$(call level_spefs,$(2),$(3)),--spef lbist_top=$(spef)) \
  $(foreach sram,$(TOP_SRAMS),--lib lbist_top=$(SRAM_DIR)/lib/$(sram)_{sram}.lib) \
  --lib lbist_top=$(ENGINE_VIEWS)/lbist_engine_{view}.lib --lib lbist_top=views/vt_monitor_{view}.lib \
  --lib-dir $(KIT_LIBS) --corner slow --corner typ --corner fast --jobs $(OWN_JOBS)
CLOCK_SLEW_LEVELS = $(call clock_slew_levels,$(TOP)/10_eco.v,lbist_top,$(TOP)/10_eco.spef)
CLOCK_SLEW = python3 scripts/clock_slew.py $(CLOCK_SLEW_SDCS) $(CLOCK_SLEW_LEVELS) --out $(OWN)/clock_slew

.PHONY: clock-slew test-clock-slew
clock-slew:
	$(CLOCK_SLEW)

test-clock-slew:
	rm -rf $(OWN)/test-clock-slew
	$(call expect_failure,python3 scripts/clock_slew.py --sdc lbist_engine:func=tests/cases/clock_slew/tight_limit.sdc \
	  $(CLOCK_SLEW_LEVELS) --out $(OWN)/test-clock-slew,$(OWN)/test-clock-slew/tight.txt,clock-slew,tests/cases/clock_slew/expected_tight.txt)
	$(call expect_failure,python3 scripts/clock_slew.py --sdc lbist_engine:func=tests/cases/clock_slew/unread_limit.sdc \
	  $(CLOCK_SLEW_LEVELS) --out $(OWN)/test-clock-slew,$(OWN)/test-clock-slew/unread.txt,clock-slew,tests/cases/clock_slew/expected_unread.txt)
	$(call expect_failure,python3 scripts/clock_slew.py --sdc lbist_engine:func=tests/cases/clock_slew/no_limit.sdc \
	  $(CLOCK_SLEW_LEVELS) --out $(OWN)/test-clock-slew,$(OWN)/test-clock-slew/no_limit.txt,clock-slew,tests/cases/clock_slew/expected_no_limit.txt)

# $(call own_checks,NAME,PREFIX[,MORE]): all of them, each run even when another fails, with the time each took
define own_checks
@failed=""; \
for check in FLAT_TIMING TOPMETAL2_SPACING FLOORPLAN_MEASURES CLOCK_SLEW PARTITION_BUDGETS $(3); do \
  start=$$SECONDS; \
  case $$check in \
    FLAT_TIMING) $($(2)FLAT_TIMING) || failed="$$failed flat-timing" ;; \
    TOPMETAL2_SPACING) $($(2)TOPMETAL2_SPACING) || failed="$$failed topmetal2-spacing" ;; \
    FLOORPLAN_MEASURES) $($(2)FLOORPLAN_MEASURES) || failed="$$failed floorplan-measures" ;; \
    CLOCK_SLEW) $($(2)CLOCK_SLEW) || failed="$$failed clock-slew" ;; \
    PARTITION_BUDGETS) $($(2)PARTITION_BUDGETS) || failed="$$failed partition-budgets" ;; \
    CHECK_FLOORPLAN) $(or $($(2)CHECK_FLOORPLAN),false) || failed="$$failed check-floorplan" ;; \
  esac; \
  echo "$(1): $$check took $$((SECONDS - start)) s"; \
done; \
if [ -n "$$failed" ]; then echo "$(1): FAIL:$$failed"; exit 1; fi; \
echo "$(1): PASS"
endef

.PHONY: own-checks test-own-checks
own-checks:
	$(call own_checks,own-checks,)

test-own-checks: test-flat-timing test-topmetal2-spacing test-floorplan-measures test-clock-slew test-partition-budgets

# the engine's port budgets against the flat timing of both levels, setup at the slow corner and hold at the fast one
partition_budgets = python3 scripts/partition_budgets.py $(1) \
  --sdc func=constraints/lbist_top.func.sdc --sdc shift=constraints/lbist_top.shift.sdc \
  --budgets signoff/lbist_engine.toml $(FLAT_VIEWS) --out $(2)/partition_budgets
PARTITION_BUDGETS = $(call partition_budgets,$(FLAT_LEVELS),$(OWN))

.PHONY: partition-budgets test-partition-budgets
partition-budgets:
	$(PARTITION_BUDGETS)

test-partition-budgets:
	rm -rf $(OWN)/test-partition-budgets
	python3 tests/cases/flat_timing/make_case.py $(OWN)/test-partition-budgets/case
	$(call expect_failure,python3 scripts/partition_budgets.py --top-netlist $(OWN)/test-partition-budgets/case/lbist_top.v \
	  --block-netlist $(OWN)/test-partition-budgets/case/lbist_engine.v --top-spef $(OWN)/test-partition-budgets/case/lbist_top.spef \
	  --block-spef $(OWN)/test-partition-budgets/case/lbist_engine.spef --sdc func=tests/cases/flat_timing/func.sdc \
	  --budgets tests/cases/partition_budgets/budgets.toml $(FLAT_VIEWS) --out $(OWN)/test-partition-budgets,$(OWN)/test-partition-budgets/result.txt,partition-budgets,tests/cases/partition_budgets/expected.txt)

# clock and scan enable tree figures of the final databases, on sign-off's parasitics, for the run records
.PHONY: tree-figures
tree-figures:
	mkdir -p $(OWN)/tree_figures
	for corner in slow typ fast; do \
	  for level in lbist_engine lbist_top; do \
	    full=$$(ls $(BUILD)/signoff/$$level/parasitics/$${corner}_*.spef) && ln -sf $$(realpath $$full) $(OWN)/tree_figures/$$level.$$corner.spef; \
	  done; \
	done
	TREE_LEVEL=lbist_engine TREE_STAGE=9_final TREE_SPEF=$(abspath $(OWN)/tree_figures)/lbist_engine.@.spef \
	  $(call layout,scripts/tree_figures.tcl,$(ENGINE),,$(ENGINE_SDC)) 2>&1 | grep '^tree:'
	TREE_LEVEL=lbist_top TREE_STAGE=10_eco TREE_SPEF=$(abspath $(OWN)/tree_figures)/lbist_top.@.spef \
	  TREE_REPORT=$(OWN)/tree_figures/scan_enable.rpt \
	  $(call layout,scripts/tree_figures.tcl,$(TOP),,$(TOP_SDC)) 2>&1 | grep '^tree:\|^dft_scan_en:'

# release 1.0 against 2.0 at each level, with the cause of each change, for the run record of release 2.0
RELEASE_CLOCK_SLEW ?= $(OWN)/clock_slew
release_inputs = --engine $(1)/signoff/lbist_engine --top $(1)/signoff/lbist_top --groute $(1)/lbist_top/logs/7_groute.log
RELEASE_CASE = $(OWN)/test-release-compare

.PHONY: release-compare test-release-compare
# release 4.0's figures against the build's, with a cause for each row
RELEASE_NAMES ?= 4.0 5.0
RELEASE_REFERENCE ?= runs/release_4_0_figures.json
RELEASE_NOTES ?= runs/release_5_0_notes.json
RELEASE_TABLE ?= runs/release_5_0_figures.rst
release-compare:
	$(if $(RELEASE_RUN),,$(error release-compare: set RELEASE_RUN to the run that wrote the sign-off reports))
	python3 scripts/release_compare.py table --releases $(RELEASE_NAMES) --reference $(RELEASE_REFERENCE) \
	  $(call release_inputs,$(BUILD)) $(if $(RELEASE_CLOCK_SLEW),--clock-slew $(RELEASE_CLOCK_SLEW)) --run "$(RELEASE_RUN)" \
	  --notes $(RELEASE_NOTES) $(RELEASE_COMPARE_FLAGS) --out $(RELEASE_TABLE)

test-release-compare:
	rm -rf $(RELEASE_CASE)
	python3 tests/cases/release_compare/make_case.py runs/release_1_0_figures.json runs/release_2_0_notes.json $(RELEASE_CASE)
	python3 scripts/release_compare.py table --reference runs/release_1_0_figures.json $(call release_inputs,$(RELEASE_CASE)/good/build) \
	  --clock-slew $(RELEASE_CASE)/good/build/own-checks/clock_slew --run case --notes $(RELEASE_CASE)/good/notes.json \
	  --out $(RELEASE_CASE)/good.rst
	[ "$$(grep -A2 -F '* - global-route overflow' $(RELEASE_CASE)/good.rst | tail -1)" = "     - 0" ] || { echo "release-compare misread the route log"; exit 1; }
	[ "$$(grep -A2 -F '* - spare cells' $(RELEASE_CASE)/good.rst | tail -1)" = "     - 3" ] || { echo "release-compare miscounted the spares"; exit 1; }
	$(call expect_failure,python3 scripts/release_compare.py table --reference runs/release_1_0_figures.json \
	  $(call release_inputs,$(RELEASE_CASE)/bad/build) --clock-slew $(RELEASE_CASE)/bad/build/own-checks/clock_slew \
	  --run case --notes $(RELEASE_CASE)/bad/notes.json --out $(RELEASE_CASE)/bad.rst,$(RELEASE_CASE)/result.txt,release-compare,tests/cases/release_compare/expected.txt)

# each level's parasitics from its own runs alone, the metal-only change's and the rehearsal's apart from the top's; the
# pattern that release 1.1 first had must fail
.PHONY: test-level-spefs
test-level-spefs:
	rm -rf $(OWN)/test-level-spefs
	python3 tests/cases/level_spefs/check.py --root $(OWN)/test-level-spefs/good \
	  $(foreach level,lbist_engine lbist_top lbist_top_eco lbist_top_revision,--level '$(level)=$(call run_spefs,$(OWN)/test-level-spefs/good,$(level))')
	$(call expect_failure,python3 tests/cases/level_spefs/check.py --root $(OWN)/test-level-spefs/bad \
	  --level 'lbist_top=$(OWN)/test-level-spefs/bad/signoff/lbist_top*/parasitics/{corner}.spef',$(OWN)/test-level-spefs/result.txt,level-spefs,tests/cases/level_spefs/expected.txt)

# power census of the final layouts: the top in the workload, idle and with one domain running, and the engine's own
# figures, by unit at the typical corner; CENSUS_BUILD and CENSUS_SIGNOFF may name another release's run. It fails where
# the block's idle power or a closed domain misses its power target; CENSUS_TARGETS= measures a release without gates.
CENSUS_TARGETS ?= --targets
CENSUS_SOURCE ?= .
CENSUS_BUILD ?= $(BUILD)
CENSUS_SIGNOFF ?= $(CENSUS_BUILD)/signoff
CENSUS_TOP_STAGE ?= 10_eco
CENSUS_OUT ?= $(BUILD)/census
POWER_CENSUS = python3 scripts/power_census.py --source $(CENSUS_SOURCE) --build $(CENSUS_BUILD) --signoff $(CENSUS_SIGNOFF) \
  --top-stage $(CENSUS_TOP_STAGE) $(CENSUS_TARGETS) --simulator $(SIMULATE) --power-tool "$(POWER_ANALYSIS)" --threads $(SIM_THREADS) \
  --cells $(SIM_CELLS) --srams $(SIM_SRAMS) --kit-dir $(KIT_DIR) --sram-dir $(SRAM_DIR) --top-srams $(TOP_SRAMS)
CENSUS_CASES = $(OWN)/test-power-census
census_case = python3 scripts/power_census.py --targets --build $(CENSUS_CASES)/$(1)/build \
  --signoff $(CENSUS_CASES)/$(1)/signoff --from $(CENSUS_CASES)/$(1)/run --out $(CENSUS_CASES)/$(1)/out

.PHONY: power-census test-power-census
power-census: $(SIM_CHECKS)/cells/sg13g2_stdcell.v
	$(POWER_CENSUS) --out $(CENSUS_OUT)

test-power-census:
	python3 tests/cases/power_census/make_cases.py $(CENSUS_CASES)
	$(call census_case,good)
	$(call expect_failure,$(call census_case,missing_activity),$(CENSUS_CASES)/missing_activity.txt,power-census,tests/cases/power_census/expected_missing_activity.txt)
	$(call expect_failure,$(call census_case,unparsable_report),$(CENSUS_CASES)/unparsable_report.txt,power-census,tests/cases/power_census/expected_unparsable_report.txt)
	$(call expect_failure,$(call census_case,missing_unit),$(CENSUS_CASES)/missing_unit.txt,power-census,tests/cases/power_census/expected_missing_unit.txt)
	$(call expect_failure,$(call census_case,few_pins),$(CENSUS_CASES)/few_pins.txt,power-census,tests/cases/power_census/expected_few_pins.txt)
	$(call expect_failure,$(call census_case,crossed_gates),$(CENSUS_CASES)/crossed_gates.txt,power-census,tests/cases/power_census/expected_crossed_gates.txt)
	$(call expect_failure,$(call census_case,idle_over),$(CENSUS_CASES)/idle_over.txt,power-census,tests/cases/power_census/expected_idle_over.txt)
	$(call expect_failure,$(call census_case,closed_over),$(CENSUS_CASES)/closed_over.txt,power-census,tests/cases/power_census/expected_closed_over.txt)
	$(call expect_failure,$(call census_case,gate_open),$(CENSUS_CASES)/gate_open.txt,power-census,tests/cases/power_census/expected_gate_open.txt)

# channel census of the top's global route: used and free tracks at the worst cut of each piece of the channels, strips
# and row gaps, with the nets by unit and kind, checked against the router's own figures; CHANNEL_BUILD may name another
# build's top and CHANNEL_SETUP its flow settings, and CHANNEL_FLAGS may add --free-share 0.2 or --no-overflow
CHANNEL_BUILD ?= $(TOP)
CHANNEL_STAGE ?= 7_groute
CHANNEL_ENGINE_LEF ?= $(CHANNEL_BUILD)/../lbist_engine/lbist_engine.lef
CHANNEL_OUT ?= $(BUILD)/census/channels
CHANNEL_FLAGS ?=
CHANNEL_SETUP ?= flow/lbist_top/setup.tcl
CHANNEL_LOG ?= $(CHANNEL_BUILD)/logs/$(CHANNEL_STAGE).log
CHANNEL_TECH_LEF = $(KIT_DIR)/lef/sg13g2_tech.lef
CHANNEL_LEFS = $(KIT_DIR)/lef/sg13g2_stdcell.lef $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lef/$(sram).lef) views/vt_monitor.lef
CHANNEL_CENSUS = python3 scripts/channel_census.py --def $(CHANNEL_BUILD)/$(CHANNEL_STAGE).def \
  --guide $(CHANNEL_BUILD)/$(CHANNEL_STAGE).guide --congestion $(CHANNEL_BUILD)/$(CHANNEL_STAGE)_congestion.rpt \
  --log $(CHANNEL_LOG) --tech-lef $(CHANNEL_TECH_LEF) \
  $(foreach lef,$(CHANNEL_LEFS) $(CHANNEL_ENGINE_LEF),--lef $(lef)) --setup $(CHANNEL_SETUP) $(CHANNEL_FLAGS)
CHANNEL_CASES = $(OWN)/test-channel-census
channel_case = python3 scripts/channel_census.py --def $(CHANNEL_CASES)/$(1)/top.def --guide $(CHANNEL_CASES)/$(1)/top.guide \
  --congestion $(CHANNEL_CASES)/$(1)/top_congestion.rpt --log $(CHANNEL_CASES)/$(1)/top.log --tech-lef $(CHANNEL_TECH_LEF) \
  --lef $(KIT_DIR)/lef/sg13g2_stdcell.lef --lef $(CHANNEL_CASES)/$(1)/blocks.lef --setup $(CHANNEL_CASES)/$(1)/setup.tcl $(2)

.PHONY: channel-census test-channel-census
channel-census:
	mkdir -p $(CHANNEL_OUT)
	$(CHANNEL_CENSUS) --json $(CHANNEL_OUT)/channels.json | tee $(CHANNEL_OUT)/channels.txt

test-channel-census:
	python3 tests/cases/channel_census/make_cases.py $(CHANNEL_CASES) --tech-lef $(CHANNEL_TECH_LEF) \
	  --cell-lef $(KIT_DIR)/lef/sg13g2_stdcell.lef
	$(call channel_case,good) | tail -1
	$(call expect_failure,$(call channel_case,missing_report),$(CHANNEL_CASES)/missing_report.txt,channel-census,tests/cases/channel_census/expected_missing_report.txt)
	$(call expect_failure,$(call channel_case,unparsed_report),$(CHANNEL_CASES)/unparsed_report.txt,channel-census,tests/cases/channel_census/expected_unparsed_report.txt)
	$(call expect_failure,$(call channel_case,capacity_differs),$(CHANNEL_CASES)/capacity_differs.txt,channel-census,tests/cases/channel_census/expected_capacity_differs.txt)
	$(call expect_failure,$(call channel_case,free_share,--free-share 0.7),$(CHANNEL_CASES)/free_share.txt,channel-census,tests/cases/channel_census/expected_free_share.txt)
	$(call expect_failure,$(call channel_case,unparsed_guide),$(CHANNEL_CASES)/unparsed_guide.txt,channel-census,tests/cases/channel_census/expected_unparsed_guide.txt)
	$(call expect_failure,$(call channel_case,no_route_line),$(CHANNEL_CASES)/no_route_line.txt,channel-census,tests/cases/channel_census/expected_no_route_line.txt)
	$(call channel_case,first_pass,--first-pass) | tail -1
	$(call expect_failure,$(call channel_case,good,--first-pass),$(CHANNEL_CASES)/first_pass_alone.txt,channel-census,tests/cases/channel_census/expected_first_pass_alone.txt)
