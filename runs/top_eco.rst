Top ECO on the routed database
==============================

The whole sign-off of the first routed top (``build/signoff/lbist_top``,
on ``9_final.def``) failed the electrical check at the slow corner alone, in
both modes::

   slew/func/slow_1p08V_125C          3 pins over; worst _17685_/A2 2.592 ns (at most 2.507), _13569_/A2 2.591 ns (at most 2.507)
   capacitance/func/slow_1p08V_125C   1 pins over; worst rebuffer17275/X 304.2 fF (at most 300)

Cause
-----

Sign-off extracts the routed wires with the kit's rules and scales their
capacitance by 1.12 at the slow corner (1.0 typical, 0.88 fast). The flow
repairs slew and capacitance at global route against its own wire estimate,
which lies too far from that extraction for any margin there to hold. A
margin of 30% on capacitance at global route did not clear these nets, and
the run before it had failed on ``u_record_capture1.data_q[28]/Q`` (311 fF).

Fix
---

A new stage, ``make eco-top`` (``flow/lbist_top/eco.tcl``), reads
``9_final.odb`` and extracts it with the kit's rules, writes the SPEF with
its capacitance unit scaled for each corner and reads the three copies. It
then removes the fill, repairs slew and capacitance on the extracted wires
with a margin of 5% (the scan enable's nets included), gives the endpoints
within 0.3 ns of setup a small repair, and repairs hold only where it fails.
The unchanged cells are locked during legalization, the wires of every net
whose pins changed or moved are removed, and global and detailed routing
update those nets. After fill and ``global_connect`` it writes
``10_eco.odb``, ``.def``, ``.v`` and ``.spef``, and fails on a router
violation, an antenna fault or any pin over a limit at any corner in either
mode. ``make gds-top`` now streams ``10_eco.def``, and the sign-off file
lists ``10_eco.def`` and ``10_eco.gds``.

The flow's extraction reads about 4% more wire capacitance than sign-off's.
On ``net17275`` (driven by ``rebuffer17275/X``) it gives 311.3 fF of wire
against 298.3 fF, so the ECO saw five pins over a limit where sign-off saw
four, and repairs with that much in hand. Extracting ``9_final.def`` by the
same steps as sign-off in OpenROAD gave sign-off's figures exactly (304.2 fF,
2.59 ns).

The ECO changed 16 cells and rerouted 34 nets:

.. list-table::
   :header-rows: 1

   * - step
     - changes
   * - slew and capacitance repair
     - 4 cells resized, 3 buffers on 3 nets
   * - setup repair, 4 endpoints under 0.3 ns
     - 3 cells upsized
   * - hold repair, 6 endpoints that meet narrowly
     - 5 cells resized, 1 hold buffer
   * - detailed routing
     - 26 wires removed and routed again, 0 violations, 1 antenna jumper,
       0 antenna faults

Two trials were dropped. Hold repair at the flow's margin of 0.1 ns added
1,342 hold buffers at the fast corner, because the extraction scaled by 0.88
leaves 0.023 ns where the flow's nominal one had 0.063 ns. Without the setup
repair, rerouting the changed nets moved couplings on the worst path
(``u_scheduler.running_q[0]`` to ``u_scheduler.power_q[5]``) and its slack
fell from 0.247 to 0.229 ns.

Results
-------

Sign-off's figures after the ECO come from ``signoff run
signoff/lbist_top.toml --only electrical,slack`` on ``10_eco.def``
(``build/top-eco/so``); those before, from the whole run on ``9_final.def``.

.. list-table::
   :header-rows: 1

   * - figure
     - before (9_final)
     - after (10_eco)
   * - worst slew, slow (ns, limit 2.507)
     - 2.592 (``_17685_/A2``)
     - 2.279 (``_13815_/B1``)
   * - worst capacitance, slow (fF, limit 300)
     - 304.2 (``rebuffer17275/X``)
     - 255.2 (``u_record_capture5.data_q[51]/Q``)
   * - pins over a limit, sign-off
     - 4 in each mode
     - 0
   * - setup slack, slow, func (ns)
     - 0.432
     - 0.533
   * - setup slack, slow, shift (ns)
     - 1.504
     - 1.504
   * - hold slack, fast, both modes (ns)
     - 0.037
     - 0.057
   * - setup and hold, flow's extraction (ns)
     - 0.247 and 0.023
     - 0.318 and 0.070
   * - cells without fill
     - 36,414
     - 36,418
   * - area with macros (um2)
     - 4,517,155
     - 4,517,192

The electrical check now passes every item and fails only on its pending
row, which names these violations::

   FAIL  electrical   19 of 20 items passed, 79 s
           fail pending/*: nothing fails under the pending row lbist_top:electrical: remove the row
   PASS  slack        36 of 36 items passed, 80 s

The stage takes 18 s on 8 threads, and the whole top flow from synthesis to
GDS took 2 min 27 s on 4 threads. The development copy and the default build
gave the same ``9_final.def`` and the same ECO.

Not checked
-----------

Only the electrical and slack checks of sign-off were run on the ECO
database. The routing, antenna, DRC and LVS checks, the equivalence and
gate-level checks and power were not, and the flow's own router and antenna
reports are the only evidence for the new wires. The flat levels check in
the scripts still reads ``9_final.v``, and the routed picture was not drawn
again.
