Scan enable and clock trees
===========================

The first pass left two trees to the tools: the top's ``dft_scan_en`` went
to the design repair as one net with a fanout limit, and neither level's
constraints limited clock-path slew, so the clock slew check had nothing to
measure. Both are now designed, and the figures below come from
``make tree-figures`` and the clock slew check on the final databases, before
(the layouts of signoff-engine-5 and signoff-top-4) and after (run
clean-signoff-1).

Scan enable
-----------

The design repair and the timing-driven placement had strung 1,406 buffers
and inverters on ``dft_scan_en``, 36 stages deep on the longest way. A layout
step at the top's placement stage (``flow/lbist_top/scan_enable.tcl``) now
collects the loads behind the port buffer by query, sorts them into the north
strip, the central units and the south strip by the engine bands, builds a
tree of at most eight loads a net in each region from the loads up, and
drives one trunk from the port buffer to each region's root and one to each
engine's ``dft_scan_en`` pin, with a repeater every 600 um. Buffers are sized
for their pins and wire. The tree is marked dont_touch after the design
repair, because the enable is constant in both modes and timing repair
otherwise rebuilt it as a chain to save area (1,460 buffers over 41 stages in
the first trial).

Arrival and slack are taken with the shift constraints and the enable left
free, at the slow corner.

.. list-table::
   :header-rows: 1

   * - ``dft_scan_en`` at the top
     - before
     - after
   * - buffers and inverters
     - 1,406
     - 1,175
   * - stages on the longest way
     - 36
     - 11
   * - cell area
     - 9,397 um2
     - 9,850 um2
   * - latest arrival at a scan enable
     - 19.74 ns
     - 12.48 ns
   * - worst setup slack from the port
     - 2.33 ns
     - 9.49 ns

The tree takes 5% more area than the chain, because its upper levels and
trunks drive long wires with larger buffers; the leaves are 829 sg13g2_buf_1
cells. The first sign-off of the new tree stopped because buffers and their
output nets shared names, which the parasitics and the gate-level flattening
read as pins of the buffers; buffers now end in ``_buffer``.

Clock-path slew and tree size
-----------------------------

The specification's clocking chapter derives a limit of 0.20 ns on every pin
of the clock network, set by ``set_max_transition -clock_path`` in both modes
of both levels. The clock slew check now fails on a mode without a limit, and
``make signoff`` fails on any pin over it.

The top's worst pin before was the input of a tree buffer 660 um from the
root on the central channel, 0.307 ns at the slow corner. Asking the tree
builder for a buffer every 300 um cured it but made the tree 1.4 ns later and
1,585 buffers large, so the tree is built as before and a repair after it
upsizes cells whose net ends over 0.165 ns (nine in this build), and would
split a net that its largest buffer still drives over the limit.

.. list-table::
   :header-rows: 1

   * - worst clock-network slew (ns)
     - slow
     - typical
     - fast
   * - ``lbist_engine`` before
     - 0.167
     - 0.108
     - 0.074
   * - ``lbist_engine`` after
     - 0.163
     - 0.103
     - 0.067
   * - ``lbist_top`` before
     - 0.307
     - 0.256
     - 0.221
   * - ``lbist_top`` after
     - 0.181
     - 0.137
     - 0.111

Each figure holds for both ``func`` and ``shift``, which share the trees.

.. list-table::
   :header-rows: 1

   * - clock tree
     - buffers and inverters before
     - after
     - area before
     - after
     - clock power before
     - after
   * - ``lbist_engine``
     - 896
     - 927
     - 11,605 um2
     - 11,685 um2
     - 2.80 mW
     - 2.88 mW
   * - ``lbist_top``
     - 1,383
     - 1,258
     - 21,116 um2
     - 13,755 um2
     - 14.60 mW
     - 11.90 mW

Clock power is the clock group of ``report_power`` at the typical corner in
``func``, with the constraints' default activity. The engine's tree has 598
leaves for 4,709 sinks, nine more than the fanout limit of eight allows at
least; 168 of the cells above the leaves drive a single load and delay the
free branches against the 48 clock gates' branches, which the tree builder
reports 0.77 ns later. The engine's tree did not shrink: its size is set by
the fanout limit and by balancing the gated branches, not by the slew aim.
The top's tree has 1,014 leaves for 7,912 sinks and lost a third of its
area.
