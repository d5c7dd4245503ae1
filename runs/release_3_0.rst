Release 3.0 run
===============

Release 3.0 was built and signed off by run release-signoff-3.0-2: ``make
signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a fresh clone of commit
be47695 with an empty build folder. It took 2,013 s and exited 2, because the
project's floorplan measures fail on two targets that stand in
``signoff/pending``::

  SIGNOFF PASS lbist_engine: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS lbist_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
  flat_timing: PASS (4 sessions, slow, fast x func, shift)
  floorplan_measures: FAIL (5 faults)
  clock_slew: PASS (12 sessions)
  partition_budgets: PASS (4 sessions, 18576 port paths)
  floorplan check: PASS
  floorplan check: PASS
  scan shift: PASS
  reset four-state: PASS
  properties: PASS

The faults of the floorplan measures::

  FAIL spares lbist_top: congestion: group g062 (x 817.4 to 841.4 um, y 1383.5 to 1398.6 um) overlaps 1 marked gcells
  FAIL spares lbist_top: congestion: group g071 (x 1393.0 to 1417.0 um, y 1462.9 to 1481.8 um) overlaps 1 marked gcells
  FAIL spares lbist_top: congestion: group g089 (x 2213.8 to 2245.0 um, y 1939.1 to 1958.0 um) overlaps 1 marked gcells
  FAIL spares lbist_top: congestion: 26 gcell edges over the router's reserve after the repairs, where none may be
  FAIL clock slow: the top's registers spread over 0.226 ns, against at most 0.2 ns and 0.05 ns over the tree stage's 0.192 ns

The spread's growth over the tree stage (+0.034 ns) is within the
specification, and its 0.226 ns is over it. The engines' edge registers and
their retiming registers spread over 0.223, 0.181, 0.217 and 0.174 ns at the
slow corner and 0.092, 0.077, 0.079 and 0.084 ns at the fast corner, within
0.3 ns, and the routed repair changed no clock cell::

  clock slew: round 1, 0 cells upsized or nets split for slews over 0.19 ns
  eco: round 1, 198 cells new, resized or moved, 315 nets touched, 155 wires removed

The engine's final DEF and GDS equal release 2.0's byte for byte (sha256
a876c594 and 0caf9cbb), so its layout and figures are release 2.0's, as
``runs/release_3_0_figures.rst`` shows row by row. The top's layout equals
that of run record-signoff-3.0-3 (the same final DEF, sha256 75ae1e00), which
wrote the figures of ``runs/signoff.csv`` that the release run's record check
compared.

This layout replaces the first release 3.0 layout, released by run
release-signoff-3.0 on commit 6867120 (1,793 s, SIGNOFF PASS at both levels).
That layout's routed repair evened out the strips after routing, and it read
0.287 ns of spread against 0.134 ns at the tree stage, 41 gcell edges over
the reserve and 344 buffers in front of engine inputs. Its records below are
kept as they ran.

Sign-off excerpts are in ``runs/signoff/lbist_engine.txt`` and
``runs/signoff/lbist_top.txt``. Release 2.1 against 3.0, with a cause for
every row, is ``runs/release_3_0_figures.rst`` (``make release-compare``,
from ``runs/release_2_1_figures.json``, which keeps release 2.1's figures
from run release-signoff-2.1-2).

Hand-off
--------

``make handoff THREADS=8 HANDOFF_RUN=handoff-release-3.0-2`` in the release
run's clone took 84 s and exited 0. It writes the engine's and the top's
views to ``build/handoff/lbist_engine`` and ``build/handoff/lbist_top``::

  handoff_abstract: PASS build/lbist_engine/lbist_engine.lef has release 2.1's outline 1260.48 by 485 um, its 1163
    signal pins and 2 supply pins (views/reference/release_2_1_abstract.json)
  handoff_abstract: PASS build/handoff/lbist_top/lbist_top.lef has release 2.1's outline 2820 by 2020 um, its 4213
    signal pins and 3 supply pins (views/reference/release_2_1_abstract.json)
  handoff_corners: PASS 4214 clock-to-output tables ordered fast < typ < slow
  handoff_spares: build/handoff/lbist_top/lbist_top_spares.csv lists 1456 spare cells in 91 groups, 9 of them used
  handoff_manifest: build/handoff/lbist_engine/MANIFEST.txt lists 17 files
  handoff_manifest: build/handoff/lbist_top/MANIFEST.txt lists 22 files

