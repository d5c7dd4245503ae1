Release 3.0 respin
==================

Release 3.0 is a new base layout of the top from an RTL that holds release
2.1's ``STATUS`` bit 13 and reads ``ID`` 0x4C420300. The engine's RTL, the
outline, the pins, the power grid, the period, the modes, the corners and the
constraints are release 2.0's. The work was aimed at three weaknesses of the
released top: the register clock spread doubled between the tree stage and
the routed layout and was evened out afterwards at the strips, the global
route ended over the router's reserve in the north channel, and spare flops
stood up to 318 um from a clock leaf with room.

Figures below are at the slow corner. "Flow" figures come from the top's own
stage reports, "sign-off" figures from the project's floorplan measures with
sign-off's parasitics. Working runs were built at eight threads in the build
folder of this session and are named ``top-3.0-*``.

Diagnosis
---------

``flow/lbist_top/clock_branches.tcl`` writes the tree net by net from a stage's
database, with the latency at the sinks below each net, its driver, its loads
and its wire capacitance, and ``scripts/clock_branches.py`` joins the tree
stage's table with the routed one and the routed wires of the DEF (``make
clock-branches``). Run on release 2.0's tree stage (priced as it was built,
with the kit's wire figures) and on its final layout with sign-off's
parasitics of run release-signoff-2.1-2, it gives the table in
``runs/clock_branches_2_0.rst`` (generated, nets down to depth 11). Its lines
show three causes:

* The long upper branches detour once routed. The west root branch
  ``clknet_1_0__f`` runs 1,329 um against an 839 um box, partly on TopMetal1,
  with jogs on Metal5 where it crosses rows S and M towards engine 2's clock;
  ``clknet_2_0_0`` runs 1,100 um against 840 um and an east branch 2,152 um
  against 1,418 um. The west half's registers come 0.07 to 0.13 ns later than
  the tree stage put them, the east half's -0.03 to +0.05 ns.
* The flow's extraction is not sign-off's. Sign-off extracts with the kit's
  OpenRCX rules and 20 ohm for each cut of Via1 to Via4, the flow did with
  the platform's rules and 2 ohm cuts. On one routed layout of this release
  (top-3.0-a3) the flow's extraction read 0.197 ns of register spread where
  sign-off's parasitics read 0.354 ns, so every routed repair was aimed at a
  tree that sign-off does not see.
* The tree stage prices its upper wires too light. Fitted over the routed
  clock nets of top-3.0-a4, TopMetal1 extracts at about 0.155 fF/um and
  Metal5 at 0.127 fF/um, while the tree stage's estimate gives the upper nets
  0.09 to 0.12 fF/um for the same lengths (for example ``clknet_leaf_0``,
  799 um of TopMetal1, 0.090 pF estimated and 0.174 pF extracted). The
  routed slews of the upper nets then reach 0.26 ns, and the routed slew
  repair that follows resizes whole branches.

