# Release 1.1: a functional ECO of the top on release 1.0's routed database. The RTL, bench and model changes are the
# patches in eco/, applied to a copy of the sources under build; release 1.0's own files are never edited.
ECO := $(BUILD)/lbist_top_eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.py model/*.py))
ECO_JSON := eco/design.json
ECO_FLOW := flow/lbist_top_eco

$(ECO)/stamps/sources: $(ECO_COPIED) $(ECO_PATCHES) FORCE
	$(stamp)

# each patch applies to the copy as it is, with no fuzz, or the copy is not made
$(ECO_SRC)/applied.txt: $(ECO)/stamps/sources
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -F0 -N -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	  echo "$$patch $$(sha256sum < $$patch | cut -d' ' -f1)" >> $@.new; \
	done
	find $(ECO_SRC) -name '*.orig' -o -name '*.rej' | grep . && { echo "eco: patch left .orig or .rej files"; exit 1; } || true
	mv $@.new $@

ECO_RTL := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_JSON))

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied.txt

# the patched RTL files come from the copy; a patch of the benches alone leaves their content and the synthesis as
# they were
$(ECO_RTL): $(ECO_SRC)/applied.txt ;

# the patched RTL's synthesis, with release 1.0's script and settings: the reference for equivalence
$(ECO)/stamps/synth: $(ECO_RTL) $(TOP_SDC) $(TOP_SLOW_LIBS) tools/synth.tcl FORCE
	$(stamp)

$(ECO)/1_synth.v: $(ECO)/stamps/synth
	rm -rf $(ECO)/synth && mkdir -p $(ECO)/logs
	SYNTH_LIBS="$(TOP_SLOW_LIBS)" SYNTH_BLACKBOXES="$(TOP_BOXES)" \
	  $(call synthesize,lbist_top,$(ECO_RTL),$(TOP_SDC),$@,$(ECO)/synth) 2>&1 | tee $(ECO)/logs/1_synth.log

.PHONY: synth-eco
synth-eco: $(ECO)/1_synth.v

CLEAN += $(ECO)

# The ECO's layout stages start from release 1.0's final database: the new cells placed and joined, with guides for
# the touched nets, then those nets routed, the fill made good, and the GDS.
ECO_LAYOUT = ECO_START=$(TOP)/10_eco.odb $(layout)

$(ECO)/stamps/cells: $(TOP)/10_eco.odb $(TOP_VIEWS) $(FLOW_COMMON) $(TOP_FLOW)/setup.tcl $(ECO_FLOW)/setup.tcl \
    $(ECO_FLOW)/cells.tcl FORCE
	$(stamp)

$(ECO)/11_eco_cells.odb: $(ECO)/stamps/cells
	mkdir -p $(ECO)/logs
	$(call ECO_LAYOUT,$(ECO_FLOW)/cells.tcl,$(ECO),,$(TOP_SDC)) 2>&1 | tee $(ECO)/logs/11_eco_cells.log

$(ECO)/stamps/final: $(ECO)/11_eco_cells.odb $(TOP_VIEWS) $(FLOW_COMMON) constraints/lbist_top.shift.sdc \
    $(TOP_FLOW)/setup.tcl $(ECO_FLOW)/setup.tcl $(ECO_FLOW)/route.tcl FORCE
	$(stamp)

$(ECO)/12_eco_final.odb: $(ECO)/stamps/final
	$(call ECO_LAYOUT,$(ECO_FLOW)/route.tcl,$(ECO),,$(TOP_SDC)) 2>&1 | tee $(ECO)/logs/12_eco_final.log

$(ECO)/stamps/gds: $(ECO)/12_eco_final.odb $(TOP_GDS_LEFS) $(TOP_GDS_CELLS) $(TOP_GDS_MACROS) $(TOP_FLOW)/gds.py FORCE
	$(stamp)

$(ECO)/12_eco_final.gds: $(ECO)/stamps/gds
	klayout -zz -r $(TOP_FLOW)/gds.py -rd tech=$(KIT_DIR)/sg13g2.lyt -rd def=$(ECO)/12_eco_final.def \
	  -rd lefs="$(abspath $(TOP_GDS_LEFS))" -rd cells="$(abspath $(TOP_GDS_CELLS))" -rd macros="$(abspath $(TOP_GDS_MACROS))" \
	  -rd boxes=vt_monitor -rd top=lbist_top -rd out=$@ 2>&1 | grep -v '^Warning: No mapping for' | tee $(ECO)/logs/12_gds.log
	test -s $@

.PHONY: cells-eco final-eco gds-eco
cells-eco: $(ECO)/11_eco_cells.odb
final-eco: $(ECO)/12_eco_final.odb
gds-eco: $(ECO)/12_eco_final.gds $(ECO)/1_synth.v

# where the new cells sit, and the cells that share their nets
runs/pictures/lbist_top_eco_cells.png: $(ECO)/12_eco_final.odb $(ECO_FLOW)/eco_map.py $(TOP_FLOW)/congestion_map.py
	mkdir -p $(@D)
	python3 $(ECO_FLOW)/eco_map.py --def $(ECO)/12_eco_final.def $(foreach lef,$(filter %.lef,$(TOP_VIEWS)),--lef $(lef)) \
	  --cells 'eco_.*|u_result_logger\.failed_q.*' --png $@

.PHONY: picture-eco
picture-eco: runs/pictures/lbist_top_eco_cells.png
