# Metal-only change of the top on its routed database. ECO_DIR names the change's folder, which holds its patches of
# the RTL and bench (*.patch) and the patched design's description (design.json). The patches are applied to a copy of
# the sources under the build folder, so the frozen design's own files are never edited.
ECO_DIR ?=
ECO := $(BUILD)/lbist_top_eco
ECO_SRC := $(ECO)/src
ECO_FLOW := flow/lbist_top_eco
ECO_NAME := $(notdir $(patsubst %/,%,$(ECO_DIR)))
ECO_PATCHES := $(if $(ECO_DIR),$(sort $(wildcard $(ECO_DIR)/*.patch)))
ECO_COPIED := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.py model/*.py))
ECO_JSON := $(if $(ECO_DIR),$(ECO_DIR)/design.json)
ECO_CONFIG ?= signoff/lbist_top_eco.toml

# every ECO target stops at once when no change is given, before anything is built
ECO_GOALS := eco-sources synth-eco patch-eco eco-eco gds-eco signoff-eco picture-eco eco-compare
eco_given = $(if $(ECO_DIR),,$(error eco: no metal-only change is given; set ECO_DIR to the folder of its patches))
ifneq ($(filter $(ECO_GOALS),$(MAKECMDGOALS)),)
$(eco_given)
endif

$(ECO)/stamps/sources: $(ECO_COPIED) $(ECO_PATCHES) FORCE
	$(eco_given)
	$(stamp)

# each patch applies to the copy as it is, with no fuzz, or the copy is not made
$(ECO_SRC)/applied.txt: $(ECO)/stamps/sources
	test -n "$(ECO_PATCHES)" || { echo "eco: $(ECO_DIR) holds no patch"; exit 1; }
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)
	rm -f $@.new
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -F0 -N -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	  echo "$$patch $$(sha256sum < $$patch | cut -d' ' -f1)" >> $@.new; \
	done
	find $(ECO_SRC) -name '*.orig' -o -name '*.rej' | grep . && { echo "eco: patch left .orig or .rej files"; exit 1; } || true
	mv $@.new $@

ECO_RTL := $(if $(wildcard $(ECO_JSON)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_JSON)))

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied.txt

# the patched RTL files come from the copy; a patch of the benches alone leaves their content and the synthesis as
# they were
$(ECO_RTL): $(ECO_SRC)/applied.txt ;

# the patched RTL's synthesis, with the base's script and settings: the reference for equivalence and the source of
# the patch's logic
$(ECO)/stamps/synth: $(ECO_SRC)/applied.txt $(ECO_RTL) $(TOP_SDC) $(TOP_SLOW_LIBS) tools/synth.tcl FORCE
	$(stamp)

$(ECO)/1_synth.v: $(ECO)/stamps/synth
	test -n "$(ECO_RTL)" || { echo "eco: $(ECO_JSON) lists no RTL files"; exit 1; }
	rm -rf $(ECO)/synth && mkdir -p $(ECO)/logs
	SYNTH_LIBS="$(TOP_SLOW_LIBS)" SYNTH_BLACKBOXES="$(TOP_BOXES)" SYNTH_DONT_TOUCH="$(TOP_DONT_TOUCH)" \
	  $(call synthesize,lbist_top,$(ECO_RTL),$(TOP_SDC),$@,$(ECO)/synth) 2>&1 | tee $(ECO)/logs/1_synth.log

.PHONY: synth-eco
synth-eco: $(ECO)/1_synth.v

CLEAN += $(ECO)

# The patch: the revision bits and the new logic of the patched synthesis against the base's final netlist, with the
# base nets that carry each of its inputs
ECO_SPARE_KINDS := {"inv": "sg13g2_inv_2", "buf": "sg13g2_buf_8", "nand2": "sg13g2_nand2_2", "nor2": "sg13g2_nor2_2", \
  "and2": "sg13g2_and2_2", "or2": "sg13g2_or2_2", "a21oi": "sg13g2_a21oi_1", "xor2": "sg13g2_xor2_1", "mux2": "sg13g2_mux2_2"}

$(ECO)/stamps/patch: $(TOP)/10_eco.v $(ECO)/1_synth.v $(ECO_FLOW)/derive_patch.py FORCE
	$(stamp)

$(ECO)/patch.tcl: $(ECO)/stamps/patch
	mkdir -p $(ECO)/logs
	python3 $(ECO_FLOW)/derive_patch.py --base $(TOP)/10_eco.v --patched $(ECO)/1_synth.v \
	  --liberty $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --spare-kinds '$(ECO_SPARE_KINDS)' \
	  --out $(ECO)/patch.json 2>&1 | tee $(ECO)/logs/patch.log
	test -s $@

# $(call eco_stage,OUT,PATCH): the change on the base's final database into OUT/10_eco. Spare cells are joined and the
# touched nets routed again, every cell and every other wire as the base left them, which the comparison of the two
# DEFs then shows. The GDS follows in OUT/10_eco.gds.
define eco_stage
$(1)/stamps/eco: $(TOP)/10_eco.odb $(TOP)/10_eco.def $(2) $(TOP_VIEWS) $(FLOW_COMMON) \
    constraints/lbist_top.shift.sdc $(TOP_FLOW)/setup.tcl $(ECO_FLOW)/setup.tcl $(ECO_FLOW)/eco.tcl \
    $(ECO_FLOW)/compare_def.py $(LAYOUT_ECO_HOOKS) FORCE
	$$(stamp)

$(1)/10_eco.odb: $(1)/stamps/eco
	mkdir -p $(1)/logs
	ECO_START=$(TOP)/10_eco.odb ECO_PATCH=$(2) ECO_HOOKS=$(LAYOUT_ECO_HOOKS) \
	  $$(call layout,$(ECO_FLOW)/eco.tcl,$(1),,$(TOP_SDC)) 2>&1 | tee $(1)/logs/10_eco.log
	python3 $(ECO_FLOW)/compare_def.py --start $(TOP)/10_eco.def --final $(1)/10_eco.def \
	  --touched $(1)/10_eco_touched.txt --out $(1)/10_eco_compare.txt 2>&1 | tee -a $(1)/logs/10_eco.log

$(1)/stamps/gds: $(1)/10_eco.odb $(TOP_GDS_LEFS) $(TOP_GDS_CELLS) $(TOP_GDS_MACROS) $(TOP_FLOW)/gds.py FORCE
	$$(stamp)

$(1)/10_eco.gds: $(1)/stamps/gds
	klayout -zz -r $(TOP_FLOW)/gds.py -rd tech=$(KIT_DIR)/sg13g2.lyt -rd def=$(1)/10_eco.def \
	  -rd lefs="$(abspath $(TOP_GDS_LEFS))" -rd cells="$(abspath $(TOP_GDS_CELLS))" -rd macros="$(abspath $(TOP_GDS_MACROS))" \
	  -rd boxes=vt_monitor -rd top=lbist_top -rd out=$$@ 2>&1 | grep -v '^Warning: No mapping for' | tee $(1)/logs/10_gds.log
	test -s $$@
endef

$(eval $(call eco_stage,$(ECO),$(ECO)/patch.tcl))

# $(call gds_layers,BEFORE,AFTER,TABLE): every layer of two top GDS files compared, and a failure where one other than
# a metal or via layer differs
gds_layers = python3 scripts/gds_layers.py $(1) $(2) --top lbist_top --layer-names $(KIT_DIR)/sg13g2.lyp \
  --threads $(THREADS) --table $(3)

$(ECO)/10_eco_layers.txt: $(TOP)/10_eco.gds $(ECO)/10_eco.gds scripts/gds_layers.py
	$(call gds_layers,$(TOP)/10_eco.gds,$(ECO)/10_eco.gds,$@) --title "layers of the changed top's GDS against the base's"

.PHONY: patch-eco eco-eco gds-eco signoff-eco
patch-eco: $(ECO)/patch.tcl
eco-eco: $(ECO)/10_eco.odb
gds-eco: $(ECO)/10_eco.gds $(ECO)/10_eco_layers.txt $(ECO)/1_synth.v

# the whole sign-off of the changed top, with the same limits as the base, [frozen] and the change's own goals
signoff-eco: gds-eco
	test -f $(ECO_CONFIG) || { echo "eco: no sign-off configuration $(ECO_CONFIG) for the change"; exit 1; }
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/lbist_top_eco

# the changed area: the touched nets' wires in colour and the spare cells taken into use, around the chosen group
runs/pictures/lbist_top_$(ECO_NAME)_area.png: $(ECO)/10_eco.odb $(ECO_FLOW)/eco_picture.py
	mkdir -p $(@D)
	python3 $(ECO_FLOW)/eco_picture.py --def $(ECO)/10_eco.def --lef $(KIT_DIR)/lef/sg13g2_stdcell.lef \
	  --touched $(ECO)/10_eco_touched.txt --cells "$$(sed -n 's/^used cells: //p' $(ECO)/10_eco_choices.txt | tr ' ' '|')" \
	  --center "$$(sed -n 's/^group .* centre at \([0-9.]*\) \([0-9.]*\) um$$/\1,\2/p' $(ECO)/10_eco_choices.txt)" --png $@

.PHONY: picture-eco
picture-eco: runs/pictures/lbist_top_$(ECO_NAME)_area.png

# The base against the change from two sign-off folders, for the change's run record: slack per mode and corner,
# endpoints, the leaf that took the new register and the new register's paths (the stage's own extraction).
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
	  --leaf-after $(ECO)/leaf_after.txt --new-paths $(ECO)/10_eco_paths.rpt > runs/$(ECO_NAME)_figures.rst.new
	mv runs/$(ECO_NAME)_figures.rst.new runs/$(ECO_NAME)_figures.rst

# Rehearsal of a metal-only change on the routed top: one revision bit moves to its other tie cell through the same
# stage, which then stands as it would for a release. The GDS may differ from the base's in metal and via layers only.
# Sign-off judges [frozen] and the layout and deck checks but power and ir, because the workload that gives their
# activity reads ID and fails on the moved bit while the RTL and bench keep their revision. The goals are left out too,
# since the limits hold bench figures that only the bench measures, so the frozen check's figures are read instead.
REHEARSAL := $(BUILD)/lbist_top_revision
REHEARSAL_BIT ?= 0
REHEARSAL_CHECKS ?= frozen,placement,macros,grid,routing,antenna,drc,lvs

$(REHEARSAL)/stamps/patch: FORCE
	@mkdir -p $(@D)
	@echo "set patch {revisions {$(REHEARSAL_BIT)}}" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REHEARSAL)/patch.tcl: $(REHEARSAL)/stamps/patch
	cp $< $@

$(eval $(call eco_stage,$(REHEARSAL),$(REHEARSAL)/patch.tcl))

$(REHEARSAL)/10_eco_layers.txt: $(TOP)/10_eco.gds $(REHEARSAL)/10_eco.gds scripts/gds_layers.py
	$(call gds_layers,$(TOP)/10_eco.gds,$(REHEARSAL)/10_eco.gds,$@) \
	  --title "layers of the rehearsal's top GDS (revision bit $(REHEARSAL_BIT) moved) against the base's" \
	  2>&1 | tee $(REHEARSAL)/logs/gds_layers.log

.PHONY: revision-rehearsal
revision-rehearsal: $(REHEARSAL)/10_eco_layers.txt
	signoff run signoff/lbist_top_revision.toml --only $(REHEARSAL_CHECKS) -j $(THREADS) -D build=$(BUILD) \
	  --out $(BUILD)/signoff/lbist_top_revision

CLEAN += $(REHEARSAL)
