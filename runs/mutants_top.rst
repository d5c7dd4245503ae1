Mutants of the top level
========================

``signoff run signoff/lbist_top.toml --only mutants`` draws 30 mutants over
all modules and 20 in control logic. The first draw (seed 1) left six
survivors, and every one was answered with a better test or an argument that
no port can show it. The design was not changed.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - survivor
     - effect at the ports
     - answer
   * - bit 59 of record SRAM 5 stuck at 1 on loader 2's read path
     - a packet read of SRAM 5 returns bit 27 of the high word set
     - ``test=packets`` reads back every record SRAM and the schedule table
       with random words and their complements
   * - the monitor hold-off's done flag stuck at 0
     - conversions stop for 64 of every 128 ``mon_clk`` cycles
     - ``test=alarm`` bounds the first code after reset from both sides and
       checks that each new code shows within 120 cycles
   * - engine 3's ``mask_ready[1]`` stuck at 1
     - the final unload of an entry ending in slot 1 starts one cycle early
     - ``test=shortest`` checks that a window's first shift comes at least
       15 cycles after the shift that waited for its seeds
   * - loader 2's SRAM select inverted while no request comes
     - an odd pause in domain 2's requests reads the wrong SRAM
     - ``test=faults`` gives domain 2 an odd chain length across its two
       SRAMs, and ``test=shortest`` an L = 7 domain
   * - engine 3's ``seed_free`` stuck at 1 at reset
     - none: the seed fields are never refused a request, since record k's
       seeds are asked for only after record k-1's masks, which wait for a
       window that closes after interval k-2 took the seeds in that slot
     - no test can show it; a probe in a copy of the RTL found the gate
       never blocking in any run
   * - ``launch_domain[3]`` stuck at 1 as a load condition
     - none: it reaches only domain 3's first-record register, which the
       loader reads two cycles after a launch, while the next entry cannot be
       fetched sooner than four cycles after it
     - no test can show it

After the new checks the draw with seed 1 catches 29 of 30 and 19 of 20, and
the draw with seed 2 catches 29 of 30 and 18 of 20 (from 27 and 16). The
remaining seed-2 survivors (a read enable held on loader 3, engine 1 asking
for words after its last record into free fields, engine 2's settings
following its ports during a test, which the scheduler changes only while
the engine is idle) were found to change nothing at the ports by reading the
RTL; no test was written for them. Line coverage over the nine runs is
99.73% and branch coverage 99.11% (``--only coverage``).
