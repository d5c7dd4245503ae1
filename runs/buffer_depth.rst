Engine buffer depth
===================

Trial synthesis of ``lbist_engine`` at each accepted ``BUFFER_DEPTH``, at the
slow corner with the kit's tech LEF and the functional constraints (8.695 ns),
before scan insertion. The switch costs come from a cycle-accurate sweep of
the engine RTL (L = 1 to 32, P = 1 to 3, 12 intervals, five acknowledge
delays, 405 runs).

.. list-table::
   :header-rows: 1

   * - depth
     - cells
     - registers
     - area (um2)
     - worst slack (ns)
     - extra idle cycles at a switch
   * - 1
     - 8,260
     - 3,402
     - 219,908
     - 1.44
     - 21 at P = 1, 16 at P >= 2 (fastest acknowledge)
   * - 2
     - 11,123
     - 4,709
     - 301,247
     - 1.42
     - max(0, 20 - T), within 4 for T >= 16
   * - 3
     - 14,375
     - 6,020
     - 382,967
     - 1.34
     - as depth 2, in every swept case but one

Depth 2 is kept. Depth 1 misses the limit of 4 idle cycles at every switch.
Depth 3 is nearer the plan's cell estimate of 18,000, but in the sweep its
switches were cycle for cycle those of depth 2, because the load bus (20 words
for each interval at one word a cycle) and not the buffer sets the shortest
interval. Its 3,250 extra cells would serve no function, which the statement
of work excludes, and its outline at 62% utilization (about 1,600 um by
485 um) would not leave two engines side by side within the die's 2,820 um.

At depth 2 the engine's placed cell count (14,181 before the clock tree,
first placement run) lies nearer 18,000 than its synthesized count, since the
estimate counts placed cells. The difference from the estimate is recorded
in the README.
