# hand-off views of both levels from their final databases, each level in a folder of its own with a manifest
HANDOFF_RELEASE := 4.0
HANDOFF_ENGINE ?= $(ENGINE)
HANDOFF_TOP ?= $(TOP)
HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_RUN ?= handoff-$(shell git describe --always --dirty)
HANDOFF_FLOW := flow/handoff
HANDOFF_WORK ?= $(HANDOFF_OUT)/work
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_ENGINE_OUT := $(HANDOFF_OUT)/lbist_engine
HANDOFF_TOP_OUT := $(HANDOFF_OUT)/lbist_top

# Each level's wires are extracted in OpenROAD from its final DEF, with the rules and cut resistances that the top's
# flow and sign-off share (flow/common/extraction.tcl), so that the SPEFs are the parasitics that were signed off. The
# layout tool's own extraction of the release 3.0 top with the same rules and cuts gives 4% more capacitance in all and
# up to 2.5 times as much on single nets. The kit's rule files for the minimum, nominal and maximum corners give about
# 2.7 times this capacitance. Each corner's SPEF has its capacitance scaled as sign-off scales it, resistance nominal.
HANDOFF_EXTRACT = FLOW_DIR=flow openroad -no_splash -no_init -threads $(THREADS) -exit flow/common/extract_def.tcl
HANDOFF_CAPACITANCE := $(CAPACITANCE_SCALE)

# each folder's design and final database
HANDOFF_DESIGN_lbist_engine := lbist_engine
HANDOFF_DESIGN_lbist_top := lbist_top
HANDOFF_DATABASE_lbist_engine := $(HANDOFF_ENGINE)/9_final.odb
HANDOFF_DATABASE_lbist_top := $(HANDOFF_TOP)/10_eco.odb
HANDOFF_DEF_lbist_engine := $(HANDOFF_DATABASE_lbist_engine:.odb=.def)
HANDOFF_DEF_lbist_top := $(HANDOFF_DATABASE_lbist_top:.odb=.def)

# $(call handoff_spefs,FOLDER): the folder's SPEF at each corner, and the command that writes them from its extraction
handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/$(1)/$(HANDOFF_DESIGN_$(1))_$(corner).spef)
handoff_parasitics = --note "parasitics: extracted in OpenROAD from the final DEF as sign-off extracts them, with \
  $$(cat $(HANDOFF_WORK)/$(1)_extraction.txt); capacitance scaled by $(HANDOFF_CAPACITANCE), resistance nominal"
handoff_scale = python3 scripts/spef_scale.py $(HANDOFF_WORK)/$(1).spef \
  $(foreach pair,$(HANDOFF_CAPACITANCE),--corner $(lastword $(subst :, ,$(pair))):$(HANDOFF_OUT)/$(1)/$(HANDOFF_DESIGN_$(1))_$(firstword $(subst :, ,$(pair))).spef)
HANDOFF_LOGS := $(HANDOFF_WORK)/logs

# extraction, once a level, and the SPEF of each corner; the DEF is written by the session that writes the database
$(HANDOFF_WORK)/stamps/extract_lbist_engine: $(HANDOFF_DATABASE_lbist_engine) $(FLOW_COMMON) FORCE
	$(stamp)

# The extracted SPEFs are kept, or the scaling stamps would have them made again at every call. Each extraction also
# states the rules and cuts it used, for the manifest.
.SECONDARY: $(foreach folder,lbist_engine lbist_top,$(HANDOFF_WORK)/$(folder).spef $(HANDOFF_WORK)/$(folder)_extraction.txt)
$(HANDOFF_WORK)/%.spef $(HANDOFF_WORK)/%_extraction.txt: $(HANDOFF_WORK)/stamps/extract_%
	mkdir -p $(HANDOFF_LOGS)
	ENGINE_VIEWS=$(HANDOFF_ENGINE) EXTRACT_LEVEL=$(HANDOFF_DESIGN_$*) EXTRACT_DEF=$(HANDOFF_DEF_$*) \
	  EXTRACT_SPEF=$(HANDOFF_WORK)/$*.spef EXTRACT_NOTE=$(HANDOFF_WORK)/$*_extraction.txt $(HANDOFF_EXTRACT) 2>&1 \
	  | tee $(HANDOFF_LOGS)/extract_$*.log

