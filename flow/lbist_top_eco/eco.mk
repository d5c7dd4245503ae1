# Release 2.1: a metal-only ECO of the top on release 2.0's routed database. The RTL and bench changes are the
# patches in eco/, applied to a copy of the sources under build; release 2.0's own files are never edited.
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
	rm -f $@.new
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

# the patched RTL's synthesis, with release 2.0's script and settings: the reference for equivalence and the source
# of the patch's logic
$(ECO)/stamps/synth: $(ECO_RTL) $(TOP_SDC) $(TOP_SLOW_LIBS) tools/synth.tcl FORCE
	$(stamp)

$(ECO)/1_synth.v: $(ECO)/stamps/synth
	rm -rf $(ECO)/synth && mkdir -p $(ECO)/logs
	SYNTH_LIBS="$(TOP_SLOW_LIBS)" SYNTH_BLACKBOXES="$(TOP_BOXES)" SYNTH_DONT_TOUCH="$(TOP_DONT_TOUCH)" \
	  $(call synthesize,lbist_top,$(ECO_RTL),$(TOP_SDC),$@,$(ECO)/synth) 2>&1 | tee $(ECO)/logs/1_synth.log

.PHONY: synth-eco
synth-eco: $(ECO)/1_synth.v

CLEAN += $(ECO)

# The patch: the new logic of the patched synthesis against release 2.0's final netlist, with the release 2.0 nets
# that carry each of its inputs
ECO_SPARE_KINDS := {"inv": "sg13g2_inv_2", "buf": "sg13g2_buf_8", "nand2": "sg13g2_nand2_2", "nor2": "sg13g2_nor2_2", \
  "and2": "sg13g2_and2_2", "or2": "sg13g2_or2_2", "a21oi": "sg13g2_a21oi_1", "xor2": "sg13g2_xor2_1", "mux2": "sg13g2_mux2_2"}

$(ECO)/stamps/patch: $(TOP)/10_eco.v $(ECO)/1_synth.v $(ECO_FLOW)/derive_patch.py FORCE
	$(stamp)

$(ECO)/patch.tcl: $(ECO)/stamps/patch
	mkdir -p $(ECO)/logs
	python3 $(ECO_FLOW)/derive_patch.py --base $(TOP)/10_eco.v --patched $(ECO)/1_synth.v \
	  --liberty $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --spare-kinds '$(ECO_SPARE_KINDS)' --revision-bits 0 \
	  --out $(ECO)/patch.json 2>&1 | tee $(ECO)/logs/patch.log
	test -s $@

# The ECO on release 2.0's final database: spare cells joined, touched nets routed again, every cell and every other
# wire as release 2.0 left them, which the comparison of the two DEFs then shows.
$(ECO)/stamps/eco: $(TOP)/10_eco.odb $(TOP)/10_eco.def $(ECO)/patch.tcl $(TOP_VIEWS) $(FLOW_COMMON) \
    constraints/lbist_top.shift.sdc $(TOP_FLOW)/setup.tcl $(ECO_FLOW)/setup.tcl $(ECO_FLOW)/eco.tcl \
    $(ECO_FLOW)/compare_def.py $(LAYOUT_ECO_HOOKS) FORCE
	$(stamp)

$(ECO)/10_eco.odb: $(ECO)/stamps/eco
	ECO_START=$(TOP)/10_eco.odb ECO_PATCH=$(ECO)/patch.tcl ECO_HOOKS=$(LAYOUT_ECO_HOOKS) \
	  $(call layout,$(ECO_FLOW)/eco.tcl,$(ECO),,$(TOP_SDC)) 2>&1 | tee $(ECO)/logs/10_eco.log
	python3 $(ECO_FLOW)/compare_def.py --start $(TOP)/10_eco.def --final $(ECO)/10_eco.def \
	  --touched $(ECO)/10_eco_touched.txt --out $(ECO)/10_eco_compare.txt 2>&1 | tee -a $(ECO)/logs/10_eco.log

$(ECO)/stamps/gds: $(ECO)/10_eco.odb $(TOP_GDS_LEFS) $(TOP_GDS_CELLS) $(TOP_GDS_MACROS) $(TOP_FLOW)/gds.py FORCE
	$(stamp)

