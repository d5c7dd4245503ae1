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
     - no test can show it; the engine testbench checks that order at the
       load port in every run (run mutants-engine-3)
   * - ``launch_domain[3]`` stuck at 1 as a load condition
     - none: it reaches only domain 3's first-record register, which the
       loader reads two cycles after a launch, while the next entry cannot be
       fetched sooner than four cycles after it
     - no test can show it, and no port shows the fetch

After the new checks the draw with seed 1 caught 29 of 30 and 19 of 20, and
the draw with seed 2 caught 29 of 30 and 18 of 20 (from 27 and 16).

Survivors of the draw with seed 2
---------------------------------

The draw with seed 2 leaves three survivors. None of them shows at the top's
ports, and the top testbench cannot look for them inside: the sign-off
command keeps a testbench to the ports of the design, and it simulates the
mutants in a flattened netlist.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - survivor
     - effect at the ports
     - answer
   * - loader 3's SRAM read enable held high
     - none: a packet write to SRAM 6 or 7 also puts the written word on the
       SRAM's output, but every load word and every packet read takes its
       data from a read of its own, and packets are handled one at a time
     - no test can show it
   * - engine 1's record count cleared in every cycle, so that the engine
       goes on asking for words after its last record
     - none at the top: the extra words go to fields that are already free,
       and the loader's extra reads reach no port
     - the engine testbench fails every run in which an engine asks for a
       word beyond its entry's records
   * - engine 2's chain length setting loaded in every cycle
     - none at the top: the scheduler changes an engine's settings only when
       it launches an entry on the idle engine
     - the engine testbench changes the settings at random in every cycle
       but the start, in every run

Both engine checks act at the engine's own ports. Each was seen to catch the
same change in a copy of the engine's RTL, built with the engine testbench
outside the repository (``request_record`` held at 0, and ``length_last``
loaded in every cycle):

.. code-block:: text

   ERROR 13135.3 ns: load request 160 is beyond the entry's 160 record words
   ERROR 3152.3 ns: shift 33 of a pattern of 32 without a capture

Results
-------

Run mutants-top-3 is ``--only bench,coverage,mutants`` with ``-j 4`` for each
draw. The top testbench was not changed, so the counts are those of the
earlier runs:

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control logic
     - survivors
   * - seed 1
     - 29 of 30
     - 19 of 20
     - ``seed_free`` of engine 3, ``launch_domain[3]``
   * - seed 2
     - 29 of 30
     - 18 of 20
     - loader 3's read enable, engine 1's record count, engine 2's chain
       length setting

Every run passes without a mutant. Line coverage over the nine runs is
99.73% and branch coverage 99.11%. The five survivors rest on the reasoning
above. ``seed_free`` has a check behind its reasoning in the engine
testbench, and the two engine survivors of seed 2 are caught there as
behaviours of the engine. The read enable and ``launch_domain[3]`` have
none, because the SRAM's output between reads and the scheduler's entry
fetch show at no port of either level.

Properties behind the survivors
-------------------------------

Since the sign-off testbench cannot reach inside the design, the property
that each argument rests on is asserted by a checker bound into the RTL
(``tb/top_properties.sv``) and run with every top testbench run by ``make
properties``, in CI and in ``make signoff``:

.. list-table::
   :header-rows: 1

   * - survivor
     - property checked in every cycle of every run
   * - ``seed_free`` of engine 3 (and the engine's ``release_seed[0]``)
     - a seed request never meets an occupied seed field, in every engine
   * - ``launch_domain[3]`` as a load condition
     - a loader starts two cycles after its domain's launch, and the next
       entry is not taken within four cycles of the launch
   * - loader 3's read enable held
     - every load word and host half-word comes from its own read of its
       SRAM, with no access in between
   * - engine 1 asking for words after its last record
     - no engine asks for a word beyond its entry's words
   * - engine 2's settings following its ports
     - an engine's settings do not change while it starts or runs

All five hold in all nine runs (run properties-1, 657 seed requests, 138
launches, 12,457 load words). ``make test-properties`` applies one patch per
property to a copy of the RTL and sees the named assertion fire; three of
those patches pass the sign-off testbench itself. In run clean-signoff-1 the
sign-off's draw caught 29 of 30 mutants over all modules and 20 of 20 in
control logic.
