Release 1.1 ECO: failing result in STATUS
==========================================

Release 1.1 adds ``STATUS`` bit 12, failing result in this run, and changes
``ID`` to 0x4C420002 (interface reference, Registers). The change is made as
an ECO on release 1.0's routed top (``build/lbist_top/10_eco.odb``), so that
release 1.0 still rebuilds from its own RTL and scripts. The engine, the
top's pins, outline and power grid are not changed.

Patch
-----

``eco/rtl.patch`` adds the register ``u_result_logger.failed_q``. It is
cleared by reset and by ``run_start``, and set when the logger pops a word
whose fail field (bits 7:0) is not zero. ``top_registers`` returns it as
``STATUS`` bit 12, and ``top_pkg`` gives the new ``ID``. The patched copy is
synthesized with release 1.0's script (``build/lbist_top_eco/1_synth.v``),
and that netlist is the reference for sign-off's equivalence check.

The layout change is written by hand from that logic, in
``flow/lbist_top_eco/cells.tcl``. Every net is found by the register that
drives it or by the register pin it feeds, so the script does not depend on
synthesis's gate names.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - cells
     - kind
     - function
   * - ``eco_fail_west``, ``eco_fail_centre``, ``eco_fail_east``
     - or2, or3, or3
     - fail field of the word being written, taken at the data inputs of
       ``u_table_port.result_write_data_q[7:0]`` in three groups by place
   * - ``eco_fail_any``
     - or3
     - any bit of the fail field
   * - ``eco_logger_write``
     - or4
     - the logger writes (``count_q`` not zero)
   * - ``eco_failed_keep_n``, ``eco_failed_keep_drive``
     - a21oi, buf_4
     - neither a failing write nor the bit already set, driven to the new
       register some 200 um away
   * - ``eco_run_clear_n``, ``eco_failed_next``
     - nor2b, nor2b
     - next state, cleared by ``run_start`` and by ``rst_n_central_q``
   * - ``u_result_logger.failed_q$_SDFFE_PP0P_``, ``eco_failed_tie``
     - scan flop, tie-high
     - the new register, named as synthesis of the patched RTL names it
   * - ``eco_read_command``, ``eco_register_read``
     - nor3, and3
     - a register read is in the host bridge
   * - ``eco_address_high``, ``eco_address_low``, ``eco_read_low``
     - nor4, nor3, and3
     - it reads address 0x00 or 0x01
   * - ``eco_read_id``, ``eco_read_id_drive``, ``eco_read_status``
     - nor2b, buf_4, and2
     - it reads ``ID``, driven to return bits 0 and 1 some 1,000 um away,
       or ``STATUS``
   * - ``eco_return_id_0``, ``eco_return_id_1``
     - nor2b, or2
     - return register bits 0 and 1 take 0 and 1 on an ``ID`` read
   * - ``eco_return_failed``
     - a21o
     - return register bit 12 takes the new register on a ``STATUS`` read

Layout steps
------------

``make gds-eco`` runs two stages on the released database and saves each.

1. ``11_eco_cells`` adds the 22 cells and their nets by name, and joins
   them to the existing nets found by query. A cell on an existing net is
   put at the registers whose pins it shares, so that the existing net grows
   by little and the new nets take the distance. The new register is put
   beside the registers of the nearest clock leaf, from the logger, that has
   room under the fanout limit of 8 and whose path from ``clk`` runs through
   buffers only. The cells between new nets aim at the mean place of their
   other pins. The new register's scan enable comes from the nearest
   scan-enable net with room, and it is put into the nearest chain link,
   between a register and its successor. Each cell then takes
   the nearest span of free sites, where fill counts as free, and the fill
   under it is removed. The stage fails if any start cell has moved, or if a
   clock pin is over the slew limit on the estimated wires. Incremental
   global routing gives guides to the nets whose pins changed.
2. ``12_eco_final`` routes those nets, fills the gaps, writes the DEF,
   netlist and corner-scaled parasitics, and fails on any router violation,
   antenna fault or limit broken in either mode.

Bounds of the ECO's own targets
-------------------------------

These bounds were set from the patch and the draft layout run eco-layout-1,
before the first sign-off run of the ECO.

* Cells moved: 0. No start cell may move, which the first stage also
  checks.
* Cells added: at most 126 in the first sign-off run. The first patch had 18
  cells. Fill is 1, 2, 4 or 8 sites wide, so removing the fill under a new
  cell leaves a remainder of at most 7 sites on each side of it, which takes
  at most three fill cells (4, 2 and 1 sites). That gives at most 108 fill
  cells. The draft run removed 37 fill cells and added 34. Sign-off counts
  no fill in this figure (run signoff-eco-1 gave 18, and its placement item
  found no change in fill), so the bound became the patch's cell count,
  18, and 22 once the patch changed as below.
