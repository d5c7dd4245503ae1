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
