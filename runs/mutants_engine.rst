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
     - a shift may start one cycle earlier with L = 1 and the fastest
       acknowledge, with the word already in its field, so results and
       their order are the same
     - no specified behaviour shows it: the specification bounds when a
       shift may start, not the delay from the last awaited word
   * - ``release_seed[0]`` stuck at 1
     - none: slot 0's seed fields gate only the request for record 2's first
       word, which comes about 30 cycles after the first seed load
     - no test can show it

With the new runs the draw with seed 1 catches 28 of 30 and 19 of 20, and the
draw with seed 2 catches 30 of 30 and 19 of 20. Line coverage is 99.4% and
branch coverage 99.3%; the one branch left is the ``default`` item of the
control's state case.
