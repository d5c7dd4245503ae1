Release 5.0 run
===============

Release 5.0 was built by run release-signoff-5.0: ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` on a fresh clone of commit 982b153 with an empty
build folder. It took 3,177 s and exited 2, because the project's floorplan
measures fail on the global route's overflow and the channel census on the
channels' free share, which both stand in ``signoff/pending``::

  SIGNOFF PASS lbist_engine: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS lbist_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
  flat_timing: PASS (4 sessions, slow, fast x func, shift)
  topmetal2_spacing: PASS (no TopMetal2 shape within 5.0 um of a line over 5.0 um wide for more than 50.0 um)
  floorplan_measures: FAIL (1 faults)
  clock_slew: PASS (12 sessions)
  partition_budgets: PASS (4 sessions, 18576 port paths)
  floorplan check: PASS
  floorplan check: PASS
  scan shift: PASS
  reset four-state: PASS
  properties: PASS
  properties: PASS (the domain clock checks)
  properties: PASS (the decoder's cases)
  properties: PASS (the acknowledge cases)
  properties: PASS (the comparison with release 4.0's RTL)
  test-release-rtl: PASS, the check fails on the bad input with each expected fault
  test-properties: PASS
  power census: PASS
  channel-census: FAIL (20 pieces under 20% free)

The floorplan measures' one fault and the register clock spread, which now
meets its target::

  FAIL congestion: 6 gcell edges over the router's reserve after the repairs (none allowed)
  lbist_top     7906 registers  insertion 2.837 to 3.012, mean 2.931, skew 0.176
               the tree stage's own figure 0.142 (build/lbist_top/6_cts_clock.rpt), growth +0.034

No spare group stands on a marked gcell. The engines' edge registers and
their retiming registers spread over 0.251, 0.250, 0.251 and 0.206 ns at the
slow corner and 0.106, 0.124, 0.125 and 0.107 ns at the fast corner. Flat
timing across both levels gives setup +1.071 ns and hold +0.003 ns, the
latter at a channel input (``dom1_chan_in[398]``). The top's chains hold
1,760 to 1,762 flops for domains 0 and 1 and 1,577 to 1,580 for domains 2 and
3.

The engine's final DEF and GDS equal release 2.0's byte for byte (sha256
a876c594 and 0caf9cbb). The top's final DEF equals that of run
record-signoff-5.0-5 (sha256 8062c394), which wrote the figures of
``runs/signoff.csv`` that the release run's record check compared.

The power census ran as the last step but one::

  workload with each engine at sign-off's 18.074 mW: 112.34 mW, sign-off 112.76 mW (-0.38%)
  block, flat: 56.236 mW in the workload, 28.005 mW idle, 57.195 mW with domain 0 alone
  target MET: domain 0 closed, idle: 0.0074 mW against at most 0.5 mW (engine 0.0049, station 0.0007, gate and 161 clock cells 0.0018)

The channel census of the first route (``make channel-census`` with
``--first-pass --free-share 0.2``) finds 20 pieces under a fifth free, the
worst 3% in the north channel at x 1,195 and 2,030 um and 7% in the central
and south channels, and matches the router at all 7 of its edges over the
reserve.

Sign-off excerpts are in ``runs/signoff/lbist_engine.txt`` and
``runs/signoff/lbist_top.txt``. Release 4.0 against 5.0, with a cause for
every row, is ``runs/release_5_0_figures.rst`` (``make release-compare
RELEASE_RUN=release-signoff-5.0`` in the release run's clone).
Release 4.0's figures come from run rebuild-4.0, which rebuilt its release
commit 3df61a0 to the same top DEF (5a134c60) and signed off both levels
with the record check passing against release 4.0's own figures.

Mutants and coverage
--------------------

Sign-off's mutant check on the released testbench caught 28 of the 30
mutants drawn over all modules and 19 of the 20 in control logic, against
bars of 26 and 14. The three survivors are release 4.0's: domain 3's gate
enable held open by its launch term, a seed slot's free flag in engine 3's
record buffer, and a launch condition of the scheduler's first record
(``runs/mutants_top.rst``). None lies in the decoder's new logic, whose
planted faults the decoder's cases catch (``make test-decoder-reset``). Line
and branch coverage are 99.74% and 99.15%. The decoder's one uncovered
branch is a ``READ_MEM`` entry that waits for room in the response queue,
which the released testbench does not reach and the decoder's stalled-answer
cases do.

Metal-only path
---------------

``make revision-rehearsal THREADS=4 REHEARSAL_BIT=0`` in the clone of run
record-signoff-5.0-5, whose layout is the release's, moved bit 0 from its
tie-low cell to its own tie-high cell without a free site beside it::

  eco: revision bit 0: 1 gate inputs from the tie-low net u_registers.u_revision.revision\[0\] to the tie-high net _11677_ of u_registers.u_revision.g_bit\[0\].u_high

The rehearsal took 1,686 s (run revision-rehearsal-5.0). Its eight check
groups pass, and the GDS differs from the base's in Metal2, Via1, Via2 and
Metal3 alone, within a few micrometres of the bit's cells::

  PASS  frozen       7 of 7 items passed, 373 s
  PASS  routing      6 of 6 items passed, 675 s
  PASS  drc          3 of 3 items passed, 1177 s
  PASS  lvs          13 of 13 items passed, 1555 s
  gds_layers: Metal2.drawing (10/0, metal) differs, XOR 0.458 um2 in 2 polygons within (758.29 1123.36) (760.43 1125.33)

Hand-off
--------

``make handoff THREADS=8 HANDOFF_RUN=handoff-release-5.0`` in the release
run's clone took 167 s and exited 0. It writes the engine's and the top's
views to ``build/handoff/lbist_engine`` and ``build/handoff/lbist_top``::

  handoff_abstract: PASS build/handoff/lbist_top/lbist_top.lef has release 2.1's outline 2820 by 2020 um, its 4213
    signal pins and 3 supply pins (views/reference/release_2_1_abstract.json)
  handoff_corners: PASS 4214 clock-to-output tables ordered fast < typ < slow; shortest delay fast 1.422 ns, typ
    2.110 ns, slow 3.307 ns
  handoff_spares: build/handoff/lbist_top/lbist_top_spares.csv lists 1440 spare cells in 90 groups, 31 of them used
  handoff_manifest: build/handoff/lbist_engine/MANIFEST.txt lists 17 files
  handoff_manifest: build/handoff/lbist_top/MANIFEST.txt lists 22 files

The 31 spares that the list counts as used are the spare flops whose clock
pin stays on its own leaf of the free clock. The engine's abstract check and
views are release 2.0's. The picture of the routed top
(``runs/pictures/lbist_top_routed.png``) was drawn in the release run's clone
before the hand-off.

Extra DRC rules
---------------

A release run of a design this size leaves out the kit's extra DRC rules.
``make drc-full DRC_LEVEL=lbist_top THREADS=4`` (run drc-full-top-5.0) ran
them on the top GDS of run record-signoff-5.0-5, whose top DEF is the
release's (8062c394), beside the release run. It took 4,017 s and passed:
862 rules including the six extra decks, sign-off's drc check with its three
items and 0 violations::

  PASS  drc          3 of 3 items passed, 4013 s
        note: black boxes, not checked inside: lbist_engine (passed in build/signoff/lbist_engine/report.json)
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
        note: density was not checked

The wells deck's marker file lists the 774 ``NW.b1`` entries of release 4.0,
inside the kit's 512 by 64 SRAMs. Unlike release 4.0's, the last extra deck's
file is not empty: it lists four ``M3.d`` (Metal3 minimum area, 0.144 um2)
markers, Metal3 pieces of 0.06 to 0.10 um2 inside the engines' outlines 0.6 um
from their channel edges (y 1,902.1 um for engines 0 and 1, 117.8 um for
engines 2 and 3). Sign-off takes them as black-box contents and does not
count them; whether the merged GDS, with the engine's own pin metal there,
keeps them was not examined. The engine's GDS is release 2.0's, on which the
extra rules passed before (run drc-full-engine, 0 markers).
