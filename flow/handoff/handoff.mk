# hand-off views of both levels from their final databases, each level in a folder of its own with a manifest
HANDOFF_ENGINE ?= $(ENGINE)
HANDOFF_TOP ?= $(TOP)
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_RUN ?= handoff-$(shell git describe --always --dirty)
HANDOFF_FLOW := flow/handoff
HANDOFF_WORK := $(HANDOFF_OUT)/work
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_ENGINE_OUT := $(HANDOFF_OUT)/lbist_engine
HANDOFF_TOP_OUT := $(HANDOFF_OUT)/lbist_top

# Wires are extracted with the rules that the flow and sign-off use, and each corner's SPEF has its capacitance scaled
# as sign-off scales it, resistance left nominal. The kit's own rule files for the minimum, nominal and maximum corners
# give about 2.7 times this capacitance, so they would hand over other wires than those that were signed off.
HANDOFF_RULES := $(KIT_DIR)/rcx_patterns.rules
HANDOFF_CAPACITANCE := $(CAPACITANCE_SCALE)

HANDOFF_DATABASE_lbist_engine := $(HANDOFF_ENGINE)/9_final.odb
HANDOFF_DATABASE_lbist_top := $(HANDOFF_TOP)/10_eco.odb

# $(call handoff_spefs,LEVEL): the level's SPEF at each corner, and the command that writes them from its extraction
handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(1)/$(1)_$(corner).spef)
handoff_scale = python3 scripts/spef_scale.py $(HANDOFF_WORK)/$(1).spef \
  $(foreach pair,$(HANDOFF_CAPACITANCE),--corner $(lastword $(subst :, ,$(pair))):$(HANDOFF_OUT)/$(1)/$(1)_$(firstword $(subst :, ,$(pair))).spef)
HANDOFF_LOGS := $(HANDOFF_WORK)/logs

# extraction, once a level, and the SPEF of each corner
$(HANDOFF_WORK)/stamps/extract_lbist_engine: $(HANDOFF_DATABASE_lbist_engine) $(HANDOFF_RULES) $(FLOW_COMMON) \
    $(HANDOFF_FLOW)/extract.tcl FORCE
	$(stamp)

$(HANDOFF_WORK)/stamps/extract_lbist_top: $(HANDOFF_DATABASE_lbist_top) $(HANDOFF_RULES) $(FLOW_COMMON) \
    $(HANDOFF_FLOW)/extract.tcl FORCE
	$(stamp)

# the extracted SPEFs are kept, or the scaling stamps would have them made again at every call
.SECONDARY: $(HANDOFF_WORK)/lbist_engine.spef $(HANDOFF_WORK)/lbist_top.spef
$(HANDOFF_WORK)/%.spef: $(HANDOFF_WORK)/stamps/extract_%
	mkdir -p $(HANDOFF_LOGS)
	HANDOFF_DATABASE=$(HANDOFF_DATABASE_$*) HANDOFF_RULES=$(HANDOFF_RULES) HANDOFF_SPEF=$@ \
	  $(call layout,$(HANDOFF_FLOW)/extract.tcl,$(HANDOFF_WORK),,) 2>&1 | tee $(HANDOFF_LOGS)/extract_$*.log

# the capacitance factors are set in this file, so it is an input of the scaling
$(HANDOFF_WORK)/stamps/spef_%: $(HANDOFF_WORK)/%.spef scripts/spef_scale.py $(HANDOFF_FLOW)/handoff.mk FORCE
	$(stamp)

$(call handoff_spefs,lbist_engine) &: $(HANDOFF_WORK)/stamps/spef_lbist_engine
	mkdir -p $(HANDOFF_ENGINE_OUT)
	$(call handoff_scale,lbist_engine)

$(call handoff_spefs,lbist_top) &: $(HANDOFF_WORK)/stamps/spef_lbist_top
	mkdir -p $(HANDOFF_TOP_OUT)
	$(call handoff_scale,lbist_top)

