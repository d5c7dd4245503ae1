Global route congestion at the top
==================================

The top's global route ends with a few dozen gcell edges over the router's
reserve, never over the physical tracks, and the detailed router then routes
clean. The first pass ended with 34 edges over (top-route-8). The layout of
run clean-signoff-1, with the new scan enable tree and clock settings, ends
with 187 edges over by 198 tracks after the first route and 63 edges over by
67 tracks after the repairs on the global routes::

  [INFO GRT-9010] 187 gcell edges exceed the adjusted capacity by 198 tracks; all have free tracks.
  [INFO GRT-9010] 63 gcell edges exceed the adjusted capacity by 67 tracks; all have free tracks.

An earlier build (commit 1dd434c) ended at 43 and then
67 edges, with its tightest area at (748.8, 1324.8) um, 149% of what detailed
routing can fill. The cell census below comes from that build. The congestion
map of clean-signoff-1 (``runs/pictures/lbist_top_congestion.png``, drawn by
``flow/lbist_top/congestion_map.py``) shows the same spot in the north
channel at the mouth of row N's west gap, a column of upright edges along row
N's east gap and a few edges in the south channel.

Where
-----

The congestion map of the earlier build showed the edges in the north channel at the mouth of row N's west gap, x 1,080 to
1,400 um, with smaller spots at the foot of the channel between the north
engines and at the mouth of row N's east gap. The tightest area is at the top
edge of row N's west SRAM, where its pins meet the same channel.

Cause
-----

The north channel is 60 um tall, between row N's north-facing SRAM pins and
the north engines' inner edges. Its segment at x 1,080 to 1,400 um (19,200
um2) holds 586 cells:

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - buffers from timing-driven placement
     - 154
   * - SRAM 1's wrapper and capture registers, at its pins
     - 72
   * - scheduler cells pulled toward engine 0's control pins
     - 41
   * - hold, slew and capacitance repair buffers
     - 66
   * - loader 0
     - 28
   * - SRAM 0's wrapper and capture registers
     - 28

The west gap is the only way below TopMetal1 from the central units up to
engine 0's control pins and loader 0, and SRAM 1's read data crosses the
same segment westward to loader 0 and to engine 0's load bus, which lies west
of the engine's centre. The horizontal tracks of the segment are therefore
shared by the upright nets turning out of the gap, the SRAM's pin access and
the data running along the channel.

Why it stays
------------

* The gap's width and the channel's height are set by the SRAM row span and
  the engines' outline, which the die-area goal of the outline frozen at RTL
  freeze holds.
* Moving the engine's load bus east of its centre would shorten SRAM 1's data
  for engine 0 and lengthen SRAM 0's by as much, and it moves the pins of all
  four engine instances, which share one hardened engine.
* A lower placement density where the gaps meet the channels was tried
  (top-route-9) and raised the overflow to 1,931 edges.

In clean-signoff-1 the detailed router closes it in 15 iterations, from
2,418 violations after its first pass to none, with no antenna fault::

  [INFO DRT-0199]   Number of violations = 2418.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

Release 2.0
-----------

Release 2.0 adds the spare groups and the revision cluster to the same
floorplan. Its segment holds 558 cells in the layout of run top-2.0-route-7
against 484 in release 1.0's at the same stage: 16 spare cells of the one
group that the specification places there, 16 more hold buffers at SRAM 1's
data inputs, 33 more gates and 10 more of loader 0's cells.

The overflow after the incremental global route that follows the repairs
varied widely between layouts that differ only in small placement changes
(top runs at eight threads, each from the same global placement):

.. list-table::
   :header-rows: 1

   * - run
     - change against the run before
     - edges over after the incremental route
   * - top-2.0-route-4
     - spare flops in the tree builds, spares held after the repair, one
       group in the segment and one at each of its ends
     - 31
   * - top-2.0-route-5
     - revision cluster held from the spare stage
     - 91
   * - top-2.0-route-6
     - no groups at the segment's ends
     - 20
   * - top-2.0-route-7
     - revision cluster laid out bit by bit
     - 123

The spare cells are not the cause. A layout of top-2.0-route-6's kind without
the segment's group and with groups at its ends (trial route-e) ended 161
edges over. The overflow falls in the segment in every case, 46 of 109 edges
between x 1,200 and 1,300 um in top-2.0-route-7, on the nets of SRAM 1's data
to loader 0 and of loader 0's write data to SRAM 1, with their repair buffers.

