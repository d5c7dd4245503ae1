Release 4.0 run
===============

Release 4.0 was built by run release-signoff-4.0: ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` on a fresh clone of commit 3df61a0 with an empty
build folder. It took 2,944 s and exited 2, because the project's
floorplan measures fail on the global route's overflow, which stands in
``signoff/pending``::

  SIGNOFF PASS lbist_engine: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS lbist_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
  flat_timing: PASS (4 sessions, slow, fast x func, shift)
  floorplan_measures: FAIL (1 faults)
  clock_slew: PASS (12 sessions)
  partition_budgets: PASS (4 sessions, 18576 port paths)
  floorplan check: PASS
  floorplan check: PASS
  scan shift: PASS
  reset four-state: PASS
  properties: PASS
  properties: PASS (the domain clock checks)
  power census: PASS

The one fault of the floorplan measures::

  FAIL congestion: 13 gcell edges over the router's reserve after the repairs (none allowed)

No spare group stands on a marked gcell, where release 3.0 had three. The
register clock spread, release 3.0's other missed target, now meets it::

  lbist_top     7983 registers  insertion 2.859 to 3.052, mean 2.929, skew 0.193
                  10 SRAM clock pins at 2.811 to 2.928, -0.118 to -0.001 from the registers' mean
               the tree stage's own figure 0.211 (build/lbist_top/6_cts_clock.rpt), growth -0.018

The engines' edge registers and their retiming registers spread over 0.132,
0.235, 0.196 and 0.129 ns at the slow corner and 0.085, 0.105, 0.057 and
0.077 ns at the fast corner, and the routed repair changed no clock cell::

  clock slew: round 1, 0 cells upsized or nets split for slews over 0.19 ns
  eco: round 1, 759 cells new, resized or moved, 1478 nets touched, 72 wires removed

The engine's final DEF and GDS equal release 2.0's byte for byte (sha256
a876c594 and 0caf9cbb). The top's final DEF equals that of run
record-signoff-4.0 (sha256 5a134c60), which wrote the figures of
``runs/signoff.csv`` that the release run's record check compared.

The power census ran as the last step (``runs/power_4_0.rst``)::

  workload with each engine at sign-off's 18.074 mW: 114.11 mW, sign-off 114.11 mW (+0.00%)
  block, flat: 58.007 mW in the workload, 28.733 mW idle, 58.670 mW with domain 0 alone

Run release-signoff-4.0-2 repeated the release run on a fresh clone of the
records commit f8c6886, which changes no input of a stage, with the kit's
extra DRC rules running beside it. It took 4,163 s, exited 2 on the same
fault of the floorplan measures, and printed the same verdicts and checks.
Its top DEF is 5a134c60 again, and the engine's DEF and GDS are again
release 2.0's.

Sign-off excerpts are in ``runs/signoff/lbist_engine.txt`` and
``runs/signoff/lbist_top.txt``. Release 3.0 against 4.0, with a cause for
every row, is ``runs/release_4_0_figures.rst`` (``make release-compare``, from
``runs/release_3_0_figures.json``, which keeps release 3.0's figures from run
release-signoff-3.0-2).

Mutants and coverage
--------------------

Sign-off's mutant check on the released testbench caught 28 of the 30
mutants drawn over all modules and 19 of the 20 in control logic, against
bars of 26 and 14 (run record-signoff-4.0). One survivor lies in the new RTL:
the launch term of domain 3's gate enable stuck at 1, which leaves that
domain's clock running at all times. It changes power alone, so no port and
no released check can see it, and sign-off's proof of no change did not
replace it. The property ``gate_closed_when_idle`` of the domain clock checks
fails on it in every testbench run; the planted case ``start_stuck_open`` in
``tests/cases/domain_clocks`` shows so (``make test-domain-clocks``). The
other two survivors lie in ``engine_record_buffer`` (a seed slot's free flag
stuck in reset) and ``top_scheduler`` (a launch condition of the loader's
first record). Before the launch term was added, the draw had held a
survivor in the hold count (bit 5 inverted), which the directed case
``reset_closed`` catches. Line and branch coverage are 99.73% and 99.14%,
with nothing left uncovered in ``top_domain_clock``.

Metal-only path
---------------

``make revision-rehearsal THREADS=4 REHEARSAL_BIT=0`` on the release layout
(in the clone of run record-signoff-4.0, whose layout is the release's) moved
bit 0 from its tie-low cell to its own tie-high cell::

  eco: revision bit 0: 1 gate inputs from the tie-low net u_registers.u_revision.revision\[0\] to the tie-high net _10713_ of u_registers.u_revision.g_bit\[0\].u_high

The rehearsal took 1,108 s (run revision-rehearsal-4.0). Its eight check
groups pass (frozen, placement, macros, grid, routing, antenna, DRC and LVS),
with no cell added, removed, moved or resized, and the GDS differs from the
base's in Metal2, Via1, Via2 and Metal3 alone, within a few micrometres of
the bit's cells::

  PASS  frozen       7 of 7 items passed, 237 s
  PASS  routing      6 of 6 items passed, 462 s
  PASS  drc          3 of 3 items passed, 747 s
  PASS  lvs          13 of 13 items passed, 1023 s
  10/0    Metal2.drawing  metal  differs  XOR 0.458 um2 in 2 polygons within (578.29 1135.12) (580.43 1137.09)

The stage no longer falls back to the nearest routed tie cell
(``runs/respin_4_0.rst``).

Hand-off
--------

``make handoff THREADS=8 HANDOFF_RUN=handoff-release-4.0`` in the release
run's clone took 116 s and exited 0. It writes the engine's and the top's
views to ``build/handoff/lbist_engine`` and ``build/handoff/lbist_top``::

  handoff_abstract: PASS build/handoff/lbist_top/lbist_top.lef has release 2.1's outline 2820 by 2020 um, its 4213
    signal pins and 3 supply pins (views/reference/release_2_1_abstract.json)
  handoff_corners: PASS 4214 clock-to-output tables ordered fast < typ < slow; shortest delay fast 1.390 ns, typ
    2.087 ns, slow 3.337 ns
  handoff_spares: build/handoff/lbist_top/lbist_top_spares.csv lists 1456 spare cells in 91 groups, 25 of them used
  handoff_manifest: build/handoff/lbist_engine/MANIFEST.txt lists 17 files
  handoff_manifest: build/handoff/lbist_top/MANIFEST.txt lists 22 files

Each level's SPEFs are now extracted in OpenROAD from its final DEF as
sign-off extracts them. The top's typical SPEF equals sign-off's of the
release run line for line but for its date. The 25 spares that the list
counts as used are the spare flops whose clock pin stays on its own leaf of
the free clock. The engine's abstract check and views are release 2.0's.

Extra DRC rules
---------------

A release run of a design this size leaves out the kit's extra DRC rules.
``make drc-full DRC_LEVEL=lbist_top THREADS=4`` (run drc-full-top-4.0) ran
them on the top GDS of run release-signoff-4.0-2, whose top DEF is the
release's (5a134c60), beside that run. It took 5,156 s, most of it in the
first extra deck on one thread (4,573 s), and passed: 862 rules including
the six extra decks, sign-off's drc check with its three items (wires and
cells of the GDS against the database, and the deck) and 0 violations::

  PASS  drc          3 of 3 items passed, 5152 s
        note: black boxes, not checked inside: lbist_engine (passed in build/signoff/lbist_engine/report.json)
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
        note: density was not checked

The extra decks' marker files are empty. The wells deck's lists 774
``NW.b1`` entries, as the release run's own DRC does and as release 3.0's
did; all 774 lie inside the outlines of the kit's 512 by 64 SRAMs in the
final DEF, which sign-off takes as black boxes, and none counts against the
check. The engine's GDS is release 2.0's, on which the extra rules passed
before (run drc-full-engine, 0 markers).
