# gate-level scan shift through every chain, four-state outputs after reset, and properties bound into the top's RTL

include tools/sim.mk

BUILD ?= build
SIM_CHECKS ?= $(BUILD)/scan-sim
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_ENGINE_NETLIST ?= $(BUILD)/lbist_engine/9_final.v
SIM_TOP_NETLIST ?= $(BUILD)/lbist_top/10_eco.v
SIM_TOP_RTL := $(filter-out rtl/vt_monitor.sv,\
  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# models: cells from the kit's Liberty, the clock gate that the Liberty reader leaves out, the SRAMs and the monitor
SIM_CELL_LIBERTY := $(SIM_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SIM_CELLS := $(SIM_CHECKS)/cells/sg13g2_stdcell.v tb/sg13g2_slgcp_1.sv
# the RTL instantiates these cells behind wrappers; the netlist runs take them from the Liberty models
rtl_cells = $(foreach cell,sg13g2_slgcp_1 sg13g2_tiehi sg13g2_tielo,$(1)/$(cell).sv)
SIM_SRAMS := $(foreach model,RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist \
  RM_IHPSG13_1P_256x32_c2_bm_bist,$(SIM_KIT)/sg13g2_sram/verilog/$(model).v)
SIM_PIN_LIBERTY := $(SIM_CELL_LIBERTY) $(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,\
  $(SIM_KIT)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib) views/vt_monitor_typ.lib

$(SIM_CHECKS)/cells/sg13g2_stdcell.v: $(SIM_CELL_LIBERTY)
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@.new"
	grep -q '^module sg13g2_sdfrbpq_1' $@.new
	mv $@.new $@

# scan shift
SCAN_SHIFT = python3 scripts/scan_shift.py --simulator $(SIMULATE) --liberty $(SIM_PIN_LIBERTY) --cells $(SIM_CELLS) \
  --srams $(SIM_SRAMS) --engine $(SIM_ENGINE_NETLIST)

.PHONY: scan-shift test-scan-shift
scan-shift: $(SIM_CHECKS)/cells/sg13g2_stdcell.v $(SIM_ENGINE_NETLIST) $(SIM_TOP_NETLIST)
	$(SCAN_SHIFT) --top $(SIM_TOP_NETLIST) --out $(SIM_CHECKS)/scan_shift

test-scan-shift: $(SIM_CHECKS)/cells/sg13g2_stdcell.v $(SIM_ENGINE_NETLIST)
	$(SCAN_SHIFT) --cases tests/cases/scan_shift --out $(SIM_CHECKS)/scan_cases

# four-state reset
RESET_FOUR_STATE = python3 scripts/reset_four_state.py --simulator $(SIMULATE) --srams $(SIM_SRAMS) \
  --rtl $(SIM_TOP_RTL) --rtl-cells $(call rtl_cells,tb)

.PHONY: reset-four-state test-reset-four-state
reset-four-state: $(SIM_CHECKS)/cells/sg13g2_stdcell.v $(SIM_TOP_RTL) $(SIM_ENGINE_NETLIST) $(SIM_TOP_NETLIST)
	$(RESET_FOUR_STATE) --netlists $(SIM_ENGINE_NETLIST) $(SIM_TOP_NETLIST) --cells $(SIM_CELLS) \
	  --out $(SIM_CHECKS)/reset_four_state

test-reset-four-state: $(SIM_TOP_RTL)
	$(RESET_FOUR_STATE) --cases tests/cases/reset_four_state --out $(SIM_CHECKS)/reset_cases

# record writes cut by a reset in each cycle, and record words back to back, beside the top testbench's runs
RECORD_WRITE_CASES := back_to_back reset_in_word
RECORD_WRITE_BENCH = --extra-files tb/vt_monitor_stimulus_pkg.sv tb/top_bench_pkg.sv tb/record_write_tb.sv \
  --extra-runs $(addprefix +case=,$(RECORD_WRITE_CASES))

# properties, checked in every run of the top testbench and of the record write cases
PROPERTY_CHECKS ?= $(SIM_CHECKS)/properties
PROPERTY_CHECKERS := 19
PROPERTIES = python3 scripts/properties.py --simulator $(SIMULATE) --design design.json --rtl $(SIM_TOP_RTL) \
  --models $(SIM_SRAMS) $(call rtl_cells,tb) \
  --bench-files tb/vt_monitor_model.sv tb/top_properties.sv tb/domain_clock_properties.sv tb/record_write_properties.sv \
  tb/decoder_properties.sv \
  --checkers $(PROPERTY_CHECKERS) --extra-top record_write_tb $(RECORD_WRITE_BENCH)

.PHONY: properties test-properties
properties: $(SIM_TOP_RTL)
	$(PROPERTIES) --out $(PROPERTY_CHECKS)/runs

test-properties: $(SIM_TOP_RTL)
	$(PROPERTIES) --cases tests/cases/properties --out $(PROPERTY_CHECKS)/cases

# domain clocks: the top testbench's runs beside a copy of the top with free domain clocks, then the directed cases
FREE_CLOCK_TOP := $(SIM_CHECKS)/free_clock/lbist_top_free_clock.sv
DOMAIN_CLOCK_CASES := reset_closed start_at_closing stop_alarm late_acknowledge acknowledge_at_closing \
  budget_handover scan_shift
DOMAIN_CLOCKS = python3 scripts/properties.py --simulator $(SIMULATE) --design design.json --rtl $(SIM_TOP_RTL) \
  --models $(SIM_SRAMS) $(call rtl_cells,tb) \
  --bench-files tb/vt_monitor_model.sv tb/domain_clock_properties.sv $(FREE_CLOCK_TOP) tb/free_clock_compare.sv \
  --checkers 5 --bench-top lbist_top_free_clock_tb --extra-top domain_clock_tb \
  --extra-files tb/vt_monitor_stimulus_pkg.sv tb/top_bench_pkg.sv tb/top_domain.sv tb/domain_clock_tb.sv \
  --extra-runs $(addprefix +case=,$(DOMAIN_CLOCK_CASES))

$(FREE_CLOCK_TOP): rtl/lbist_top.sv scripts/free_clock_top.py
	python3 scripts/free_clock_top.py --rtl $< --out $@

.PHONY: domain-clocks test-domain-clocks
domain-clocks: $(SIM_TOP_RTL) $(FREE_CLOCK_TOP)
	$(DOMAIN_CLOCKS) --out $(PROPERTY_CHECKS)/domain_clocks

test-domain-clocks: $(SIM_TOP_RTL) $(FREE_CLOCK_TOP)
	$(DOMAIN_CLOCKS) --cases tests/cases/domain_clocks --out $(PROPERTY_CHECKS)/domain_clock_cases

# words taken behind a waiting answer or a START check, each trial ended by a reset and a read-back
DECODER_RESET_CASES := schedule_behind_read record_behind_read short_behind_read behind_start behind_full_queue \
  header_behind_read
DECODER_RESET = python3 scripts/properties.py --simulator $(SIMULATE) --design design.json --rtl $(SIM_TOP_RTL) \
  --models $(SIM_SRAMS) $(call rtl_cells,tb) \
  --bench-files tb/vt_monitor_model.sv tb/top_properties.sv tb/domain_clock_properties.sv tb/record_write_properties.sv \
  tb/decoder_properties.sv --checkers $(PROPERTY_CHECKERS) --no-design-runs --extra-top decoder_reset_tb \
  --extra-files tb/vt_monitor_stimulus_pkg.sv tb/top_bench_pkg.sv tb/decoder_reset_tb.sv \
  --extra-runs $(addprefix +case=,$(DECODER_RESET_CASES))

.PHONY: decoder-reset test-decoder-reset
decoder-reset: $(SIM_TOP_RTL)
	$(DECODER_RESET) --out $(PROPERTY_CHECKS)/decoder_reset

test-decoder-reset: $(SIM_TOP_RTL)
	$(DECODER_RESET) --cases tests/cases/decoder_reset --out $(PROPERTY_CHECKS)/decoder_reset_cases

# a synchronized acknowledge high at the last edge of a reset, beside the copy of the top with free domain clocks
ACKNOWLEDGE_RESET_CASES := acknowledge_at_reset_end acknowledge_at_power_up
ACKNOWLEDGE_RESET = python3 scripts/properties.py --simulator $(SIMULATE) --design design.json --rtl $(SIM_TOP_RTL) \
  --models $(SIM_SRAMS) $(call rtl_cells,tb) \
  --bench-files tb/vt_monitor_model.sv tb/domain_clock_properties.sv $(FREE_CLOCK_TOP) tb/free_clock_compare.sv \
  --checkers 5 --no-design-runs --extra-top acknowledge_reset_tb \
  --extra-files tb/vt_monitor_stimulus_pkg.sv tb/top_bench_pkg.sv tb/top_domain.sv tb/acknowledge_reset_tb.sv \
  --extra-runs $(addprefix +case=,$(ACKNOWLEDGE_RESET_CASES))

.PHONY: acknowledge-reset test-acknowledge-reset
acknowledge-reset: $(SIM_TOP_RTL) $(FREE_CLOCK_TOP)
	$(ACKNOWLEDGE_RESET) --out $(PROPERTY_CHECKS)/acknowledge_reset

test-acknowledge-reset: $(SIM_TOP_RTL) $(FREE_CLOCK_TOP)
	$(ACKNOWLEDGE_RESET) --cases tests/cases/acknowledge_reset --out $(PROPERTY_CHECKS)/acknowledge_reset_cases

# release comparison: the top testbench's runs beside release 4.0's RTL, every output compared at every edge
RELEASE_RTL_COMMIT := 3df61a0
RELEASE_RTL := $(SIM_CHECKS)/release_rtl/lbist_top_release_4_0.sv
RELEASE_RTL_COMPARE = python3 scripts/properties.py --simulator $(SIMULATE) --design design.json --rtl $(SIM_TOP_RTL) \
  --models $(SIM_SRAMS) $(call rtl_cells,tb) \
  --bench-files tb/vt_monitor_model.sv $(RELEASE_RTL) tb/release_rtl_compare.sv \
  --checkers 1 --bench-top lbist_top_release_tb --extra-top record_write_release_tb $(RECORD_WRITE_BENCH)

# written at every call, so that a checkout without the release's commit fails here
.PHONY: release-rtl
release-rtl:
	python3 scripts/release_rtl.py --commit $(RELEASE_RTL_COMMIT) --prefix release_4_0_ --out $(RELEASE_RTL)

# a commit that the checkout lacks
RELEASE_RTL_MISSING = python3 scripts/release_rtl.py --commit 0000000 --prefix release_4_0_ \
  --out $(PROPERTY_CHECKS)/release_rtl_missing/lbist_top.sv
RELEASE_RTL_MISSING_RESULT = $(PROPERTY_CHECKS)/release_rtl_missing/result.txt
RELEASE_RTL_MISSING_FAULTS = tests/cases/release_rtl_compare/missing_commit.txt

.PHONY: release-rtl-compare test-release-rtl-compare
release-rtl-compare: $(SIM_TOP_RTL) release-rtl
	$(RELEASE_RTL_COMPARE) --out $(PROPERTY_CHECKS)/release_rtl_compare

test-release-rtl-compare: $(SIM_TOP_RTL) release-rtl
	$(call expect_failure,$(RELEASE_RTL_MISSING),$(RELEASE_RTL_MISSING_RESULT),release-rtl,$(RELEASE_RTL_MISSING_FAULTS))
	$(RELEASE_RTL_COMPARE) --cases tests/cases/release_rtl_compare --out $(PROPERTY_CHECKS)/release_rtl_cases
