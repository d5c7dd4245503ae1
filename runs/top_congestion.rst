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
