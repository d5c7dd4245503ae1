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
