Release 3.0 run
===============

Release 3.0 was built and signed off by run release-signoff-3.0: ``make
signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a fresh clone of commit
6867120 with an empty build folder. It took 1,793 s and exited 2, because the
project's floorplan measures fail on two targets that stand in
``signoff/pending``::

  SIGNOFF PASS lbist_engine: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS lbist_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
  flat_timing: PASS (4 sessions, slow, fast x func, shift)
  floorplan_measures: FAIL (4 faults)
  clock_slew: PASS (12 sessions)
  partition_budgets: PASS (4 sessions, 18576 port paths)
  floorplan check: PASS
  floorplan check: PASS
  scan shift: PASS
  reset four-state: PASS
  properties: PASS

The four faults of the floorplan measures::

  FAIL spares lbist_top: congestion: group g062 (x 817.4 to 841.4 um, y 1383.5 to 1398.6 um) overlaps 1 marked gcells
  FAIL spares lbist_top: congestion: group g069 (x 1226.4 to 1253.8 um, y 1398.6 to 1413.7 um) overlaps 3 marked gcells
  FAIL spares lbist_top: congestion: 41 gcell edges over the router's reserve after the repairs, where none may be
  FAIL clock slow: the top's registers spread over 0.287 ns, against at most 0.2 ns and 0.05 ns over the tree stage's 0.134 ns

The engine's final DEF and GDS equal release 2.0's byte for byte (sha256
a876c594 and 0caf9cbb, against those of run release-signoff-2.1-2), so its
layout and figures are release 2.0's, as ``runs/release_3_0_figures.rst``
shows row by row. The top's layout equals that of run record-signoff-3.0 (the
same final DEF), which wrote the figures of ``runs/signoff.csv`` that the
release run's record check compared.

Sign-off excerpts are in ``runs/signoff/lbist_engine.txt`` and
``runs/signoff/lbist_top.txt``. Release 2.1 against 3.0, with a cause for
every row, is ``runs/release_3_0_figures.rst`` (``make release-compare``,
from ``runs/release_2_1_figures.json``, which keeps release 2.1's figures
from run release-signoff-2.1-2).

Hand-off
--------

``make handoff THREADS=8 HANDOFF_RUN=handoff-release-3.0`` in the release
run's clone took 83 s and exited 0. It writes the engine's and the top's
views to ``build/handoff/lbist_engine`` and ``build/handoff/lbist_top``::

  handoff_abstract: PASS build/lbist_engine/lbist_engine.lef has release 2.1's outline 1260.48 by 485 um, its 1163
    signal pins and 2 supply pins (views/reference/release_2_1_abstract.json)
  handoff_abstract: PASS build/handoff/lbist_top/lbist_top.lef has release 2.1's outline 2820 by 2020 um, its 4213
    signal pins and 3 supply pins (views/reference/release_2_1_abstract.json)
  handoff_corners: PASS 4214 clock-to-output tables ordered fast < typ < slow
  handoff_manifest: build/handoff/lbist_engine/MANIFEST.txt lists 17 files
  handoff_manifest: build/handoff/lbist_top/MANIFEST.txt lists 22 files

The top's folder holds its GDS (engines merged), LEF, netlist, SPEF and
Liberty at three corners in both modes, both modes' constraints as written
and resolved, the spare list and the monitor's views. The manifests name
the clone's tree as having uncommitted changes: the release comparison's
script and notes had been copied into it before the hand-off ran, and no
hand-off input was among them. The hand-off extracts with the platform's
rules, as for release 2.1, while the top's flow now extracts with sign-off's;
its SPEFs are therefore not sign-off's.

Revision rehearsal
------------------

``make revision-rehearsal`` on the release layout (run
revision-rehearsal-3.0, in the clone of run record-signoff-3.0, whose top DEF
is the release's) stops in the stage's detailed route::

  eco: revision bit 0: 1 gate inputs from the tie-low net u_registers.u_revision.revision\[0\] to the tie-high net _10634_
  eco: 2 nets touched: _10634_ u_registers.u_revision.revision\[0\]
  eco: 39355 untouched nets held as special wiring for the detailed route
  [ERROR DRT-0073] No access point for u_registers.u_revision.g_bit\[0\].u_high/L_HI (sg13g2_tiehi).

Bit 1 stops alike. Removing the fill before the route, or routing again the
23 nets whose global routes cross the tie cell, did not open the pin. In the
revision cluster the tie cells abut the gate and register of their bit, and
the unused tie's pin has no route in the base, so the base's wires close over
it. A free site on either side of each tie cell (commit 9d771b7) let the
stage route bit 0 with no violation, but that layout (run
record-signoff-3.0-2) spread its registers over 0.571 ns and moved a
retiming register out of its strip, and the change was taken back. Sign-off's
layout groups, frozen check and the GDS layer comparison were not reached.

Kit's extra DRC rules
---------------------

``make drc-full`` copies a level's sign-off configuration without its
``extra_rules = false`` line and runs sign-off's DRC alone into a folder of
its own.

* Engine: 441 s, 862 rules including the six extra decks, 0 markers, on
  release 2.0's engine GDS, which release 3.0 rebuilds byte for byte.
* Top: run drc-full-top, on the release run's own GDS after the release run,
  2,280 s for the check (38 min in all), 862 rules including the six extra
  decks, sign-off's drc check passes with its three items (wires and cells
  of the GDS against the database, and the deck). Sign-off's marker files of
  this run list 774 ``NW.b1`` entries of the wells deck, as those of the
  release run's own DRC do, and 3 ``M3.d`` entries of an extra deck, none of
  which sign-off counts against the check.