# the capacitance factors are set in this file, so it is an input of the scaling
$(HANDOFF_WORK)/stamps/spef_%: $(HANDOFF_WORK)/%.spef scripts/spef_scale.py $(HANDOFF_FLOW)/handoff.mk FORCE
	$(stamp)

$(call handoff_spefs,lbist_engine) &: $(HANDOFF_WORK)/stamps/spef_lbist_engine
	mkdir -p $(HANDOFF_ENGINE_OUT)
	$(call handoff_scale,lbist_engine)

# $(call handoff_timing_view,FOLDER,MODE,LIBRARY,SPEF,MACROS): the timing model of the corner $* in a session of its own,
# from the mode's constraints, with the macros' Liberty of that corner
define handoff_timing_view
mkdir -p $(HANDOFF_LOGS)
VIEW_CORNER=$* VIEW_DATABASE=$(HANDOFF_DATABASE_$(1)) VIEW_SPEF=$(4) VIEW_MACRO_LIBERTY="$(5)" \
  VIEW_SDC=$(HANDOFF_WORK)/$(1)_$(2)_$*.sdc VIEW_LIBRARY=$(3) VIEW_LIBERTY=$@ \
  $(call layout,$(HANDOFF_FLOW)/timing_view.tcl,$(HANDOFF_WORK),,constraints/$(HANDOFF_DESIGN_$(1)).$(2).sdc) \
  2>&1 | tee $(HANDOFF_LOGS)/timing_view_$(1)_$(2)_$*.log
endef

# $(call handoff_scan_arcs,FUNCTIONAL,LOG): the shift model $@ must time every scan port that the functional one names
handoff_scan_arcs = python3 scripts/handoff_scan_arcs.py $@ --functional $(1) 2>&1 | tee $(HANDOFF_LOGS)/scan_arcs_$(2).log

# Release 3.0 keeps the outline, pins and supply pins of the earlier releases at both levels. The head no longer builds
# 2.1, so each abstract is checked against a reference taken from 2.1's hand-off abstracts.
HANDOFF_ABSTRACT_REFERENCE := views/reference/release_2_1_abstract.json
handoff_abstract_check = python3 scripts/handoff_abstract.py check $(1) --reference $(HANDOFF_ABSTRACT_REFERENCE) \
  --level $(2) 2>&1 | tee $(HANDOFF_LOGS)/abstract_check_$(3).log

# $(call handoff_spares,DEF,DESIGN,FOLDER): the spare list $@ from the level's final DEF
handoff_spares = mkdir -p $(@D) $(HANDOFF_LOGS) && python3 scripts/handoff_spares.py $(1) --design $(2) \
  --lef $(KIT_DIR)/lef/sg13g2_stdcell.lef -o $@ 2>&1 | tee $(HANDOFF_LOGS)/spares_$(3).log
handoff_spare_list = $(1)_spares.csv=spare cells of the final layout, one a line with instance, cell, group, the \
  lower-left corner of the placed cell (x and y in um), its orientation, whether it is used and the pins that make it \
  so, written by scripts/handoff_spares.py from the final DEF; a spare is used when an input has left its group's tie \
  nets or an output drives a net, and a tie cell when its net reaches a cell outside its group
HANDOFF_ABSTRACT_NOTE := --note "abstract: outline, signal pins and supply pins checked equal to release 2.1's \
  ($(HANDOFF_ABSTRACT_REFERENCE)); obstructions are not compared"

# The engine's timing models are those that the top was signed off with, written on the engine flow's extraction,
# which from release 5.0 is sign-off's and this folder's.
HANDOFF_ENGINE_MODELS := timing models: the functional ones are the engine flow's, with which the top was signed off, \
  and the shift ones are written on the same parasitics, the engine flow's extraction of the final layout with the \
  kit's rules and sign-off's cut resistances, which equals this folder's SPEFs but for the date

