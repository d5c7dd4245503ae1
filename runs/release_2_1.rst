Release 2.1
===========

Release 2.1 is the design of commit 93ed691: release 2.0's engine and top,
and release 2.1's top made from release 2.0's routed top by the metal-only
ECO (``runs/eco_2_1.rst``). The release commit adds to it documents and run
records only.

Sign-off
--------

Run release-signoff-2.1-2 is ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` on a fresh clone of 93ed691 with an empty build
folder. It rebuilt the engine and release 2.0's top from RTL to GDS, then
release 2.1's top from release 2.0's final database (patched RTL, its
synthesis, the patch derivation, the ECO stage and the GDS), ran the three
whole sign-off runs under the release bars, with which no item may stay
open, then the project's own checks of both tops, both levels' floorplan and
scan checks, the scan shift, the four-state reset checks and the property
checks of both RTL versions. It took 2,476 s and ended with exit status 0::

  SIGNOFF PASS lbist_engine: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS lbist_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
  SIGNOFF PASS lbist_top_eco: 31 passed; not applicable: lock, rebuilt, faults
  own-checks: PASS
  floorplan check: PASS
  floorplan check: PASS
  scan shift: PASS
  reset four-state: PASS
  properties: PASS
  own-checks-eco: PASS
  scan shift eco: PASS
  reset four-state eco: PASS
  properties eco: PASS

The lock check is not applicable in the clone, which stands where no locked
copy of the limits can be found; ``signoff lock`` in the working tree
compares them. Release 2.1's sign-off run holds its frozen check and goals
(0 cells added, removed, moved or resized, 17 nets rerouted), proves the ECO
netlist equal to the patched synthesis, and its record check compares its
figures with ``runs/signoff.csv`` (20 of 20 within 2%).

Release 2.1's own checks give flat timing of setup +0.685 ns and hold
+0.060 ns, TopMetal2 spacing with no line over 5 um wide, floorplan
measures with the four spare cells in use and every free site still within
150 um of an unused cell of each kind taken, engine edge against retiming
spreads of 0.170, 0.169, 0.225 and 0.222 ns, clock-path slew of 0.171 ns at
the top and 0.163 ns in the engine, and the partition budgets on all 18,576
port paths. The floorplan and scan targets hold with the new register counted
as a chain flop. The scan shift reads top chain 3 with 1,761 flops, the new
register after ``u_registers.chain_length_q[34]``, and every other chain as
release 2.0's. The reset check reads ``STATUS`` as 00000000 and ``ID`` as
4c420201 at edge 27 with every bit known on the patched RTL and on the
netlists, and the eleven property runs of the patched bench pass. Release
2.0's checks give the figures of its own release record.

The stage files of all three layouts are byte for byte those of the working
build (the engine's ``9_final.def``, release 2.0's ``10_eco.def`` and
release 2.1's ``10_eco.def`` and ``10_eco.v``). The release run's checkout
had an empty ``signoff/pending``, and so does the release commit: release 2.1
is signed off.

First release run
~~~~~~~~~~~~~~~~~

Run release-signoff-2.1, the same on a fresh clone of 1aa937e, gave SIGNOFF
PASS at all three levels and built the same layouts, but ``make own-checks``
of release 2.0's top stopped at once::

  bash: -c: line 1: syntax error near unexpected token `||'

Release 2.1's own checks had added a floorplan check branch to the shared
make macro, which named a variable that only release 2.1 sets, so release
2.0's expansion held an empty command. The branch now falls back to
``false`` (commit 93ed691), which is the one change from 1aa937e to 93ed691.
Every release 2.1 check of that run passed.

Hand-off views
--------------

Run handoff-release-2.1, ``make handoff THREADS=8
HANDOFF_RUN=handoff-release-2.1`` in the same clone, wrote the files below
into ``build/handoff/`` in 174 s, each folder with a generated manifest. Its
checks pass: the engine's and release 2.0's abstracts equal release 1.1's,
release 2.1's abstract equals release 2.0's in outline, signal pins and
supply pins, every timing view's clock-to-output tables are ordered fast,
typical, slow, the GDS cells and the shift-mode scan arcs are as expected,
each level has its spare list, in which release 2.1's marks the four cells
taken into use, and the comparison of the two tops' GDS finds 10 of 38
layers changed, all of them metal or via layers (integration notes, Release
2.1). The listing is the output of ``find . -type f ! -path './work/*' |
sort | xargs stat -c '%s %n'`` in ``build/handoff``::

  4241 ./lbist_engine/MANIFEST.txt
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
  30925 ./lbist_engine/lbist_engine_spares.csv
  3716084 ./lbist_engine/lbist_engine_typ.lib
  25434175 ./lbist_engine/lbist_engine_typ.spef
  5454 ./lbist_top/MANIFEST.txt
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
  88828 ./lbist_top/lbist_top_spares.csv
  13702455 ./lbist_top/lbist_top_typ.lib
  60467437 ./lbist_top/lbist_top_typ.spef
  4740 ./lbist_top/vt_monitor.lef
  4741 ./lbist_top/vt_monitor_fast.lib
  1129 ./lbist_top/vt_monitor_model.sv
  4741 ./lbist_top/vt_monitor_slow.lib
  4764 ./lbist_top/vt_monitor_typ.lib
  6103 ./lbist_top_2.1/MANIFEST.txt
  1884399 ./lbist_top_2.1/lbist_top.func.resolved.sdc
  3076 ./lbist_top_2.1/lbist_top.func.sdc
  71067644 ./lbist_top_2.1/lbist_top.gds
  1672128 ./lbist_top_2.1/lbist_top.lef
  1884400 ./lbist_top_2.1/lbist_top.shift.resolved.sdc
  2391 ./lbist_top_2.1/lbist_top.shift.sdc
  7756505 ./lbist_top_2.1/lbist_top.v
  13659138 ./lbist_top_2.1/lbist_top_fast.lib
  60493347 ./lbist_top_2.1/lbist_top_fast.spef
  3905 ./lbist_top_2.1/lbist_top_gds_layers.txt
  13659160 ./lbist_top_2.1/lbist_top_shift_fast.lib
  13617377 ./lbist_top_2.1/lbist_top_shift_slow.lib
  13702319 ./lbist_top_2.1/lbist_top_shift_typ.lib
  13617451 ./lbist_top_2.1/lbist_top_slow.lib
  60453458 ./lbist_top_2.1/lbist_top_slow.spef
  89307 ./lbist_top_2.1/lbist_top_spares.csv
  13702113 ./lbist_top_2.1/lbist_top_typ.lib
  60480011 ./lbist_top_2.1/lbist_top_typ.spef
  4740 ./lbist_top_2.1/vt_monitor.lef
  4741 ./lbist_top_2.1/vt_monitor_fast.lib
  1129 ./lbist_top_2.1/vt_monitor_model.sv
  4741 ./lbist_top_2.1/vt_monitor_slow.lib
  4764 ./lbist_top_2.1/vt_monitor_typ.lib
