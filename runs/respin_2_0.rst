Release 2.0 respin
==================

Release 2.0 is a new base layout of both levels from release 1.1's RTL, with
``STATUS`` bit 12 rolled into ``rtl/``, the revision field of ``ID`` on tie
cells, and spare cells at both levels for later changes in the metal layers
alone. It keeps release 1.0's floorplan, pins, outline, power grid, period,
modes, corners and constraints, and the flow of release 1.0 with two new
stages: the spare stage after global placement and, at the top, a second
global route when the first ends over release 1.0's overflow.

Spare stage
-----------

``flow/common/spare_groups.py`` reads each level's global placement and
writes the spare cells, their places and their tie connections as a table,
and ``flow/<level>/place_spares.tcl`` creates them (``4_spares``). The make-up
of a group, the grid and the keep-out are derived in the specification
(Floorplan, Spare cells). The engine has 22 groups (506 cells, 7,624 um2) and
the top 90 groups (1,440 cells, 20,085 um2).

The first layouts showed four faults, each fixed in the next run:

* The revision tie-low cells, which drive the read multiplexer, moved 140 to
  340 um towards their loads during the tree and route stages, while the
  unused tie-high cells stayed. Spares and the revision cluster are now held
  in place after the placement repair, and the cluster (each bit's gate, tie
  pair and register bit in one row) is held from the spare stage on.
* Every leaf of both clock trees and of the top's scan enable tree was full
  (eight loads, the fanout limit), so no spare flop could be clocked or
  scanned by a metal change. The spare flops now join both tree builds as
  sinks and leave again afterwards (``6_cts.spare_clocks.rpt`` and
  ``5_place.spare_scan_enables.rpt`` name their nets).
* The flow's constraint check and the project's scan checks failed on the
  spare flops, which are unclocked and on no chain by design; all three now
  take them as a class of their own and check their ties.
* A capture register of the schedule table moved to 50.2 um from its SRAM pin
  in the tree stage's legalization (target 50 um); the capture registers are
  now held after the placement repair, as the spares are.

Clock tree after routing
------------------------

The top's registers arrive over a wider spread once routed than the tree
stage estimates (0.184 ns against 0.358 ns at the slow corner, where release
1.0 went from 0.127 to 0.189 ns), mostly by whole branches through the
channels. Trials that built the tree without the spare flops, held no spares
or capture registers, aimed the tree at 0.10 ns, routed the clock nets on
Metal4 and above, gave them routing priority, or evened the tree on the global
routes or the routed top with the layout tool's own tree repair each left
the spread at 0.30 to 0.47 ns or broke the global route's budget, so none was
kept. Two own checks failed on it: one trunk buffer's input slew of
0.208 ns (0.20 allowed) and the spread of an engine's edge registers against
its retiming registers (0.338 ns for engine 0, 0.3 allowed). The routed
repair now aims at 0.17 ns of clock slew, which fixes the first but puts a
repeater on the trunk to domain 3's strip and left engine 3 0.343 ns from its
strip. The repair then evens out each strip's branches against its latest one
and delays an engine's clock pin where its edge registers lead that branch by
more than 0.06 ns (``flow/lbist_top/strip_balance.tcl``): 37 branches and the
pins of engines 0, 1 and 3 get a buffer each. The project's floorplan
measures then give 0.170, 0.169, 0.222 and 0.222 ns for engines 0 to 3 (run
release-signoff-2.0-2; 0.172, 0.169, 0.221 and 0.217 ns in run
release-signoff-2.0, before the scan output repair below).

Scan output budget
------------------

The first release run (release-signoff-2.0) passed sign-off at both levels,
but the project's partition budget check failed on one path: in shift mode
at the slow corner the top took 8.040 ns of its 8.000 ns share of the path
from ``u_engine1/dft_scan_out[0]`` to ``dft_scan_out[4]``. The strip
balancing had delayed engine 1's clock pin by one buffer, and the path's
report showed two sg13g2_inv_2 driving 0.265 and 0.221 pF over the more than
2,000 um from the east engine's pin to the west edge (1.77 ns with the port
buffer). Sign-off's slack on these paths is over 10 ns, so no repair had
seen them.

The routed repair now holds each scan output to the top's share, after the
strip balancing (``flow/lbist_top/scan_out_budget.tcl``). In shift mode it
raises each ``dft_scan_out`` port's delay by the period less the 8 ns share
and less the engine's part of the path, so that the path's slack is the top's
slack against its share less the clock uncertainty. Nine of the sixteen
paths fell short, by up to 0.516 ns on that measure; the repair resized 13
cells and left the worst at +0.067 ns, and its own hold pass put two buffers
ahead of an SRAM data input. The stage fails if any path stays short. The partition budget check then passed on the working build (run
scan-out-budget-1, which read the engine's flow extraction, since the working
build's engine sign-off parasitics were older than its netlist file) and in
run release-signoff-2.0-2, on sign-off's parasitics of both levels: the top's
side of
``u_engine1/dft_scan_out[0]`` takes 7.116 ns, and the most that any scan
output takes is 7.377 ns (``u_engine2/dft_scan_out[2]``).

Global route
------------

The top's overflow after the incremental global route varied between 20 and
161 gcell edges across layouts that differed only in small placement changes,
always in the north channel's congested segment. The global route stage now
routes every net again by congestion alone when the incremental route ends
over 63 edges, and fails if that does not bring it within. The congestion
record gives the runs and figures (Release 2.0). The released layout ends at
21 edges.

Release 1.0 against 2.0
-----------------------

The tables are generated by ``scripts/release_compare.py`` (``make
release-compare``) from release 1.0's figures in ``release_1_0_figures.json``
and the reports of run release-signoff-2.0-2, with the causes written in
``release_2_0_notes.json``.

.. include:: release_2_0_figures.rst

Not checked or still open
-------------------------

* The growth of the top's clock spread between the tree stage and the routed
  layout is evened out at the strips but not removed; its cause in the routed
  branches was not isolated.
* The top's global route after its repairs depends on small placement
  changes; the stage fails rather than pass a route over 63 edges.
* The metal-only rehearsal was judged by sign-off's layout groups alone.