# engine: the views of its own flow, its netlist and its constraints beside the SPEFs, a shift-mode model at each
# corner written here in the same way as the flow writes the functional one, and its spare list
HANDOFF_ENGINE_FILES := $(addprefix $(HANDOFF_ENGINE_OUT)/,lbist_engine.gds lbist_engine.lef lbist_engine.v \
  $(foreach corner,$(HANDOFF_CORNERS),lbist_engine_$(corner).lib lbist_engine_shift_$(corner).lib lbist_engine_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),lbist_engine.$(mode).sdc lbist_engine.$(mode).resolved.sdc) lbist_engine_spares.csv)
HANDOFF_KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

$(HANDOFF_ENGINE_OUT)/lbist_engine.gds: $(HANDOFF_ENGINE)/lbist_engine.gds scripts/handoff_gds.py
	mkdir -p $(@D) $(HANDOFF_LOGS)
	python3 scripts/handoff_gds.py $< --top lbist_engine --cells $(HANDOFF_KIT_CELLS) \
	  --report $(HANDOFF_WORK)/lbist_engine_cells.txt 2>&1 | tee $(HANDOFF_LOGS)/gds_lbist_engine.log
	cp $< $@

$(HANDOFF_ENGINE_OUT)/lbist_engine.lef: $(HANDOFF_ENGINE)/lbist_engine.lef $(HANDOFF_ABSTRACT_REFERENCE) \
    scripts/handoff_abstract.py
	mkdir -p $(@D) $(HANDOFF_LOGS)
	$(call handoff_abstract_check,$<,lbist_engine,lbist_engine)
	cp $< $@

$(HANDOFF_ENGINE_OUT)/lbist_engine_%.lib: $(HANDOFF_ENGINE)/lbist_engine_%.lib
	mkdir -p $(@D) && cp $< $@

# The shift models read the flow's corner SPEFs, from which its functional models were written, so that the two modes
# rest on the same wires.
$(HANDOFF_WORK)/stamps/timing_lbist_engine_shift: $(HANDOFF_DATABASE_lbist_engine) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ENGINE)/9_final_$(corner).spef) constraints/lbist_engine.shift.sdc \
    $(FLOW_COMMON) $(HANDOFF_FLOW)/timing_view.tcl FORCE
	$(stamp)

$(HANDOFF_ENGINE_OUT)/lbist_engine_shift_%.lib: $(HANDOFF_WORK)/stamps/timing_lbist_engine_shift \
    $(HANDOFF_ENGINE_OUT)/lbist_engine_%.lib scripts/handoff_scan_arcs.py
	$(call handoff_timing_view,lbist_engine,shift,lbist_engine_shift_$*,$(HANDOFF_ENGINE)/9_final_$*.spef,)
	$(call handoff_scan_arcs,$(HANDOFF_ENGINE_OUT)/lbist_engine_$*.lib,lbist_engine_$*)

# the netlist is written by the session that writes the database
$(HANDOFF_ENGINE_OUT)/lbist_engine.v: $(HANDOFF_DATABASE_lbist_engine)
	mkdir -p $(@D) && cp $(<:.odb=.v) $@

$(HANDOFF_ENGINE_OUT)/%.sdc: constraints/%.sdc
	mkdir -p $(@D) && cp $< $@

# the DEF is written by the session that writes the database
$(HANDOFF_ENGINE_OUT)/lbist_engine_spares.csv: $(HANDOFF_DATABASE_lbist_engine) scripts/handoff_spares.py
	$(call handoff_spares,$(<:.odb=.def),lbist_engine,lbist_engine)

