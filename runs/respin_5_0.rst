Release 5.0 respin
==================

Release 5.0 is a new base layout of the top whose record SRAMs take their
write data from registers beside their own pins (specification, Record SRAM
access) and which reads ``ID`` 0x4C420500. The engine's RTL and layout are
release 2.0's, with timing models from sign-off's extraction (run
engine-views-5.0). The aim is a global route that ends within the router's
reserve on every placement, with a fifth of each channel segment's tracks
free at the first route (specification, Channel demand).

Trial runs were built at four threads from synthesis to the end of the global
route stage in side clones of the checkout, and are named ``trial-5.0-*``.
Their figures are the stage's own: the edges over the reserve after the first
route and after the repairs (GRT-9010, counted layer by layer), and the
channel census of the first route's guides (``--first-pass``) with the share
of tracks free at the worst cut of each channel.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 46 10 10 20

   * - run
     - change against the run before
     - first route
     - after repairs
     - worst free share, north / central / south channel
   * - release 4.0
     - release-signoff-4.0-2's layout, census of the final route (channels-4.0)
     -
     - 15
     - 3 / 11 / 0%
   * - trial-5.0-1
     - record write data registers fed by a 32-bit record bus with one pair of
       strobes; SRAM clock leaves found where the tree stage stopped before
     - 28
     - 34
     - 1 / 11 / 4%
   * - trial-5.0-2
     - write data registers placed under their data input pins
     - 148
     - 132 (stage stopped)
     -
   * - trial-5.0-3
     - each write data register with strobes of its own, the record words on
       the host bus's data wires; loaders' load bus registers placed beside
       the engines' load pins
     - 29
     - 27
     - 0 / 5 / 7%
   * - trial-5.0-4
     - row gaps of rows N and S 60 um (from 40), of row M about 24 um (from
       10.4); engine gaps closed for the first placement
     - 29
     - 23
     - -5 / 0 / 7%
   * - trial-5.0-5
     - the gates that choose each load bus word placed at the median of the
       word's register and its two captures
     - 3
     - 3
     - 1 / 0 / 4%
   * - trial-5.0-6
     - one choice between the captures for the load bus and host reads
     - 64
     - 9
     - 3 / -1 / -1%
   * - trial-5.0-7
     - trial-5.0-5 with the start check fenced into the central channel east
       of the schedule table, row M 198 um and the central channel 114 um,
       row M's gap beside ``u_record_ram5`` 36 um
     - 179
     - 192 (stage stopped)
     -
   * - trial-5.0-8
     - trial-5.0-7 without the fence
     - 8
     - 6
     - 0 / 2 / 13%
   * - trial-5.0-9
     - trial-5.0-6's one choice of the captures, with each host read return
       register and its gates placed at the median x of its two words and
       the west end
     - 135
     - 41
     -

Diagnosis and fixes
-------------------

Trial-5.0-1 routed the record bus and its two strobes to the eight write
data registers as planned, but synthesis merged the load gates of the eight
registers, since they shared their strobes and data: the and of each strobe
and data bit was made once and sent to all eight SRAMs, 64 nets across the
die in place of 32. The census counted 40 to 47 of them at the mouth of row
N's west gap. From trial-5.0-3 each register times the parts with strobes of
its own, set from the decoder's ``record_issue``, and the parts travel on the
host bus's own 32 data wires, which the central units read for register and
table writes.

Placing the write data registers under their pins (trial-5.0-2) while the
load gates were still shared pulled the shared gates' nets along every
channel, and the route ended 132 edges over. With strobes of their own the
registers stand within 22 um of their pins.

The SRAM clock pins found no tree net within reach in trial-5.0-1. The tree
builder had built the free part above the leaves of inverters, whose nets
rise on the clock's falling edge, and the search took their rise for the
SRAM's lead (a lead of -4.3 ns), and the leaves within reach were full. The
tree stage now takes an inverted net's fall, gives the SRAM's own leaf an
inverter on such a net, measures a net above the leaves from its nearest
buffer, and counts a spare flop's held place on a leaf as a load
(``flow/lbist_top/cts.tcl``).

