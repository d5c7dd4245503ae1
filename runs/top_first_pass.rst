Top first layout pass
=====================

The top was taken from placement to a routed, filled database and a GDS on
the engine's routed views (``lbist_engine.lef`` and its three timing models,
whose clock pin carries an insertion delay of 1.31 ns at the slow corner and
0.58 ns at the fast one). The stages are ``make cts-top``,
``global-route-top``, ``route-top``, ``finish-top`` and ``gds-top``. The first
runs, up to top-route-3, used the engine's placed views, whose clock pin had
4.79 pF and no insertion delay. Every figure below is from the flow's own
reports, with estimated wires up to global routing and the flow's extraction
(one nominal rule set for all corners) after it.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - hold (ns)
     - overflow (tracks)
     - result
   * - top-cts-1
     - clock tree
     - -1.310
     - +0.100
     -
     - acknowledge bound missed by the tree's latency
   * - top-route-1
     - global route
     - +0.931
     - +0.100
     - 4,460
     - TopMetal1 over the SRAM rows
   * - top-route-2
     - global route
     -
     -
     - 1,338
     - TopMetal1 keeps no reserve
   * - top-route-3
     - global route
     -
     -
     - 1,526
     - no cells between the SRAMs (placed views)
   * - top-route-4
     - global route
     -
     -
     - 51,321
     - central units fenced by name, stopped (GRT-0116)
   * - top-route-5
     - global route
     -
     -
     - 421
     - routed engine views, fence removed, 100 rounds
   * - top-route-6
     - global route
     -
     -
     - 317
     - reserves of Metal2, Metal3 and Metal5 cut
   * - top-route-7
     - global route
     -
     -
     - 2,907
     - central units fenced with their logic cones, stopped
   * - top-route-8
     - global route
     - +0.988
     - +0.100
     - 34
     - reserve of Metal4 cut, kept
   * - top-route-9
     - global route
     -
     -
     - 1,931
     - half density where the gaps meet the channels, 1.27 ns short before repair
   * - top-route-10
     - global route
     - +1.034
     - +0.096
     - 188
     - top-route-8 without the cells' blockages between the SRAMs
   * - top-first-pass
     - GDS
     - +1.088
     - +0.063
     - 34
     - 0 router violations, 0 antenna violations

Clock tree
----------

``clk`` runs from its west pin on a trunk of seven sg13g2_buf_16, one every
249 um, along the free west end and the central channel to (1410, 1116) um,
the centre of the central channel, and the tree builder takes over from
there with at most 8 loads a net. The SRAMs' clock pins are taken off the
clock before the tree is built, because the tree builder would otherwise put
them on one tree with the engines, and each is hung afterwards on the
nearest net of the register tree that leads the SRAM's own capture registers
by -0.03 to 0.25 ns. In top-cts-1 the lead was counted against the mean of
all registers, and two SRAMs at the west end were hung on a net of the
second level::

   slow: u_record_ram0.u_macro/A_CLK      1.222 ns, -1.493 from the registers' mean

Counted against the SRAM's own capture registers, every SRAM now lies within
-0.17 to +0.05 ns of the registers' mean after extraction.

In top-cts-1 the acknowledge inputs missed their 2.0 ns bound by 1.31 ns::

   u_retime2.u_ack_sync.sync_q[0]$_DFF_P_/D (sg13g2_sdfrbpq_1)    1.67    2.98   -1.31 (VIOLATED)

The input delay of ``dom*_capture_ack`` was given against the registers'
mean arrival, so the bound, which leaves clock latency out, counted the whole
insertion delay of the tree against the wire. The delay is now given against
the clock's source in both modes' constraints, and the four paths keep
1.54 ns.

The tree builder places the engines' clock pins early by their own insertion
delay, so that the engines' edge registers and the retiming registers are
clocked together.

.. list-table::
   :header-rows: 1

   * - after extraction
     - slow
     - typical
     - fast
   * - registers' mean arrival (ns)
     - 2.620
     - 1.677
     - 1.142
   * - spread over the 7,908 registers (ns)
     - 0.241
     - 0.150
     - 0.099
   * - engines' clock pins (ns)
     - 1.32 to 1.35
     - 0.85 to 0.87
     - 0.59 to 0.60
   * - engines' edge registers against the registers' mean (ns)
     - +0.01 to +0.04
     - +0.03 to +0.05
     - +0.02 to +0.04

A first attempt at a fence for the scheduler, start check, registers, result
logger and table port kept the region through clock tree synthesis. The
tree builder then placed no buffer in the central channel, the channel's
registers were clocked from 300 um away, and the nearest tree net to the
schedule table lay 299 um from its clock pin. The fence was dropped (see
below).

Global routing
--------------

Each run was judged on the router's congestion report, drawn over the blocks
by ``congestion_map.py`` (``7_groute_congestion.png``). In top-route-1 the
overflow lay in upright lines over every SRAM row and in its gaps::

   TopMetal1         108406         48247           44.51%             0 /  1 / 2070
   Metal2          220588         60693           27.51%             0 /  6 / 1129

The SRAMs block Metal1 to Metal3 and most of Metal4, so TopMetal1 is the
only upright layer across rows M and S, which stand back to back. TopMetal1
has no cell pins, so its 15% reserve for the detailed router was dropped
(top-route-2). Cells in the 40 um gaps of rows N and S and in the pockets
beside the shorter tables took the gaps' Metal2 for their pins, so the flow
now blocks cells over the SRAM bands (top-route-3). Top-route-10 repeats the
kept settings without that blockage and ends at 188 tracks against 34.

