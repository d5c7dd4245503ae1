Engine first layout pass
========================

The engine now runs from placement to a routed, filled database, a GDS and
views taken from the routed layout. Run engine-layout-1 is ``make gds-engine
views-engine picture-engine-routed``, which placed the engine again from the
floorplan (the stage settings had changed) and took 28 s in all on 8 threads.
Each new stage takes 2 to 6 s.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - output
   * - clock tree, repair on it
     - ``flow/lbist_engine/cts.tcl``
     - ``6_cts.odb``, ``.def``
   * - global route, repair on the routes, antenna diodes
     - ``flow/lbist_engine/global_route.tcl``
     - ``7_global_route.odb``, ``.def``
   * - detailed route, antenna repair
     - ``flow/lbist_engine/route.tcl``
     - ``8_route.odb``, ``.def``
   * - fill cells, extraction, corner reports
     - ``flow/lbist_engine/finish.tcl``
     - ``9_final.odb``, ``.def``, ``.v``, ``.spef``
   * - GDS
     - ``flow/common/gds.py``
     - ``lbist_engine.gds``
   * - views
     - ``abstract.tcl``, ``timing_view.tcl``
     - ``lbist_engine.lef``, ``lbist_engine_{slow,typ,fast}.lib``

Clock tree
----------

The first tree (run engine-cts-1) aimed its leaves at the libraries' slew of
84 ps and built 1,259 buffers, with leaves of four to six sinks. The builder
was then given a leaf slew of 150 ps at the slow corner, which is about 95 ps
at the typical one, below the 150 ps that sign-off allows there. The leaves
are then bound by the kit's fanout limit of 8 instead: 588 of the 589 leaf
nets drive 8 registers. The tree's own report (``6_cts.cts.rpt``)::

   Total number of Buffers Inserted: 896.
   Total number of Sinks: 4709.
   Buffers used:
     sg13g2_buf_16: 47
     sg13g2_buf_2: 607
     sg13g2_buf_4: 192
     sg13g2_buf_8: 50

The log lines behind the figures below are kept with the tool's other excerpts
in ``tools/logs``.

.. list-table::
   :header-rows: 1

   * - tree
     - clock buffers
     - buffer area (um2)
     - latency (ns)
     - skew (ps)
     - hold buffers
     - WNS (ns)
   * - leaf slew 84 ps (engine-cts-1)
     - 1,259
     - 17,562
     - 1.36 to 1.47
     - 114
     - 243
     - +2.089
   * - leaf slew 150 ps (kept)
     - 896
     - 11,605
     - 1.40 to 1.50
     - 106
     - 382
     - +2.119

No clock net drives more than 8 pins, the root included. The skew bound of
150 ps keeps the builder from spending skew on data paths. The 48 clock gates
are in the tree, and the branches behind them are balanced against the rest.
The earliest gate is clocked 0.77 ns before the latest register, which the
timer's skew report counts as skew.

After the tree the functional constraints are read again with the tree marked
as built, so that the port delays count from the mean arrival. Repair then
works with the scan enable left free of its case analysis, so that the shift
paths (scan output to the next scan input) get hold repair too, with a hold
margin of 50 ps at all three corners.

Routing
-------

Signals are routed on Metal2 to Metal4. Metal1 carries the rails and the cell
pins, and the router reaches it only through vias. Global routing cuts Metal2
by 65% for pin access and Metal3 and Metal4 by 15%, since Metal3 is the only
horizontal signal layer. The first routes overflowed by 82 tracks on 68 gcell
edges, and one extra round left none. The routes use 35% of the tracks (50% of
the Metal2 that is left to them, 34% of Metal3, 30% of Metal4), and the fullest
tile is at 90% of what detailed routing can fill. Setup was met by 2.1 ns
before detailed routing, so nothing was changed. The stage reports before
and after the repair on the routes (``7_global_route.before_repair.rpt`` and
``7_global_route.rpt``)::

   setup
   worst slack max 2.111          (before repair)
   worst slack max 2.137          (after)
   hold
   worst slack min 0.052          (before repair)
   worst slack min 0.057          (after, 61 hold buffers)

The detailed route had 55 violations after its first pass and none after its
third, and it cured 12 antenna violations with metal jumpers. check_antennas
found none, and the router's check found none after the fill cells
(``sg13g2_fill_1`` to ``sg13g2_fill_8``, no decap cells).