Trial-5.0-3's census found the north channel at engine 1's load pins
(x 2,030 um) with every track used: 106 nets of loader 1 cross there, most
of them the gates choosing between SRAM 2's and SRAM 3's words, which the
placer had put beside SRAM 2's captures, so that each bit ran along the
channel twice. The same held at engine 0's load pins, where SRAM 1's words
crossed SRAM 0's. Trial-5.0-5 places those gates by query at the median x of
the load bus register and the two capture registers, a capture off the
engine's channel counted at the register (``flow/lbist_top/place.tcl``). The
first route then ended 3 edges over, against 29.

Trial-5.0-4's row gaps took the census's row N and row M gap shares from -2
and 0% to 27 and 10%. The engine gaps held the start check and the
scheduler's entry logic (about 600 cells each) in release 4.0 and in
trial-5.0-3; closed for the first placement, the start check moved into the
north channel beside the gap instead.

Trial-5.0-6 took the host read words from the gates that choose the load
bus words, so that the host read path would not fetch the captured words a
second time. Its first route ended 64 edges over, with 104 nets of loader 2
at engine 2's load pins, and it was dropped.

Trial-5.0-7's fence held the start check's 234 cells inside its region, but
the placer kept every other cell out of it as well, and the route ended 192
edges over, in the north channel at row N's east gap, in row M's gap beside
``u_record_ram5`` and along the east end of row N. It was dropped. Row M's
record SRAMs had 20.7 um of routing space below them, which trial-5.0-8 gave
to the central channel, keeping 7 um above row S's SRAMs, and row M's gap
beside domain 2's SRAM, through which the central units' nets go down to the
south engines, takes half of the row's spare width.

Trial-5.0-9 took the host read return off the captures once more, now with
the return registers placed by query. The mouth of row N's east gap cleared,
but the return registers' 32 outputs of each loader then ran to the decoder
through the central channel and row M's gap beside ``u_record_ram5``, where
the route overflowed with the placer's seeds 1, 2 and 4 (41, 40 and 46 edges
over after the repairs). It was dropped.

Placements
----------