The top's folder holds its GDS (engines merged), LEF, netlist, SPEF and
Liberty at three corners in both modes, both modes' constraints as written
and resolved, the spare list and the monitor's views. The nine spares that
the list counts as used are the spare flops whose clock pin stays on its own
leaf. The pictures were drawn in the clone before the hand-off, which set
them aside while it ran, so its manifests name a clean tree. The hand-off
extracts with the platform's rules, as for release 2.1, while the top's flow
extracts with sign-off's; its SPEFs are therefore not sign-off's.
The first layout's hand-off (run handoff-release-3.0, 83 s) passed the same
checks.

Revision rehearsal
------------------

``make revision-rehearsal`` on the first release 3.0 layout (run
revision-rehearsal-3.0, in the clone of run record-signoff-3.0, whose top DEF
is that layout's) stopped in the stage's detailed route::

  eco: revision bit 0: 1 gate inputs from the tie-low net u_registers.u_revision.revision\[0\] to the tie-high net _10634_
  [ERROR DRT-0073] No access point for u_registers.u_revision.g_bit\[0\].u_high/L_HI (sg13g2_tiehi).

Bit 1 stopped alike. Removing the fill before the route, or routing again the
23 nets whose global routes cross the tie cell, did not open the pin. In the
revision cluster the tie cells abut the gate and register of their bit, and
the unused tie's pin has no route in the base. A free site on either side of
each tie cell (commit 9d771b7) let the stage route bit 0, but that layout (run
record-signoff-3.0-2) spread its registers over 0.571 ns and was taken back.

The ECO stage now gives a revision bit whose other tie cell has no route in
the base the nearest tie cell of the same kind that the base routes (commit
d00f305). Run revision-rehearsal-3.0-2 ran ``make revision-rehearsal
THREADS=8`` with that stage on a copy of the first layout's release build
(12 min), and run revision-rehearsal-3.0-3 ran ``make revision-rehearsal
THREADS=3`` in the clone of run record-signoff-3.0-3, whose top DEF is the
release layout's (17.5 min, beside other runs)::

  eco: revision bit 0: its tie-high cell has no route in the base, so the nearest routed one, u_host_bridge.return_data_q\[0\]$_DFF_P__62, 20.6 um away, takes its loads
  eco: 2 nets touched: net62 u_registers.u_revision.revision\[0\]
  eco: detailed route of the touched nets: no violation, 0 antenna faults
  gds_layers: PASS 4 of 38 layers differ, none of them outside the metal and via layers

.. list-table::
   :header-rows: 1

   * - check
     - revision-rehearsal-3.0-3 (release layout)
   * - frozen: base layers, clock tree, ports, pins, pin order, outline
     - pass, 7 of 7 items
   * - placement, macros, grid, routing, antenna
     - pass
   * - DRC, LVS
     - pass
   * - GDS layers against the base's
     - Metal2, Via1, Via2 and Metal3 differ, within a box of 12 by 2 um
       beside the bit's gate; every base layer is equal

Sign-off reports SIGNOFF PARTIAL with these 8 groups passed, as for release
2.0's rehearsals, in both runs. The four-state reset check on the
rehearsal's netlist (``make reset-four-state
SIM_TOP_NETLIST=build/lbist_top_revision/10_eco.v``) reads ``ID`` as
4c420301 with every bit known, and so fails against the bench's 0x4C420300,
as it must until a release changes the revision in the RTL and bench
together. Not run: the RTL, bench, equivalence, timing and power groups,
which need the RTL of such a release. The revision cluster's own tie-high
cells stay shut in on release 3.0.

A rebuild of commit d00f305 from a fresh clone with an empty build folder
(run rebuild-3.0-2, ``make eco-top gds-top THREADS=8``) gave the engine's and
the first layout's final DEFs byte for byte (sha256 a876c594 and 5352c551),
so the ECO stage's change left that layout as it was.

Kit's extra DRC rules
---------------------

``make drc-full`` copies a level's sign-off configuration without its
``extra_rules = false`` line and runs sign-off's DRC alone into a folder of
its own.

* Engine: 441 s, 862 rules including the six extra decks, 0 markers, on
  release 2.0's engine GDS, which release 3.0 rebuilds byte for byte.
* Top: run drc-full-top-2, on the GDS of run record-signoff-3.0-3, whose
  top DEF is the release run's, beside the release run, 2,323 s for the
  check (39 min in all), 862 rules including the six extra decks; sign-off's
  drc check passes with its three items (wires and cells of the GDS against
  the database, and the deck). Its marker files list 774 ``NW.b1`` entries
  of the wells deck, as the release run's own DRC does, and 2 ``M3.d``
  entries of an extra deck, none of which sign-off counts against the check.
  Run drc-full-top on the first layout's GDS passed alike (2,280 s).