# Each mode's constraints are read on the final database with its parasitics and propagated clocks, where the sign-off
# helper picks the register that the port delays count from, and written out with that register as their reference
# pin, so that the chip team can read them without the helper. The copy must read in sta on the netlist without warnings.
HANDOFF_READBACK = sta -no_splash -exit $(HANDOFF_FLOW)/sdc_readback.tcl
HANDOFF_READBACK_LIBERTY_lbist_engine := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
HANDOFF_READBACK_LIBERTY_TOP := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) $(HANDOFF_ENGINE_OUT)/lbist_engine_slow.lib
HANDOFF_READBACK_LIBERTY_lbist_top := $(HANDOFF_READBACK_LIBERTY_TOP) $(HANDOFF_TOP_OUT)/vt_monitor_slow.lib

# $(call handoff_resolve,FOLDER,MODE,SDC): the resolved constraints, then their reading on the folder's netlist
define handoff_resolve
mkdir -p $(HANDOFF_LOGS)
ENGINE_VIEWS=$(HANDOFF_ENGINE) HANDOFF_LEVEL=$(HANDOFF_DESIGN_$(1)) HANDOFF_DATABASE=$(HANDOFF_DATABASE_$(1)) \
  HANDOFF_LEVEL_OUT=$(HANDOFF_OUT)/$(1) RESOLVED_SDC=$(3) \
  $(call layout,$(HANDOFF_FLOW)/resolved_sdc.tcl,$(HANDOFF_WORK),,constraints/$(HANDOFF_DESIGN_$(1)).$(2).sdc) \
  2>&1 | tee $(HANDOFF_LOGS)/resolved_sdc_$(1)_$(2).log
READBACK_LIBERTY="$(HANDOFF_READBACK_LIBERTY_$(1))" READBACK_NETLIST=$(HANDOFF_OUT)/$(1)/$(HANDOFF_DESIGN_$(1)).v \
  READBACK_TOP=$(HANDOFF_DESIGN_$(1)) READBACK_SDC=$(3) $(HANDOFF_READBACK) 2>&1 | tee $(HANDOFF_LOGS)/sdc_readback_$(1)_$(2).log
endef

# the stamps are kept, or make would remove them as intermediate files and remake every copy at the next call
.SECONDARY: $(foreach folder,lbist_engine lbist_top,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/stamps/resolved_$(folder)_$(mode)))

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
handoff_functional = $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib)=timing model of the functional mode at \
  the corner, from the routed database and the parasitics of that corner, without the port drivers of the \
  constraints; the library inside has the file's name
handoff_shift = $(1)_shift_*.lib=timing model of the scan-shift mode at the corner, written as the functional one from \
  the shift constraints, with arcs from every dft_scan_in and to every dft_scan_out; the library inside has the file's name

# $(call handoff_corner_order,MODEL): every clock-to-output delay of MODEL_<corner>.lib must grow from fast to typ to
# slow. A model written with several corners loaded takes the slow corner's clock-to-output and would hide hold misses.
handoff_corner_order = python3 scripts/handoff_corners.py $(foreach corner,$(HANDOFF_CORNERS),--$(corner) $(1)_$(corner).lib) \
  2>&1 | tee $(HANDOFF_LOGS)/corners_$(notdir $(1)).log

$(HANDOFF_ENGINE_OUT)/MANIFEST.txt: $(HANDOFF_ENGINE_FILES) $(HANDOFF_WORK)/lbist_engine_extraction.txt \
    scripts/handoff_manifest.py scripts/handoff_corners.py FORCE
	$(call handoff_corner_order,$(HANDOFF_ENGINE_OUT)/lbist_engine)
	$(call handoff_corner_order,$(HANDOFF_ENGINE_OUT)/lbist_engine_shift)
	python3 scripts/handoff_manifest.py $(HANDOFF_ENGINE_FILES) --level lbist_engine --run $(HANDOFF_RUN) \
	  --source $(HANDOFF_DATABASE_lbist_engine) --source $(HANDOFF_DEF_lbist_engine) --source $(HANDOFF_ENGINE)/lbist_engine.gds \
	  --note "release $(HANDOFF_RELEASE)" $(HANDOFF_ABSTRACT_NOTE) $(call handoff_parasitics,lbist_engine) \
	  --note "$(HANDOFF_ENGINE_MODELS)" \
	  --describe "$(call handoff_functional,lbist_engine)" --describe "$(call handoff_shift,lbist_engine)" \
	  --describe "$(call handoff_signed_off,lbist_engine)" --describe "$(HANDOFF_RESOLVED)" \
	  --describe "$(call handoff_spare_list,lbist_engine)"