.. list-table::
   :header-rows: 1

   * - stage (engine-layout-1)
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - cells
     - area (um2)
     - utilization
   * - placement
     - +2.318
     - 0
     - +0.087
     -
     - 14,144
     - 389,555
     - 65.4%
   * - clock tree and repair
     - +2.119
     - 0
     - +0.050
     -
     - 15,430
     - 404,116
     - 67.8%
   * - global route and repair
     - +2.137
     - 0
     - +0.057
     - 0
     - 15,666
     - 405,830
     - 68.1%
   * - routed, extracted in the flow
     - +2.111
     - 0
     - +0.062
     - 0
     - 15,666
     - 405,830
     - 68.1%

Sign-off
--------

Run signoff-engine-1 is the whole sign-off of the routed engine (``make
signoff-engine``, 8 jobs, about 10 minutes, most of it in DRC). Every layout,
timing and deck check passed. The checks of the pending rows for equivalence,
layout, timing and decks failed only because nothing failed under their rows
any more, and those rows are removed. The bench, coverage, mutants, gatesim,
power and drop checks cannot run, because the engine's design file names no
bench (``"bench": null``), and the record waits for them. These stand in the
pending list.

.. list-table::
   :header-rows: 1

   * - figure (signoff-engine-1)
     - slow
     - typical
     - fast
   * - setup slack, ``func`` (ns)
     - +2.133
     - +2.423
     - +2.595
   * - hold slack, ``func`` and ``shift`` (ns)
     - +0.175
     - +0.105
     - +0.056
   * - mean clock arrival (ns)
     - 1.363
     - 0.849
     - 0.552
   * - port register skew against the mean (ns, limit 0.3 in ``func``)
     - 0.075
     - 0.056
     - 0.044

Clock skew is 0.142 ns and the clock pin slew 94 ps at the typical corner.
No pin breaks a slew, capacitance or fanout limit, and the worst fanout is 8.
Routing reports 0 opens, 0 shorts and 0 rule violations, the antenna check 0
nets, and the DRC deck (main and extra rules, 862 rules) 0 markers. LVS
compared 36,396 instances, 16,295 nets and 1,165 ports with no fault. The
final netlist is proved equal to the synthesized one and to the RTL for all
4,709 registers and 532 outputs.

The GDS script first put every pin shape on its metal's drawing datatype,
although the kit's layer map already draws pins there (datatype 2 for the pin,
0 for the drawing), so each pin stood twice in the GDS. The script now adds
only pin shapes that the drawing lacks, none for this engine. It also writes
no time stamps, so that the same database always gives the same file, which
a sign-off run of the top names. DRC and LVS passed again on this GDS in run
signoff-engine-2 (``--only decks``).

With the pending list brought up to date, the logic, timing and layout groups
passed again in run signoff-engine-3 (``--only logic,timing,layout``, power
and drop open), and the function and project groups ended open on the rows
for the bench and the record. Every check that fails is now on the pending
list.

Views
-----

The abstract and the three timing models now come from ``9_final.odb``, the
models with the extracted parasitics of ``9_final.spef``, a propagated clock
and one corner to a session. The abstract now carries antenna areas for every
port (the placed one had none, since its ports were not yet wired), and the
clock pin shows the tree's root instead of the 4.79 pF of all flops. The
clock to output arcs now hold the tree's insertion delay (a mean arrival of
1.36 ns at the slow corner and 0.55 ns at the fast one), which the top's tree
must allow for at the retiming registers.

.. list-table::
   :header-rows: 1

   * - view
     - ``clk`` to ``chan_out[0]``, least load (ns), placed
     - routed
     - ``clk`` pin capacitance (fF), routed
   * - ``lbist_engine_slow.lib``
     - 0.466
     - 1.619
     - 44.7
   * - ``lbist_engine_typ.lib``
     - 0.291
     - 1.024
     - 45.8
   * - ``lbist_engine_fast.lib``
     - 0.193
     - 0.675
     - 47.1

CI does not route, so ``make ci-top`` synthesizes the top on views written
from the placed engine (``make views-engine-placed``, in
``build/lbist_engine/placed``). ``make ci-flow ci-top`` passed on a clean build
folder in 78 s.

Not checked
-----------

The function checks, power, static drop and the record did not run. The views
use the nominal extraction at every corner, while sign-off scales capacitance
by 1.12 at the slow corner and 0.88 at the fast one. DRC did not judge
density. The kit's stricter antenna reading of the top's GDS is left to the
top, whose nets reach the engine's pins.