$(ECO)/10_eco.gds: $(ECO)/stamps/gds
	klayout -zz -r $(TOP_FLOW)/gds.py -rd tech=$(KIT_DIR)/sg13g2.lyt -rd def=$(ECO)/10_eco.def \
	  -rd lefs="$(abspath $(TOP_GDS_LEFS))" -rd cells="$(abspath $(TOP_GDS_CELLS))" -rd macros="$(abspath $(TOP_GDS_MACROS))" \
	  -rd boxes=vt_monitor -rd top=lbist_top -rd out=$@ 2>&1 | grep -v '^Warning: No mapping for' | tee $(ECO)/logs/10_gds.log
	test -s $@

.PHONY: patch-eco eco-eco gds-eco
patch-eco: $(ECO)/patch.tcl
eco-eco: $(ECO)/10_eco.odb
gds-eco: $(ECO)/10_eco.gds $(ECO)/1_synth.v

# the changed area: the touched nets' wires in colour and the spare cells taken into use, around the chosen group
runs/pictures/lbist_top_eco_area.png: $(ECO)/10_eco.odb $(ECO_FLOW)/eco_picture.py
	mkdir -p $(@D)
	python3 $(ECO_FLOW)/eco_picture.py --def $(ECO)/10_eco.def --lef $(KIT_DIR)/lef/sg13g2_stdcell.lef \
	  --touched $(ECO)/10_eco_touched.txt --cells "$$(sed -n 's/^used cells: //p' $(ECO)/10_eco_choices.txt | tr ' ' '|')" \
	  --center "$$(sed -n 's/^group .* centre at \([0-9.]*\) \([0-9.]*\) um$$/\1,\2/p' $(ECO)/10_eco_choices.txt)" --png $@

.PHONY: picture-eco
picture-eco: runs/pictures/lbist_top_eco_area.png

# Release 2.0 against 2.1 from two sign-off folders, for the ECO's run record: slack per mode and corner, endpoints,
# the leaf that took the new register and the new register's paths (the stage's own extraction).
ECO_BEFORE_SIGNOFF ?= $(BUILD)/signoff/lbist_top
ECO_AFTER_SIGNOFF ?= $(BUILD)/signoff/lbist_top_eco
ECO_LEAF = $(shell sed -n 's/^spare_g[0-9]*_sdfrbpq_[0-9]*\/CLK on \([^,]*\),.*/\1/p' $(ECO)/10_eco_choices.txt)
eco_leaf = LEAF_DATABASE=$(1) LEAF_PARASITICS=$(2)/parasitics LEAF_NET=$(ECO_LEAF) LEAF_REPORT=$(3) \
  $(call layout,$(ECO_FLOW)/leaf_slew.tcl,$(ECO),,$(TOP_SDC)) > $(3).log 2>&1 || { cat $(3).log; exit 1; }

.PHONY: eco-compare
eco-compare: $(ECO)/10_eco.odb
	$(if $(BEFORE_RUN),,$(error eco-compare: set BEFORE_RUN and AFTER_RUN to the runs that wrote the sign-off reports))
	test -n "$(ECO_LEAF)"
	$(call eco_leaf,$(TOP)/10_eco.odb,$(ECO_BEFORE_SIGNOFF),$(ECO)/leaf_before.txt)
	$(call eco_leaf,$(ECO)/10_eco.odb,$(ECO_AFTER_SIGNOFF),$(ECO)/leaf_after.txt)
	python3 scripts/eco_compare.py --before $(ECO_BEFORE_SIGNOFF) --after $(ECO_AFTER_SIGNOFF) \
	  --before-run "$(BEFORE_RUN)" --after-run "$(AFTER_RUN)" --leaf-before $(ECO)/leaf_before.txt \
	  --leaf-after $(ECO)/leaf_after.txt --new-paths $(ECO)/10_eco_paths.rpt > runs/eco_2_1_figures.rst.new
	mv runs/eco_2_1_figures.rst.new runs/eco_2_1_figures.rst