# top: its GDS with the engines merged, its abstract, its timing models at each corner, netlist, constraints, and the
# monitor's views, which this project wrote from the datasheet
HANDOFF_MONITOR := vt_monitor.lef $(foreach corner,$(HANDOFF_CORNERS),vt_monitor_$(corner).lib) vt_monitor_model.sv
HANDOFF_SRAM_CORNER_slow := slow_1p08V_125C
HANDOFF_SRAM_CORNER_typ := typ_1p20V_25C
HANDOFF_SRAM_CORNER_fast := fast_1p32V_m55C

# $(call handoff_top_macros,CORNER,ENGINE_LIBERTY): the Liberty of the top's macros at one corner
handoff_top_macros = $(foreach sram,$(TOP_SRAMS),$(SRAM_DIR)/lib/$(sram)_$(HANDOFF_SRAM_CORNER_$(1)).lib) $(2) \
  views/vt_monitor_$(1).lib
HANDOFF_TOP_LIBERTY := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(KIT_DIR)/lib/sg13g2_stdcell_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_top_macros,$(corner),))
HANDOFF_ENGINE_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ENGINE)/lbist_engine_$(corner).lib)
HANDOFF_ENGINE_SHIFT_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ENGINE_OUT)/lbist_engine_shift_$(corner).lib)

HANDOFF_NOTES_lbist_top := --note "release $(HANDOFF_RELEASE)" $(HANDOFF_ABSTRACT_NOTE)

# $(call handoff_top,FOLDER,STAGE): the top's views from the files STAGE.odb, STAGE.v and STAGE.gds of one release
define handoff_top
HANDOFF_FILES_$(1) := $(addprefix $(HANDOFF_OUT)/$(1)/,lbist_top.gds lbist_top.lef lbist_top.v \
  $(foreach corner,$(HANDOFF_CORNERS),lbist_top_$(corner).lib lbist_top_shift_$(corner).lib lbist_top_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),lbist_top.$(mode).sdc lbist_top.$(mode).resolved.sdc) lbist_top_spares.csv \
  $(HANDOFF_MONITOR))

$(HANDOFF_WORK)/stamps/extract_$(1): $(2).odb $(HANDOFF_ENGINE)/lbist_engine.lef views/vt_monitor.lef $(FLOW_COMMON) \
    $(TOP_FLOW)/setup.tcl FORCE
	$$(stamp)

$(call handoff_spefs,$(1)) &: $(HANDOFF_WORK)/stamps/spef_$(1)
	mkdir -p $(HANDOFF_OUT)/$(1)
	$(call handoff_scale,$(1))

$(HANDOFF_OUT)/$(1)/lbist_top.gds: $(2).gds $(HANDOFF_ENGINE)/lbist_engine.gds scripts/handoff_gds.py
	mkdir -p $$(@D) $(HANDOFF_LOGS)
	python3 scripts/handoff_gds.py $$< --top lbist_top --cells $(HANDOFF_KIT_CELLS) \
	  $(foreach sram,$(TOP_SRAMS),--macro $(SRAM_DIR)/gds/$(sram).gds --reference $(sram)) \
	  --block $(HANDOFF_ENGINE)/lbist_engine.gds --box vt_monitor \
	  --report $(HANDOFF_WORK)/$(1)_cells.txt 2>&1 | tee $(HANDOFF_LOGS)/gds_$(1).log
	cp $$< $$@

$(HANDOFF_WORK)/stamps/abstract_$(1): $(2).odb $(FLOW_COMMON) $(HANDOFF_FLOW)/abstract.tcl scripts/lef_feed_lanes.py \
    $(HANDOFF_ABSTRACT_REFERENCE) scripts/handoff_abstract.py FORCE
	$$(stamp)

