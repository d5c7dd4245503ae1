Release 1.0
===========

Release 1.0 is the design of commit 9488ea7. The release commit is cece02d,
which adds to it only documents, run records and hand-off scripts.

Sign-off
--------

Run clean-signoff-1 (``runs/clean_signoff.rst``) rebuilt both levels from a
fresh clone of 9488ea7 and passed. Run release-signoff-2 is ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release`` in the same clone at the release commit.
It rebuilt nothing, since no input of a stage had changed, ran both whole
sign-off runs under the release bars, with which no item may stay open, and
every own check again. It took 1,142 s and ended with exit status 0::

  SIGNOFF PASS lbist_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS lbist_top: 31 passed; not applicable: frozen, rebuilt, faults
  flat_timing: PASS (4 sessions, slow, fast x func, shift)
  topmetal2_spacing: PASS (no TopMetal2 shape within 5.0 um of a line over 5.0 um wide for more than 50.0 um)
  floorplan_measures: PASS (layout, clock, alarm)
  clock_slew: PASS (12 sessions)
  partition_budgets: PASS (4 sessions, 18576 port paths)
  own-checks: PASS
  scan shift: PASS
  reset four-state: PASS
  properties: PASS

``signoff/pending`` lists no item. Run release-signoff-1, the same at commit
e45b362, had passed alike before the top's abstract was changed.

Hand-off views
--------------

``make handoff THREADS=8 HANDOFF_RUN=release-1.0`` in the clone at the
release commit wrote the files below into ``build/handoff/``, each folder
with a generated manifest that gives every file's size and SHA-256, the
commit (cece02d, clean tree) and the run. The monitor's abstract, Liberty
and model are the project's own, written from the monitor's datasheet
figures, and the analog team's views replace them.

.. list-table::
   :header-rows: 1

   * - lbist_top
     - bytes
   * - ``lbist_top.func.resolved.sdc``
     - 1,943,311
   * - ``lbist_top.func.sdc``
     - 3,076
   * - ``lbist_top.gds``
     - 68,885,646
   * - ``lbist_top.lef``
     - 1,640,615
   * - ``lbist_top.shift.resolved.sdc``
     - 1,943,312
   * - ``lbist_top.shift.sdc``
     - 2,391
   * - ``lbist_top.v``
     - 7,561,713
   * - ``lbist_top_fast.lib``
     - 13,669,529
   * - ``lbist_top_fast.spef``
     - 57,749,049
   * - ``lbist_top_slow.lib``
     - 13,560,171
   * - ``lbist_top_slow.spef``
     - 57,712,504
   * - ``lbist_top_typ.lib``
     - 13,733,692
   * - ``lbist_top_typ.spef``
     - 57,736,789
   * - ``vt_monitor.lef``
     - 4,740
   * - ``vt_monitor_fast.lib``
     - 4,741
   * - ``vt_monitor_model.sv``
     - 1,129
   * - ``vt_monitor_slow.lib``
     - 4,741
   * - ``vt_monitor_typ.lib``
     - 4,764
   * - ``MANIFEST.txt``
     - 4,000

.. list-table::
   :header-rows: 1

   * - lbist_engine
     - bytes
   * - ``lbist_engine.func.resolved.sdc``
     - 546,737
   * - ``lbist_engine.func.sdc``
     - 2,326
   * - ``lbist_engine.gds``
     - 19,244,028
   * - ``lbist_engine.lef``
     - 521,503
   * - ``lbist_engine.shift.resolved.sdc``
     - 547,084
   * - ``lbist_engine.shift.sdc``
     - 1,318
   * - ``lbist_engine.v``
     - 3,139,359
   * - ``lbist_engine_fast.lib``
     - 3,711,829
   * - ``lbist_engine_fast.spef``
     - 24,832,235
   * - ``lbist_engine_slow.lib``
     - 3,683,530
   * - ``lbist_engine_slow.spef``
     - 24,819,955
   * - ``lbist_engine_typ.lib``
     - 3,728,577
   * - ``lbist_engine_typ.spef``
     - 24,829,314
   * - ``MANIFEST.txt``
     - 2,852

Targets as released
-------------------

This table stood in the README while release 1.0 was the current release.

Figures are from run clean-signoff-1 unless another run is named. Run
records are in ``runs/``, the run table in ``runs/table.csv`` and sign-off
figures in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - target
     - specification
     - measured
   * - setup at the slow corner, 8.695 ns
     - slack >= 0
     - engine +1.506 ns, top +0.963 ns, flat across both levels +0.963 ns
   * - hold at the fast corner
     - slack >= 0
     - engine +0.061 ns, top +0.038 ns, flat +0.038 ns
   * - monitor pins against its whole datasheet range
     - slack >= 0 at both corners
     - worst +0.197 ns (hold, fast corner, ``start``); ``runs/flat_timing.rst``
   * - clocks: 115 MHz core, 28.75 MHz monitor, 50 MHz shift
     - ``mon_clk`` = ``clk`` / 4
     - timed in both modes at every corner; ``mon_clk`` a quarter of the
       shift clock in the scan shift simulation
   * - clock-pin slew at the typical corner
     - <= 150 ps
     - engine 103 ps, top 107 ps
   * - clock-path slew, every pin, every corner and mode
     - <= 0.20 ns (specification, chapter Clocking)
     - engine 0.163 ns, top 0.181 ns, both at the slow corner
   * - channel I/O 4.4 ns, packets 3.5 ns
     - port budgets
     - port skew 0.123 ns (top), 0.083 ns (engine)
   * - engine port budgets, each side's share
     - specification, chapter Partition budgets
     - partition budget check passes on 18,576 port paths
   * - full scan, clock gating, synchronous reset
     - every register but the divider on a chain
     - 4 engine chains of 1,177 to 1,178 flops and 16 top chains of 1,580
       to 1,764, each shifted exactly; ``dft_scan_en`` through 1,175
       buffers, 11 stages, no register
   * - no control output unknown after reset
     - four-state simulation
     - every control output known from edge 4 of an 8-cycle reset
   * - outline about 1.4:1
     - die area <= 5,700,000 um2
     - 2,820 um x 2,020 um, 5,696,400 um2 (1.396:1)
   * - engine outline
     - die area <= 612,000 um2
     - 1,260.48 um x 485 um, 611,333 um2; 68.4% of its core routed
   * - channels between partitions
     - <= 40 um
     - 39.84 um
   * - static IR drop per rail
     - 3%, shared 1% engine and 2% top
     - engine 0.28%, top 0.45% (``VDD``, ``VSS`` and ``VDDA``)
   * - TopMetal2 lines over 5 um wide keep 5 um over 50 um
     - kit rule TM2.bR
     - widest TopMetal2 line 4.00 um, so no pair to check
   * - DRC and LVS
     - no marker, no waiver
     - both pass at both levels; ``VDDA`` a net of its own in LVS
   * - interval switch
     - <= 4 idle cycles
     - 0 in the workload, 4 at the shortest interval (top testbench)
   * - alarm to last shift
     - <= 6 cycles
     - 4 (top testbench, ``+test=alarm``)
   * - engine cells (estimate 18,000)
     - at most 36,000 synthesized
     - 11,068 synthesized, 15,943 placed
   * - top cells of its own (estimate 15,000)
     - at most 30,000 synthesized
     - 15,728 synthesized, 34,806 placed
   * - mutants and coverage
     - sign-off's bars
     - engine 100% and 95% caught, top 96.7% and 100%; line coverage
       99.38% and 99.73%
