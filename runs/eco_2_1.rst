Release 2.1 ECO: alarm seen in STATUS, revision 1
=================================================

Release 2.1 adds ``STATUS`` bit 13, alarm seen in this run, and raises the
revision in ``ID`` to 1 (0x4C420201), as a metal-only change of release 2.0's
routed top (``build/lbist_top/10_eco``). Release 2.0's RTL, bench and flow
scripts are not changed, so ``make`` still rebuilds release 2.0's database;
the RTL and bench changes are ``eco/rtl.patch`` and ``eco/tb.patch``, applied
to a copy under ``build/lbist_top_eco/src``, and the layout change is the
stage ``flow/lbist_top_eco/eco.tcl`` (``make eco-eco``), which writes
``build/lbist_top_eco/10_eco``. The engine is release 2.0's.

Patch
-----

``eco/rtl.patch`` adds ``u_registers.alarm_seen_q``, cleared by reset and by
``run_start`` and set where the scheduler's halt register and run flag are
both 1, returns it as ``STATUS`` bit 13, and sets ``ID_REVISION`` to 1. The
patched copy is synthesized with release 2.0's script
(``build/lbist_top_eco/1_synth.v``), and that netlist is sign-off's reference
for equivalence.

``flow/lbist_top_eco/derive_patch.py`` derives the patch from that synthesis.
It evaluates release 2.0's final netlist, with the revision bit moved, and the
patched synthesis on the same random register values (4,096 lanes at each of
three seeds, with the host bridge's registers drawn from register reads), and
takes every net of the new logic that release 2.0 already carries from
release 2.0. Two gates of the new register's cone are left, and the return
register's bit 13 is the only register whose next state changes:

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - spare cell
     - from the patched synthesis
     - inputs (release 2.0 nets chosen by distance)
   * - ``spare_g045_a21oi_0``
     - ``_18198_`` (a21oi)
     - run active (``net17961``, one of 2 copies), halt (``net32067``, one of
       4), the new register
   * - ``spare_g045_nor2_0``
     - ``_18199_`` (nor2)
     - the gate above, run start or not reset (``net15365``, one of 7)
   * - ``spare_g045_sdfrbpq_0``
     - ``u_registers.alarm_seen_q``
     - D from the nor2; ``RESET_B`` stays on its tie-high net, since the
       RTL's reset is synchronous
   * - ``spare_g045_mux2_0``
     - or-term of the return register's bit 13
     - select ``_04580_`` (a ``READ_REG`` of ``STATUS``), release 2.0's next
       state ``_04571_`` and the new register; its output drives
       ``u_host_bridge.return_data_q[13]``

The revision's bit 0 input moves from its tie-low net to the tie-high net of
``u_registers.u_revision.g_bit[0]``. The stage finds every cell and net by
query and writes what it chose and why to ``10_eco_choices.txt``. Group
``spare_g045`` lies 843 um in summed distance from the patch's pins, against
918 um for the next group, and about 100 um from the return register. The
register is clocked from ``clknet_leaf_485_clock_trunk_6`` (6 loads before,
nearest load 9.5 um), the leaf that release 2.0's tree build reserved for this
flop, takes its scan enable from ``scan_enable_central_1_212`` (7 loads
before), and is spliced into the chain link
``u_registers.chain_length_q[34]`` to ``u_host_bridge.host_data_q[3]``.

The change touches 17 nets, as the specification derives (Release 2.1
change): the four new nets, run active, halt, the clear net, the read select,
the return bit's old next state, the clock leaf, the scan enable leaf, the
chain link, the group's three tie-low nets and the revision's two nets.

Routing the touched nets alone
------------------------------

Every edit follows ``global_route -start_incremental``, the touched nets lose
their wires, and the incremental global route gives them guides (the stage
fails on a touched net without one). Each try below ran the ECO stage on
release 2.0's working database and compared its final DEF with release 2.0's
(``flow/lbist_top_eco/compare_def.py``: components, pins, special nets and
every net's wiring).

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - run
     - detailed route
     - result
   * - eco-layout-1
     - of the touched nets on the routed top
     - 1 violation after the first pass, 0 after the second; 18 nets
       rerouted, among them ``net17389``, which the change does not touch
       (a Metal3 segment split by a Metal2 jog to make way)
   * - eco-layout-2
     - as above, every other net held dont_touch
     - the same, since dont_touch does not keep the router from moving a wire
   * - eco-layout-3
     - as above, every other net also named as a net that gives way last
     - the same
   * - eco-layout-4
     - every other net held as special wiring of its own shapes, then release
       2.0's DEF with the touched nets' entries spliced in and read anew
     - 17 nets rerouted, but the DEF read marks the ``VDDA`` pin special, so
       the pins differ from release 2.0's
   * - eco-layout-5
     - every other net held as special wiring while its own wire is detached,
       and given back after the route, in one session
     - 0 violations, 17 nets rerouted, which are the touched nets; components,
       pins and special nets equal

The stage keeps the method of eco-layout-5. The router's first passes show 40
to 42 violations between the new wires and the held shapes, which it clears
in its later passes. The whole layout is then checked again with nothing
routed, with 0 violations, 0 wiring faults and 0 antenna faults, and the
stage fails if the DEF comparison finds any other change.

Goals and results
-----------------

The goals were derived in the specification (Release 2.1 change) from the
ECO stage's dry run, eco-derive-1, before the first routed run. Sign-off
measures them in its frozen check, against release 2.0's final DEF with base
layers, clock tree, ports, pins, pin order and outline kept, and the new
register as the one clock tree sink allowed to change.

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - release-signoff-2.1-2
   * - ``cells_added``
     - 0
     - 0
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_resized``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 17
     - 17

Sign-off's equivalence check proves the ECO netlist equal to the patched
synthesis, so the derivation's choice of nets stands on a proof and not on
its random evaluation alone. No hold repair was needed, so none of the spare
buffers and inverters was used, and the router left no antenna fault, so no
spare diode was joined.

Release 2.0 against 2.1
-----------------------

The tables below are generated by ``make eco-compare`` from the sign-off
folders of the release run (release 2.0's top and release 2.1's top, both
built by release-signoff-2.1-2) and are in ``runs/eco_2_1_figures.rst``. The
leaf figures come from ``flow/lbist_top_eco/leaf_slew.tcl`` on each top with
its sign-off parasitics, and the new register's paths from the ECO stage's
own extraction.

.. include:: eco_2_1_figures.rst

Most endpoints move by a few picoseconds, because the touched nets' new wires
change the coupling to their neighbours. The largest loss is on the host
bridge's return register: the read select ``_04580_`` drives the return
multiplexers of every register read and now also runs about 220 um to the
multiplexer of group ``spare_g045``, which costs up to 0.50 ns on those paths
at the slow corner and leaves them 2.57 ns of slack or more. The top's worst
setup slack moves from +0.690 to +0.685 ns and its worst hold slack stays at
+0.055 ns.

Changed area
------------

.. image:: pictures/lbist_top_eco_area.png
   :width: 600

``make picture-eco`` draws the area round the group from the ECO's final DEF:
the cells taken into use are red, the touched nets' wires are coloured by
layer (Metal2 blue, Metal3 green, Metal4 orange, Metal5 purple, TopMetal1
cyan) and every other net's wires are grey.

Own checks
----------

The project's own checks of release 2.1's top (``make own-checks-eco``,
``scan-shift-eco``, ``reset-four-state-eco``, ``properties-eco``) pass in the
release run; ``runs/release_2_1.rst`` gives their lines. The scan shift check
reads top chain 3 with 1,761 flops against release 2.0's 1,760, the new
register after ``u_registers.chain_length_q[34]``, and every other chain as
release 2.0's. Its own test (``make test-scan-shift-eco``) passes the right
splice and fails seven wrong ones (misnamed, off the chain, tied enable, two
flops added, two chains grown, unchanged, unclocked).

Open
----

* The bench finds the edge at which an accepted ``START`` clears bit 13 by a
  sweep, and checks the outcome at that edge, rather than checking the
  interface reference's four edges ahead of the ``START`` response.
* No property checker covers the new register.
* The choice among a function's release 2.0 nets takes the nearest pin and
  does not weigh the load that the new branch puts on the net's driver.