The rest of the overflow lay in the gaps and in the north channel where the
west gap of row N opens, on nets of the scheduler, start check and registers
that the placer had put beyond rows N and S. Two fences for these units
failed. Fenced by name (top-route-4), only their registers moved, since the
flat netlist gives gates no unit names, and the gates left behind pulled
every net across row N. Fenced with the logic cones in front of their
registers (top-route-7), 6,112 cells crowded the central channel across
(1,217 tracks on Metal3). Half density where the gaps meet the outer channels
(top-route-9) moved cells into the paths of the load buses and lost 1.27 ns.

What closed most of it was the routers' reserves on the layers that carry no
cell pins where the overflow lay: Metal2 from 0.5 to 0.4, Metal3 from 0.3 to
0.2, Metal4 and Metal5 from 0.15 to 0.05. Metal4 and Metal5 carry no cell
pins, and Metal4 is the only other upright layer in the gaps. The router was
also given 100 rounds, because it ended its rounds at 25 while the overflow
still fell. Top-route-8 ends with 34 tracks over the reserved capacity on
34 gcell edges, none over the tracks themselves::

   [INFO GRT-9010] 34 gcell edges exceed the adjusted capacity by 34 tracks; all have free tracks.

They lie where the west gap of row N opens into the north channel, at the
mouth of the gap between the north engines, and beside a few channel pins.
``global_placement -routability_driven`` left the placement unchanged.

Detailed routing and finish
---------------------------

The router met the rules in 18 s with no violation left, and its antenna
cure added no diode: 4,669 sg13g2_antennanp stand beside the engines' inputs
and the gates that they drive. Fill cells (sg13g2_fill_1 to fill_8, no
decap) complete the rows. After extraction the worst setup slack is 1.088 ns
at the slow corner (a record SRAM read into ``u_record_capture1``), the worst
hold slack 0.063 ns at the fast corner (``u_record_ram3`` data input), TNS is
0 in both modes, and no pin breaks a slew, capacitance or fanout limit. The
monitor's three inputs pass six delay cells and keep 0.20 ns of hold at the
fast corner. ``dft_scan_en`` reaches its 7,910 scan enables through a tree of
1,409 buffers with at most 8 loads each, 21 levels deep.

.. list-table::
   :header-rows: 1

   * - figure
     - placement (views-top-4)
     - first pass
   * - cells without fill
     - 25,685
     - 37,233 (1,363 clock buffers, 4,669 antenna cells)
   * - area with macros (um2)
     - 4,398,430
     - 4,523,856
   * - strip utilization, south and north
     - 50.2% and 48.0%
     - 62.5% and 59.7%
   * - setup WNS, slow (ns)
     - +1.344 (ideal clock)
     - +1.088
   * - hold WNS, fast (ns)
     - -0.899 (ideal clock)
     - +0.063

The floorplan check passes on ``9_final.def``. It now follows delay cells
through hold-repaired chains and ports, skips antenna diodes on the scan
enable, and reads the router's patches and virtual points in a routed DEF,
which it had taken for wires across the die.

Sign-off
--------

``signoff run --only timing`` on the first pass failed the parasitics check
on the seven trunk nets::

   fail slow_1p08V_125C: 7 of 37389 loaded nets have no or partial parasitics (unrouted or open?): clock_trunk_0, ...

The trunk's buffers and nets had the same names, and the timer read the
parasitics node ``clock_trunk_0:10`` as pin 10 of the buffer
``clock_trunk_0`` (STA-1652). The buffers are now named
``clock_trunk_buffer_k``. The second run (``build/signoff/lbist_top.timing``)
passed every timing check, and a run of the placement, macros, grid,
routing and antenna checks (``build/signoff/lbist_top.layout``) passed them
all. The rows of these checks have left the pending list.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - value
   * - setup slack, slow, ``func`` (ns)
     - +1.049
   * - hold slack, fast, ``func`` and ``shift`` (ns)
     - +0.052
   * - clock latency, slow (ns)
     - 2.764
   * - clock skew (ns)
     - 0.248
   * - port skew (ns)
     - 0.133
   * - clock slew at the typical corner (ps)
     - 60.7
   * - placed cells, cell area (um2)
     - 37,218, 767,928
   * - utilization with the macros
     - 80.3%
   * - signal wire (um), on TopMetal2
     - 3,492,620, none
   * - router violations
     - 0

GDS
---

``gds.py`` streams ``9_final.def`` with KLayout and fills the cells from the
kit's GDS. The two SRAM masters share 72 inner cell names, 58 of them with
different content, so each macro is read from its own file and an inner cell
is shared only where it and every cell below it are equal. The engine's GDS
shares 45 of its 49 inner cells, its standard cells and most of its vias,
with the cells already read. The monitor keeps the
pins and labels of its abstract. A layout picture is in
``pictures/lbist_top_routed.png``.

Not checked
-----------

DRC, LVS, power and static drop, the function and logic checks and the
levels check were not run on this pass. The engine's own whole run does not
pass yet, which the levels check needs. The strict antenna deck and flat
timing across both levels were not run either. The flow's own timing uses
one nominal extraction for every corner.
