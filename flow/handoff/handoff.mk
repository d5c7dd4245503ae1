# hand-off views of both levels from their final databases, each level in a folder of its own with a manifest
HANDOFF_ENGINE ?= $(ENGINE)
HANDOFF_TOP ?= $(TOP)
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_RUN ?= handoff-$(shell git describe --always --dirty)
HANDOFF_FLOW := flow/handoff
HANDOFF_WORK := $(HANDOFF_OUT)/work
HANDOFF_CORNERS := slow typ fast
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
  lbist_engine.func.sdc lbist_engine.shift.sdc)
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

$(HANDOFF_ENGINE_OUT)/MANIFEST.txt: $(HANDOFF_ENGINE_FILES) scripts/handoff_manifest.py FORCE
	python3 scripts/handoff_manifest.py $(HANDOFF_ENGINE_FILES) --level lbist_engine --run $(HANDOFF_RUN) \
	  --source $(HANDOFF_DATABASE_lbist_engine) --source $(HANDOFF_ENGINE)/lbist_engine.gds \
	  --note "parasitics: extracted with $(HANDOFF_RULES), capacitance scaled by $(HANDOFF_CAPACITANCE), resistance nominal" \
	  --describe "lbist_engine_*.lib=timing model of the functional mode at the corner, from the routed database and the parasitics of that corner, without the port drivers of the constraints" \
	  --describe "*.sdc=constraints of each mode as signed off; they source /opt/signoff/sdc.tcl for the port delays"

# top: its GDS with the engines merged, its abstract, its timing model at each corner, netlist, constraints, and the
# monitor's views, which this project wrote from the datasheet
HANDOFF_MONITOR := vt_monitor.lef $(foreach corner,$(HANDOFF_CORNERS),vt_monitor_$(corner).lib) vt_monitor_model.sv
HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP_OUT)/,lbist_top.gds lbist_top.lef lbist_top.v \
  $(foreach corner,$(HANDOFF_CORNERS),lbist_top_$(corner).lib lbist_top_$(corner).spef) \
  lbist_top.func.sdc lbist_top.shift.sdc $(HANDOFF_MONITOR))

$(HANDOFF_TOP_OUT)/lbist_top.gds: $(HANDOFF_TOP)/10_eco.gds $(HANDOFF_ENGINE)/lbist_engine.gds scripts/handoff_gds.py
	mkdir -p $(@D) $(HANDOFF_LOGS)
	python3 scripts/handoff_gds.py $< --top lbist_top --cells $(HANDOFF_KIT_CELLS) \
	  $(foreach sram,$(TOP_SRAMS),--macro $(SRAM_DIR)/gds/$(sram).gds --reference $(sram)) \
	  --block $(HANDOFF_ENGINE)/lbist_engine.gds --box vt_monitor \
	  --report $(HANDOFF_WORK)/lbist_top_cells.txt 2>&1 | tee $(HANDOFF_LOGS)/gds_lbist_top.log
	cp $< $@

$(HANDOFF_WORK)/stamps/abstract_lbist_top: $(HANDOFF_DATABASE_lbist_top) $(FLOW_COMMON) $(HANDOFF_FLOW)/abstract.tcl FORCE
	$(stamp)

$(HANDOFF_TOP_OUT)/lbist_top.lef: $(HANDOFF_WORK)/stamps/abstract_lbist_top
	mkdir -p $(@D) $(HANDOFF_LOGS)
	VIEW_DATABASE=$(HANDOFF_DATABASE_lbist_top) VIEW_LEF=$@ \
	  $(call layout,$(HANDOFF_FLOW)/abstract.tcl,$(HANDOFF_WORK),,) 2>&1 | tee $(HANDOFF_LOGS)/abstract_lbist_top.log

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
	  --describe "lbist_top.gds=holds the layout of the engines and of the kit's cells and SRAMs; vt_monitor holds only the pins of its abstract" \
	  --describe "lbist_top_*.lib=timing model of the functional mode at the corner, from the routed database and the SPEF of that corner, without the port drivers of the constraints" \
	  --describe "*.sdc=constraints of each mode as signed off; they source /opt/signoff/sdc.tcl for the port delays" \
	  --describe "vt_monitor*=written by this project from the monitor's datasheet figures; the analog team's own views replace them"

.PHONY: handoff
handoff: $(HANDOFF_ENGINE_OUT)/MANIFEST.txt $(HANDOFF_TOP_OUT)/MANIFEST.txt

CLEAN += $(HANDOFF_OUT)
