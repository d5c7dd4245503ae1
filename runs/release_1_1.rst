Release 1.1
===========

Release 1.1 is the design of commit 0c2855c: release 1.0 with the ECO on its
top (``runs/eco_1_1.rst``). The release commit adds to it documents and run
records, and corrects one comment in ``flow/lbist_top_eco/cells.tcl`` (the
distance to the new register's leaf); the cell stage run again on it wrote the
same ``11_eco_cells.def`` content that the routed stage reads, so the routed
ECO is unchanged.

Sign-off
--------

Run release-signoff-1.1 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
on a fresh clone of 0c2855c with an empty build folder. It rebuilt the engine
and release 1.0's top from RTL to GDS, applied the ECO's patches, synthesized
the patched RTL, ran the ECO's two stages on the rebuilt top, and ran the
three whole sign-off runs under the release bars, with which no item may stay
open, then every own check on both tops. It took 1,856 s and ended with exit
status 0::

  SIGNOFF PASS lbist_engine: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS lbist_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS lbist_top_eco: 32 passed; not applicable: rebuilt, faults
  own-checks: PASS
  scan shift: PASS
  reset four-state: PASS
  properties: PASS
  own-checks-eco: PASS
  scan shift eco: PASS
  reset four-state eco: PASS
  properties eco: PASS

The own checks of each top are flat timing (4 sessions), TopMetal2
spacing, floorplan measures, clock-path slew (12 sessions) and partition
budgets (18,576 port paths). On the ECO top, scan shift finds chain 5 one
flop longer than release 1.0's (1,762 against 1,761) and every other chain
the same, and the reset check reads ``STATUS`` as 00000000 and ``ID`` as
4c420002 with every bit known. The stage files of all three layouts are
byte for byte those of the working build (the top's ``10_eco.def``, the
engine's ``9_final.def`` and the ECO's ``12_eco_final.def``).

``signoff/pending`` lists no item.

Hand-off views
--------------

``make handoff THREADS=8 HANDOFF_RUN=release-1.1`` in the same clone wrote
the files below into ``build/handoff/`` in 85 s, each folder with a generated
manifest that gives every file's size and SHA-256, the commit and the run.
``lbist_top_1.1`` is the top of release 1.1, whose abstract the hand-off
checks equal to release 1.0's; ``lbist_top`` is release 1.0's, with the views
that ``runs/release_1_0.rst`` lists and the new shift-mode models. The
listing is the output of ``find . -type f ! -path './work/*' | sort | xargs
stat -c '%s %n'`` in ``build/handoff``::

  3568 ./lbist_engine/MANIFEST.txt
  546737 ./lbist_engine/lbist_engine.func.resolved.sdc
  2326 ./lbist_engine/lbist_engine.func.sdc
  19244028 ./lbist_engine/lbist_engine.gds
  521503 ./lbist_engine/lbist_engine.lef
  547084 ./lbist_engine/lbist_engine.shift.resolved.sdc
  1318 ./lbist_engine/lbist_engine.shift.sdc
  3139359 ./lbist_engine/lbist_engine.v
  3711829 ./lbist_engine/lbist_engine_fast.lib
  24832235 ./lbist_engine/lbist_engine_fast.spef
  3711827 ./lbist_engine/lbist_engine_shift_fast.lib
  3683434 ./lbist_engine/lbist_engine_shift_slow.lib
  3728553 ./lbist_engine/lbist_engine_shift_typ.lib
  3683530 ./lbist_engine/lbist_engine_slow.lib
  24819955 ./lbist_engine/lbist_engine_slow.spef
  3728577 ./lbist_engine/lbist_engine_typ.lib
  24829314 ./lbist_engine/lbist_engine_typ.spef
  4752 ./lbist_top/MANIFEST.txt
  1943311 ./lbist_top/lbist_top.func.resolved.sdc
  3076 ./lbist_top/lbist_top.func.sdc
  68885646 ./lbist_top/lbist_top.gds
  1640615 ./lbist_top/lbist_top.lef
  1943312 ./lbist_top/lbist_top.shift.resolved.sdc
  2391 ./lbist_top/lbist_top.shift.sdc
  7561713 ./lbist_top/lbist_top.v
  13669529 ./lbist_top/lbist_top_fast.lib
  57749049 ./lbist_top/lbist_top_fast.spef
  13669347 ./lbist_top/lbist_top_shift_fast.lib
  13560389 ./lbist_top/lbist_top_shift_slow.lib
  13733572 ./lbist_top/lbist_top_shift_typ.lib
  13560171 ./lbist_top/lbist_top_slow.lib
  57712504 ./lbist_top/lbist_top_slow.spef
  13733692 ./lbist_top/lbist_top_typ.lib
  57736789 ./lbist_top/lbist_top_typ.spef
  4740 ./lbist_top/vt_monitor.lef
  4741 ./lbist_top/vt_monitor_fast.lib
  1129 ./lbist_top/vt_monitor_model.sv
  4741 ./lbist_top/vt_monitor_slow.lib
  4764 ./lbist_top/vt_monitor_typ.lib
  4916 ./lbist_top_1.1/MANIFEST.txt
  1867567 ./lbist_top_1.1/lbist_top.func.resolved.sdc
  3076 ./lbist_top_1.1/lbist_top.func.sdc
  68967276 ./lbist_top_1.1/lbist_top.gds
  1640615 ./lbist_top_1.1/lbist_top.lef
  1867568 ./lbist_top_1.1/lbist_top.shift.resolved.sdc
  2391 ./lbist_top_1.1/lbist_top.shift.sdc
  7565319 ./lbist_top_1.1/lbist_top.v
  13668660 ./lbist_top_1.1/lbist_top_fast.lib
  57917526 ./lbist_top_1.1/lbist_top_fast.spef
  13668683 ./lbist_top_1.1/lbist_top_shift_fast.lib
  13559916 ./lbist_top_1.1/lbist_top_shift_slow.lib
  13732771 ./lbist_top_1.1/lbist_top_shift_typ.lib
  13560414 ./lbist_top_1.1/lbist_top_slow.lib
  57881107 ./lbist_top_1.1/lbist_top_slow.spef
  13732647 ./lbist_top_1.1/lbist_top_typ.lib
  57905518 ./lbist_top_1.1/lbist_top_typ.spef
  4740 ./lbist_top_1.1/vt_monitor.lef
  4741 ./lbist_top_1.1/vt_monitor_fast.lib
  1129 ./lbist_top_1.1/vt_monitor_model.sv
  4741 ./lbist_top_1.1/vt_monitor_slow.lib
  4764 ./lbist_top_1.1/vt_monitor_typ.lib