Two steps of the tree stage itself also spread the registers: an SRAM's clock
pin hung on a net above the leaves (0.18 to 0.28 ns in the first 3.0 build,
0.36 ns after the stage's repairs) and the stage's repairs resizing tree cells
(+0.07 ns from the slew repair at 0.165 ns, +0.03 ns from the design repair).

Fix
---

* The top prices and extracts its wires as sign-off does (``price_as_signoff``
  and ``$extraction_rules`` in ``flow/lbist_top/setup.tcl``), from the tree
  stage to the routed repair. The flow's routed spread then reads within
  0.01 ns of sign-off's on the same layout (0.362 against 0.354 ns).
* The tree is priced on Metal5 and TopMetal1, and its nets above the leaves
  are routed ahead of all other nets on those layers, each held to its
  estimated length (``route_ahead`` in ``flow/lbist_top/global_route.tcl``).
  The upper nets' routed lengths now lie within a few percent of their
  estimate.
* SRAM clocks join a leaf that keeps room for one more load, or else a leaf
  buffer of their own. The tree's cells and nets are held through the tree
  stage's repairs and fixed in place until the routed repair, and the tree
  stage repairs slew above 0.18 ns only.
* The tree stage evens out the built tree on trial routes of the whole
  design (``flow/lbist_top/clock_balance.tcl``): each of four rounds routes
  globally and in detail, extracts as sign-off does, repairs clock slew above
  0.18 ns and resizes, from the root down, each tree cell whose registers
  leave a window of 0.12 ns below the latest register, or puts a
  ``sg13g2_buf_2`` in front of it. The trial wires are taken out after each
  round, and the stage's own figures come from a last trial route. On the
  release layout this resized 53 cells and added 7 buffers.
* The routed repair extracts as sign-off does and repairs clock slew above
  0.19 ns only; on the release layout it changed no clock cell. The strip
  balancing after routing of the first 3.0 layouts is gone.
* The retiming registers are held while the engines' antenna diodes are
  legalized: in one layout a register had been pushed across the die's
  centre line, out of its domain's half of the strip.

Attempts on the clock spread:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - tree stage
     - routed, flow
     - final, sign-off
   * - top-3.0-a1
     - wire figures fitted on release 2.1's routed clock nets, upper nets
       routed ahead on Metal4 to TopMetal1
     - 0.149
     - 0.280
     - not run
   * - top-3.0-a2
     - estimates from the platform's extraction rules
     - 0.142
     - 0.255
     - not run
   * - top-3.0-a3
     - tree priced and routed on Metal5 and TopMetal1, SRAMs on leaves, tree
       held and fixed, no strip balancing
     - 0.139
     - 0.197
     - 0.354
   * - top-3.0-a4
     - sign-off's extraction rules and cut resistances
     - 0.115
     - 0.231
     - 0.364
   * - top-3.0-a5
     - wire figures fitted on a4's routed clock nets, plain estimates
     - 0.096
     - 0.405
     - not run
   * - top-3.0-a6
     - double spacing on TopMetal1 for the upper nets
     - 0.115
     - 0.528
     - not run
   * - top-3.0-a7
     - a4 with the strip balancing and a 0.19 ns routed slew aim
     - 0.115
     - 0.231
     - 0.305
   * - top-3.0-final
     - a7 with SRAM leaves of their own and engine input hold buffers
     - 0.134
     - 0.215
     - 0.287

The tree builder's own even-out at the global route changed no cell, a
cluster diameter of 100 um raised the routed spread to 0.267 ns, and a tree
without ``sg13g2_buf_1`` and ``sg13g2_buf_2`` left the global route 94 edges
over the reserve.

Three later attempts evened out the built tree itself, from the top down:
each cell whose registers leave a window of 0.12 ns below the latest register
takes the size, or a ``sg13g2_buf_2`` in front and a size, that brings them
back, and the registers are remeasured after each round. The third is the
release flow.

.. list-table::
   :header-rows: 1

   * - run
     - evened out on
     - tree stage
     - global route
     - routed, flow
     - final
   * - top-3.0-a8
     - the tree's global routes, priced with sign-off's rules (20 cells in
       3 rounds)
     - 0.143
     - 0.150
     - 0.234
     - stage stopped on 4 slew limits
   * - top-3.0-a9
     - trial routes of the whole design, global and detailed, extracted as
       sign-off extracts, sizes up to 0.19 ns of slew (4 rounds, 30 s of
       routing each)
     - 0.233
     - 0.249
     - 0.207
     - 0.261 (sign-off's parasitics, run trial-signoff-3.0-a9); the routed
       repair resized three tree cells for slew
   * - top-3.0-final-2
     - as a9, with sizes and the rounds' slew repair held to the tree
       stage's 0.18 ns, and the retiming registers held while the engines'
       diodes are legalized
     - 0.192
     - 0.162
     - 0.218
     - **0.226** (sign-off's parasitics, release-signoff-3.0-2); the routed
       repair changed no clock cell

On a8's layout the upper clock nets routed within 7% of their global-route
lengths on the same layers, yet extracted at 0.78 to 1.19 times the global
route's estimate (a fit over the tree's nets gives 0.162 fF/um on TopMetal1
and 0.129 on Metal5 extracted, 0.136 and 0.113 estimated), so a tree evened
out on global routes spreads again once routed. Evening out on trial routes
removes that error. In a9 the evened-out sizes ran the upper nets close to
0.19 ns of slew, so the final routes put three of them over and the routed
repair's resizing moved their branches by about 0.06 ns; held to 0.18 ns,
the routed repair found nothing to resize. A window centred on the median
rather than on the latest register did not converge (0.377 ns), and a leaf
trim on the routed top after a9 (226 and 536 leaves) ended at 0.221 and
0.271 ns in the flow's extraction, so it was dropped. The remaining growth
comes from the new routes of the changed tree, which move whole branches by
0.03 to 0.06 ns against the last trial route. In a9's layout and in
the first build of final-2's flow one retiming register was pushed across the
die's centre line by the legalization of the engines' antenna diodes, which
the floorplan check failed (commit edb0a2f holds them there). The 0.20 ns target stays in
``signoff/pending``; the 0.05 ns growth is met.

Correlation
-----------

The release layout (release-signoff-3.0-2) at each stage, slow corner, the
top's registers:

.. list-table::
   :header-rows: 1

   * - stage
     - wires
     - spread (ns)
     - arrival (ns)
   * - tree built
     - estimated, sign-off's rules
     - 0.131
     - 2.524 to 2.654
   * - tree stage, evened out
     - last trial route, extracted and scaled as sign-off's
     - 0.192
     - 2.865 to 3.057
   * - global route
     - estimated on the global routes
     - 0.162
     - 2.736 to 2.899
   * - routed
     - the flow's extraction, unscaled
     - 0.218
     - 2.764 to 2.982
   * - final, after the routed repair
     - the flow's extraction, scaled as sign-off's
     - 0.232
     - 2.867 to 3.099
   * - final
     - sign-off's parasitics (floorplan measures)
     - 0.226
     - 2.783 to 3.009

The global route's estimate reads the upper nets light, as in the
diagnosis, and its spread is no guide. The first 3.0 layout's figures were
0.134 at the tree stage and 0.287 ns at the end, most of the growth at the
global route and in the routed repair's slew repair and strip balancing.
The branch table of the first 3.0 layout is ``runs/clock_branches_3_0.rst``.
Release 2.1 against 3.0 at both levels is ``runs/release_3_0_figures.rst``.

North channel
-------------

The top's global route ends a few dozen gcell edges over the router's reserve
after its repairs, by one or two tracks each, and most of them lie in the
north channel at the mouth of row N's west gap. Attempts, each a whole layout
from the floorplan:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - edges over after the repairs
   * - top-3.0-c1
     - the central channel gives 11.34 um to the north channel (row N lowered)
     - 411 (first route 368), in row N's gaps
   * - top-3.0-c2
     - placement density at most 40% over the segment x 1,080 to 1,400 um
     - 331 (first route 158)
   * - top-3.0-c3
     - the north strip gives 10 um to the north channel
     - 29
   * - top-3.0-c4
     - the scan enable trunks to the engines run along the central channel
       first
     - 70 (first route 214)
   * - top-3.0-c5
     - row N's west SRAM 20.16 um further west, widening the west gap
     - 15, the spot moved west to x 900 um

None ended with no edge over the reserve, and over the layouts of this
release the count after the repairs ranged from 5 to 46 with small changes of
the tree and the repairs. The central channel cannot give height without
spilling its units into the gaps (c1), and a sparser segment only moves its
cells to the gap mouths (c2). The floorplan stays as released, the global
route stage routes no net again and stops only over release 1.0's 63 edges,
and the target stays in ``signoff/pending``.

A later census of the overflowing edges (``runs/top_congestion.rst``,
section Release 3.0) found them carried by through-traffic rather than by the
segment's own cells: at x 1,227 um 205 nets cross the channel, 65 of them
loader 0's write data and address to SRAMs 0 and 1 and 44 SRAM 1's read data.
Routing those buses ahead on Metal5 and TopMetal1 (runs top-3.0-g1 to g7)
ended 23 to 186 edges over, a global placement without its own buffering
612, and blocking the gaps between the engine pairs during global placement
(top-3.0-g9) 12, but 2 to 86 over six placements, one of them far worse than
the release flow's. None went into the flow.

Second layout
-------------

The final flow (9d771b7) with the placement density at 0.63 rather than 0.62
(run top-3.0-density) ends its first global route 12 edges over the reserve
and 11 after the repairs, with a tree stage spread of 0.154 ns and a routed
spread of 0.294 ns in the flow's extraction. Both figures are of the same
order as the release layout's, so neither miss is one placement's luck.

Spares
------

The spare stage is release 2.0's: the same make-up, area and reach. A spare
flop whose leaf in the tree build drives spare flops alone, or that has no
other leaf with room within 140 um once the flops are back on their ties,
keeps its clock pin on its leaf (nine flops at the top, in the empty margins).
SRAM clocks do not take the room that a spare flop counts on. The floorplan
measures give every spare flop within 150 um of a leaf with room (139.7 um at
most in the working layout of 31aec97, 317.6 um in release 2.0). Two spare
groups stand on gcells that the final congestion report marks, and the
measure fails on them with the overflow.

Metal-only path
---------------

The ECO stage of release 2.1 stays as the stage for the next metal-only change
(``flow/lbist_top_eco``): a change folder given by ``ECO_DIR`` with its
patches, the patch derived from the patched synthesis, spares chosen by query,
every untouched net held as special wiring during the detailed route, and a
DEF comparison that fails on any change outside the touched nets. A spare flop
that already stands on a clock leaf keeps it.

Its rehearsal (``make revision-rehearsal``) moves revision bit 0 to its other
tie cell on the routed top. On the release layout it stopped in the detailed
route: the unused tie-high cell's pin had no access point (``DRT-0073``),
since the revision cluster abuts every tie cell to its neighbours and the
unused tie's pin has no route in the base. Routing again the 23 nets whose
global routes crossed the cell did not open it. A free site on either side of
each tie cell opened it, but changed the placement, and that layout missed the
spread by far more (0.571 ns, run record-signoff-3.0-2), so it was taken back.

The stage now gives a revision bit whose other tie cell has no route in the
base the nearest tie cell of the same kind that the base routes. On the
release layout (run revision-rehearsal-3.0-2) bit 0 takes a tie-high cell
15.6 um away, two nets are routed again with no violation, and sign-off's
layout groups, its frozen check and the GDS layer comparison pass
(``runs/release_3_0.rst``). The revision cluster's own tie-high cells remain
shut in on release 3.0; the next base layout should leave them a free site.
