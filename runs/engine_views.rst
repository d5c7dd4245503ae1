Engine views from placement
===========================

The top is placed on views that the engine writes from its own placed
database (``5_place.odb``). ``make views-engine`` writes the abstract with
``flow/lbist_engine/abstract.tcl`` and one timing model for each corner with
``flow/lbist_engine/timing_view.tcl``, each corner in a session of its own
that loads only that corner's cell library. The model is written from the
functional constraints without the ``set_driving_cell`` line, which would
otherwise be counted into every arc, the clock's included. Run views-engine
placed the engine again first, since the scan scripts had changed, and wrote
the four files in 4 s.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - area (um2)
     - utilization
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
   * - flow-engine (first placement)
     - 14,181
     - 389,633
     - 65%
     - +2.307
     - 0
     - +0.087
   * - views-engine
     - 14,144
     - 389,555
     - 65.4%
     - +2.318
     - 0
     - +0.087

.. list-table::
   :header-rows: 1

   * - view
     - ``clk`` to ``chan_out[0]``, least load (ns)
     - minimum period (ns)
   * - ``lbist_engine_slow.lib``
     - 0.466
     - 6.29
   * - ``lbist_engine_typ.lib``
     - 0.291
     - 4.06
   * - ``lbist_engine_fast.lib``
     - 0.193
     - 2.73

The abstract is 1,260.48 um by 485 um, with 1,163 signal pins and ``VDD`` and
``VSS`` on Metal5. Metal1 to Metal5 are blocked over the whole outline, so the
top crosses an engine on TopMetal1 only. A first set of models was written
without the scan enable's case analysis as well. It had the same arcs but for
setup and hold on ``dft_scan_en``, and the top, which ties that pin, then
warned that ``tied pins may make gates within a model switch as one``
(STA-3793). The models keep the functional case analysis.

Bracketed names
---------------

The netlist keeps the escapes of bracketed instance names
(``u_bank0.chan_out_q\[0\]$_DFF_P_``), and a Tcl list of patterns loses its
own. On the engine's netlist the scan swap excluded none of the 4,709 flops
for each of ``*u_bank0.chan_out_q[0]$*``, ``*u_bank0.chan_out_q\[0\]$*`` and
``*u_bank0.chan_out_q?0?$*``, the stitch took up no bracketed register named
as a synchronizer's first stage, and the floorplan check passed a placement
whose chain 0 ended on a register named as one. Names are now matched without
their escapes, with brackets taken literally (``scan_name_matches`` in the
scan scripts, the same rule in the check). Each pattern then excluded exactly
that flop, the stitch took up the register, and the check reported::

   FAIL scan: chain 0 ends on the synchronizer stage u_buffer.g_slot[1].g_word[13].field_q[54]$_DFF_P_

The check's test case now holds such a chain end (``u_sync.sync_q[0]$_DFF_P_``
on chain 1), which the earlier check passed. The stitch also counted the D
input of a four-input gate as a synchronizer's second stage. Only scan flops
count now.

Not checked
-----------

The views rest on placement with estimated wires and an ideal clock. The
clock pin shows the load of all 4,709 flops (4.79 pF) and no insertion delay,
and the abstract has no antenna areas for the 1,163 port nets, which are not
yet wired to their cells (ODB-0691). These three are to be taken again from
the routed engine. No GDS of the engine exists yet.
