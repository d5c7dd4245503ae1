set design lbist_top

# outline
set die_width 2820.0
set die_height 2020.0
set core_margin_x 9.60
set core_margin_y 3.78

# bands from south to north, in um, centred in the die
set bands {
  south_strip 115
  south_engines 485
  south_channel 60
  row_s 192
  row_m 198
  central_channel 114
  row_n 192
  north_channel 60
  north_engines 485
  north_strip 115
}
set engine_gap 40.0
# retiming registers held in place through the later legalizations where they stand this near the die's centre line
set station_hold_reach 60.0
set sram_row_span 2474.0
set sram_gap 60.0

# monitor at the south edge centre
set monitor_keepout 20.0
set vdda_width 4.0

# pins
set channel_pin_layer Metal4
set west_pin_layer Metal3
set west_pin_pitch 4.20
set pin_margin 9.60

# routing: global routing keeps part of the lower layers free for pin access
set signal_layers Metal2-TopMetal1
# release 1.0's global route ended 63 gcell edges over the router's reserve (congestion record), the most allowed
set overflow_budget 63
set route_adjustments {Metal2 0.4 Metal3 0.2 Metal4 0.05 Metal5 0.05 TopMetal1 0.0}
set antenna_cell sg13g2_antennanp

# finish
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set shift_sdc constraints/lbist_top.shift.sdc

# scan: the divider flops stay plain, and each acknowledge synchronizer's first stage is chained to its second
set scan_exclude {*u_monitor_if.divider_q*}
set scan_sync_first {*u_ack_sync.sync_q?0?*}

# scan enable tree: buffers by the load they drive in pF, at 0.2 fF/um of wire, and a repeater every 600 um
set scan_enable_buffers {sg13g2_buf_1 0.05 sg13g2_buf_2 0.1 sg13g2_buf_4 0.2 sg13g2_buf_8 0.4 sg13g2_buf_16 1.0}
set scan_enable_wire_cap 0.0002
set scan_enable_repeater sg13g2_buf_4
set scan_enable_inverter sg13g2_inv_8
set scan_enable_step 600.0

# placement
set place_density 0.62
set capture_reach 50.0
set capture_channel_reach 120.0

# clock tree: a trunk from the west pin to the centre of the central channel, then a tree of at most 8 loads a net
set trunk_buffer sg13g2_buf_16
set trunk_step 250.0
set trunk_clearance 20.0
set max_fanout 8
set cts_cluster_size 8
set cts_max_skew 0.15

# Each domain's clock gate stands at the trunk's end, one row above or below it and this far west or east of it, the
# root of the domain's part of the tree. The free part of the tree is delayed at its root towards the gated parts'
# mean before the tree is evened out, by at most this many buffers.
set domain_gate_cell sg13g2_slgcp_1
set domain_gate_offset 12.0
set free_delay_cell sg13g2_buf_2
set free_delay_most 16

# Spare flops keep to leaves of the free clock. In the strips every other leaf is behind a domain's gate, so a spare
# flop there keeps the leaf that the tree build gives it.
set spare_free_leaves 1

# The aim sits under the constraints' clock-path limit of 0.20 ns, as in the engine. The root's two branches run 500 to
# 700 um from the channel's centre, and a repeater on each, placed after the tree, keeps their slew under the limit.
# A buffer every 300 um built into the tree made it 1.4 ns later and some 200 buffers larger.
set cts_max_slew 0.165

# SRAM clocks may lead the registers by up to 0.3 ns for the read path; they join a nearby tree net within this lead
set sram_clock_lead_min -0.03
set sram_clock_lead_max 0.25
set sram_clock_reach 200.0
# where no leaf qualifies, an SRAM gets a leaf buffer of its own, whose delay this is at the slow corner
set sram_leaf_buffer sg13g2_buf_4
set sram_leaf_inverter sg13g2_inv_4
set sram_leaf_delay 0.15

# The upper nets' slew is repaired above 0.18 ns only: each upsized cell moves its branch, and at 0.165 ns nine of
# them spread the registers by another 0.035 ns.
set cts_slew_repair 0.18

# evening out the tree on trial routes: rounds, the window below the latest register, the least move, and a buffer in
# front of a cell whose registers come more than insert_least early and that a resize leaves insert_above early
set balance_rounds 6
# Each trial route moves whole branches by 0.03 to 0.06 ns, so a round takes half of each shift that it measures.
# Taken whole, the sizes that one round raised the next put back, and the gated tree's spread went from 0.19 ns to
# 0.40 ns and back (6_cts.log of the first release 4.0 layout); at half it settled at 0.18 ns.
set balance_gain 0.5
set balance_width 0.12
set balance_threshold 0.015
set balance_insert_above 0.06
set balance_insert_least 0.1
set balance_delay_cell sg13g2_buf_2

# nets of the tree above its leaves: routing layers and the length they are held to, against their bounding box
set clock_route_layers Metal5-TopMetal1
set clock_route_stretch 1.15
set clock_route_stretch_per_load 0.1
set clock_route_slack 20.0