# engine: the views of its own flow, its netlist and its constraints beside the SPEFs
HANDOFF_ENGINE_FILES := $(addprefix $(HANDOFF_ENGINE_OUT)/,lbist_engine.gds lbist_engine.lef lbist_engine.v \
  $(foreach corner,$(HANDOFF_CORNERS),lbist_engine_$(corner).lib lbist_engine_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),lbist_engine.$(mode).sdc lbist_engine.$(mode).resolved.sdc))
HANDOFF_KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

$(HANDOFF_ENGINE_OUT)/lbist_engine.gds: $(HANDOFF_ENGINE)/lbist_engine.gds scripts/handoff_gds.py
	mkdir -p $(@D) $(HANDOFF_LOGS)
	python3 scripts/handoff_gds.py $< --top lbist_engine --cells $(HANDOFF_KIT_CELLS) \
	  --report $(HANDOFF_WORK)/lbist_engine_cells.txt 2>&1 | tee $(HANDOFF_LOGS)/gds_lbist_engine.log
	cp $< $@

$(HANDOFF_ENGINE_OUT)/lbist_engine.lef: $(HANDOFF_ENGINE)/lbist_engine.lef
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_ENGINE_OUT)/lbist_engine_%.lib: $(HANDOFF_ENGINE)/lbist_engine_%.lib
	mkdir -p $(@D) && cp $< $@

# the netlist is written by the session that writes the database
$(HANDOFF_ENGINE_OUT)/lbist_engine.v: $(HANDOFF_DATABASE_lbist_engine)
	mkdir -p $(@D) && cp $(<:.odb=.v) $@

$(HANDOFF_ENGINE_OUT)/%.sdc: constraints/%.sdc
	mkdir -p $(@D) && cp $< $@

# Each mode's constraints are read on the final database with its parasitics and propagated clocks, where the sign-off
# helper picks the register that the port delays count from, and written out with that register as their reference
# pin, so that the chip team can read them without the helper. The copy must read in sta on the netlist without warnings.
HANDOFF_READBACK = sta -no_splash -exit $(HANDOFF_FLOW)/sdc_readback.tcl
HANDOFF_READBACK_LIBERTY_lbist_engine := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
HANDOFF_READBACK_LIBERTY_lbist_top := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) \
  $(HANDOFF_ENGINE_OUT)/lbist_engine_slow.lib $(HANDOFF_TOP_OUT)/vt_monitor_slow.lib

# $(call handoff_resolve,LEVEL,MODE,SDC): the resolved constraints, then their reading on the level's netlist
define handoff_resolve
mkdir -p $(HANDOFF_LOGS)
ENGINE_VIEWS=$(HANDOFF_ENGINE) HANDOFF_LEVEL=$(1) HANDOFF_DATABASE=$(HANDOFF_DATABASE_$(1)) \
  HANDOFF_LEVEL_OUT=$(HANDOFF_OUT)/$(1) RESOLVED_SDC=$(3) \
  $(call layout,$(HANDOFF_FLOW)/resolved_sdc.tcl,$(HANDOFF_WORK),,constraints/$(1).$(2).sdc) \
  2>&1 | tee $(HANDOFF_LOGS)/resolved_sdc_$(1)_$(2).log
READBACK_LIBERTY="$(HANDOFF_READBACK_LIBERTY_$(1))" READBACK_NETLIST=$(HANDOFF_OUT)/$(1)/$(1).v READBACK_TOP=$(1) \
  READBACK_SDC=$(3) $(HANDOFF_READBACK) 2>&1 | tee $(HANDOFF_LOGS)/sdc_readback_$(1)_$(2).log
endef

# the stamps are kept, or make would remove them as intermediate files and remake every copy at the next call
.SECONDARY: $(foreach level,lbist_engine lbist_top,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/stamps/resolved_$(level)_$(mode)))

$(HANDOFF_WORK)/stamps/resolved_lbist_engine_%: $(HANDOFF_DATABASE_lbist_engine) $(call handoff_spefs,lbist_engine) \
    constraints/lbist_engine.%.sdc $(FLOW_COMMON) $(HANDOFF_FLOW)/resolved_sdc.tcl $(HANDOFF_FLOW)/sdc_readback.tcl FORCE
	$(stamp)

