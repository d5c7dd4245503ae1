Release 4.0 respin
==================

Release 4.0 is a new base layout of the top from an RTL that puts each
domain's engine and retiming station behind a clock gate of its own
(specification, Domain clocks) and reads ``ID`` 0x4C420400. The engine's RTL
and layout, the outline, the pins, the power grid, the period, the modes, the
corners and the constraints are release 3.0's. The work here is the clock
structure that the gates need, and the flow changes that the first gated
layouts showed to be needed. Release 3.0's two missed targets, the register
clock spread and the global route's overflow, were to end no worse than
0.226 ns and 26 edges.

Figures are at the slow corner. Working runs were built at eight threads in
side clones of the checkout and are named ``tree-4.0-*``. "Routed" figures
come from the top's own stage reports after the routed repair, which from
tree-4.0-7 on read sign-off's parasitics.

Structure
---------

The four gates stand at the trunk's end in the central channel, placed by
query before the global placement so that their enable logic lies beside
them (``flow/lbist_top/place.tcl``). The tree stage (``flow/lbist_top/cts.tcl``)
takes them off the trunk, builds each domain's part of the tree from its
gate's output and the free part from the trunk's end, and puts them back.
Built so, the gated parts came out 1.194 ns later than the free part
(tree-4.0-1): each starts at a ``sg13g2_slgcp_1``, the weakest drive of the
kit, and reaches its strip over its engine, up to 13 levels deep. Eleven
``sg13g2_buf_2`` cells in front of the free part's root, about 0.095 ns each,
bring the free registers' mean to 0.089 ns of the gated registers' mean
(``delay_free_tree`` in ``flow/lbist_top/clock_balance.tcl``). The evening out
on trial routes then works from the trunk's last buffer, with a gate as a
tree cell that takes buffers in front but no resize.

Diagnosis and fixes
-------------------

* tree-4.0-1 delayed the free part after the tree stage's repairs. The hold
  repair had by then buffered every path from a free register to a gated one
  (3,793 buffers), and the global route added 3,428 more. The route ended 163
  edges over the reserve and the stage stopped. The delay now comes before
  any repair.
* tree-4.0-2 evened out at whole shifts. The rounds read 0.353, 0.190, 0.246
  and 0.395 ns, as sizes that one round raised the next put back, and the
  stage ended at 0.229 ns. A round now takes half of each measured shift
  (``balance_gain``) over up to six rounds (tree-4.0-3: 0.177 ns).
* tree-4.0-3's routed repair left an SRAM data input at 0.45 ns of slew
  against its 0.38 ns after its second round, and the stage stopped. Up to
  two more rounds now follow (``flow/lbist_top/eco.tcl``).
* The engines counted with their model's longest insertion (1.286 ns), while
  their edge registers sit at 1.21 ns. In tree-4.0-2 engine 0's edge
  registers came 0.164 ns before its retiming registers, 0.272 ns apart in
  all against the 0.3 ns allowed. The tree stage now takes the mean of the
  model's shortest and longest insertion.
* tree-4.0-4 stopped at the global route, 83 edges over the reserve. Its
  hold repair, aiming at the SRAMs' 0.1 ns everywhere, had added 3,241
  buffers on 1,916 ends, most of them channel outputs whose stations came
  0.04 to 0.16 ns before the port budgets' reference register at the fast
  corner. Hold is now repaired to 0.1 ns at the SRAMs' inputs and 0.03 ns
  elsewhere (``repair_hold`` in ``flow/lbist_top/setup.tcl``): 1,357 buffers
  at the global route of tree-4.0-6.
* Release 3.0's tree stage, and the flow up to tree-4.0-6, read the layout
  tool's extraction, which gives release 3.0's top 4% more capacitance than
  sign-off's, up to 2.5 times on single nets. On tree-4.0-6 the flow read
  0.221 ns of routed spread where sign-off's parasitics gave 0.207 ns. The
  flow now extracts a DEF of the stage in OpenROAD exactly as sign-off does
  (``flow/common/extract_def.tcl``), for the trial routes and the routed
  repair.
* The floorplan measures counted the ten SRAM clock pins among the
  registers. They may lead their capture registers by design, and on
  tree-4.0-6 one did so by 0.048 ns beyond the earliest flip-flop, which put
  the measure at 0.255 ns. The measure now counts flip-flops and reports the
  SRAM pins apart. Release 3.0's 0.226 ns is the same figure either way, its
  SRAM pins lying inside its registers' range.
