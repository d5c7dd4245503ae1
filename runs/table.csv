run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note,superseded_by
flow-engine,2026-12-25,lbist_engine,place,2.307,0.000,0.087,,,14181,389633,first engine placement,"signoff-engine-5, signoff-top-4 (first pass, after the ECO); then clean-signoff-1"
flow-top,2026-12-25,lbist_top,place,1.344,0.000,-0.862,,,25663,4630736,"stand-in engine abstract (1,380 um wide, fixed 1.2 ns arcs), not the engine's own views","signoff-engine-5, signoff-top-4 (first pass, after the ECO); then clean-signoff-1"
views-engine,2026-12-25,lbist_engine,views,2.318,0.000,0.087,,,14144,389555,"abstract and slow, typical and fast models written from 5_place.odb","signoff-engine-5, signoff-top-4 (first pass, after the ECO); then clean-signoff-1"
views-top-1,2026-12-25,lbist_top,global place,,,,,,,,stopped: a chain's last top flop drove an engine's channel input too (STA-3792),"signoff-engine-5, signoff-top-4 (first pass, after the ECO); then clean-signoff-1"
views-top-2,2026-12-25,lbist_top,place,1.345,0.000,-0.821,,,25730,4399078,floorplan check failed: domain 1 pins west of the centre line,"signoff-engine-5, signoff-top-4 (first pass, after the ECO); then clean-signoff-1"
views-top-3,2026-12-25,lbist_top,place,1.345,0.000,-0.897,,,25678,4398437,engines centred; engine models without case analysis,"signoff-engine-5, signoff-top-4 (first pass, after the ECO); then clean-signoff-1"
views-top-4,2026-12-25,lbist_top,place,1.344,0.000,-0.899,,,25685,4398430,floorplan check and early sign-off pass; hold not yet repaired,"signoff-engine-5, signoff-top-4 (first pass, after the ECO); then clean-signoff-1"
engine-cts-1,2026-12-25,lbist_engine,cts,2.089,0.000,0.050,,,15664,409040,"tree with the libraries' leaf slew aim (84 ps): 1,259 clock buffers, leaves of 4 to 6 sinks; not kept","signoff-engine-5, signoff-top-4 (first pass, after the ECO); then clean-signoff-1"
engine-layout-1,2026-12-25,lbist_engine,cts,2.119,0.000,0.050,,,15430,404116,"leaf slew aim 150 ps, leaves of 8 sinks, 896 clock buffers, skew 106 ps","signoff-engine-5, signoff-top-4 (first pass, after the ECO); then clean-signoff-1"
engine-layout-1,2026-12-25,lbist_engine,global route,2.137,0.000,0.057,0,,15666,405830,"no overflow after one extra round, 35% of the tracks used, repaired on the routes","signoff-engine-5, signoff-top-4 (first pass, after the ECO); then clean-signoff-1"
engine-layout-1,2026-12-25,lbist_engine,route,2.111,0.000,0.062,0,0,15666,405830,"detailed route, fill cells, extracted in the flow; 0 antenna violations","signoff-engine-5, signoff-top-4 (first pass, after the ECO); then clean-signoff-1"
signoff-engine-1,2026-12-25,lbist_engine,signoff,2.133,0.000,0.056,,0,15666,405830,"every layout, timing and deck check passes; function, power and drop cannot run without an engine bench","signoff-engine-5, signoff-top-4 (first pass, after the ECO); then clean-signoff-1"
signoff-engine-2,2026-12-25,lbist_engine,signoff decks,,,,,0,15666,405830,drc and lvs again on the GDS without doubled pin shapes or time stamps,"signoff-engine-5, signoff-top-4 (first pass, after the ECO); then clean-signoff-1"
signoff-engine-3,2026-12-25,lbist_engine,signoff,2.133,0.000,0.056,,,15666,405830,"logic, timing and layout groups with the pending list brought up to date: all pass, power and drop open","signoff-engine-5, signoff-top-4 (first pass, after the ECO); then clean-signoff-1"
top-cts-1,2026-12-25,lbist_top,cts,-1.310,-5.217,0.100,,,28963,4456380,"placed engine views; acknowledge bound missed by the tree's latency, SDC fixed","signoff-engine-5, signoff-top-4 (first pass, after the ECO); then clean-signoff-1"
top-route-1,2026-12-25,lbist_top,global route,0.931,0.000,0.100,4460,,35890,4510656,placed engine views; TopMetal1 over the SRAM rows,"signoff-engine-5, signoff-top-4 (first pass, after the ECO); then clean-signoff-1"
top-route-2,2026-12-25,lbist_top,global route,,,,1338,,,,placed engine views; no TopMetal1 reserve,"signoff-engine-5, signoff-top-4 (first pass, after the ECO); then clean-signoff-1"
top-route-3,2026-12-25,lbist_top,global route,,,,1526,,,,placed engine views; cells blocked over the SRAM bands,"signoff-engine-5, signoff-top-4 (first pass, after the ECO); then clean-signoff-1"
top-route-4,2026-12-25,lbist_top,global route,,,,51321,,,,"central units fenced by name; stopped (GRT-0116), reverted","signoff-engine-5, signoff-top-4 (first pass, after the ECO); then clean-signoff-1"
top-route-5,2026-12-25,lbist_top,global route,,,,421,,,,"routed engine views, no fence, 100 rounds","signoff-engine-5, signoff-top-4 (first pass, after the ECO); then clean-signoff-1"
top-route-6,2026-12-25,lbist_top,global route,,,,317,,,,"Metal2, Metal3 and Metal5 reserves cut","signoff-engine-5, signoff-top-4 (first pass, after the ECO); then clean-signoff-1"
top-route-7,2026-12-25,lbist_top,global route,,,,2907,,,,"central units fenced with their logic cones; stopped, reverted","signoff-engine-5, signoff-top-4 (first pass, after the ECO); then clean-signoff-1"
top-route-8,2026-12-25,lbist_top,global route,0.988,0.000,0.100,34,,37233,4523856,Metal4 reserve cut; kept,"signoff-engine-5, signoff-top-4 (first pass, after the ECO); then clean-signoff-1"
top-route-9,2026-12-25,lbist_top,global route,,,,1931,,,,half density where the gaps meet the channels; reverted,"signoff-engine-5, signoff-top-4 (first pass, after the ECO); then clean-signoff-1"
top-route-10,2026-12-25,lbist_top,global route,1.034,0.000,0.096,188,,,,top-route-8 without the blockage over the SRAM bands,"signoff-engine-5, signoff-top-4 (first pass, after the ECO); then clean-signoff-1"
top-first-pass,2026-12-25,lbist_top,gds,1.088,0.000,0.063,34,0,37233,4523856,extracted; hold at the fast corner; 73447 fill cells not counted,"signoff-engine-5, signoff-top-4 (first pass, after the ECO); then clean-signoff-1"
signoff-engine-4,2026-12-25,lbist_engine,signoff,2.133,0.000,0.056,,0,15666,405830,"whole run with the engine bench: every check passes but mutants (24 of 30); power 17.9 mW, drop 0.26%","signoff-engine-5, signoff-top-4 (first pass, after the ECO); then clean-signoff-1"
signoff-engine-5,2026-12-25,lbist_engine,signoff,2.133,0.000,0.056,,0,15666,405830,whole run after the engine bench's new runs and the layout hooks: SIGNOFF PASS; figures recorded,clean-signoff-1
signoff-top-1,2026-12-25,lbist_top,signoff,0.788,0.000,0.057,,0,36330,760680,"first whole run: DRC, LVS, power and drop pass (0.46%); electrical 305 fF on one repair buffer; engines' scan inputs not yet held in equiv","signoff-engine-5, signoff-top-4 (first pass, after the ECO); then clean-signoff-1"
signoff-top-2,2026-12-25,lbist_top,signoff,,,,,,,,"engines' scan inputs named as inserted ports, which sign-off refuses (no port of the netlist); levels read a partial engine report","signoff-engine-5, signoff-top-4 (first pass, after the ECO); then clean-signoff-1"
signoff-top-3,2026-12-25,lbist_top,signoff,0.432,0.000,0.037,,0,36399,761230,repair held to 70% of the capacitance limit at global route: electrical still 304 fF and two slews of 2.59 ns at the slow corner; every other check passes,"signoff-engine-5, signoff-top-4 (first pass, after the ECO); then clean-signoff-1"
own-checks-1,2026-12-25,both,own checks,0.788,0.000,0.049,,,,,"flat timing over both levels (slow setup, fast hold), TopMetal2 widest 4 um, channel 39.84 um, alarm 4 cycles; on signoff-top-1's layout","signoff-engine-5, signoff-top-4 (first pass, after the ECO); then clean-signoff-1"
scan-shift-1,2026-12-25,both,scan shift,,,,,,,,4 engine and 16 top chains shifted exactly; mon_clk a quarter of the shift clock after the divider fix,"signoff-engine-5, signoff-top-4 (first pass, after the ECO); then clean-signoff-1"
reset-four-state-1,2026-12-25,both,reset,,,,,,,,"every control output known from edge 4 of an 8-cycle reset, RTL and routed netlists, after the rsp_last fix","signoff-engine-5, signoff-top-4 (first pass, after the ECO); then clean-signoff-1"
top-eco,2026-12-25,lbist_top,eco,0.318,0.000,0.070,,0,36418,4517192,"routed database repaired on its extraction scaled by corner (1.12 slow, 0.88 fast); 16 cells changed; 73381 fill cells not counted",clean-signoff-1
top-eco-signoff,2026-12-25,lbist_top,signoff,0.533,0.000,0.057,,,,,"electrical and slack on 10_eco.def: no pin over a limit, worst slew 2.279 ns and capacitance 255.2 fF at the slow corner (9_final: 2.592 ns and 304.2 fF)",clean-signoff-1
signoff-top-4,2026-12-25,lbist_top,signoff,0.533,0.000,0.057,,0,36403,761230,"whole run on the ECO database: SIGNOFF PASS (the kit's extra DRC rules left out, as at a release); drop 0.46%; figures recorded",clean-signoff-1
own-checks-2,2026-12-25,both,own checks,0.533,0.000,0.050,,,,,"flat timing on the ECO database (slow setup, fast hold), monitor range held, TopMetal2 widest 4 um, channel 39.84 um, strips 63.1% and 67.1%, alarm 4 cycles: all pass",clean-signoff-1
scan-shift-2,2026-12-25,both,scan shift,,,,,,,,every chain of the engine and of the ECO top shifted exactly; mon_clk a quarter of the shift clock,clean-signoff-1
reset-four-state-2,2026-12-25,both,reset,,,,,,,,every control output known from edge 4 of an 8-cycle reset on the RTL and the ECO netlists,clean-signoff-1
antenna-strict-1,2026-12-25,lbist_top,antenna deck,,,,,0,,,"a stricter copy of the kit's antenna deck, which counts a net as protected only by a diode on it and not by a driver that a higher metal joins, on 10_eco.gds: 0 markers, 17 minutes",clean-signoff-1
partition-budgets-1,2026-12-25,both,partition budgets,1.571,,0.149,,,,,"engine port budgets split at the engine's edge in flat timing (slow setup, fast hold) on the layouts of signoff-engine-5 and signoff-top-4: FAIL on dft_scan_out, whose top side takes up to 7.871 ns of 6.0 in shift and 5.371 of 5.0 in func (16 and 7 pins); every other port within its share",clean-signoff-1
mutants-engine-3,2026-12-25,lbist_engine,"mutants, seed 1",,,,,,,,"bench, coverage and mutants with the mask-wait and seed-order checks: 30 of 30 and 19 of 20 (from 28 and 19); lines 99.38%, branches 99.27%; release_seed[0] survives, no port effect",
mutants-engine-3,2026-12-25,lbist_engine,"mutants, seed 2",,,,,,,,30 of 30 and 20 of 20 (from 30 and 19); the early mask_ready caught by test=patterns,
mutants-top-3,2026-12-25,lbist_top,"mutants, seed 1",,,,,,,,"29 of 30 and 19 of 20, bench unchanged; lines 99.73%, branches 99.11%; seed_free and launch_domain[3] survive, their properties checked by make properties",
mutants-top-3,2026-12-25,lbist_top,"mutants, seed 2",,,,,,,,"29 of 30 and 18 of 20, bench unchanged; three survivors with no effect at the top's ports, their properties checked by make properties",
properties-1,2026-12-25,lbist_top,properties,,,,,,,,"five properties behind the unobservable survivors, bound into the RTL: hold in all 9 top runs; each fires on its patched RTL copy (make test-properties)",
signoff-top-5,2026-12-25,lbist_top,signoff,,,,,,,,"first whole run with the scan enable tree: parasitics, gate-level simulation, power and drop stop because buffers and their nets shared names; fixed in 83d2484",
signoff-top-6,2026-12-25,lbist_top,signoff,0.506,0.000,0.070,,0,,780420,"every check passes but record: cell area 780,420 um2 against 761,264 recorded; top tree then had a buffer every 300 um (1,593 clock buffers)",clean-signoff-1
signoff-engine-6,2026-12-25,lbist_engine,signoff,1.477,0.000,0.052,,0,,406810,whole run with --record after the scan-out budget (d44affe): SIGNOFF PASS; figures recorded,engine-record-1
signoff-top-7,2026-12-25,lbist_top,signoff,0.963,0.000,0.038,,0,,736640,"whole run with --record on 566f41c (tree without forced spacing, 1,251 clock buffers): SIGNOFF PASS; figures recorded",clean-signoff-1
own-checks-3,2026-12-25,both,own checks,,,,,,,,"flat timing, TopMetal2 spacing, floorplan measures, clock slew (worst 0.158 ns engine, 0.181 ns top, slow) and partition budgets on the layouts of signoff-engine-6 and signoff-top-7: all pass",clean-signoff-1
clean-signoff-1,2026-12-25,both,make signoff,0.963,0.000,0.038,63,0,,,"make signoff THREADS=8 on a fresh clone of 9488ea7, 1,331 s: SIGNOFF PASS lbist_engine (setup +1.506, hold +0.061, 15,943 placed, 407,478 um2) and lbist_top (setup +0.963, hold +0.038, 34,806 placed, 736,641 um2); own checks, scan shift, reset and properties pass; overflow is gcell edges over the router's reserve after global route",
engine-record-1,2026-12-25,lbist_engine,signoff,1.506,0.000,0.061,,0,15943,407478,"whole run with --record on the clean build of 9488ea7: SIGNOFF PASS, figures equal to clean-signoff-1 and recorded",
release-signoff-1,2026-12-25,both,make signoff --release,0.963,0.000,0.038,,0,,,"make signoff THREADS=8 SIGNOFF_FLAGS=--release in the clean clone at the release commit e45b362, no stage rebuilt, 1,022 s: SIGNOFF PASS at both levels under the release bars; own checks, scan shift, reset and properties pass",release-signoff-2
handoff-release-1.0-a,2026-12-25,both,hand-off,,,,,,,,"make handoff at e45b362 (clean tree), 33 s: GDS, LEF, Liberty and SPEF at three corners, netlists, SDC of each mode as signed off and resolved, monitor views, manifests; before the top abstract left TopMetal2 free at the supply pins",handoff-release-1.0
ci-release-1.0,2026-12-25,both,CI,,,,,,,,bash .ci/run on a fresh clone of e45b362 with an empty HOME: make ci passes in 327 s,
release-signoff-2,2026-12-25,both,make signoff --release,0.963,0.000,0.038,,0,,,"make signoff THREADS=8 SIGNOFF_FLAGS=--release in the clean clone at the release commit cece02d, no stage rebuilt, 1,142 s: SIGNOFF PASS at both levels under the release bars; own checks, scan shift, reset and properties pass",
handoff-release-1.0,2026-12-25,both,hand-off,,,,,,,,"make handoff at cece02d (clean tree): GDS, LEF with TopMetal2 feed lanes, Liberty and SPEF at three corners, netlists, SDC of each mode as signed off and resolved, monitor views, manifests; runs/release_1_0.rst lists them",
signoff-engine-7,2026-12-25,lbist_engine,signoff,1.506,0.000,0.061,,0,15943,,"whole engine sign-off on the working build, started by a dry run of make signoff that ran its recipe: SIGNOFF PASS; the same figures as clean-signoff-1",
eco-layout-1,2026-12-25,lbist_top_eco,ECO route,0.786,0.000,0.040,,0,,,"draft of the 1.1 ECO stages on 10_eco.odb, 18 cells: routed clean in 10 s; the new register's leaf was chosen before legalization and its slew reached 0.37 ns",eco-layout-2
signoff-eco-1,2026-12-25,lbist_top_eco,signoff,0.959,0.000,0.038,,0,34825,,"first ECO sign-off: FAIL on frozen alone (an except entry for fill matched no change); 18 cells added, 0 moved, 123 nets rerouted",signoff-eco-2
signoff-eco-2,2026-12-25,lbist_top_eco,signoff --record,0.959,0.000,0.038,,0,34825,,"SIGNOFF PASS; endpoint comparison with signoff-top-8 showed losses up to 1.157 ns where data nets detoured to new cells",signoff-eco-3
signoff-top-8,2026-12-25,lbist_top,signoff,0.963,0.000,0.038,,0,34806,,"release 1.0 top sign-off again on the working build, for the ECO's comparison: SIGNOFF PASS, record within 2%",
eco-layout-2,2026-12-25,lbist_top_eco,ECO route,0.786,0.000,0.040,,0,,,"cells on existing nets at their registers, fail field in three groups, buffers on the two long new nets: 22 cells, routed clean, no limit broken",
signoff-eco-3,2026-12-25,lbist_top_eco,signoff,0.963,0.000,0.038,,0,34829,,"every check passes but goals, whose bound on added cells was 18 for the 22 cells; 0 moved, 106 nets rerouted; largest loss on a 1.0 path 0.224 ns",
eco-mutants-1,2026-12-25,lbist_top_eco,mutants,,,,,,,,"mutant draws limited to top_result_logger and top_registers, seeds 1 to 9: bench gaps closed, none of the new logic survives (runs/mutants_eco.rst)",
release-signoff-1.1,2026-12-25,all,make signoff --release,0.963,0.000,0.038,,0,34829,,"make signoff THREADS=8 SIGNOFF_FLAGS=--release on a fresh clone of 0c2855c with an empty build folder, 1,856 s: SIGNOFF PASS for lbist_engine, lbist_top and lbist_top_eco under the release bars; own checks, scan shift, reset and properties pass on both tops; layouts byte for byte those of the working build",
handoff-release-1.1,2026-12-25,all,hand-off,,,,,,,,"make handoff THREADS=8 HANDOFF_RUN=release-1.1 in the release run's clone, 85 s: engine, 1.0 top and 1.1 top folders with shift-mode models and manifests; runs/release_1_1.rst lists them",
ci-release-1.1,2026-12-25,all,CI,,,,,,,,"bash .ci/run on a fresh clone of f20e949 with an empty HOME: make ci, with the ECO's patches, bench, coverage, mutants and properties, passes in 526 s",
function-engine-2.0,2026-12-26,lbist_engine,function,,,,,,,,"signoff --only lock,design,bench,coverage,mutants: mutants 30 of 30 and 19 of 20 (control), line coverage 99.38% (runs/mutants_engine.rst)",
function-top-2.0,2026-12-26,lbist_top,function,,,,,,,,"signoff --only lock,design,bench,coverage,mutants with the rolled-in bench and the exact meetings of a failing write: mutants 29 of 30 and 20 of 20, line coverage 99.73% (runs/mutants_top.rst)",
top-2.0-route-5,2026-12-26,lbist_top,global route,,,,91,,,,revision cluster held from the spare stage; the incremental route after the repairs ends 91 edges over (congestion record),top-2.0-route-9
top-2.0-route-6,2026-12-26,lbist_top,global route,,,,20,,,,no spare groups at the congested segment's ends,top-2.0-route-9
top-2.0-route-7,2026-12-26,lbist_top,global route,,,,123,,,,revision cluster laid out bit by bit: 123 edges over after the incremental route; a full route by congestion alone from it ends at 21,top-2.0-route-9
top-2.0-route-9,2026-12-26,lbist_top,global route,,,,21,0,,,the global route stage routes every net again by congestion alone when the incremental route ends over 63 edges: 123 then 21; detailed route clean,
signoff-top-2.0-3,2026-12-26,lbist_top,signoff,0.587,0.000,0.043,21,0,37676,772194,"SIGNOFF PASS, but the project's clock slew check read 0.208 ns on a trunk buffer's input and the floorplan measures put engines 0 and 2 0.338 and 0.312 ns from their strips",signoff-top-2.0-6
revision-rehearsal-1,2026-12-26,lbist_top,metal-only change,,,,,0,,,"revision bit 0 moved to its tie-high cell on release 2.0's routed top: frozen (base layers, clock tree, ports, pins, pin order, outline), routing, antenna, DRC and LVS pass; 0 cells changed, 2 nets rerouted; the reset check reads ID 0x4C420201 (runs/revision_rehearsal.rst)",
revision-rehearsal-2,2026-12-26,lbist_top,metal-only change,,,,,0,,,"the same rehearsal on release 2.0's final routed top (the layout of release-signoff-2.0): frozen, routing, antenna, DRC and LVS pass; 0 cells changed, 2 nets rerouted; the reset check reads ID 0x4C420201 on its netlist",revision-rehearsal-3
signoff-engine-2.0,2026-12-26,lbist_engine,signoff --record,1.493,0.000,0.070,,0,16578,416031,SIGNOFF PASS with 22 spare groups; figures recorded in runs/signoff.csv,
signoff-top-2.0-6,2026-12-26,lbist_top,signoff --record,0.686,0.000,0.056,21,0,38531,772626,SIGNOFF PASS after the routed repair's slew aim of 0.17 ns and the strip balancing; figures recorded,scan-out-budget-1
release-signoff-2.0,2026-12-26,all,make signoff --release,0.686,0.000,0.056,21,0,38531,772626,"make signoff THREADS=8 SIGNOFF_FLAGS=--release on a fresh clone of df1427b, 1,641 s: SIGNOFF PASS for lbist_engine and lbist_top under the release bars; own checks pass but partition budgets (top's share of u_engine1/dft_scan_out[0] in shift, 8.040 of 8.000 ns); scan shift, reset and properties pass; layouts byte for byte those of the working build",release-signoff-2.0-2
handoff-release-2.0,2026-12-26,all,hand-off,,,,,,,,"make handoff THREADS=8 HANDOFF_RUN=handoff-release-2.0 in the release run's clone, 84 s: both levels' views with spare lists and manifests; abstracts equal release 1.1's (runs/release_2_0.rst)",handoff-release-2.0-2
ci-release-2.0,2026-12-26,all,CI,,,,,,,,"bash .ci/run on a fresh clone of df1427b with an empty HOME: make ci with the spare stage, passes in 420 s",
scan-out-budget-1,2026-12-26,lbist_top,routed repair + signoff + own checks,0.690,0.000,0.055,21,0,38511,772528,"working build, routed repair with the scan output budget repair (13 cells resized, worst +0.067 ns in the repair's measure): SIGNOFF PASS for lbist_top (31 passed), own checks pass, partition budgets on 18,576 port paths (engine parasitics from the flow's extraction, the working build's engine sign-off parasitics being older than its netlist file)",
revision-rehearsal-3,2026-12-26,lbist_top,metal-only change,,,,,0,,,"the rehearsal on the final routed top of release-signoff-2.0-2: frozen (base layers, clock tree, ports, pins, pin order, outline), routing, antenna, DRC and LVS pass; 0 cells changed, 2 nets rerouted; the reset check reads ID 0x4C420201 on its netlist (runs/revision_rehearsal.rst)",
release-signoff-2.0-2,2026-12-26,all,make signoff --release,0.690,0.000,0.055,21,0,38511,772528,"make signoff THREADS=8 SIGNOFF_FLAGS=--release on a fresh clone of 6d4ae31, 1,585 s, exit 0: SIGNOFF PASS for lbist_engine and lbist_top under the release bars; every own check passes (partition budgets: scan outputs' top side at most 7.377 of 8.0 ns); floorplan and scan checks, scan shift, reset and properties pass; layouts byte for byte those of the working build (runs/release_2_0.rst)",
handoff-release-2.0-2,2026-12-26,all,hand-off,,,,,,,,"make handoff THREADS=8 HANDOFF_RUN=handoff-release-2.0-2 in the release run's clone, 70 s: both levels' views with spare lists and manifests; abstracts equal release 1.1's (runs/release_2_0.rst)",
ci-release-2.0-2,2026-12-26,all,CI,,,,,,,,"bash .ci/run on a fresh clone of 6d2cc3b with an empty HOME: make ci, passes in 377 s",
signoff-top-2.0-7,2026-12-26,lbist_top,signoff --record,0.690,0.000,0.055,21,0,38511,772528,"SIGNOFF PASS on the working build after the scan output repair (the layout of release-signoff-2.0-2); figures recorded in runs/signoff.csv",
eco-derive-1,2026-12-26,lbist_top_eco,ECO dry run,,,,,,,,"patch derived from the patched synthesis (2 cone gates and a read multiplexer), spare group spare_g045 chosen by query, 17 touched nets; the count written into the specification before the first routed run",
eco-layout-1,2026-12-26,lbist_top_eco,ECO route,,,,,0,,,"incremental global route and detailed route of the touched nets: 18 nets rerouted, net17389 among them though untouched; DEF comparison fails (runs/eco_2_1.rst)",eco-layout-5
eco-layout-2,2026-12-26,lbist_top_eco,ECO route,,,,,0,,,"the same with every other net held dont_touch: net17389 still moved",eco-layout-5
eco-layout-3,2026-12-26,lbist_top_eco,ECO route,,,,,0,,,"the same with every other net routed first and giving way last: net17389 still moved",eco-layout-5
eco-layout-4,2026-12-26,lbist_top_eco,ECO route,,,,,0,,,"other nets held as special wiring, touched nets spliced into release 2.0's DEF and read anew: 17 nets rerouted but the VDDA pin comes back marked special",eco-layout-5
eco-layout-5,2026-12-26,lbist_top_eco,ECO route,0.594,,0.050,,0,38511,,"other nets held as special wiring with their own wires detached and given back: 17 nets rerouted, the touched ones; components, pins and special nets equal; flow extraction figures",
eco-trial-1,2026-12-26,lbist_top_eco,signoff --only,0.685,0.000,0.055,,,38511,772528,"logic, layout and timing groups of the ECO top: all pass; goals wait for the bench figures",signoff-eco-2.1-1
eco-trial-2,2026-12-26,lbist_top_eco,signoff --only drc lvs,,,,,0,,,"DRC and LVS of the ECO top pass",signoff-eco-2.1-1
function-eco-2.1,2026-12-26,lbist_top_eco,signoff --only function,,,,,,,,"patched bench 11 of 11 runs, coverage 99.73% lines and 99.13% branches, mutants 29 of 30 and 20 of 20; the patched bench fails 7 of 11 runs on release 2.0's RTL (runs/mutants_eco.rst)",
signoff-eco-2.1-1,2026-12-26,lbist_top_eco,signoff --record,0.685,0.000,0.055,,0,38511,772528,"SIGNOFF PASS (31 checks) on the working build, nets_rerouted 17, cells added, removed, moved and resized 0; figures recorded in runs/signoff.csv",
ci-2.1-1,2026-12-26,all,CI,,,,,,,,"bash .ci/run on a fresh clone of 3795b1c with an empty HOME: make ci with the patched bench, coverage and mutants, passes in 577 s",
release-signoff-2.1,2026-12-26,all,make signoff --release,0.685,0.000,0.055,,0,38511,772528,"fresh clone of 1aa937e: SIGNOFF PASS for lbist_engine, lbist_top and lbist_top_eco, every release 2.1 check passes, but release 2.0's own checks stop on a shell syntax error (runs/release_2_1.rst)",release-signoff-2.1-2
release-signoff-2.1-2,2026-12-26,all,make signoff --release,0.685,0.000,0.055,,0,38511,772528,"fresh clone of 93ed691, empty build folder, 2,476 s, exit 0: SIGNOFF PASS at lbist_engine (28), lbist_top (30) and lbist_top_eco (31), every own check of both tops passes; figures of release 2.1's top; all three layouts byte for byte the working build's (runs/release_2_1.rst)",
handoff-release-2.1,2026-12-26,all,hand-off,,,,,,,,"make handoff THREADS=8 HANDOFF_RUN=handoff-release-2.1 in the release run's clone, 174 s: engine, release 2.0 and release 2.1 top views; 2.1 abstract equal to 2.0's, 4 spares marked used, 10 of 38 GDS layers changed, all metal or via (runs/release_2_1.rst)",
ci-release-2.1,2026-12-26,all,CI,,,,,,,,"bash .ci/run on a fresh clone of 44c4d8c with an empty HOME: make ci with the patched bench, coverage and mutants and the ECO checks' tests, passes in 636 s",
top-3.0-baseline,2026-12-26,lbist_top,route,,,,27,,,,"release 3.0 RTL on release 2.0's flow: tree stage spread 0.362 ns (SRAM clocks on upper nets, stage repairs), global route 38 then 27 edges over the reserve",top-3.0-a1
top-3.0-a1,2026-12-26,lbist_top,route,,,,26,,,,"wire figures fitted on release 2.1's routed clock nets, SRAMs on leaves, tree held through the stage's repairs, upper tree nets routed ahead on Metal4-TopMetal1: spread 0.149 ns at the tree stage, 0.280 ns routed (flow's extraction)",top-3.0-a2
top-3.0-a2,2026-12-26,lbist_top,route,,,,22,,,,"estimates from the platform's extraction rules: spread 0.142 ns at the tree stage, 0.255 ns routed (flow)",top-3.0-a3
top-3.0-c1,2026-12-26,lbist_top,global route,,,,411,,,,"central channel 11.34 um to the north channel: 368 edges over at the first route, 411 after the repairs, in row N's gaps; the spare cluster first stood in a row cut short by row N",top-3.0-c3
top-3.0-a3,2026-12-26,lbist_top,route,,,,34,,,,"tree priced and routed on Metal5-TopMetal1, leaves routed ahead, tree cells fixed, spare flops kept on leaves in the margins: spread 0.139 ns at the tree stage, 0.197 ns routed in the flow's extraction, 0.354 ns with sign-off's parasitics; the same flow on a fresh clone (release-trial-3.0, eb30f80) read 0.351 ns",top-3.0-a4
release-trial-3.0,2026-12-26,all,make signoff --release,0.9995,0.000,0.060,5,,,,"fresh clone of eb30f80 (layout of top-3.0-a3 without the spare change): SIGNOFF PASS at the engine, the top fails only the record of its figures; own checks miss the spread (0.351 ns), 11 spare flops over 150 um from a leaf with room and 5 edges over the reserve",record-signoff-3.0
top-3.0-c2,2026-12-26,lbist_top,global route,,,,331,,,,"placement density at most 40% over the north channel's segment: 158 edges over at the first route, 331 after the repairs",top-3.0-c3
top-3.0-c3,2026-12-26,lbist_top,global route,,,,29,,,,"north strip 10 um to the north channel: 29 edges over after the repairs, still in the segment",top-3.0-c5
top-3.0-c4,2026-12-26,lbist_top,global route,,,,70,,,,"scan enable trunks to the engines along the central channel first: 214 edges over at the first route, 70 after the repairs",top-3.0-c5
top-3.0-a4,2026-12-26,lbist_top,route,0.366,,0.025,18,,,,"sign-off's extraction rules and cut resistances for the top's estimates and extraction: spread 0.115 ns at the tree stage, 0.231 ns routed, 0.364 ns after the routed repair (sign-off's parasitics); engines' edge registers 0.41 to 0.44 ns from their retiming registers without strip balancing",top-3.0-a7
top-3.0-a5,2026-12-26,lbist_top,route,,,,17,,,,"wire figures fitted on top-3.0-a4's routed clock nets with plain estimates: 0.096 ns at the tree stage, 0.405 ns routed",top-3.0-a7
top-3.0-a6,2026-12-26,lbist_top,route,,,,34,,,,"double spacing on TopMetal1 for the upper clock nets: 0.528 ns routed (on Metal5 too: 159 edges over, the stage stopped)",top-3.0-a7
top-3.0-c5,2026-12-26,lbist_top,global route,,,,15,,,,"row N's west SRAM 20.16 um further west: 15 edges over, the spot moved to x 900 um",top-3.0-final
top-3.0-a7,2026-12-26,lbist_top,route,0.499,,0.032,18,,,,"strip balancing kept, routed slew aim 0.19 ns, design repair margins 30%, second routed round: spread 0.305 ns (sign-off's parasitics); engines within 0.3 ns; partition budget hold at u_engine0/chan_in[6] -0.009 to -0.014 ns",top-3.0-final
top-3.0-final,2026-12-26,lbist_top,route,1.039,,0.056,41,,,,"SRAM clocks on a leaf of their own where no leaf keeps room, engine inputs buffered against their hold budget (344 buffers): spread 0.134 ns at the tree stage, 0.287 ns with sign-off's parasitics, partition budgets pass, spare flops within 139.7 um of a leaf with room",record-signoff-3.0
record-signoff-3.0,2026-12-26,all,make signoff --record,1.039,0.000,0.056,46,0,,791429,"fresh clone of 5f5772d: SIGNOFF PASS at both levels, figures recorded; own checks fail the scan trace and the top's floorplan check on the spare flops kept on leaves (fixed in 873c234), and the floorplan measures on the spread (0.287 ns) and 46 edges over the reserve; the revision rehearsal then stopped on DRT-0073 at the unused tie's pin",record-signoff-3.0-2
top-3.0-density,2026-12-26,lbist_top,route,,,,11,,,,"second layout, placement density 0.63 with the final flow (9d771b7): 12 edges over at the first route, 11 after the repairs; spread 0.154 ns at the tree stage, 0.294 ns routed",
record-signoff-3.0-2,2026-12-26,all,make signoff --record,,,,46,,,,"fresh clone of 9d771b7 (a free site beside each revision tie cell, second-round clock slew repair): SIGNOFF PASS at both levels and the rehearsal's tie pin routed, but the spread rose to 0.571 ns, engine 1's edge registers to 0.301 ns and a domain 0 retiming register left its strip; taken back in 1b3ab8d",
release-signoff-3.0,2026-12-26,all,make signoff --release,1.039,0.000,0.056,46,0,38829,791429,"fresh clone of 6867120, empty build folder, 1,793 s, exit 2: SIGNOFF PASS at lbist_engine (28) and lbist_top (30); own checks pass but the floorplan measures (spread 0.287 ns, 41 edges over the reserve, 2 groups on marked gcells); engine DEF and GDS byte for byte release 2.0's (runs/release_3_0.rst)",
handoff-release-3.0,2026-12-26,all,hand-off,,,,,,,,"make handoff THREADS=8 HANDOFF_RUN=handoff-release-3.0 in the release run's clone, 83 s: engine and top views, both abstracts equal to release 2.1's, corner order checked",
revision-rehearsal-3.0,2026-12-26,lbist_top,ECO route,,,,,,,,make revision-rehearsal on the release layout (clone of record-signoff-3.0): the detailed route stops with DRT-0073 at u_registers.u_revision.g_bit[0].u_high/L_HI; bit 1 alike; removing the fill or rerouting 23 crossing nets does not open it,
drc-full-engine,2026-12-26,lbist_engine,signoff --only drc,,,,,0,,,"make drc-full on the engine GDS that release 3.0 rebuilds byte for byte: 862 rules with the kit's extra decks, 0 markers, 441 s",
ci-3.0,2026-12-26,all,CI,,,,,,,,"bash .ci/run on a fresh clone of dd2acc9 with an empty HOME: make ci with the bench, coverage, mutants, properties and the own checks' tests, passes in 468 s",
drc-full-top,2026-12-26,lbist_top,signoff --only drc,,,,,0,,,"make drc-full DRC_LEVEL=lbist_top in the release run's clone, on its GDS: 862 rules with the kit's extra decks, sign-off's drc check passes, 2,280 s",
ci-3.0-2,2026-12-26,all,CI,,,,,,,,bash .ci/run on a fresh clone of 5c23312 with an empty HOME: make ci passes in 500 s,
top-3.0-a8,2026-12-26,lbist_top,route,,,,25,,,,"the built tree evened out on its own global routes priced with sign-off's rules (20 cells in 3 rounds): spread 0.143 ns at the tree stage, 0.150 ns at the global route, 0.234 ns routed (flow's extraction); upper clock nets extract at 0.78 to 1.19 times the global route's estimate; the routed repair stopped on 4 clock slew limits; not taken",top-3.0-a9
top-3.0-a9,2026-12-26,lbist_top,route,,,,24,,,,"the built tree evened out on trial routes of the whole design extracted as sign-off extracts (4 rounds): spread 0.233 ns on the last trial route, 0.249 ns at the global route, 0.207 ns routed, 0.267 ns after the routed repair; a window round the median did not converge (0.377 ns); with a free site beside each revision tie cell the global route ended 148 edges over; not taken",
top-3.0-g1,2026-12-26,lbist_top,global route,,,0.021,186,,,,"SRAM 1's read data and the central nets through the north channel (110) routed ahead on Metal5 to TopMetal1: 150 edges over at the first route, 186 after the repairs",top-3.0-g9
top-3.0-g2,2026-12-26,lbist_top,global route,,,0.016,121,,,,the central nets alone (47) routed ahead on Metal5 to TopMetal1: 158 then 121 edges over,top-3.0-g9
top-3.0-g3,2026-12-26,lbist_top,global route,,,0.017,78,,,,SRAM 1's read data alone (63) routed ahead: 30 then 78 edges over,top-3.0-g9
top-3.0-g4,2026-12-26,lbist_top,global route,,,0.007,31,,,,loader 0's nets to SRAMs 0 and 1 alone (58) routed ahead: 23 then 31 edges over,top-3.0-g9
top-3.0-g5,2026-12-26,lbist_top,global route,,,0.029,23,,,,loader 0's nets and SRAM 1's read data over 200 um (184) routed ahead: 27 then 23 edges over,top-3.0-g9
top-3.0-g6,2026-12-26,lbist_top,global route,,,0.014,,,,,"as g5 with half of Metal5 taken over the north channel: 790 edges over at the first route, the incremental route ended 1,422 tracks over (GRT-1288)",top-3.0-g9
top-3.0-g7,2026-12-26,lbist_top,global route,,,0.021,74,,,,the 490 nets between the central and north channels routed ahead: 17 then 74 edges over,top-3.0-g9
top-3.0-g8,2026-12-26,lbist_top,global route,,,0.045,,,,,"global placement without its own buffering: 612 edges over at the first route, 155 tracks after the repairs (GRT-1288), which the stage's old count read as 0 edges; the count now stops there",top-3.0-g9
top-3.0-g9,2026-12-26,lbist_top,global route,1.055,,0.100,12,,39095,,"gaps between the engine pairs blocked for global placement and hold repaired again after the capacitance repair: 12 then 12 edges over, spread 0.107 ns at the tree stage and 0.183 ns at the global route; over six placements 2 to 86 edges after the repairs (release flow 7 to 140), one far worse; not taken",
revision-rehearsal-3.0-2,2026-12-26,lbist_top,metal-only change,,,,,0,,,"make revision-rehearsal with the ECO stage of d00f305 on a copy of the release run's build, 12 min: bit 0 takes the nearest routed tie-high cell (15.6 um away) since its own has no access point; 2 nets rerouted with no violation; frozen, placement, macros, grid, routing, antenna, DRC and LVS pass; the GDS differs in Metal2, Via1, Via2 and Metal3 only; the reset check reads ID 4c420301 on its netlist",
rebuild-3.0-2,2026-12-26,all,layout,,,,46,,,,"make eco-top gds-top THREADS=8 on a fresh clone of d00f305 with an empty build folder: the engine's 9_final.def and the top's 10_eco.def equal the release run's byte for byte (sha256 a876c594 and 5352c551), so the changed overflow count and ECO stage leave release 3.0's layout as it is",
top-3.0-a9-trim,2026-12-26,lbist_top,ECO,,,,24,,,,"a9's layout with its leaves trimmed on the routed top's extraction (a buffer in front or a resize): 226 leaves gave 0.221 ns, 536 leaves 0.271 ns in the flow's extraction after the repair's second round; dropped",top-3.0-final-2
trial-signoff-3.0-a9,2026-12-26,all,make signoff --record,1.133,0.000,0.036,22,0,38347,781272,"fresh clone of d3f9d0d (a9's flow: tree evened out on trial routes, no strip balancing), 1,960 s: SIGNOFF PASS at both levels; spread 0.261 ns against 0.233 ns at the tree stage, engines within 0.3 ns; the floorplan check fails on a retiming register pushed across the die's centre line; not kept",top-3.0-final-2
top-3.0-a10,2026-12-26,lbist_top,ECO,1.080,,0.055,16,,,,"a9 with sizes and the rounds' slew repair held to 0.18 ns: 0.192 ns at the tree stage, 0.231 ns final in the flow's extraction, the routed repair changed no clock cell, no engine input buffer; the floorplan check fails on a retiming register outside its half",top-3.0-final-2
top-3.0-a10-held,2026-12-26,lbist_top,ECO,,,,11,,,,"a10 with the retiming registers held from the placement on: 0.169 ns at the tree stage, 0.172 ns routed, but the routed repair's detailed route stopped with 611 violations (shorts on Metal5 and TopMetal1 after an incremental route that moved 66 untouched nets)",top-3.0-final-2
top-3.0-final-2,2026-12-26,lbist_top,ECO,0.820,,0.059,29,,,,"a10 with the retiming registers held only while the engines' diodes are legalized (edb0a2f): 0.192 ns at the tree stage, 0.218 ns routed, 0.232 ns final in the flow's extraction; floorplan check passes",
record-signoff-3.0-3,2026-12-26,all,make signoff --record,1.036,0.000,0.040,26,0,38274,785791,"fresh clone of edb0a2f, 2,050 s: SIGNOFF PASS at both levels, figures recorded (be47695); own checks pass but the floorplan measures: spread 0.226 ns against 0.192 ns at the tree stage (growth met), 26 gcell edges over, 3 spare groups on marked gcells; engines 0.174 to 0.223 ns",
revision-rehearsal-3.0-3,2026-12-26,lbist_top,metal-only change,,,,,0,,,"make revision-rehearsal THREADS=3 in the clone of record-signoff-3.0-3 (the release layout), 17.5 min beside other runs: bit 0 takes the nearest routed tie-high cell (20.6 um away); 2 nets rerouted with no violation; frozen, placement, macros, grid, routing, antenna, DRC and LVS pass; the GDS differs in Metal2, Via1, Via2 and Metal3 only; the reset check reads ID 4c420301 on its netlist",
release-signoff-3.0-2,2026-12-26,all,make signoff --release,1.036,0.000,0.040,26,0,38274,785791,"fresh clone of be47695, empty build folder, 2,013 s, exit 2: SIGNOFF PASS at lbist_engine (28) and lbist_top (30); own checks pass but the floorplan measures: spread 0.226 ns against 0.192 ns at the tree stage (growth met, 0.20 ns missed), 26 gcell edges over, 3 spare groups on marked gcells; engines 0.174 to 0.223 ns slow with no clock cell changed after routing; top DEF equal to record-signoff-3.0-3's, engine DEF and GDS to release 2.0's",
handoff-release-3.0-2,2026-12-26,all,hand-off,,,,,,,,"make handoff THREADS=8 HANDOFF_RUN=handoff-release-3.0-2 in the release run's clone, 84 s: engine and top views, both abstracts equal to release 2.1's, corner order checked, clean tree",
drc-full-top-2,2026-12-26,lbist_top,signoff --only drc,,,,,0,,,"make drc-full DRC_LEVEL=lbist_top THREADS=4 in the clone of record-signoff-3.0-3 (the release layout), beside the release run: 862 rules with the kit's extra decks, sign-off's drc check passes, 2,323 s",
ci-3.0-3,2026-12-26,all,CI,,,,,,,,bash .ci/run on a fresh clone of 4c56a7f with an empty HOME: make ci passes in 442 s,
handoff-parasitics-3.0,2026-12-26,all,hand-off,,,,,,,,"make handoff THREADS=4 on copies of release-signoff-3.0-2's databases with the extraction in OpenROAD as sign-off extracts: 101 s; each level's typical SPEF equals sign-off's but for the date, every net's slow and fast capacitance within rounding; the earlier hand-off carried 616.94 pF against sign-off's 593.29 pF in the top's typical SPEF",
census-3.0,2026-12-27,all,power census,,,,,,,,"make power-census on release-signoff-3.0-2's layouts, 4 threads, about 5.5 minutes: workload 130.43 mW against sign-off's 130.33 mW (+0.08%), block flat 106.64 mW in the workload, 96.04 mW idle, 108.91 mW with domain 0 alone; engine 18.25 mW workload, 10.58 mW idle, 0.005 mW gated; each station 5.04 mW idle",
tree-4.0-1,2026-12-26,lbist_top,global route,,,,163,,,,"domain gates at the trunk's end, gated parts built from them, free part delayed after the tree stage's repairs: 3,793 hold buffers at the tree stage and 3,428 at the global route; the stage stopped over the budget of 63",tree-4.0-2
tree-4.0-2,2026-12-27,lbist_top,route,0.202,0.000,0.054,17,0,111948,4561585,"free part delayed before the repairs (11 buffers): tree stage 0.229 ns after rounds of 0.353, 0.190, 0.246 and 0.395 ns, routed 0.221 ns (layout tool's extraction); engine 0's edge 0.272 ns from its station; a strip spare flop 303 um from a free leaf",tree-4.0-3
tree-4.0-3,2026-12-27,lbist_top,route,,,,21,,110602,4565954,"half shifts over six rounds: tree stage 0.177 ns, routed 0.182 ns (layout tool's extraction); the routed repair stopped with an SRAM data input at 0.45 ns of slew against 0.38 ns after its second round",tree-4.0-4
tree-4.0-4,2026-12-27,lbist_top,global route,,,,83,,,,"whole shifts, engines at their edge registers' insertion, spare flops on free leaves: tree stage 0.182 ns; hold repaired to 0.1 ns everywhere added 3,241 buffers on 1,916 ends at the global route, and the stage stopped",tree-4.0-5
tree-4.0-5,2026-12-27,lbist_top,route,,,,36,,,,half shifts with engines at their edge insertion and more routed repair rounds: tree stage 0.232 ns; the routed repair stopped when the layout tool's extraction found 166 faults after its first round,tree-4.0-6
tree-4.0-6,2026-12-27,lbist_top,route,0.624,0.000,0.053,21,0,111470,4543675,"hold to 0.1 ns at SRAM inputs and 0.03 ns elsewhere (1,357 hold buffers at the global route), gate opened by the launch: tree stage 0.198 ns, routed 0.221 ns in the layout tool's extraction and 0.207 ns with sign-off's parasitics (SRAM clock pins apart); slack from signoff --only on that layout",tree-4.0-7
tree-4.0-7,2026-12-27,lbist_top,route,1.012,0.000,0.051,15,0,111101,4540039,"routed wires extracted in OpenROAD as sign-off extracts them: tree stage 0.211 ns, routed 0.193 ns; taken for the release",
tree-4.0-8,2026-12-27,lbist_top,tree stage,,,,,,,,"a buffer in front decided on the whole shift: rounds 0.314, 0.204, 0.208, 0.225 and 0.264 ns, drifting apart; stopped, not taken",
tree-4.0-9,2026-12-27,lbist_top,tree stage,,,,,,,,"tree-4.0-7's flow with a free site on either side of each revision tie cell: the tree stage stopped, no leaf with room within 200 um of the schedule table's clock pin; not taken",
ties-4.0,2026-12-27,lbist_top,revision rehearsal,,,,,,,,"on tree-4.0-2's layout, the metal-only stage without its fallback moved all eight revision bits to tie-high and back with no router violation; with free sites on tree-4.0-2's flow, rehearsals of bits 0 and 5 up and bit 0 down passed their eight check groups, about 18 to 19 minutes each at 4 threads",
record-signoff-4.0,2026-12-27,all,signoff,1.012,0.000,0.065,13,0,38915,784111,"make signoff THREADS=8 SIGNOFF_FLAGS=--record on a fresh clone of 6a57b25, 3,094 s: SIGNOFF PASS at both levels; spread 0.193 ns, growth -0.018 ns; floorplan measures fail only on 13 gcell edges; power 114.11 mW; census idle 28.73 mW flat",
ci-4.0,2026-12-27,all,CI,,,,,,,,bash .ci/run on a fresh clone of 6a57b25 with an empty HOME: make ci passes in 713 s,
revision-rehearsal-4.0,2026-12-27,lbist_top,revision rehearsal,,,,,0,,,"make revision-rehearsal THREADS=4 REHEARSAL_BIT=0 on the layout of record-signoff-4.0 (the release layout), 1,108 s: bit 0 moved to its own tie-high cell, eight check groups pass, GDS differs in Metal2, Via1, Via2 and Metal3 only",
ci-4.0-2,2026-12-27,all,CI,,,,,,,,bash .ci/run on a fresh clone of ab4c4e0 with an empty HOME: make ci passes in 726 s,
release-signoff-4.0,2026-12-27,all,signoff,1.012,0.000,0.065,13,0,38915,784111,"make signoff THREADS=8 SIGNOFF_FLAGS=--release on a fresh clone of 3df61a0, 2,944 s: SIGNOFF PASS at both levels, top DEF equal to record-signoff-4.0's (5a134c60), engine byte-identical to release 2.0; floorplan measures fail only on 13 gcell edges (pending); spread 0.193 ns; power 114.11 mW; census idle 28.73 mW flat",
handoff-release-4.0,2026-12-27,all,hand-off,,,,,,,,"make handoff THREADS=8 HANDOFF_RUN=handoff-release-4.0 in the release run's clone, 116 s: both abstracts equal to release 2.1's, corner order checked, the top's typical SPEF equal to sign-off's but for its date",
release-signoff-4.0-2,2026-12-27,all,signoff,1.012,0.000,0.065,13,0,,,"make signoff THREADS=8 SIGNOFF_FLAGS=--release on a fresh clone of f8c6886 (records only after 3df61a0), with drc-full-top-4.0 beside it: 4,163 s, exit 2 on the floorplan measures' overflow alone; SIGNOFF PASS at both levels; top DEF 5a134c60 and engine DEF and GDS as the release run's",
census-4.0,2026-12-27,lbist_top,power census,,,,,,,,"make power-census with the census that reports each closed domain and its targets, on release-signoff-4.0-2's layouts: 427 s, pass; idle 28.733 mW flat, a closed domain 0.0074 to 0.0077 mW (engine 0.0049, station up to 0.0010, gate and clock cells 0.0018), workload 114.11 mW against sign-off's 114.11",
drc-full-top-4.0,2026-12-27,lbist_top,signoff --only drc,,,,,0,,,"make drc-full DRC_LEVEL=lbist_top THREADS=4 on the GDS of release-signoff-4.0-2 (the release layout): 862 rules with the kit's extra decks, sign-off's drc check passes, 5,156 s; the extra decks' marker files empty, 774 NW.b1 entries of the wells deck all inside the kit's 512x64 SRAMs",
ci-4.0-3,2026-12-27,all,ci,,,,,,,,"bash .ci/run with an empty HOME on a fresh clone of 628f291 (the census with its targets and new cases): every step passed, 1,493 s beside the extra DRC rules",
ci-4.0-4,2026-12-27,all,ci,,,,,,,,"bash .ci/run with an empty HOME on a fresh clone of f269b9d (the release 4.0 run record and the revision tie sites' pending row): every step passed, 1,068 s",
channels-4.0,2026-12-27,lbist_top,channel census,,,,13,,,,"make channel-census on release-signoff-4.0-2's global route (commit f8c6886), 17 s: PASS, matching the router at all 13 reported edges; 37 of 229 pieces under 20% free at their worst cut",
engine-views-5.0,2026-12-27,lbist_engine,views,,,,,,,,"make views-engine THREADS=4 on a copy of release-signoff-4.0-2's engine build with the engine flow extracting as sign-off (commit 8b52c25), 32 s: SPEF equal to sign-off's but for the date, DEF a876c594 and GDS 0caf9cbb unchanged, insertion 0.015 ns longer at the slow corner",
review-5.0-ports,2026-12-27,lbist_top,review,,,,,,,,"side-by-side simulation of release 4.0's and 5.0's decoder and loaders with SRAM models: 24 random runs, 2,014 resets, 563,842 SRAM writes, equal at every edge; a planted early odd part found at cycle 28",
trial-5.0-1,2026-12-27,lbist_top,global route,0.991,,0.074,34,,,,"record write data registers on a 32-bit record bus with shared strobes, 4 threads: first route 28 edges over; synthesis merged the eight registers' load gates",trial-5.0-3
trial-5.0-2,2026-12-27,lbist_top,global route,,,,132,,,,"trial-5.0-1 with the write data registers placed under their pins: 148 edges over at the first route, stage stopped",trial-5.0-3
trial-5.0-3,2026-12-27,lbist_top,global route,1.139,,0.032,27,,,,"own strobes for each write data register, record words on the host bus's data wires, load bus registers beside the engines' load pins: first route 29 edges over",trial-5.0-5
trial-5.0-4,2026-12-27,lbist_top,global route,1.138,,0.007,23,,,,"row gaps 60 um (N, S) and 24 um (M), engine gaps free at the first placement: first route 29",trial-5.0-5
trial-5.0-5,2026-12-27,lbist_top,global route,1.146,,0.039,3,,,,"load word gates at the median of register and captures: first route 3 edges over; with the placer's seeds 2 to 5: 72 (stage stopped), 9, 44 and 11 after the repairs",trial-5.0-8
trial-5.0-6,2026-12-27,lbist_top,global route,1.090,,0.039,9,,,,"one capture choice for load bus and host reads: first route 64 edges over; dropped",
trial-5.0-7,2026-12-27,lbist_top,global route,,,,192,,,,"start check fenced into the central channel, row M 198 um, central channel 114 um, row M gap 36 um: first route 179 edges over, stage stopped; dropped",
trial-5.0-8,2026-12-27,lbist_top,global route,1.101,,0.030,6,,,,"trial-5.0-7 without the fence (commit 0753874's flow): first route 8 edges over; seeds 2 to 5: 37, 5, 16 and 13 after the repairs; census 22 of 227 pieces under 20% free at the first route",
trial-5.0-9,2026-12-27,lbist_top,global route,,,,41,,,,"trial-5.0-6's capture choice with the host read return registers placed by query: first route 135 edges over, seeds 2 and 4: 40 and 46 after the repairs, in row M's gap beside u_record_ram5; dropped",
ci-5.0-1,2026-12-27,all,ci,,,,,,,,"bash .ci/run with an empty HOME on a fresh clone of 0753874 (release 5.0's RTL, checks and flow): every step passed, 1,173 s",
record-signoff-5.0,2026-12-27,all,signoff,,,,,,,,"make signoff THREADS=8 SIGNOFF_FLAGS=--record on a fresh clone of 0753874: the top's ECO stage stopped, its repair of the engines' scan outputs left one 0.001 ns short of the top's share",record-signoff-5.0-2
record-signoff-5.0-2,2026-12-27,all,signoff,1.092,0.000,0.052,6,0,38846,782886,"make signoff THREADS=8 SIGNOFF_FLAGS=--record in record-signoff-5.0's clone after commit 2d7de8a, 3,626 s: SIGNOFF PASS at both levels; power 112.76 mW; census idle 28.06 mW flat; own checks fail on the 6 edges, the spread 0.210 ns, the top floorplan check's typed row height (fixed in 6096f5f) and the channel census's 20% share",
ci-5.0-2,2026-12-27,all,ci,,,,,,,,"bash .ci/run with an empty HOME on a fresh clone of 1e85455 (release 5.0's records): every step passed, 1,624 s",
