Engine views on sign-off's extraction
=====================================

From release 5.0 the engine's flow extracts its final layout as sign-off
extracts it, and the engine's timing models, with which the top is timed and
signed off, are written on that extraction. Run engine-views-5.0 wrote the
new models for release 2.0's engine layout (DEF sha256 a876c594, GDS
0caf9cbb), which releases 2.0 to 4.0 share, and left that layout unchanged.

Change
------

Up to release 4.0 the finish stage (``flow/lbist_engine/finish.tcl``)
extracted in the layout tool with the platform's ``rcx_patterns.rules``,
which is the kit's rule file under another name, and with the platform's cut
resistances of 2 ohm and less from ``flow/common/rc.tcl``. The stage now runs
``flow/common/extract_def.tcl`` in OpenROAD on the final DEF. This is the
script with which the hand-off and the top's routed stages extract, with the
kit's OpenRCX rules and sign-off's cut resistances of 22 ohm for Cont, 20 ohm
for Via1 to Via4, 4.0 ohm for TopVia1 and 2.2 ohm for TopVia2. The layout
tool's own extraction with the same rules and cuts (``price_as_signoff``, as
in the top's finish stage) was tried first on the same layout. It gave
143.253445 pF, the same total as with the platform's cuts and 3.0% over
sign-off's, so it was not taken.

The finish stage writes its database byte for byte as before (sha256
1f7c90c6), so a stamp on the database does not change when only the
extraction does. In the Makefile, ``9_final.spef`` is now a target of the
finish stage beside the database, and the stamp of the corner scaling hashes
that SPEF in place of the database. With the earlier stamp the corner SPEFs
and the models would not have been written again.

The repairs of the tree and global route stages (``cts.tcl`` and
``global_route.tcl``) still price wires with the platform's figures of
``rc.tcl``, 2 ohm cuts included, where the top's stages use
``price_as_signoff`` and ``estimate_as_extraction``. The engine has no repair
after detailed routing, since the route stage only mends antennas and the
finish stage places fill. These stages were left as they are, because a
change there makes a new layout, and this layout passed sign-off on
sign-off's own extraction in run release-signoff-4.0-2 with setup slack
+1.492518 ns at the slow corner and hold slack +0.069771 ns at the fast one.

Run
---

Run engine-views-5.0 started from a copy of the engine build of run
release-signoff-4.0-2 in ``/var/cache/esperite/eng5/build/lbist_engine`` and
ran, from the checkout::

  make BUILD=/var/cache/esperite/eng5/build THREADS=4 views-engine

It took 32 s. The stamps name the build's files by path, so in a copy under
another ``BUILD`` every stage from the floorplan on would have run again. In
the copy, the path in each stamp was changed to the new build's, with the
stamp's date kept. The stamps of stages 1 to 8 then equalled those that make
writes from the checkout. The run redid only the finish stage, the corner
scaling, the abstract and the three timing models. A second call with the
targets ``gds-engine views-engine`` ran no stage. The extraction printed::

  [INFO RCX-0045] Extract 16831 nets, 114371 rsegs, 114371 caps, 170517 ccs

.. list-table::
   :header-rows: 1

   * - file
     - release-signoff-4.0-2 (sha256)
     - engine-views-5.0 (sha256)
   * - ``9_final.def``
     - a876c594
     - a876c594
   * - ``lbist_engine.gds``
     - 0caf9cbb
     - 0caf9cbb
   * - ``9_final.odb``
     - 1f7c90c6
     - 1f7c90c6
   * - ``9_final.v``
     - 3e9930f1
     - 3e9930f1
   * - ``lbist_engine.lef``
     - 53ee364f
     - 53ee364f
   * - ``9_final.spef``
     - 5aacf3b3
     - ddab35c2
   * - ``lbist_engine_slow.lib``
     - ecdc1156
     - 5ef494c1
   * - ``lbist_engine_typ.lib``
     - 1f630f4b
     - bbb1b50e
   * - ``lbist_engine_fast.lib``
     - 04384d62
     - 096df1ee