A full global route of every net, started from a saved layout, settled most
of it. Routed with timing, as the flow's first route is, it brought
top-2.0-route-7 from 123 to 35 edges and route-e from 161 to 27, but it
raised trial route-d (at four threads, the segment's group 50 um further east)
from 42 to 240. Routed by congestion alone, the same three ended at 21, 32 and
17 edges, and trial route-a (the group further east, with groups at the ends)
went from 74 to 27. The top's global route stage therefore routes all nets
again by congestion alone when the incremental route ends over release 1.0's
63 edges, and it fails if the overflow is still over that budget.
The layout of run top-2.0-route-9 (the released one) ends so::

  route: 123 gcell edges over after the incremental route, over the budget of 63; routing again
  route: 21 gcell edges over the router's reserve (budget 63)

Its detailed route and the repair stage after it end with no violation.

Release 3.0
-----------

The release 3.0 layout, routed again from its tree stage at four threads (run
top-3.0-g0), ends its first global route 13 gcell edges over the reserve,
upright ones in row N's west gap, and 46 after the repairs, crosswise in the
north channel from x 828 to 1,353 um::

  [INFO GRT-9010] 13 gcell edges exceed the adjusted capacity by 15 tracks; all have free tracks.
  [INFO GRT-9010] 46 gcell edges exceed the adjusted capacity by 46 tracks; all have free tracks.

Each of these edges carries about 26 nets. Of their 887 crossings, 524 are of
nets longer than 300 um and 45 of nets with a pin in the gcell, so the cells
of the segment are not the cause. At x 1,227 um 205 nets cross the channel:
65 of loader 0's write data and address to SRAMs 0 and 1, 44 of SRAM 1's read
data to loader 0 and 35 of the scheduler's. Metal5 over SRAM 1 carries 1 to 8
of its about 10 tracks a gcell there. The first route fills the channel to its
last track, and the incremental route of the repaired nets pushes it over:
leaving out one of the four repairs gave 13 to 81 edges, and 100 passes of the
incremental route in place of 50 changed nothing.

The gap between the north engines held 563 cells at the tree stage (the start
check and the gates that feed it, the scheduler's entry registers and their
buffers), and the gap between the south engines 556, 89 of them the scheduler's.
Run top-3.0-g9 placed globally with both gaps blocked and then removed the
blockages, so that the spare columns of the specification, the repairs and the
tree still used them (45 cells in the north gap at the tree stage, 35 of them
spares). The capacitance repair that closes the stage's repairs left hold
0.283 ns short at ``u_record_ram3``'s ``A_DIN[12]`` in that layout, and 0.06
and 0.13 ns short in two release layouts, so g9 repaired hold once more after
it; the release flow's stage does not fail on hold at its end, which its later
stages repair. Runs, each from the release 3.0 tree stage or from its power grid at four
threads, with the worst setup and hold slack at the end of the stage:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - edges over, first route
     - edges over, after the repairs
     - setup, hold (ns)
   * - top-3.0-g0
     - none
     - 13
     - 46
     - 1.153, 0.024
   * - top-3.0-g1
     - SRAM 1's read data and the central nets through the segment (110)
       routed ahead on Metal5 to TopMetal1
     - 150
     - 186
     - 1.185, 0.021
   * - top-3.0-g2
     - the central nets alone (47)
     - 158
     - 121
     - 1.187, 0.016
   * - top-3.0-g3
     - SRAM 1's read data alone (63)
     - 30
     - 78
     - 1.089, 0.017
   * - top-3.0-g4
     - loader 0's nets to SRAMs 0 and 1 alone (58)
     - 23
     - 31
     - 1.169, 0.007
   * - top-3.0-g5
     - loader 0's nets and SRAM 1's read data, longer than 200 um (184)
     - 27
     - 23
     - 1.186, 0.029
   * - top-3.0-g6
     - as g5, with half of Metal5 taken over the north channel
     - 790
     - 1,422 tracks (GRT-1288)
     - 1.050, 0.014
   * - top-3.0-g7
     - the 490 nets between the central and north channels only, routed ahead
     - 17
     - 74
     - 1.160, 0.021
   * - top-3.0-g8
     - global placement without its own buffering
     - 612
     - 155 tracks (GRT-1288)
     - 0.842, 0.045
   * - top-3.0-g9
     - gaps between the engines blocked for global placement, hold repaired
       after the capacitance repair
     - 12
     - 12
     - 1.055, 0.100

Nets routed ahead on Metal5 and TopMetal1 stay in the channel, which is still
empty when they are routed, and Metal5 over the SRAMs can be reached only
through a TopMetal1 step at the SRAM edge. The central nets also go to the
south engines, and TopMetal1 alone cannot carry their upright runs through the
rows. All of g1 to g8 were dropped. A placement with the north gap blocked for
good ended at 15 edges and with both gaps at 12, but it puts no spare column
in the gaps.

The count still swings with small changes of the placement, so g9 was set
against the release flow on six global placements (both with the second hold
repair, first route and after the repairs):

.. list-table::
   :header-rows: 1

   * - global placement
     - release flow
     - top-3.0-g9
   * - seed 1 (the flow's)
     - 13, 91
     - 12, 12
   * - seed 2
     - 43, 38
     - 9, 9
   * - seed 3
     - 79, 140
     - 32, 27
   * - seed 4
     - 55, 46
     - 18, 2
   * - seed 5
     - 7, 7
     - 159, 86
   * - density 0.63
     - 51, 42
     - 24, 16

Without the second hold repair the release flow ended 46, 29, 171, 28, 4 and
49 edges over. In g9's seed 5 placement the start check moved into the north
channel between x 1,000 and 1,400 um, and the first route overflowed upright in
row N's east gap. No layout reached zero and g9 made one placement far worse, so
neither g9 nor any other of these changes went into the flow, and the target
stays in ``signoff/pending``. The register clock spread of g9 is 0.107 ns at the tree
stage and 0.183 ns after the global route at the slow corner, against 0.134 and
0.229 ns in the release layout. The detailed route, the later stages and sign-off
were not run on g9, and the trial placements with other seeds are not in the
flow.

The stage read an incremental route that ends with GRT-1288, which gives
tracks and no edge count, as zero edges over (g8 printed ``route: 0 gcell
edges over the router's reserve``). It now stops there (commits 7489408 and
57985be).
