# gate-level scan shift through every chain, and four-state outputs after reset

include tools/sim.mk

BUILD ?= build
SIM_CHECKS := $(BUILD)/scan-sim
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_ENGINE_NETLIST ?= $(BUILD)/lbist_engine/9_final.v
SIM_TOP_NETLIST ?= $(BUILD)/lbist_top/10_eco.v
SIM_TOP_RTL := $(filter-out rtl/vt_monitor.sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# models: cells from the kit's Liberty, the clock gate that the Liberty reader leaves out, the SRAMs and the monitor
SIM_CELL_LIBERTY := $(SIM_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sim_cells = $(1)/cells/sg13g2_stdcell.v $(2)/sg13g2_slgcp_1.sv
# the RTL instantiates these cells behind wrappers; the netlist runs take them from the Liberty models
rtl_cells = $(foreach cell,sg13g2_slgcp_1 sg13g2_tiehi sg13g2_tielo,$(1)/$(cell).sv)
SIM_CELLS := $(call sim_cells,$(SIM_CHECKS),tb)
SIM_SRAMS := $(foreach model,RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
  RM_IHPSG13_1P_256x32_c2_bm_bist,$(SIM_KIT)/sg13g2_sram/verilog/$(model).v)
sim_monitor = $(1)/vt_monitor_stimulus_pkg.sv $(1)/vt_monitor_model.sv
SIM_MONITOR := $(call sim_monitor,tb)
SIM_PIN_LIBERTY := $(SIM_CELL_LIBERTY) $(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,\
  $(SIM_KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib) views/vt_monitor_typ.lib

$(SIM_CHECKS)/cells/sg13g2_stdcell.v: $(SIM_CELL_LIBERTY)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@.new"
	grep -q '^module sg13g2_sdfrbpq_1' $@.new
	mv $@.new $@

# $(call scan_shift_engine,NETLIST,OUT) and $(call scan_shift_top,ENGINE NETLIST,TOP NETLIST,OUT[,BENCH DIR,CELLS,TRACE
# OPTIONS]) trace the chains and then shift through them. The simulation runs also where the trace has found a fault,
# and the subshell exits 1 on either.
define scan_shift_engine
( status=0; start=$$SECONDS; mkdir -p $(2); \
  python3 scripts/scan_chains.py --engine $(1) $(foreach lib,$(SIM_PIN_LIBERTY),--liberty $(lib)) \
    --lengths $(2)/lengths.hex > $(2)/trace.txt || status=1; \
  cat $(2)/trace.txt; \
  $(call simulate,scan_shift_engine_tb,$(SIM_CELLS) $(1) tb/scan_shift_checker.sv tb/scan_shift_engine_tb.sv,\
    +lengths=$(2)/lengths.hex,$(2)/simulation.log) || status=1; \
  grep '^scan shift:' $(2)/simulation.log || true; \
  grep -q '^scan shift: lbist_engine PASS' $(2)/simulation.log || status=1; \
  echo "scan shift: lbist_engine took $$((SECONDS - start)) s"; \
  exit $$status )
endef

define scan_shift_top
( status=0; start=$$SECONDS; mkdir -p $(3); \
  python3 scripts/scan_chains.py --engine $(1) --top $(2) $(foreach lib,$(SIM_PIN_LIBERTY),--liberty $(lib)) \
    --plain 'u_monitor_if\.divider_q\[[01]\].*' $(6) --lengths $(3)/lengths.hex > $(3)/trace.txt || status=1; \
  cat $(3)/trace.txt; \
  $(call simulate,scan_shift_top_tb,$(or $(5),$(SIM_CELLS)) $(SIM_SRAMS) $(call sim_monitor,$(or $(4),tb)) $(1) $(2) \
    $(or $(4),tb)/scan_shift_checker.sv $(or $(4),tb)/scan_shift_top_tb.sv,+lengths=$(3)/lengths.hex,$(3)/simulation.log) \
    || status=1; \
  grep '^scan shift:' $(3)/simulation.log || true; \
  grep -q '^scan shift: lbist_top PASS' $(3)/simulation.log || status=1; \
  echo "scan shift: lbist_top took $$((SECONDS - start)) s"; \
  exit $$status )
endef

.PHONY: scan-shift test-scan-shift
scan-shift: $(SIM_CHECKS)/cells/sg13g2_stdcell.v $(SIM_ENGINE_NETLIST) $(SIM_TOP_NETLIST)
	status=0; \
	$(call scan_shift_engine,$(SIM_ENGINE_NETLIST),$(SIM_CHECKS)/scan_shift/lbist_engine) || status=1; \
	$(call scan_shift_top,$(SIM_ENGINE_NETLIST),$(SIM_TOP_NETLIST),$(SIM_CHECKS)/scan_shift/lbist_top) || status=1; \
	if [ $$status = 0 ]; then echo "scan shift: PASS"; else echo "scan shift: FAIL"; fi; \
	exit $$status

# every planted fault must fail the engine's check with the lines that name it
test-scan-shift: $(SIM_CHECKS)/cells/sg13g2_stdcell.v $(SIM_ENGINE_NETLIST)
	rm -rf $(SIM_CHECKS)/scan_cases && mkdir -p $(SIM_CHECKS)/scan_cases
	python3 tests/cases/scan_shift/make_cases.py --netlist $(SIM_ENGINE_NETLIST) --out $(SIM_CHECKS)/scan_cases
	for case in $$(cut -f1 tests/cases/scan_shift/expected.txt | sort -u); do \
	  out=$(SIM_CHECKS)/scan_cases/$$case; \
	  if $(call scan_shift_engine,$$out.v,$$out) > $$out.txt 2>&1; then \
	    echo "scan shift passed the $$case netlist"; exit 1; fi; \
	  grep -P "^$$case\t" tests/cases/scan_shift/expected.txt | cut -f2 | while read -r line; do \
	    grep -qE "$$line" $$out.txt || { echo "scan shift missed in the $$case netlist: $$line"; exit 1; }; \
	  done; \
	  echo "scan shift fails the $$case netlist"; \
	done

# $(call reset_four_state,FILES,LOG[,BENCH DIR])
define reset_four_state
( status=0; \
  $(call simulate,reset_four_state_tb,$(SIM_SRAMS) $(call sim_monitor,$(or $(3),tb)) $(1) \
    $(or $(3),tb)/top_bench_pkg.sv $(or $(3),tb)/reset_four_state_tb.sv,,$(2)) || status=1; \
  grep '^reset four-state:' $(2) || true; \
  grep -q '^reset four-state: PASS' $(2) || status=1; \
  exit $$status )
endef

# $(call reset_four_state_levels,RTL,ENGINE NETLIST,TOP NETLIST,OUT,BENCH DIR,CELLS,NAME)
define reset_four_state_levels
mkdir -p $(4)
status=0; \
echo "$(7): RTL"; \
$(call reset_four_state,$(call rtl_cells,$(5)) $(1),$(4)/rtl.log,$(5)) || status=1; \
echo "$(7): routed netlists"; \
$(call reset_four_state,$(6) $(2) $(3),$(4)/netlist.log,$(5)) || status=1; \
if [ $$status = 0 ]; then echo "$(7): PASS"; else echo "$(7): FAIL"; fi; \
exit $$status
endef

# $(call reset_four_state_cases,RTL,SOURCE ROOT,CASES,OUT,BENCH DIR): each patch in CASES applies below the RTL's SOURCE ROOT
define reset_four_state_cases
rm -rf $(4) && mkdir -p $(4)
for patch in $(3)/*.patch; do \
  case=$$(basename $$patch .patch); \
  out=$(4)/$$case; \
  mkdir -p $$out && cp --parents $(1) $$out; \
  patch -s -p1 -d $$out$(if $(2),/$(2)) < $$patch; \
  if $(call reset_four_state,$(call rtl_cells,$(5)) $(addprefix $$out/,$(1)),$$out.log,$(5)) > $$out.txt; then \
    echo "reset four-state passed the $$case RTL"; exit 1; fi; \
  grep -v '^#' $${patch%.patch}.expected | while read -r line; do \
    grep -qF "$$line" $$out.txt || { echo "reset four-state missed in the $$case RTL: $$line"; exit 1; }; \
  done; \
  echo "reset four-state fails the $$case RTL"; \
done
endef

.PHONY: reset-four-state test-reset-four-state
reset-four-state: $(SIM_CHECKS)/cells/sg13g2_stdcell.v $(SIM_TOP_RTL) $(SIM_ENGINE_NETLIST) $(SIM_TOP_NETLIST)
	$(call reset_four_state_levels,$(SIM_TOP_RTL),$(SIM_ENGINE_NETLIST),$(SIM_TOP_NETLIST),$(SIM_CHECKS)/reset_four_state,tb,$(SIM_CELLS),reset four-state)

# each patch takes the reset off one register of an RTL copy, which must fail with the line that names its output
test-reset-four-state: $(SIM_TOP_RTL)
	$(call reset_four_state_cases,$(SIM_TOP_RTL),,tests/cases/reset_four_state,$(SIM_CHECKS)/reset_cases,tb)

# properties of the top's RTL that no port shows, bound into its hierarchy and checked in every run of the top testbench
PROPERTY_CHECKS ?= $(SIM_CHECKS)/properties
PROPERTY_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
  tb/vt_monitor_model.sv tb/top_properties.sv
PROPERTY_CHECKERS := 12

# $(call property_runs,RTL FILES,OUT[,DESIGN,BENCH FILES,BENCH DIR,CHECKERS]): each run fails on a failed property, a
# failed bench, a simulator error, or a log that lacks the figures of a checker, which shows that one was not bound.
define property_runs
( status=0; mkdir -p $(2); \
  python3 -c 'import json; print("\n".join(json.load(open("$(or $(3),design.json)"))["bench"]["plusargs"]))' > $(2)/runs.txt \
    || status=1; \
  count=$$(grep -c . $(2)/runs.txt); \
  [ "$$count" -gt 0 ] || { echo "properties: $(or $(3),design.json) lists no run of the top testbench"; status=1; }; \
  for index in $$(seq 1 $$count); do \
    plusargs=$$(sed -n "$${index}p" $(2)/runs.txt); \
    name=$$index-$$(echo "$$plusargs" | sed -n 's/.*+test=\([a-z_]*\).*/\1/p'); \
    options=; \
    if echo "$$plusargs" | grep -q '+verilator+rand+reset+2'; then \
      seed=$$(echo "$$plusargs" | sed -n 's/.*+verilator+seed+\([0-9]*\).*/\1/p'); \
      options="$(call random_start,$${seed:-1},lbist_top)"; \
    fi; \
    start=$$SECONDS; result=PASS; \
    $(call simulate,lbist_top_tb,$(SIM_SRAMS) $(call rtl_cells,$(or $(5),tb)) $(1) $(or $(4),$(PROPERTY_BENCH)),$$options $$plusargs,\
      $(2)/$$name.log) || result=FAIL; \
    grep -q '^BENCH PASS' $(2)/$$name.log || result=FAIL; \
    failed=$$(grep -c 'property [a-z_]* failed' $(2)/$$name.log || true); \
    [ "$$failed" = 0 ] || result=FAIL; \
    [ "$$(grep -c '^properties: ' $(2)/$$name.log || true)" = $(or $(6),$(PROPERTY_CHECKERS)) ] || result=FAIL; \
    echo "properties: run $$name $$result, $$failed failed checks, $$((SECONDS - start)) s"; \
    [ $$result = PASS ] || status=1; \
  done; \
  exit $$status )
endef

# $(call property_check,OUT,NAME,RUNS): every run, with one summary line
define property_check
rm -rf $(1)
status=0; start=$$SECONDS; \
$(3) || status=1; \
echo "$(2): every run took $$((SECONDS - start)) s"; \
if [ $$status = 0 ]; then echo "$(2): PASS"; else echo "$(2): FAIL"; fi; \
exit $$status
endef

.PHONY: properties test-properties
properties: $(SIM_TOP_RTL)
	$(call property_check,$(PROPERTY_CHECKS)/runs,properties,$(call property_runs,$(SIM_TOP_RTL),$(PROPERTY_CHECKS)/runs))

# $(call property_cases,RTL,SOURCE ROOT,OUT[,DESIGN,BENCH FILES,BENCH DIR,CHECKERS]): each patch breaks one property in
# an RTL copy, which must fail with the lines that name the property
define property_cases
rm -rf $(3) && mkdir -p $(3)
for patch in tests/cases/properties/*.patch; do \
  case=$$(basename $$patch .patch); \
  out=$(3)/$$case; \
  mkdir -p $$out/rtl_copy && cp --parents $(1) $$out/rtl_copy; \
  patch -s -p1 -d $$out/rtl_copy$(if $(2),/$(2)) < $$patch || exit 1; \
  if $(call property_runs,$(addprefix $$out/rtl_copy/,$(1)),$$out,$(4),$(5),$(6),$(7)) > $$out/summary.txt; then \
    echo "properties passed the $$case RTL"; exit 1; fi; \
  missing=$$(grep -v '^#' $${patch%.patch}.expected | while read -r line; do \
    grep -qF "$$line" $$out/*.log || echo "$$line"; done); \
  [ -z "$$missing" ] || { echo "properties missed in the $$case RTL: $$missing"; exit 1; }; \
  fired=$$(grep -l 'property [a-z_]* failed' $$out/*.log | xargs -n1 basename | tr '\n' ' '); \
  echo "properties fail the $$case RTL in $$fired"; \
done
endef

test-properties: $(SIM_TOP_RTL)
	$(call property_cases,$(SIM_TOP_RTL),,$(PROPERTY_CHECKS)/cases)

# release 2.1: the ECO's routed top and its patched sources, with release 2.0's engine
ECO_SIM_CHECKS := $(BUILD)/scan-sim-eco
ECO_TOP_NETLIST ?= $(ECO)/10_eco.v
ECO_REFERENCE_NETLIST ?= $(SIM_TOP_NETLIST)
ECO_SIM_RTL = $(filter-out %/vt_monitor.sv,$(ECO_RTL))
ECO_TB := $(ECO_SRC)/tb
ECO_SIM_CELLS := $(call sim_cells,$(ECO_SIM_CHECKS),$(ECO_TB))

$(ECO_SIM_CHECKS)/cells/sg13g2_stdcell.v: $(SIM_CELL_LIBERTY)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@.new"
	grep -q '^module sg13g2_sdfrbpq_1' $@.new
	mv $@.new $@

# The ECO takes a spare flop into use in place of adding one, so the added flop is any spare flop, and a spare flop in
# use counts as a chain flop.
ECO_ADDED_FLOP := spare_g[0-9]+_sdfrbpq_[0-9]+
ECO_CHAIN_OPTIONS = --used-spares --reference-top $(ECO_REFERENCE_NETLIST) --added '$(ECO_ADDED_FLOP)'

# every chain of the ECO's top, which must be release 2.0's with the one added flop
.PHONY: scan-shift-eco test-scan-shift-eco
scan-shift-eco: $(ECO_SIM_CHECKS)/cells/sg13g2_stdcell.v $(ECO_SRC)/applied.txt $(SIM_ENGINE_NETLIST) $(ECO_TOP_NETLIST) \
    $(ECO_REFERENCE_NETLIST)
	status=0; \
	$(call scan_shift_top,$(SIM_ENGINE_NETLIST),$(ECO_TOP_NETLIST),$(ECO_SIM_CHECKS)/scan_shift/lbist_top,$(ECO_TB),$(ECO_SIM_CELLS),$(ECO_CHAIN_OPTIONS)) \
	  || status=1; \
	if [ $$status = 0 ]; then echo "scan shift eco: PASS"; else echo "scan shift eco: FAIL"; fi; \
	exit $$status

# copies of release 2.0's top with spare flops taken into use: the right one must pass, the others must fail with the
# lines that name their fault
test-scan-shift-eco: $(ECO_SIM_CHECKS)/cells/sg13g2_stdcell.v $(ECO_SRC)/applied.txt $(SIM_ENGINE_NETLIST) \
    $(ECO_REFERENCE_NETLIST)
	rm -rf $(ECO_SIM_CHECKS)/scan_cases && mkdir -p $(ECO_SIM_CHECKS)/scan_cases
	python3 tests/cases/scan_shift_eco/make_cases.py --netlist $(ECO_REFERENCE_NETLIST) --out $(ECO_SIM_CHECKS)/scan_cases
	for case in $$(cut -f1 tests/cases/scan_shift_eco/expected.txt | sort -u); do \
	  out=$(ECO_SIM_CHECKS)/scan_cases/$$case; \
	  if $(call scan_shift_top,$(SIM_ENGINE_NETLIST),$$out.v,$$out,$(ECO_TB),$(ECO_SIM_CELLS),$(ECO_CHAIN_OPTIONS)) \
	      > $$out.txt 2>&1; then passed=1; else passed=0; fi; \
	  if [ $$case = grown ] && [ $$passed = 0 ]; then echo "scan shift eco failed the grown netlist"; exit 1; fi; \
	  if [ $$case != grown ] && [ $$passed = 1 ]; then echo "scan shift eco passed the $$case netlist"; exit 1; fi; \
	  grep -P "^$$case\t" tests/cases/scan_shift_eco/expected.txt | cut -f2 | while read -r line; do \
	    grep -qE "$$line" $$out.txt || { echo "scan shift eco missed in the $$case netlist: $$line"; exit 1; }; \
	  done; \
	  if [ $$passed = 1 ]; then echo "scan shift eco passes the $$case netlist"; \
	  else echo "scan shift eco fails the $$case netlist"; fi; \
	done

# the patched RTL and the ECO's netlist with release 2.0's engine, on the patched bench, whose package gives the ID
.PHONY: reset-four-state-eco test-reset-four-state-eco
reset-four-state-eco: $(ECO_SIM_CHECKS)/cells/sg13g2_stdcell.v $(ECO_SRC)/applied.txt $(SIM_ENGINE_NETLIST) $(ECO_TOP_NETLIST)
	$(call reset_four_state_levels,$(ECO_SIM_RTL),$(SIM_ENGINE_NETLIST),$(ECO_TOP_NETLIST),$(ECO_SIM_CHECKS)/reset_four_state,$(ECO_TB),$(ECO_SIM_CELLS),reset four-state eco)

# each patch breaks one register of a copy of the patched RTL
test-reset-four-state-eco: $(ECO_SRC)/applied.txt
	$(call reset_four_state_cases,$(ECO_SIM_RTL),$(ECO_SRC),tests/cases/reset_four_state_eco,$(ECO_SIM_CHECKS)/reset_cases,$(ECO_TB))

# the same checkers bound into the patched RTL, in every run of the patched bench
ECO_PROPERTY_CHECKS ?= $(ECO_SIM_CHECKS)/properties
ECO_PROPERTY_BENCH = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
  $(ECO_JSON)) $(ECO_TB)/vt_monitor_model.sv $(ECO_TB)/top_properties.sv
ECO_PROPERTY_CHECKERS ?= $(PROPERTY_CHECKERS)

.PHONY: properties-eco test-properties-eco
properties-eco: $(ECO_SRC)/applied.txt
	$(call property_check,$(ECO_PROPERTY_CHECKS)/runs,properties eco,$(call property_runs,$(ECO_SIM_RTL),$(ECO_PROPERTY_CHECKS)/runs,$(ECO_JSON),$(ECO_PROPERTY_BENCH),$(ECO_TB),$(ECO_PROPERTY_CHECKERS)))

# release 2.0's broken properties, planted in copies of the patched RTL
test-properties-eco: $(ECO_SRC)/applied.txt
	$(call property_cases,$(ECO_SIM_RTL),$(ECO_SRC),$(ECO_PROPERTY_CHECKS)/cases,$(ECO_JSON),$(ECO_PROPERTY_BENCH),$(ECO_TB),$(ECO_PROPERTY_CHECKERS))