$(HANDOFF_ENGINE_OUT)/lbist_engine.%.resolved.sdc: $(HANDOFF_WORK)/stamps/resolved_lbist_engine_% \
    $(HANDOFF_ENGINE_OUT)/lbist_engine.v $(HANDOFF_READBACK_LIBERTY_lbist_engine)
	$(call handoff_resolve,lbist_engine,$*,$@)

# statements on the constraints; the signed-off files are named one by one, because *.sdc would take in the resolved
handoff_signed_off = $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc)=constraints of each mode as signed off; \
  they source /opt/signoff/sdc.tcl, the sign-off helper that finds the port delays' reference register on the layout
HANDOFF_RESOLVED = *.resolved.sdc=constraints of each mode as written from the final database with its parasitics \
  and propagated clocks, which read without the helper; the port delays count from the clock's arrival at one register \
  (-reference_pin) that the helper chose on the three corners together, where sign-off lets it choose at each corner, \
  so a port's delay can differ from sign-off's by the skew between the two registers

$(HANDOFF_ENGINE_OUT)/MANIFEST.txt: $(HANDOFF_ENGINE_FILES) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py $(HANDOFF_ENGINE_FILES) --level lbist_engine --run $(HANDOFF_RUN) \
	  --source $(HANDOFF_DATABASE_lbist_engine) --source $(HANDOFF_ENGINE)/lbist_engine.gds \
	  --note "parasitics: extracted with $(HANDOFF_RULES), capacitance scaled by $(HANDOFF_CAPACITANCE), resistance nominal" \
	  --describe "lbist_engine_*.lib=timing model of the functional mode at the corner, from the routed database and the parasitics of that corner, without the port drivers of the constraints" \
	  --describe "$(call handoff_signed_off,lbist_engine)" --describe "$(HANDOFF_RESOLVED)"

# top: its GDS with the engines merged, its abstract, its timing model at each corner, netlist, constraints, and the
# monitor's views, which this project wrote from the datasheet
HANDOFF_MONITOR := vt_monitor.lef $(foreach corner,$(HANDOFF_CORNERS),vt_monitor_$(corner).lib) vt_monitor_model.sv
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP_OUT)/,lbist_top.gds lbist_top.lef lbist_top.v \
  $(foreach corner,$(HANDOFF_CORNERS),lbist_top_$(corner).lib lbist_top_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),lbist_top.$(mode).sdc lbist_top.$(mode).resolved.sdc) $(HANDOFF_MONITOR))

$(HANDOFF_TOP_OUT)/lbist_top.gds: $(HANDOFF_TOP)/10_eco.gds $(HANDOFF_ENGINE)/lbist_engine.gds scripts/handoff_gds.py
	mkdir -p $(@D) $(HANDOFF_LOGS)
	python3 scripts/handoff_gds.py $< --top lbist_top --cells $(HANDOFF_KIT_CELLS) \
	  $(foreach sram,$(TOP_SRAMS),--macro $(SRAM_DIR)/gds/$(sram).gds --reference $(sram)) \
	  --block $(HANDOFF_ENGINE)/lbist_engine.gds --box vt_monitor \
	  --report $(HANDOFF_WORK)/lbist_top_cells.txt 2>&1 | tee $(HANDOFF_LOGS)/gds_lbist_top.log
	cp $< $@

$(HANDOFF_WORK)/stamps/abstract_lbist_top: $(HANDOFF_DATABASE_lbist_top) $(FLOW_COMMON) $(HANDOFF_FLOW)/abstract.tcl \
    scripts/lef_feed_lanes.py FORCE
	$(stamp)

