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
   * - ``eco_fail_low``, ``eco_fail_high``
     - or4
     - fail field of the word being written, taken at the data inputs of
       ``u_table_port.result_write_data_q[7:0]``
   * - ``eco_logger_write``
     - or4
     - the logger writes (``count_q`` not zero)
   * - ``eco_failed_keep_n``
     - a221oi
     - neither a failing write nor the bit already set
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
   * - ``eco_read_id``, ``eco_read_status``
     - nor2b, and2
     - it reads ``ID`` or ``STATUS``
   * - ``eco_return_id_0``, ``eco_return_id_1``
     - nor2b, or2
     - return register bits 0 and 1 take 0 and 1 on an ``ID`` read
   * - ``eco_return_failed``
     - a21o
     - return register bit 12 takes the new register on a ``STATUS`` read

Layout steps
------------

``make gds-eco`` runs two stages on the released database and saves each.

1. ``11_eco_cells`` adds the 18 cells and their nets by name, and joins
   them to the existing nets found by query. Each cell aims at the mean place
   of its other pins. The new register is put beside the registers of the
   nearest clock leaf that has room under the fanout limit of 8 and whose
   path from ``clk`` runs through buffers only. Its scan enable comes from
   the nearest scan-enable net with room, and it is put into the nearest
   chain link, between a register and its successor. Each cell then takes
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
* Cells added: at most 126 in the first sign-off run. The patch has 18
  cells. Fill is 1, 2, 4 or 8 sites wide, so removing the fill under a new
  cell leaves a remainder of at most 7 sites on each side of it, which takes
  at most three fill cells (4, 2 and 1 sites). That gives at most 108 fill
  cells. The draft run removed 37 fill cells and added 34. Sign-off counts
  no fill in this figure (run signoff-eco-1 gave 18, and it found no fill
  among the changed cells of its placement item), so the bound is now the
  patch's 18 cells.
* Nets rerouted: at most 130. 51 nets have pins that change: the 18 new
  outputs and 33 existing nets that gain or lose a pin. The detailed router
  also rips up and routes again nets next to new wires where it clears a
  violation, and eco-layout-1 counted 73 of those (two of them clock leaves).
  The bound is 51 + 73 with about 5% room.