The count of edges over the reserve swings with the global placement's
seed. Trial-5.0-5's and trial-5.0-8's flows were run with the placer's seeds 1
(the flow's) to 5 (``PLACE_SEED``), each from the same floorplan to the end
of the global route stage, first route and after the repairs:

.. list-table::
   :header-rows: 1

   * - seed
     - trial-5.0-5
     - trial-5.0-8
     - trial-5.0-8, pieces under 20% free at the first route
   * - 1
     - 3, 3
     - 8, 6
     - 22
   * - 2
     - 93, 72 (stage stopped)
     - 80, 37
     - 24
   * - 3
     - 10, 9
     - 3, 5
     - 22
   * - 4
     - 59, 44
     - 19, 16
     - 22
   * - 5
     - 17, 11
     - 20, 13
     - 26

Trial-5.0-8 takes the flow's sum over the five placements from 139 edges to
77 after the repairs, and its worst case from 72 to 37, against release
4.0's 15 on its one placement. No placement ends within the reserve. With
seed 2 and seed 4 the overflow lies in row M's gap beside ``u_record_ram5``
and in the central channel beside it, with every seed at the mouth of row N's
east gap. Setup slack at the end of the stage is 1.10 to 1.28 ns and hold
slack 0.015 to 0.078 ns in trial-5.0-8's placements.

Sign-off of the flow's layout
-----------------------------

Run record-signoff-5.0 (``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on
a fresh clone of commit 0753874) stopped in the top's ECO stage: its routed
repair of the engines' scan outputs aimed at zero slack against the top's
share of their shift budget, weighed area against the last picoseconds and
stopped 0.001 ns short of it. The repair now aims 0.05 ns over the share
(commit 2d7de8a), and run record-signoff-5.0-2, at that commit, went on from that stage in the
same clone, 3,626 s in all. It gave SIGNOFF PASS at both levels and wrote
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.0 (record-signoff-4.0)
     - record-signoff-5.0-2
   * - setup slack, slow corner
     - 1.013 ns
     - 1.092 ns
   * - hold slack, fast corner
     - 0.065 ns
     - 0.052 ns
   * - power_mw, workload
     - 114.11
     - 112.76
   * - block idle, flat, typical (power census)
     - 28.73 mW
     - 28.06 mW
   * - wire length
     - 3.67 m
     - 3.35 m
   * - cell area of the top
     - 784,111 um2
     - 782,886 um2
   * - IR drop
     - 0.418%
     - 0.417%
   * - mutants killed, all and control
     - 93.3%, 95.0%
     - 93.3%, 95.0%
   * - register clock spread, slow corner
     - 0.193 ns (tree stage 0.211)
     - 0.210 ns (tree stage 0.162)
   * - edge against retiming registers
     - at most 0.235 ns slow, 0.105 fast
     - at most 0.178 ns slow, 0.101 fast
   * - clock slew, top
     - 0.184 ns
     - 0.176 ns
   * - global route over the reserve after the repairs
     - 13
     - 6

The engine came out as release 2.0's (DEF a876c594, GDS 0caf9cbb); the top's
DEF is 1e539ae2. Of the project's own checks, flat timing, the TopMetal2
spacing, the clock slew, the partition budgets, the scan shift through every
chain, the four-state reset, the properties, the domain clocks, the
comparison with release 4.0's RTL and the power census passed. Three failed:

* the floorplan measures, on the 6 edges over the reserve and on the
  register clock spread, 0.210 ns against at most 0.20 ns, though within
  0.05 ns of the tree stage's 0.162 ns;
* the top's floorplan check, on a height of rows S and M typed in as release
  4.0's 404 um, which now comes from the band list (commit 6096f5f) and
  passes on this layout;
* the channel census of the first route with a free share of 20%, on 23
  pieces under it and on one edge at (1,987.2, 648.0) um in the south
  channel, where the census's capacity is 3 tracks under the router's
  usage, one more than its tolerance.

The spread's ends lie in domain 2's corner (``own-checks/floorplan_measures``
arrivals at the slow corner): the 147 registers after 3.04 ns are loader 2's
load bus registers (59), the write data and capture registers of
``u_record_ram4`` (54) and ``u_record_ram5`` (15), and 942 of the 1,045
registers before 2.90 ns are domain 2's retiming station, whose gated part of
the tree reaches them 0.2 ns earlier. The registers placed by query beside
engine 2's load pins and under ``u_record_ram4``'s pins share leaves that the
tree stage's evening out did not bring in.

The decoder's change
--------------------

The packet decoder now takes a word only when it can act on it at once
(interface reference, Packet rules), and its four-word skid buffer became one
head word register: synthesis gives 16,844 cells, 464 fewer than the release
5.0 RTL before it. The top was laid out again with the flow as it stood
(flow-5.0-decoder, ``make gds-top THREADS=8`` on c6d8a6d). Its first route and
its repairs ended 6 edges over the reserve and the tree stage spread the
registers over 0.156 ns, but the ECO stage stopped: its incremental route left
313 shorts on Metal5 and TopMetal1 over ``u_record_ram4`` after one router
call, with 5 antenna faults::

  [WARNING DRT-9910] 313 violations are left after 4 rounds; this call does not close the route.

The router reported that its count no longer fell within the call and that a
further call goes on from the wires. The stage now calls it up to three more
times while violations remain, and adds diodes and another route for antenna
faults (798e02a); the second call closed the route (flow-5.0-decoder-2). Run
record-signoff-5.0-3 signed off that layout at both levels, but the top's
floorplan check failed::

  FAIL strips: 4 registers of domain 0 lie outside the north strip's west half, such as u_retime0.capture_req_q$_SDFF_PP0_

The station's east end is placed by query within 10 um of the die's centre,
and the legalizations of the repair, tree and route stages moved
``u_retime0.chan_in_q[506]`` from 1,375.2 um to 1,392.5, 1,395.8 and
1,414.1 um. Holding all 4,108 station registers in place from the first
placement took the global route to 87 edges over the reserve (trial-5.0-11);
holding the 55 within 60 um of the centre (a667906) kept it at 6 and the check
passed. A third attempt at free sites beside the revision tie cells
(trial-5.0-10) gave all 16 cells their sites but ended the global route 29
edges over and the ECO stage on two trunk inputs at 0.21 ns of slew, and was
dropped.

Run record-signoff-5.0-4 signed off the new layout, and flat timing across
both levels then failed hold by 0.004 ns at ``u_retime1.chan_in_q[50]`` at
the fast corner, where sign-off's top-level timing gave +0.045 ns. The
channel inputs are timed against the mean clock arrival of the registers in
view, and across both levels that mean takes in the engines' own registers:
at the fast corner it lies 0.049 ns earlier than the top's reference
register (1.150 ns against 1.199 ns). The ECO stage now repairs the channel
inputs' hold with 0.06 ns more margin (d2ee05f), which took 1,290 hold
buffers against 194 and 0.015 mW. Run record-signoff-5.0-5 recorded the
figures of that layout:

.. list-table::
   :header-rows: 1

   * - figure
     - record-signoff-5.0-2
     - record-signoff-5.0-5
   * - setup slack, slow corner
     - 1.092 ns
     - 1.071 ns
   * - hold slack, fast corner
     - 0.052 ns
     - 0.052 ns
   * - power_mw, workload
     - 112.76
     - 112.76
   * - register clock spread, slow corner
     - 0.210 ns (tree stage 0.162)
     - 0.176 ns (tree stage 0.142)
   * - edge against retiming registers
     - at most 0.178 ns slow, 0.101 fast
     - at most 0.251 ns slow, 0.125 fast
   * - clock slew, top
     - 0.176 ns
     - 0.180 ns
   * - global route over the reserve after the repairs
     - 6
     - 6
   * - flat timing
     - pass
     - pass

The register clock spread meets its target again and leaves
``signoff/pending``. The global route still ends 6 edges over the reserve on
the flow's placement (7 after the first route). With the placer's seeds 2 to
5 (four threads, to the end of the global route stage) it ends 6, 27, 37 and
23 edges over after the repairs (8, 43, 75 and 40 after the first route),
against 37, 5, 16 and 13 before the change. The channel census of the first
route finds 20 pieces under a fifth free on the flow's placement (north
channel 3%, central 7%, south 7% at their worst cuts), and 22, 20, 22 and 19
with seeds 2 to 5.

What is left
------------

Of the flow's six edges over the reserve, four lie at the mouth of row N's
east gap (x 1,987 to 2,030 um), one in the north channel at x 1,188 um and one
in the north strip over domain 1's station (x 1,706 um). Every other
placement has edges at that gap's mouth too, and seeds 3 to 5 add the north
channel at engine 0's load pins (x 777 to 907 um), the south channel beside
``u_record_ram4`` (x 547 to 705 um) and the strips over the stations. At those cuts
the host read paths of loaders 0 and 1 still take every SRAM's word twice,
once for the load bus and once for the read return, and the return runs west
to the decoder. The central channel's worst cut (x 1,109 um) carries the host
bridge's, the decoder's and the registers' nets to the central units. No
channel keeps a fifth of its tracks free at its worst cut. Both targets, and
the revision tie cells' free sites, stand in ``signoff/pending``.