# TopMetal2 is left free at the supply pins and on the lanes from the outline to their ends, where the chip's feeds run
$(HANDOFF_OUT)/$(1)/lbist_top.lef: $(HANDOFF_WORK)/stamps/abstract_$(1)
	mkdir -p $$(@D) $(HANDOFF_LOGS)
	VIEW_DATABASE=$(2).odb VIEW_LEF=$(HANDOFF_WORK)/$(1)_blocked.lef \
	  $(call layout,$(HANDOFF_FLOW)/abstract.tcl,$(HANDOFF_WORK),,) 2>&1 | tee $(HANDOFF_LOGS)/abstract_$(1).log
	python3 scripts/lef_feed_lanes.py $(HANDOFF_WORK)/$(1)_blocked.lef -o $$@ | tee -a $(HANDOFF_LOGS)/abstract_$(1).log
	$(call handoff_abstract_check,$$@,lbist_top,$(1))

$(HANDOFF_WORK)/stamps/timing_$(1)_func: $(2).odb $(call handoff_spefs,$(1)) $(TOP_SDC) $(HANDOFF_TOP_LIBERTY) \
    $(HANDOFF_ENGINE_LIBERTY) $(FLOW_COMMON) $(HANDOFF_FLOW)/timing_view.tcl FORCE
	$$(stamp)

$(HANDOFF_WORK)/stamps/timing_$(1)_shift: $(2).odb $(call handoff_spefs,$(1)) constraints/lbist_top.shift.sdc \
    $(HANDOFF_TOP_LIBERTY) $(HANDOFF_ENGINE_SHIFT_LIBERTY) $(FLOW_COMMON) $(HANDOFF_FLOW)/timing_view.tcl FORCE
	$$(stamp)

$(HANDOFF_OUT)/$(1)/lbist_top_%.lib: $(HANDOFF_WORK)/stamps/timing_$(1)_func
	$$(call handoff_timing_view,$(1),func,lbist_top_$$*,$(HANDOFF_OUT)/$(1)/lbist_top_$$*.spef,$$(call handoff_top_macros,$$*,$(HANDOFF_ENGINE)/lbist_engine_$$*.lib))

$(HANDOFF_OUT)/$(1)/lbist_top_shift_%.lib: $(HANDOFF_WORK)/stamps/timing_$(1)_shift $(HANDOFF_OUT)/$(1)/lbist_top_%.lib \
    scripts/handoff_scan_arcs.py
	$$(call handoff_timing_view,$(1),shift,lbist_top_shift_$$*,$(HANDOFF_OUT)/$(1)/lbist_top_$$*.spef,$$(call handoff_top_macros,$$*,$(HANDOFF_ENGINE_OUT)/lbist_engine_shift_$$*.lib))
	$$(call handoff_scan_arcs,$(HANDOFF_OUT)/$(1)/lbist_top_$$*.lib,$(1)_$$*)

$(HANDOFF_OUT)/$(1)/lbist_top.v: $(2).odb
	mkdir -p $$(@D) && cp $(2).v $$@

$(HANDOFF_OUT)/$(1)/%.sdc: constraints/%.sdc
	mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF_OUT)/$(1)/lbist_top_spares.csv: $(2).odb scripts/handoff_spares.py
	$$(call handoff_spares,$(2).def,lbist_top,$(1))

$(HANDOFF_WORK)/stamps/resolved_$(1)_%: $(2).odb $(call handoff_spefs,$(1)) constraints/lbist_top.%.sdc \
    $(HANDOFF_TOP_LIBERTY) $(HANDOFF_ENGINE_LIBERTY) $(FLOW_COMMON) $(TOP_FLOW)/setup.tcl $(HANDOFF_FLOW)/resolved_sdc.tcl \
    $(HANDOFF_FLOW)/sdc_readback.tcl FORCE
	$$(stamp)

