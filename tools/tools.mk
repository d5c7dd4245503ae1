# every command line that names the synthesis, layout, equivalence or stream tool; the root Makefile calls these

SYNTHESIS = gatesyn
LAYOUT = laypnr
EQUIVALENCE = eqcheck

# $(call synthesize,TOP,FILES,SDC,NETLIST,REPORTS); the stages for the equivalence check go to REPORTS/stages.
# SYNTH_LIBS (more Liberty) and SYNTH_BLACKBOXES (modules kept as instances) may be set in front of it.
synthesize = SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_NETLIST=$(4) SYNTH_REPORTS=$(5) \
  $(SYNTHESIS) tools/synth.tcl

# $(call layout,SCRIPT,OUT,NETLIST,SDC); the script reads and writes the stage files in OUT, and each stage
# sources the hooks, which hold the steps that only the layout tool has
LAYOUT_HOOKS = tools/layout.tcl
# the ECO stage's own checks, which only that stage sources
LAYOUT_ECO_HOOKS = tools/layout_eco.tcl
layout = FLOW_DIR=flow FLOW_HOOKS=$(LAYOUT_HOOKS) FLOW_OUT=$(2) FLOW_NETLIST=$(3) FLOW_SDC=$(4) \
  $(LAYOUT) -threads $(THREADS) -no_splash -exit $(1)

# $(call stream,DEF,TOP,GDS): KLayout writes the layout of a DEF with the kit's cells merged in from their GDS
STREAM = klayout
stream = $(STREAM) -zz -r flow/common/gds.py -rd tech_file=$(KIT_DIR)/sg13g2.lyt -rd def_file=$(1) \
  -rd lef_files="$(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef" \
  -rd gds_files="$(KIT_DIR)/gds/sg13g2_stdcell.gds" -rd top_name=$(2) -rd out_file=$(3)

# $(call equivalence,TOP,FILES,NETLIST,STAGES,DIR,SCAN_OUTPUTS,CONSTANTS)
# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with
# its inputs in in/. Scan outputs leave both designs, since the RTL only ties them off.
define equivalence
rm -rf $(5) && mkdir -p $(5)/in
$(SYNTHESIS) ref --top $(1) --lib $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach port,$(6),--remove-port $(port)) --findings $(5)/in/ref.found -o $(5)/in/ref.v $(2)
python3 tools/drop_outputs.py $(3) $(5)/in/net.v $(6)
cp -r $(4) $(5)/in/stages
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: $(1)" \
  "verilog_design2_top: $(1)" \
  "liberty_files: ['$(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib']" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['clk']" \
  "constants: {$(7)}" \
  "hints: ['in/stages']" \
  "budget_wall_s: 900" \
  "threads: $(THREADS)" \
  "report_json: eqcheck.json" > $(5)/job.yaml
cd "$$(realpath $(5))" && $(EQUIVALENCE) --config job.yaml
endef

# the equivalence target under the checker's name
.PHONY: eqcheck-engine
eqcheck-engine: equivalence-engine

# The power census runs in OpenROAD on a level's final DEF. OpenROAD adds a flop's unconditional clock-pin power to the
# conditional one, as sign-off's power figure does, where laypnr's report_power takes one of them (about 14 mW less
# at release 3.0's top in the workload).
POWER_ANALYSIS = openroad -no_splash -no_init