The flow's own report of the finish stage, which reads the unscaled SPEF at
every corner, moved from setup slack +1.410 ns and hold slack +0.060 ns to
+1.408 ns and +0.062 ns.

Parasitics
----------

The new ``9_final.spef`` equals sign-off's typical SPEF of the same layout
(``signoff/lbist_engine/parasitics/typ_1p20V_25C.spef`` in the build of run
release-signoff-4.0-2) line for line but for the date. Sign-off writes the
other corners with the same values under ``*C_UNIT 1.12 PF`` and
``*C_UNIT 0.88 PF``, while ``scripts/spef_scale.py`` scales the values
themselves. At the slow and fast corners every net has sign-off's
resistances, and its capacitances differ from sign-off's by at most 5e-06 of
their value, from the rounding to six figures. The hand-off's engine SPEFs,
written in the same build with the target
``/var/cache/esperite/eng5/build/handoff/lbist_engine/lbist_engine_slow.spef``
(18 s), equal the flow's corner SPEFs but for the date.

Totals are sums over each SPEF's nets, at the typical corner.

.. list-table::
   :header-rows: 1

   * - extraction
     - resistors
     - capacitance (pF)
     - resistance, summed (ohm)
   * - flow, release-signoff-4.0-2
     - 75,667
     - 143.253445
     - 670,449.612
   * - layout tool with sign-off's cuts, trial
     - 97,587
     - 143.253445
     - 3,011,316.482
   * - flow, engine-views-5.0
     - 97,540
     - 139.020831
     - 3,020,875.895
   * - sign-off, release-signoff-4.0-2
     - 97,540
     - 139.020831
     - 3,020,875.895

Every SPEF holds 16,831 nets. In the sample below each net's capacitance is
its ``*D_NET`` total, and the figures of engine-views-5.0 are also
sign-off's.

.. list-table::
   :header-rows: 1

   * - net
     - capacitance, 4.0 flow (pF)
     - capacitance, 5.0 flow (pF)
     - resistance, 4.0 flow (ohm)
     - resistance, 5.0 flow (ohm)
   * - ``clk``
     - 0.0244023
     - 0.0242372
     - 122.093
     - 284.650
   * - ``clknet_3_5_0_clk``
     - 0.0918819
     - 0.0919045
     - 403.701
     - 943.649
   * - ``net6228`` (largest)
     - 0.134699
     - 0.135894
     - 412.593
     - 904.118
   * - ``chan_in[0]``
     - 0.00215868
     - 0.00208057
     - 14.947
     - 69.258
   * - ``chan_out[511]``
     - 0.00095601
     - 0.000911773
     - 9.839
     - 62.455
   * - ``rst_n``
     - 0.000715956
     - 0.00064918
     - 4.839
     - 22.790

Timing models
-------------

Each model has the same 2,326 timing groups as before. The insertion delays are read
at 0.0966 ns of clock transition, the entry that the top's tree stage reads.
Every other figure is the first entry of its table, at zero transition and
the table's least load, and the larger of rise and fall (for the early clock
to output, the smaller). Times are in ns.

