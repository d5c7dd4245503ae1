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

Targets as released
-------------------

This table and the list after it stood in the README while release 1.1 was
the current release.

.. list-table::
   :header-rows: 1
   :widths: 32 22 46

   * - target of release 1.1
     - bound
     - measured (release-signoff-1.1, 0c2855c)
   * - setup at the slow corner, 8.695 ns
     - slack >= 0
     - top +0.963 ns, as in release 1.0; flat across both levels +0.963 ns
   * - hold at the fast corner
     - slack >= 0, and release 1.0's +0.038 ns kept
     - top +0.038 ns, flat +0.038 ns
   * - new paths
     - slack >= 0
     - logger to the new register +1.064 ns setup (slow), +0.459 ns hold
       (fast); register to the ``STATUS`` read +5.956 ns and +0.561 ns
       (flow's extraction)
   * - paths of release 1.0
     - slack kept within noise
     - largest loss 0.224 ns (return bit 12, through its new gate, slack
       3.025 ns); no endpoint below release 1.0's worst
   * - cells moved, added, nets rerouted
     - 0, <= 22, <= 130 (ECO record)
     - 0, 22, 106
   * - pins, pin order, outline, placement
     - unchanged
     - sign-off's frozen items pass
   * - clock-path slew, every pin, every corner and mode
     - <= 0.20 ns
     - 0.190 ns at the new register's clock pin (slow corner)
   * - scan
     - every register on a chain
     - chain 5 one flop longer (1,762), every other chain as in release 1.0
   * - ``STATUS`` and ``ID`` after reset
     - known, 0 and 0x4C420002
     - read as such in the first cycle after reset, RTL and netlist
   * - static IR drop, power
     - 2% for the top
     - 0.45%, 129.76 mW (release 1.0: 129.75 mW)
   * - DRC and LVS
     - no marker, no waiver
     - both pass
   * - mutants and coverage of the patched top
     - sign-off's bars
     - 96.7% and 100% caught, line coverage 99.73%; targeted draws on the
       changed modules in ``runs/mutants_eco.rst``

Still open for release 1.1, none of them a sign-off item:

* The clock-path slew margin at the new register is 10 ps, against 19 ps in
  release 1.0: its leaf, the nearest to the logger with room, gained an
  eighth sink.
* 940 endpoints of release 1.0 moved by more than 5 ps at the slow corner,
  most at the ports through sign-off's new choice of reference register, and
  up to 0.224 ns near the new cells (``runs/eco_1_1.rst``).
* The router took again 51 nets beside the new wires and put one antenna
  diode on one of them.
* Only the ``STATUS`` read meeting a failing write is pinned to its exact
  cycle in the bench; the meetings with ``STOP``, the timeout and reset are
  bounded by sweeps on both sides of the cycle.
* The shift-mode timing models carry the same scan-port arcs as the
  functional ones, which already had them; they are timed with the shift
  constraints.