* Nets rerouted: at most 130. 51 nets have pins that change: the 18 new
  outputs and 33 existing nets that gain or lose a pin. The detailed router
  also rips up and routes again nets next to new wires where it clears a
  violation, and eco-layout-1 counted 73 of those (two of them clock leaves).
  The bound is 51 + 73 with about 5% room.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - result
   * - eco-layout-1
     - draft of both stages: routed clean in 10 s, but the new register's
       leaf was chosen before its cell was legalized, 300 um away, and the
       leaf's slew reached 0.37 ns against the limit of 0.20 ns. The leaf is
       now chosen first and the register put beside its registers.
   * - signoff-eco-1
     - FAIL on frozen alone: an except entry for fill matched no change.
       18 cells added, none moved, 123 nets rerouted.
   * - signoff-eco-2
     - SIGNOFF PASS, figures recorded. Setup +0.959 ns, hold +0.038 ns.
   * - eco-layout-2
     - cells on existing nets at their registers, the fail field in three
       groups, buffers on the two long new nets (22 cells)
   * - signoff-eco-3
     - all checks pass but goals, whose bound on added cells was still 18
       for 22 cells. Setup +0.963 ns, hold +0.038 ns, 106 nets rerouted.
   * - release-signoff-1.1
     - ``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of 0c2855c:
       SIGNOFF PASS for the ECO top under the release bars, with the bound
       at 22, and the same layout byte for byte as eco-layout-2.

signoff-eco-2 passed, but the endpoint-by-endpoint comparison with release
1.0 (``scripts/eco_compare.py``) showed losses that were not noise. Return
register bit 12 lost 1.157 ns of setup slack, bits 0 and 1 lost 0.648 and
0.493 ns, and every path from the central reset lost about 0.24 ns. Each new
cell had been placed at the mean of all its pins, so the data input of bit
12 ran some 320 um to its new gate and back, and the reset register's net
ran 150 um to the clear gate. The fix puts every cell that taps an existing
net at the registers it shares pins with, so that the new nets take the
distance. The read of ``ID`` then crossed 1,000 um from a nor2b_1, and
eco-layout-2's first try broke the slew limit there (3.17 ns on 2.51), so a
buf_4 drives it. The fail field's new path then ran 0.63 ns of slack in the
flow's report, under release 1.0's worst, and a buf_4 after the logger
brought it to 0.98 ns.

Results
-------

The tables below are made by ``scripts/eco_compare.py`` from the folders of
the top's and the ECO's sign-off in run release-signoff-1.1
(``runs/release_1_1.rst``), a fresh clone of 0c2855c; signoff-top-8 and
signoff-eco-3 gave the same figures. The first two tables compare the main
figures, the third every timing endpoint of release 1.0 whose worst path
still starts at the same point.

.. include:: eco_1_1_figures.rst

The worst setup and hold paths of release 1.0 keep their slack: setup
+0.963 ns at the slow corner and hold +0.038 ns at the fast corner, in both
modes. The new paths have their own slack, from the final stage's report
(``12_eco_final_new_paths.rpt``, with the flow's corner-scaled extraction)
and sign-off's endpoint list:

.. list-table::
   :header-rows: 1

   * - path
     - setup, slow
     - hold, fast
   * - logger to the new register (``failed_q`` D)
     - +1.064 ns (sign-off)
     - +0.459 ns (sign-off)
   * - new register to the ``STATUS`` read (return bit 12)
     - +5.956 ns (flow)
     - +0.561 ns (flow)

On paths of release 1.0 the slack changes are these. The return register's
bits 0, 1 and 12 now pass one more gate, and their worst setup loss is 0.224
ns (bit 12, slack 3.025 ns). Other endpoints near the new cells move by up
to 0.147 ns either way where the router took their nets again beside the new
wires (return bit 28's hold slack went from 1.281 to 1.134 ns). Endpoints
at the ports move by 2 to 8 ps, because sign-off chose another register as
the reference for the port delays. No endpoint of release 1.0 comes closer
than its run's worst slack, so the change is noise for timing closure, but
some 940 endpoints moved by more than 5 ps at the slow corner, and that is
listed here rather than called noise.

The engine and the top's pins, outline, placement and power grid are
unchanged, which sign-off's frozen items show. Power and IR drop move in the
fourth digit.

Checks of the ECO layout
------------------------

``make own-checks-eco``, ``scan-shift-eco``, ``reset-four-state-eco`` and
``properties-eco`` run every own check on the ECO top. Scan shift finds chain
5 one flop longer than in release 1.0 (1,762 flops against 1,761), with the
new register in it and every other chain unchanged. The reset check reads ``STATUS`` and
``ID`` in the first cycle after reset on the patched RTL and on the ECO
netlist. Clock-path slew stays within the limit of 0.20 ns, but its worst pin
is now the new register's clock pin, at 0.190 ns at the slow corner against
release 1.0's worst of 0.181 ns: the leaf's wire to the new sink takes half
the margin that was left. The figures of the release run are in
``runs/release_1_1.rst``.

Not done
--------

* The new register hangs on ``clknet_leaf_918_clock_trunk_6``, the leaf with
  room nearest the logger, and sits some 60 um from that leaf's buffer. With
  its eighth sink the leaf reaches 0.190 ns at the slow corner, against the
  limit of 0.20 ns. A leaf with more slew margin (``clknet_leaf_823``, 0.121
  ns, 450 um from the logger) was not tried, and no leaf was split, since
  that would change the clock tree beyond one added sink.
* The router's antenna repair put one diode (``ANTENNA_1``) on
  ``net14033``, a net of release 1.0 that it had routed again beside the new
  wires, with a decap_4 (``FILLER_ANT_1``) in the rest of the gap. Sign-off
  counts neither among the added cells; placed cells go from 34,806 to
  34,829, the 22 cells of the patch and the diode.
* The detailed router took again 106 nets in signoff-eco-3's layout: the 55
  whose pins changed (22 new and 33 existing) and 51 beside them. No setting
  of the router that keeps the neighbours was tried.