.. list-table::
   :header-rows: 1

   * - arc
     - slow, 4.0
     - slow, 5.0
     - typ, 4.0
     - typ, 5.0
     - fast, 4.0
     - fast, 5.0
   * - ``clk`` insertion, shortest
     - 1.13679
     - 1.15213
     - 0.70913
     - 0.72458
     - 0.46104
     - 0.47529
   * - ``clk`` insertion, longest
     - 1.28586
     - 1.29952
     - 0.81186
     - 0.83452
     - 0.53746
     - 0.56214
   * - setup, largest (``dom_capture_ack``)
     - -0.02167
     - -0.02449
     - -0.04768
     - -0.05442
     - -0.05446
     - -0.06387
   * - hold, largest (``ctl_patterns``)
     - 0.88229
     - 0.89986
     - 0.5287
     - 0.54539
     - 0.33353
     - 0.35026
   * - clock to output, longest (``dft_scan_out[0]``)
     - 2.01994
     - 2.03684
     - 1.24341
     - 1.26614
     - 0.80013
     - 0.82457
   * - clock to output, early, shortest
     - 1.57454
     - 1.59433
     - 0.96766
     - 0.98846
     - 0.62493
     - 0.64243
   * - ``chan_out[0]`` clock to output
     - 1.69668
     - 1.73012
     - 1.03636
     - 1.07031
     - 0.66201
     - 0.69409
   * - ``chan_in[0]`` setup
     - -0.42688
     - -0.46189
     - -0.25562
     - -0.28872
     - -0.16077
     - -0.1913
   * - ``chan_in[0]`` hold
     - 0.67703
     - 0.71495
     - 0.40581
     - 0.44204
     - 0.25607
     - 0.28929
   * - ``load_data[0]`` hold
     - 0.70328
     - 0.74038
     - 0.42073
     - 0.45681
     - 0.26675
     - 0.29999
   * - minimum period
     - 6.40349
     - 6.37093
     - 3.99225
     - 3.98039
     - 2.59112
     - 2.59006

The largest hold is on ``ctl_patterns[13]`` in both models but for the slow
corner's new one, where it is on ``ctl_patterns[3]``. The shortest early clock
to output is on one of ``chan_out[312]``, ``chan_out[341]``, ``chan_out[413]``
and ``res_valid``, depending on the corner and the model. Over all arcs,
compared table by table at the first entry, the changes were as follows (the
median, with the range in parentheses, in ns).

.. list-table::
   :header-rows: 1

   * - arcs
     - slow
     - typ
     - fast
   * - setup, 625 inputs
     - -0.02578 (-0.04145 to -0.00282)
     - -0.02636 (-0.03747 to -0.00674)
     - -0.02500 (-0.03289 to -0.00941)
   * - hold, 625 inputs
     - +0.02830 (+0.00503 to +0.04427)
     - +0.02912 (+0.00891 to +0.04064)
     - +0.02770 (+0.01139 to +0.03601)
   * - clock to output, 536 outputs
     - +0.02215 (+0.00544 to +0.03344)
     - +0.02582 (+0.01088 to +0.03395)
     - +0.02594 (+0.01343 to +0.03208)
   * - clock to output, early
     - +0.02178 (+0.00510 to +0.03310)
     - +0.02534 (+0.01046 to +0.03348)
     - +0.02559 (+0.01306 to +0.03168)

The via resistances, ten times the platform's, slow every clock and data
path inside the engine. The clock reaches the registers 0.01366 to
0.02468 ns later, so outputs come later, setup at the inputs is easier and hold is harder, by up
to 0.044 ns (``chan_in[1]``, slow corner) and 0.036 ns at the fast corner.
The largest setup figure stays below zero, and the minimum period does not
grow. The top's tree stage counts an engine at the mean of the shortest and
longest insertion, which moves from 1.211325 to 1.225825 ns at the slow
corner.

Not run
-------

* The top was not rerun on these views. Its tree, repairs and sign-off of
  release 4.0 used the earlier models, and its hold at the engines' inputs
  is now up to 0.036 ns tighter at the fast corner in the models.
* Sign-off of the engine was not rerun. Its extraction above comes from run
  release-signoff-4.0-2 on the same DEF.
* The hand-off was not built beyond the engine's SPEFs. Its shift models,
  which read the flow's corner SPEFs, and its manifest were not written
  again. The note on the engine's models in ``flow/handoff/handoff.mk``, the
  hand-off section of ``doc/integration.rst`` and the README still describe
  the earlier extraction.
* CI was not run.
