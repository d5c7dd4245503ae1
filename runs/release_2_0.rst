Release 2.0
===========

Release 2.0 is the design of commit 6d4ae31: release 1.1's RTL with
``STATUS`` bit 12 rolled in, the revision field of ``ID`` on tie cells, and a
new base layout of both levels with spare cells (``runs/respin_2_0.rst``).
The release commit adds to it documents and run records only.

Sign-off
--------

Run release-signoff-2.0-2 is ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` on a fresh clone of 6d4ae31 with an empty build
folder. It rebuilt both levels from RTL to GDS, ran both whole sign-off runs
under the release bars, with which no item may stay open, then the project's
own checks, both levels' floorplan and scan checks on the final layouts, the
scan shift, the four-state reset check and the property checks. It took
1,585 s and ended with exit status 0::

  SIGNOFF PASS lbist_engine: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS lbist_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
  own-checks: PASS
  floorplan check: PASS
  floorplan check: PASS
  scan shift: PASS
  reset four-state: PASS
  properties: PASS

The lock check is not applicable in the clone, which stands where no locked
copy of the limits can be found; ``signoff lock`` in the working tree
compares them. The own checks are flat timing (setup +0.690 ns, hold
+0.060 ns), TopMetal2 spacing, floorplan measures (spares of both levels,
engine edge against retiming spreads of 0.170, 0.169, 0.222 and 0.222 ns,
alarm to last shift in 4 cycles), clock-path slew (0.163 ns in the engine,
0.171 ns at the top, slow corner) and partition budgets (18,576 port paths;
the scan outputs' top side takes at most 7.377 ns of its 8.0 ns share in
shift mode). Both levels' floorplan and scan checks pass on the final
layouts, the scan shift gives back every chain exactly (4 engine chains of
1,177 to 1,178 flops, 16 top chains of 1,583 to 1,761), the reset check
reads ``STATUS`` as 00000000 and ``ID`` as 4c420200 with every bit known on
the RTL and the netlists, and all ten property runs pass. The stage files of
both layouts are byte for byte those of the working build (the top's
``10_eco.def`` and the engine's ``9_final.def``).

The release run's checkout had an empty ``signoff/pending``, and so does the
release commit: release 2.0 is signed off.

First release run
~~~~~~~~~~~~~~~~~

Run release-signoff-2.0, the same on a fresh clone of df1427b, had given
SIGNOFF PASS at both levels in 1,641 s but ended with exit status 2, since
the partition budget check failed on one of 18,576 port paths::

  FAIL slow shift setup u_engine1/dft_scan_out[0] (1 of 4 pins): the top takes 8.040 ns of its 8.000 ns (-0.040)

The routed repair now holds the engines' scan outputs to the top's share
(respin record, Scan output budget), which is the one change of the design
from df1427b to 6d4ae31. Every other check of that run passed as above.

Hand-off views
--------------

Run handoff-release-2.0-2, ``make handoff THREADS=8
HANDOFF_RUN=handoff-release-2.0-2`` in the same clone, wrote the files below
into ``build/handoff/`` in 70 s, each folder with a generated manifest. Its
checks pass: both abstracts equal release 1.1's in outline, signal pins and
supply pins, every timing view's clock-to-output tables are ordered fast,
typical, slow, the GDS cells and the shift-mode scan arcs are as expected,
and each level has its spare list. The listing is the output of ``find . -type
f ! -path './work/*' | sort | xargs stat -c '%s %n'`` in
``build/handoff``::

  4048 ./lbist_engine/MANIFEST.txt
  544415 ./lbist_engine/lbist_engine.func.resolved.sdc
  2326 ./lbist_engine/lbist_engine.func.sdc
  19677172 ./lbist_engine/lbist_engine.gds
  500050 ./lbist_engine/lbist_engine.lef
  544760 ./lbist_engine/lbist_engine.shift.resolved.sdc
  1318 ./lbist_engine/lbist_engine.shift.sdc
  3176948 ./lbist_engine/lbist_engine.v
  3693655 ./lbist_engine/lbist_engine_fast.lib
  25437593 ./lbist_engine/lbist_engine_fast.spef
  3693749 ./lbist_engine/lbist_engine_shift_fast.lib
  3667724 ./lbist_engine/lbist_engine_shift_slow.lib
  3715873 ./lbist_engine/lbist_engine_shift_typ.lib
  3667531 ./lbist_engine/lbist_engine_slow.lib
  25424757 ./lbist_engine/lbist_engine_slow.spef
  28787 ./lbist_engine/lbist_engine_spares.csv
  3716084 ./lbist_engine/lbist_engine_typ.lib
  25434175 ./lbist_engine/lbist_engine_typ.spef
  5261 ./lbist_top/MANIFEST.txt
  1884399 ./lbist_top/lbist_top.func.resolved.sdc
  3076 ./lbist_top/lbist_top.func.sdc
  71058696 ./lbist_top/lbist_top.gds
  1672128 ./lbist_top/lbist_top.lef
  1884400 ./lbist_top/lbist_top.shift.resolved.sdc
  2391 ./lbist_top/lbist_top.shift.sdc
  7756127 ./lbist_top/lbist_top.v
  13659096 ./lbist_top/lbist_top_fast.lib
  60481012 ./lbist_top/lbist_top_fast.spef
  13659506 ./lbist_top/lbist_top_shift_fast.lib
  13617182 ./lbist_top/lbist_top_shift_slow.lib
  13702518 ./lbist_top/lbist_top_shift_typ.lib
  13616867 ./lbist_top/lbist_top_slow.lib
  60440916 ./lbist_top/lbist_top_slow.spef
  82954 ./lbist_top/lbist_top_spares.csv
  13702455 ./lbist_top/lbist_top_typ.lib
  60467437 ./lbist_top/lbist_top_typ.spef
  4740 ./lbist_top/vt_monitor.lef
  4741 ./lbist_top/vt_monitor_fast.lib
  1129 ./lbist_top/vt_monitor_model.sv
  4741 ./lbist_top/vt_monitor_slow.lib
  4764 ./lbist_top/vt_monitor_typ.lib