# a spare flop keeps its clock pin on the tree where no leaf with room stands within this, 10 um inside the 150 um
# that the floorplan measures allow between the flop and the leaf's driver
set spare_leaf_reach 140.0

# repair after the tree; the SRAMs' data inputs need a larger hold margin than the rest
set setup_margin 0.0
set hold_margin 0.03
set sram_hold_margin 0.1
# The repair on the routed top aims 0.01 ns under the 0.20 ns clock-path limit, now that its extraction is sign-off's:
# each cell it resizes moves a whole branch.
set eco_clock_slew 0.19
set eco_hold_margin 0.0
set channel_input_hold_margin 0.06
set engine_input_hold_margin 0.03
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# wire pricing and extraction as sign-off's
source $::env(FLOW_DIR)/common/extraction.tcl

# Hold is repaired to the SRAMs' margin at their inputs and to a smaller one elsewhere: for the repair alone the SRAM
# clock pins take the difference as more hold uncertainty. With the SRAMs' 0.1 ns everywhere, the global route of the
# first gated tree added some 3,200 hold buffers, most at channel outputs whose stations came 0.04 to 0.16 ns before
# the reference register of the port budgets at the fast corner, and 83 gcell edges went over the reserve.
proc repair_hold {margin sram_margin} {
  set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
  if {![llength $sram_clocks]} { error "hold: no SRAM clock pins" }
  set_clock_uncertainty -hold [expr {0.05 + $sram_margin - $margin}] $sram_clocks
  repair_timing -hold -hold_margin $margin
  unset_clock_uncertainty -hold $sram_clocks
}

# Sign-off extracts with the kit's rules and scales the capacitance by corner (1.12 at the slow one); routed wires are
# extracted and scaled alike for the repairs and checks on them.
set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
# The routed wires are extracted in OpenROAD from a DEF of the stage, as sign-off extracts them. The layout tool's own
# extraction with the same rules and cuts gave release 3.0's top 4% more capacitance, up to 2.5 times on single nets,
# and a gated tree's register spread 0.221 ns where sign-off's parasitics gave 0.207 ns on the same layout.
proc read_scaled_parasitics {stage} {
  price_as_signoff
  write_def [stage_file ${stage}_extract def]
  exec env FLOW_DIR=$::env(FLOW_DIR) EXTRACT_LEVEL=lbist_top EXTRACT_DEF=[stage_file ${stage}_extract def] \
    EXTRACT_SPEF=[stage_file $stage spef] openroad -no_splash -no_init -threads $::env(THREADS) \
    -exit $::env(FLOW_DIR)/common/extract_def.tcl >& [stage_file ${stage}_extract log]
  file delete [stage_file ${stage}_extract def]
  set channel [open [stage_file $stage spef]]
  set text [read $channel]
  close $channel
  dict for {corner scale} $::capacitance_scale {
    set scaled $text
    if {![regsub -line {^\*C_UNIT 1 PF$} $scaled "*C_UNIT $scale PF" scaled]} {
      error "[stage_file $stage spef] has no capacitance unit of 1 PF"
    }
    set channel [open [stage_file ${stage}_$corner spef] w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner [stage_file ${stage}_$corner spef]
  }
}

# views of the macros
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set record_sram RM_IHPSG13_1P_512x64_c2_bm_bist
set table_sram RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_lefs [list \
  $sram_dir/lef/$record_sram.lef \
  $sram_dir/lef/$table_sram.lef \
  $::env(ENGINE_VIEWS)/lbist_engine.lef \
  views/vt_monitor.lef]
set macro_libs [dict create \
  slow [list $sram_dir/lib/${record_sram}_slow_1p08V_125C.lib $sram_dir/lib/${table_sram}_slow_1p08V_125C.lib \
    $::env(ENGINE_VIEWS)/lbist_engine_slow.lib views/vt_monitor_slow.lib] \
  typ [list $sram_dir/lib/${record_sram}_typ_1p20V_25C.lib $sram_dir/lib/${table_sram}_typ_1p20V_25C.lib \
    $::env(ENGINE_VIEWS)/lbist_engine_typ.lib views/vt_monitor_typ.lib] \
  fast [list $sram_dir/lib/${record_sram}_fast_1p32V_m55C.lib $sram_dir/lib/${table_sram}_fast_1p32V_m55C.lib \
    $::env(ENGINE_VIEWS)/lbist_engine_fast.lib views/vt_monitor_fast.lib]]

proc read_macro_libs {} {
  dict for {corner libs} $::macro_libs {
    foreach lib $libs { read_liberty -corner $corner $lib }
  }
}

# a saved stage with the Liberty of the kit and of the macros
proc load_top_stage {stage} {
  source $::flow_common/libs.tcl
  read_macro_libs
  read_db [stage_file $stage odb]
  read_constraints $::env(FLOW_SDC)
  source $::flow_common/rc.tcl
}

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "[llength $found] instances of $master match $pattern" }
  return [lindex $found 0]
}