$(HANDOFF_OUT)/$(1)/lbist_top.%.resolved.sdc: $(HANDOFF_WORK)/stamps/resolved_$(1)_% $(HANDOFF_OUT)/$(1)/lbist_top.v \
    $(HANDOFF_READBACK_LIBERTY_$(1))
	$$(call handoff_resolve,$(1),$$*,$$@)

$(HANDOFF_OUT)/$(1)/vt_monitor%: views/vt_monitor%
	mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF_OUT)/$(1)/vt_monitor_model.sv: tb/vt_monitor_model.sv
	mkdir -p $$(@D) && cp $$< $$@

$(HANDOFF_OUT)/$(1)/MANIFEST.txt: $$(HANDOFF_FILES_$(1)) $(HANDOFF_WORK)/$(1)_extraction.txt scripts/handoff_manifest.py \
    scripts/handoff_corners.py FORCE
	$(call handoff_corner_order,$(HANDOFF_OUT)/$(1)/lbist_top)
	$(call handoff_corner_order,$(HANDOFF_OUT)/$(1)/lbist_top_shift)
	python3 scripts/handoff_manifest.py $$(HANDOFF_FILES_$(1)) --level lbist_top --run $(HANDOFF_RUN) \
	  --source $(2).odb --source $(2).def --source $(2).gds $(HANDOFF_NOTES_$(1)) $$(call handoff_parasitics,$(1)) \
	  --note "the engine instances are lbist_engine, whose own views stand in the lbist_engine folder beside this one" \
	  --note "the SRAMs are the kit's $(TOP_SRAMS), whose views come with the kit" \
	  --describe "lbist_top.lef=abstract with every layer blocked over the outline, but TopMetal2 at the supply pins and on the lanes from the outline's edge to their ends, where the chip's feeds run" \
	  --describe "lbist_top.gds=holds the layout of the engines and of the kit's cells and SRAMs; vt_monitor holds only the pins of its abstract" \
	  --describe "$(call handoff_functional,lbist_top)" \
	  --describe "$(call handoff_shift,lbist_top)" \
	  --describe "lbist_top_shift_*.lib=written with the engines' shift models of the same corner" \
	  --describe "$(call handoff_signed_off,lbist_top)" --describe "$(HANDOFF_RESOLVED)" \
	  --describe "$(call handoff_spare_list,lbist_top)" \
	  --describe "vt_monitor*=written by this project from the monitor's datasheet figures; the analog team's own views replace them"
endef

$(eval $(call handoff_top,lbist_top,$(HANDOFF_TOP)/10_eco))

.PHONY: handoff
handoff: $(HANDOFF_ENGINE_OUT)/MANIFEST.txt $(HANDOFF_TOP_OUT)/MANIFEST.txt

CLEAN += $(HANDOFF_OUT)