# TopMetal2 is left free at the supply pins and on the lanes from the outline to their ends, where the chip's feeds run
$(HANDOFF_TOP_OUT)/lbist_top.lef: $(HANDOFF_WORK)/stamps/abstract_lbist_top
	mkdir -p $(@D) $(HANDOFF_LOGS)
	VIEW_DATABASE=$(HANDOFF_DATABASE_lbist_top) VIEW_LEF=$(HANDOFF_WORK)/lbist_top_blocked.lef \
	  $(call layout,$(HANDOFF_FLOW)/abstract.tcl,$(HANDOFF_WORK),,) 2>&1 | tee $(HANDOFF_LOGS)/abstract_lbist_top.log
	python3 scripts/lef_feed_lanes.py $(HANDOFF_WORK)/lbist_top_blocked.lef -o $@ | tee -a $(HANDOFF_LOGS)/abstract_lbist_top.log

# each corner's model in a session of its own, with the SRAMs', engine's and monitor's Liberty of that corner
HANDOFF_TOP_LIBERTY := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(KIT_DIR)/lib/sg13g2_stdcell_$(corner).lib) \
  $(foreach sram,$(TOP_SRAMS),$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(SRAM_DIR)/lib/$(sram)_$(corner).lib)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ENGINE)/lbist_engine_$(corner).lib views/vt_monitor_$(corner).lib)

$(HANDOFF_WORK)/stamps/timing_lbist_top: $(HANDOFF_DATABASE_lbist_top) $(call handoff_spefs,lbist_top) $(TOP_SDC) \
    $(HANDOFF_TOP_LIBERTY) $(FLOW_COMMON) $(TOP_FLOW)/setup.tcl $(HANDOFF_FLOW)/timing_view.tcl FORCE
	$(stamp)

$(HANDOFF_TOP_OUT)/lbist_top_%.lib: $(HANDOFF_WORK)/stamps/timing_lbist_top
	mkdir -p $(HANDOFF_LOGS)
	ENGINE_VIEWS=$(HANDOFF_ENGINE) VIEW_CORNER=$* VIEW_DATABASE=$(HANDOFF_DATABASE_lbist_top) \
	  VIEW_SPEF=$(HANDOFF_TOP_OUT)/lbist_top_$*.spef VIEW_LIBERTY=$@ \
	  $(call layout,$(HANDOFF_FLOW)/timing_view.tcl,$(HANDOFF_WORK),,$(TOP_SDC)) 2>&1 | tee $(HANDOFF_LOGS)/timing_view_lbist_top_$*.log

$(HANDOFF_TOP_OUT)/lbist_top.v: $(HANDOFF_DATABASE_lbist_top)
	mkdir -p $(@D) && cp $(<:.odb=.v) $@

$(HANDOFF_TOP_OUT)/%.sdc: constraints/%.sdc
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_WORK)/stamps/resolved_lbist_top_%: $(HANDOFF_DATABASE_lbist_top) $(call handoff_spefs,lbist_top) \
    constraints/lbist_top.%.sdc $(HANDOFF_TOP_LIBERTY) $(FLOW_COMMON) $(TOP_FLOW)/setup.tcl $(HANDOFF_FLOW)/resolved_sdc.tcl \
    $(HANDOFF_FLOW)/sdc_readback.tcl FORCE
	$(stamp)

$(HANDOFF_TOP_OUT)/lbist_top.%.resolved.sdc: $(HANDOFF_WORK)/stamps/resolved_lbist_top_% $(HANDOFF_TOP_OUT)/lbist_top.v \
    $(HANDOFF_READBACK_LIBERTY_lbist_top)
	$(call handoff_resolve,lbist_top,$*,$@)

$(HANDOFF_TOP_OUT)/vt_monitor%: views/vt_monitor%
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_TOP_OUT)/vt_monitor_model.sv: tb/vt_monitor_model.sv
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_TOP_OUT)/MANIFEST.txt: $(HANDOFF_TOP_FILES) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py $(HANDOFF_TOP_FILES) --level lbist_top --run $(HANDOFF_RUN) \
	  --source $(HANDOFF_DATABASE_lbist_top) --source $(HANDOFF_TOP)/10_eco.gds \
	  --note "parasitics: extracted with $(HANDOFF_RULES), capacitance scaled by $(HANDOFF_CAPACITANCE), resistance nominal" \
	  --note "the engine instances are lbist_engine, whose own views stand in the lbist_engine folder beside this one" \
	  --note "the SRAMs are the kit's $(TOP_SRAMS), whose views come with the kit" \
	  --describe "lbist_top.lef=abstract with every layer blocked over the outline, but TopMetal2 at the supply pins and on the lanes from the outline's edge to their ends, where the chip's feeds run" \
	  --describe "lbist_top.gds=holds the layout of the engines and of the kit's cells and SRAMs; vt_monitor holds only the pins of its abstract" \
	  --describe "lbist_top_*.lib=timing model of the functional mode at the corner, from the routed database and the SPEF of that corner, without the port drivers of the constraints" \
	  --describe "$(call handoff_signed_off,lbist_top)" --describe "$(HANDOFF_RESOLVED)" \
	  --describe "vt_monitor*=written by this project from the monitor's datasheet figures; the analog team's own views replace them"