* Spare flops keep to leaves of the free part (``spare_free_leaves``). In
  tree-4.0-2 a strip spare flop had been left 303 um from a free leaf.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - tree stage
     - global route, edges over
     - routed
     - outcome
   * - tree-4.0-1
     - gates at the trunk's end, gated parts from the gates, free part
       delayed after the repairs
     -
     - 163
     -
     - stopped at the global route
   * - tree-4.0-2
     - free part delayed before the repairs
     - 0.229
     - 17
     - 0.221 (layout tool's extraction)
     - setup +0.202 ns; engine 0's edge 0.272 ns from its station
   * - tree-4.0-3
     - half shifts, six rounds
     - 0.177
     - 21
     - 0.182 (layout tool's extraction)
     - stopped in the routed repair on an SRAM input's slew
   * - tree-4.0-4
     - whole shifts, engines at their edge insertion, spare flops on free
       leaves
     - 0.182
     - 83
     -
     - stopped at the global route
   * - tree-4.0-5
     - half shifts, engines at their edge insertion, more routed repair
       rounds
     - 0.232
     - 36
     -
     - stopped in the routed repair, whose extraction after its first round
       found 166 faults of the rerouted layout (layout tool's extraction)
   * - tree-4.0-6
     - hold margins split, gate opened by the launch
     - 0.198
     - 21
     - 0.221 (layout tool's); sign-off's 0.207, SRAMs apart
     - setup +0.624 ns, hold +0.053 ns (sign-off's timing)
   * - tree-4.0-7
     - routed wires extracted as sign-off does
     - 0.211
     - 15
     - 0.193
     - taken: setup +1.012 ns, hold +0.051 ns in the flow
   * - tree-4.0-8
     - a buffer in front decided on the whole shift
     - rounds 0.314, 0.204, 0.208, 0.225, 0.264
     -
     -
     - stopped, the rounds drifting apart
   * - tree-4.0-9
     - tree-4.0-7 with a free site on either side of each revision tie cell
     -
     -
     -
     - stopped at the tree stage: no leaf with room near the schedule
       table's clock pin

The layout of tree-4.0-7 is the release's. The record and release runs
rebuilt it from the release commit at the same thread count and came out with
the same tree stage rounds.

Results
-------

Run record-signoff-4.0 rebuilt the release commit's layouts and measured
them with sign-off's parasitics. The figures below are its own, and the
release run's layout is the same.

.. list-table::
   :header-rows: 1

   * - figure, slow corner unless named
     - target
     - release 3.0
     - release 4.0
   * - register clock spread of the top (flip-flops)
     - <= 0.20 ns
     - 0.226 ns
     - 0.193 ns
   * - growth over the tree stage's own figure
     - <= 0.05 ns
     - +0.034 ns (0.192 ns at the tree stage)
     - -0.018 ns (0.211 ns at the tree stage)
   * - SRAM clock pins from the registers' mean
     - may lead
     - inside the registers' range
     - -0.118 to -0.001 ns
   * - engines' edge registers against their retiming registers, slow
     - <= 0.3 ns
     - 0.223, 0.181, 0.217, 0.174 ns
     - 0.132, 0.235, 0.196, 0.129 ns
   * - the same, fast
     - <= 0.3 ns
     - 0.092, 0.077, 0.079, 0.084 ns
     - 0.085, 0.105, 0.057, 0.077 ns
   * - clock cells changed after routing
     - none but for slew
     - none
     - none (the routed repair's slew round changed no cell)
   * - clock-path slew, worst pin
     - <= 0.20 ns
     - 0.180 ns
     - 0.184 ns (``u_record_capture1.data_q[12]``)
   * - global route, gcell edges over the reserve after the repairs
     - none
     - 26 (29 in the stage's log)
     - 13 (15 in the stage's log)
   * - spare groups on marked gcells
     - none
     - 3
     - 0
   * - farthest spare flop from a free leaf with room
     - <= 150 um
     - 138.8 um
     - 133.7 um
   * - buffers in front of engine inputs
     - as needed
     - 0
     - 0
   * - clock power in the workload, typical corner
     - reported
     - 12.05 mW
     - 8.32 mW
   * - setup, hold (sign-off)
     - >= 0
     - +1.036 ns, +0.040 ns
     - +1.012 ns, +0.065 ns

In the release layout ten delay buffers took the free part from 1.076 ns
ahead of the gated parts' mean to 0.069 ns. The tree stage's six rounds read
0.314, 0.271, 0.276, 0.312, 0.313 and 0.329 ns over their sinks, which count
each engine pin with its edge registers' insertion. The engine pins stayed
about 0.1 ns early, as half of their shift never called for a buffer in
front, while the registers alone read 0.211 ns at the stage's end. The
engines' edges still lie within 0.235 ns of their stations.

The spread now meets its target and leaves ``signoff/pending``. The global
route still ends 13 edges over the reserve in the north channel, where
release 3.0's census of the overflowing edges found the through-traffic of
loader 0's and SRAM 1's buses (``runs/top_congestion.rst``). Over this
release's layouts it ended 13 to 36 edges over, and it stays in
``signoff/pending``.

The revision tie cells keep no free site in this layout. A free site on
either side of each, set by the spare stage's cluster placement, was built
once on top of tree-4.0-2's flow and routed the rehearsal's tie pins, but on
the release flow that placement stopped the tree stage (tree-4.0-9), which
found no leaf with room within 200 um of the schedule table's clock pin. The
metal-only stage showed instead that the pins need no free site: on
tree-4.0-2's layout the metal-only stage moved all eight bits to their
tie-high cells and back with no router violation, and the stage's fallback to
the nearest routed tie cell, which had been taken whenever the unused tie had
no wire, is gone (``flow/lbist_top_eco/eco.tcl``). The rehearsal on the
release layout is in ``runs/release_4_0.rst``.