# each hand-off check on a small bad input of its own, without a build
HANDOFF_TEST := $(HANDOFF_WORK)/test-handoff
HANDOFF_CASE := $(HANDOFF_TEST)/case
HANDOFF_EXPECTED := tests/cases/handoff
HANDOFF_CELL_LEF := $(KIT_DIR)/lef/sg13g2_stdcell.lef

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
	$(call expect_failure,python3 scripts/handoff_scan_arcs.py $(HANDOFF_CASE)/no_scan_arcs.lib \
	  --functional $(HANDOFF_CASE)/functional.lib,$(HANDOFF_TEST)/no_scan_arcs.txt,handoff-scan-arcs,$(HANDOFF_EXPECTED)/expected_no_scan_arcs.txt)
	python3 scripts/handoff_abstract.py reference --release 2.1 --handoff $(HANDOFF_CASE)/abstract --level lbist_top=lbist_top \
	  -o $(HANDOFF_TEST)/reference.json
	python3 scripts/handoff_abstract.py check $(HANDOFF_CASE)/other_obstructions.lef --reference $(HANDOFF_TEST)/reference.json \
	  --level lbist_top
	$(call expect_failure,python3 scripts/handoff_abstract.py check $(HANDOFF_CASE)/moved_pin.lef \
	  --reference $(HANDOFF_TEST)/reference.json --level lbist_top,$(HANDOFF_TEST)/moved_pin.txt,handoff-abstract,$(HANDOFF_EXPECTED)/expected_moved_pin.txt)
	$(call expect_failure,python3 scripts/handoff_corners.py --slow $(HANDOFF_CASE)/corner_slow.lib --typ $(HANDOFF_CASE)/corner_typ.lib \
	  --fast $(HANDOFF_CASE)/corner_fast.lib,$(HANDOFF_TEST)/corner_order.txt,handoff-corners,$(HANDOFF_EXPECTED)/expected_corner_order.txt)
	python3 scripts/handoff_spares.py $(HANDOFF_CASE)/spares.def --design lbist_engine --lef $(HANDOFF_CELL_LEF) \
	  -o $(HANDOFF_TEST)/spares.csv
	while read -r row; do grep -qxF "$$row" $(HANDOFF_TEST)/spares.csv || { echo "handoff-spares: no row $$row"; exit 1; }; \
	  done < $(HANDOFF_EXPECTED)/expected_spares.csv
	$(call expect_failure,python3 scripts/handoff_spares.py $(HANDOFF_CASE)/no_spares.def --design lbist_engine \
	  --lef $(HANDOFF_CELL_LEF) -o $(HANDOFF_TEST)/no_spares.csv,$(HANDOFF_TEST)/no_spares.txt,handoff-spares,$(HANDOFF_EXPECTED)/expected_no_spares.txt)
	$(call expect_failure,python3 scripts/handoff_spares.py $(HANDOFF_CASE)/bad_spares.def --design lbist_engine \
	  --lef $(HANDOFF_CELL_LEF) -o $(HANDOFF_TEST)/bad_spares.csv,$(HANDOFF_TEST)/bad_spares.txt,handoff-spares,$(HANDOFF_EXPECTED)/expected_bad_spares.txt)
	$(call expect_failure,python3 scripts/handoff_spares.py $(HANDOFF_CASE)/floating_spare.def --design lbist_engine \
	  --lef $(HANDOFF_CELL_LEF) -o $(HANDOFF_TEST)/floating_spare.csv,$(HANDOFF_TEST)/floating_spare.txt,handoff-spares,$(HANDOFF_EXPECTED)/expected_floating_spare.txt)
	$(call expect_failure,python3 scripts/handoff_spares.py $(HANDOFF_CASE)/no_nets.def --design lbist_engine \
	  --lef $(HANDOFF_CELL_LEF) -o $(HANDOFF_TEST)/no_nets.csv,$(HANDOFF_TEST)/no_nets.txt,handoff-spares,$(HANDOFF_EXPECTED)/expected_no_nets.txt)
	$(call gds_layers,$(HANDOFF_CASE)/layers_before.gds,$(HANDOFF_CASE)/layers_metal.gds,$(HANDOFF_TEST)/layers_metal.txt)
	while read -r line; do grep -qF "$$line" $(HANDOFF_TEST)/layers_metal.txt || { echo "gds-layers: no line $$line"; exit 1; }; \
	  done < $(HANDOFF_EXPECTED)/expected_layers_metal.txt
	$(call gds_layers,$(HANDOFF_CASE)/layers_before.gds,$(HANDOFF_CASE)/layers_flat.gds,$(HANDOFF_TEST)/layers_flat.txt)
	grep -qx "0 of 5 layers differ: none" $(HANDOFF_TEST)/layers_flat.txt || { echo "gds-layers: hierarchy alone taken for a change"; exit 1; }
	$(call expect_failure,$(call gds_layers,$(HANDOFF_CASE)/layers_before.gds,$(HANDOFF_CASE)/layers_base.gds,$(HANDOFF_TEST)/layers_base.txt),$(HANDOFF_TEST)/layers_base.log,gds-layers,$(HANDOFF_EXPECTED)/expected_layers_base.txt)

CI_FLOW += test-handoff