.PHONY: handoff
handoff: $(HANDOFF_ENGINE_OUT)/MANIFEST.txt $(HANDOFF_TOP_OUT)/MANIFEST.txt

CLEAN += $(HANDOFF_OUT)

# each hand-off check on a small bad input of its own, without a build
HANDOFF_TEST := $(HANDOFF_WORK)/test-handoff
HANDOFF_CASE := $(HANDOFF_TEST)/case
HANDOFF_EXPECTED := tests/cases/handoff

.PHONY: test-handoff
test-handoff:
	rm -rf $(HANDOFF_TEST)
	python3 tests/cases/handoff/make_case.py $(HANDOFF_CASE)
	$(call expect_failure,python3 scripts/handoff_gds.py $(HANDOFF_CASE)/unresolved.gds --top lbist_top \
	  --cells $(HANDOFF_CASE)/cells.gds --block $(HANDOFF_CASE)/lbist_engine.gds --report $(HANDOFF_TEST)/unresolved_cells.txt,$(HANDOFF_TEST)/unresolved.txt,handoff-gds,$(HANDOFF_EXPECTED)/expected_unresolved.txt)
	$(call expect_failure,python3 scripts/handoff_gds.py $(HANDOFF_CASE)/empty_engine.gds --top lbist_top \
	  --cells $(HANDOFF_CASE)/cells.gds --block $(HANDOFF_CASE)/lbist_engine.gds --report $(HANDOFF_TEST)/empty_engine_cells.txt,$(HANDOFF_TEST)/empty_engine.txt,handoff-gds,$(HANDOFF_EXPECTED)/expected_empty_engine.txt)
	$(call expect_failure,python3 scripts/handoff_manifest.py $(HANDOFF_CASE)/lbist_engine/lbist_engine.v \
	  $(HANDOFF_CASE)/lbist_engine/lbist_engine.func.sdc --level lbist_engine --run test-handoff,$(HANDOFF_TEST)/stray_file.txt,handoff-manifest,$(HANDOFF_EXPECTED)/expected_stray_file.txt)
	$(call expect_failure,python3 scripts/handoff_manifest.py $(HANDOFF_CASE)/lbist_top/lbist_top.func.sdc --level lbist_top \
	  --run test-handoff --describe "$(call handoff_signed_off,lbist_top)",$(HANDOFF_TEST)/unmatched.txt,handoff-manifest,$(HANDOFF_EXPECTED)/expected_unmatched.txt)
	$(call expect_failure,python3 scripts/spef_scale.py $(HANDOFF_CASE)/femtofarad.spef \
	  --corner 1.12:$(HANDOFF_TEST)/femtofarad_slow.spef,$(HANDOFF_TEST)/femtofarad.txt,spef-scale,$(HANDOFF_EXPECTED)/expected_femtofarad.txt)
	$(call expect_failure,READBACK_LIBERTY=$(HANDOFF_READBACK_LIBERTY_lbist_engine) READBACK_NETLIST=$(HANDOFF_CASE)/readback.v \
	  READBACK_TOP=readback READBACK_SDC=$(HANDOFF_CASE)/readback.sdc $(HANDOFF_READBACK),$(HANDOFF_TEST)/readback.txt,sdc-readback,$(HANDOFF_EXPECTED)/expected_readback.txt)

CI_FLOW += test-handoff
