Mutants of the engine
=====================

``signoff run signoff/lbist_engine.toml --only mutants`` with the first engine
testbench caught 24 of 30 mutants over all modules, under the 85% that the
check needs. Each survivor was answered with a better test or found to change
nothing that the specification defines at the ports. The design was not
changed.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - survivor
     - effect at the ports
     - answer
   * - ``pattern_count[13]`` stuck at 0
     - an interval of more than 8,192 patterns never ends
     - ``test=patterns`` runs 24,577 patterns of one shift and counts the
       captures
   * - ``res_fail`` and ``res_interval`` loaded in every cycle
     - the result outputs change between results
     - every run checks in every cycle that they hold the last result;
       ``test=faults`` ends with a reset after a failing last interval
   * - the seed load without its busy and abort terms
     - an abort in the load cycle still loads the seeds
     - ``test=abort`` aborts in each cycle around the first seed load and the
       switch to interval 1, and ``chan_out`` is checked every cycle
   * - bit 49 of bank 2's compare stuck at 0
     - a signature wrong only in bit 49 passes
     - ``test=golden`` runs 96 intervals whose golden signatures each differ
       in one bit, every bit of every bank
   * - the wait for mask words removed or made early (two mutants, and a
       third in the draw with seed 2)
     - with L = 1 and the fastest acknowledge, a shift that unloads into a
       window starts one cycle earlier, three edges after the window's last
       record word instead of four, with the word already in its field
     - every run now checks that such a shift leaves the engine no sooner
       than four edges after that word was at the load port (run
       mutants-engine-3)
   * - ``release_seed[0]`` stuck at 1
     - none: a slot's seed fields are asked for only after the previous
       record's mask words, which come after the interval that held the slot
       has taken its seeds
     - no test can show it; every run now checks that order at the load
       port (run mutants-engine-3)

With those runs the draw with seed 1 caught 28 of 30 and 19 of 20, and the
draw with seed 2 caught 30 of 30 and 19 of 20.

Checks behind the last two survivors
------------------------------------

Run mutants-engine-3 added two checks to the engine testbench that act in
every run. The loader stand-in now reports which requested word it answers, so
that both checks see the record order at the engine's ports.

The first check times each shift against the record of the window that its
unload belongs to. The window's last word is sampled at some edge, written
into its field at the next, sets the ready flag at the one after, and the scan
enable register follows, so ``dom_scan_en`` shows the shift no sooner than
four edges after the word was on the load port. The fewest edges seen in the
runs are four, in ``test=patterns`` and ``test=short`` (L = 1 at the fastest
acknowledge), so the bound is met exactly there. With the wait for mask words
removed or made early the shift comes after three:

.. code-block:: text

   ERROR 17265.9 ns, cycle 1985: shift 48 unloads into window 47 3 edges after its record's last word, the engine needs 4
   ERROR 2561.0 ns, cycle 294: shift 1 unloads into window 0 3 edges after its record's last word, the engine needs 4

The specification states the rule (no shift whose window's mask and signature
words are not all in) but gives the delay from the last word only for seeds,
in the 14 cycles from ``ctl_start`` to the first shift. The check takes the
same set-up cycle for mask words, so a design that started one cycle sooner
and still met the rule would fail it.

The second check backs the argument for ``release_seed[0]``. A request for
the first seed word of record k, with k of 2 or more, must come after interval
k - 2, whose seeds fill the same slot, has taken them: ``chan_out`` shows the
seed load at once, or else the interval's first shift does. The mutant leaves
that order unchanged and still survives, since the order alone keeps the
fields free. The check was seen to fail on a copy of the record buffer whose
requests wait for no field (``request_allowed`` held at 1):

.. code-block:: text

   ERROR 2856.6 ns, cycle 328: the engine asked for record 3's seeds before interval 1, whose seeds fill their fields, took them

Results
-------

``--only bench,coverage,mutants`` with ``-j 4``, before with the earlier
testbench and after with both checks:

.. list-table::
   :header-rows: 1

   * - draw
     - all modules, before
     - all modules, after
     - control logic, before
     - control logic, after
   * - seed 1
     - 28 of 30
     - 30 of 30
     - 19 of 20
     - 19 of 20
   * - seed 2
     - 30 of 30
     - 30 of 30
     - 19 of 20
     - 20 of 20

In run mutants-engine-3 the two mask mutants of seed 1 (12 and 19) were caught
by ``test=short`` and the one of seed 2 (101) by ``test=patterns``. The one
survivor left is ``release_seed[0]`` stuck at 1 with seed 1, for the reason
above. The four other mutants that were not caught were proved to change no
output. Every run passes without a mutant, and line coverage is 99.38% and
branch coverage 99.27%, the same with either seed.

Release 2.0
-----------

Release 2.0 leaves the engine's RTL and testbench as they were. Run
function-engine-2.0 is ``--only lock,design,bench,coverage,mutants`` with
``-j 4``. Every run passes without a mutant, and the figures match those of
run mutants-engine-3:

.. list-table::
   :header-rows: 1

   * - figure
     - function-engine-2.0
   * - all modules
     - 30 of 30
   * - control logic
     - 19 of 20
   * - line coverage
     - 99.38%
   * - branch coverage
     - 99.27%

The one survivor is mutant 98, ``release_seed[0]`` stuck at 1 as the
condition that frees slot 0's seed fields (``rtl/engine_record_buffer.sv``
line 145), which holds ``seed_free[0]`` at 1. It has the answer of
``release_seed[0]`` above: no port shows it, since a slot's seed fields are
asked for only after the previous record's mask words, which come after the
interval that held the slot has taken its seeds. The seed-order check of
every run stands behind that argument, and the top's property
``seed_field_free`` holds in all four engines in the top's runs (run
properties-2.0). Run function-engine-2.0-seed2 (``--only bench,mutants
--seed 2``) catches 30 of 30 and 20 of 20, as run mutants-engine-3 did.
