Clean sign-off run
==================

Run clean-signoff-1 is ``make signoff THREADS=8`` on a fresh clone of commit
9488ea7, with ``build/`` linked to an empty folder. It took 1,331 s and
ended with exit status 0:

* both levels from RTL to GDS, the top through its ECO stage;
* the whole sign-off run of each level, with ``-j 8``;
* the project's own checks: flat timing with the monitor's pins at both
  corners, TopMetal2 spacing, floorplan measures, clock-path slew and
  partition budgets;
* scan shift through every chain, the four-state reset check and the
  property checks.

Verdicts
--------

::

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

The check lines of both sign-off runs are in ``runs/signoff/``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``lbist_engine``
     - ``lbist_top``
   * - setup slack, slow corner
     - +1.506 ns
     - +0.963 ns
   * - hold slack, fast corner
     - +0.061 ns
     - +0.038 ns
   * - clock skew, port skew
     - 0.141 ns, 0.083 ns
     - 0.234 ns, 0.123 ns
   * - static IR drop
     - 0.28%
     - 0.45%
   * - power
     - 18.05 mW
     - 129.75 mW, with each engine at 18.05 mW
   * - cells synthesized, placed
     - 11,068, 15,943
     - 15,728, 34,806
   * - mutants caught, all modules and control
     - 100%, 95%
     - 96.7%, 100%
   * - coverage, lines and branches
     - 99.38%, 99.27%
     - 99.73%, 99.11%

Against the stage-by-stage runs
-------------------------------

Every stage file of both levels, from the synthesized netlist to the final
DEF, is byte for byte the same as the working build of the same commit, and
the top's sign-off figures equal those of signoff-top-7.

The engine's figures did not equal signoff-engine-6, whose ``--record`` had
written them (setup +1.477 against +1.506 ns, hold +0.052 against +0.061 ns,
cell area 406,810 against 407,478 um2). That run read an engine layout of
36,573 components, built from synthesis a few minutes earlier; a rerun of the
engine's layout stages, started two minutes into the sign-off run by a change
in a common flow script that the engine does not read, gave 36,600
components, equal to the clean run's. Both builds used 8 threads. The
engine was then rebuilt three more times in fresh build folders, at commit
d44affe alone and twice at once at commit 9488ea7, and every rebuild gave the
clean run's final DEF byte for byte, so the flow repeats under load. The
layout that signoff-engine-6 read could not be made again, and where it came
from was not found. The record check passed within its 2%, and
the engine's figures were then recorded again from the clean build (run
engine-record-1, ``signoff run signoff/lbist_engine.toml -j 8 --record`` in
the clean clone). Sign-off runs now start only after every flow run has
ended.
