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

Release 2.0
-----------

Release 2.0 carries release 1.1's ``STATUS`` bit 12 in the RTL and its
testbench run ``test=failing``, which bounded three meetings of a failing
result word by sweeps: with ``STOP``, with the acknowledge timeout and with
reset. The run now places each meeting at the edge of the word's write and
checks the outcome that the interface reference states (Registers, and Where
requests meet). The write's edge comes from the STATUS read meeting, which
was already pinned: the first read to see the word is taken 5 edges after
the window's last shift, so the word is written 8 edges after it.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - meeting
     - placed
     - checked
   * - ``STOP``
     - ``STOP`` taken 4 edges before the write, a ``STATUS`` read right
       behind it, and the same one edge earlier
     - both status words on ``rsp_valid`` from the edge at which their
       packets act. The read behind shows bit 12 with ``STOP`` at the
       write's edge and not with ``STOP`` one edge earlier. The run ends as
       stopped, the word is logged and counted, and its entry has no stopped
       word. With a second entry held in a handshake on domain 2, its
       stopped word follows and sets bit 12 also behind a passing word
   * - acknowledge timeout
     - ``ACK_TIMEOUT`` set so that domain 1's timeout is taken at the edge
       of domain 0's write
     - a ``STATUS`` read in the cycle of the write shows neither the timeout
       bit nor bit 12, one in the cycle after shows both. The word is logged
       ahead of the timeout's word. Timeouts two and three edges earlier are
       logged in the cycle of the result (lower domain first) and one cycle
       ahead of it
   * - reset
     - ``rst_n`` lowered so that the units take reset at the write's edge,
       one edge before and one edge after
     - ``cfg_ready`` falls at that edge. The word reaches the log only when
       reset comes one edge after the write. ``STATUS`` and
       ``RESULT_COUNT`` read 0 after each reset, and bit 12 stays 0 until a
       failing word is written in a new run

Each check was seen to fail on a copy of the RTL outside the repository.
With bit 12 set one cycle after the write, five checks failed, among them
the ``STOP`` and timeout meetings. With the result log's write enable kept
through reset, the word due at the reset's edge reached the log:

.. code-block:: text

   BENCH FAIL at edge 18975: STATUS 00010001 read behind a STOP 0 edges from the write of a word failing 24
   BENCH FAIL at edge 27102: STATUS 00020221 read 1 cycles after the cycle in which the timeout meets the write
   BENCH FAIL at edge 23283: a word due in the cycle of reset reached the log

The run also showed a meeting that the interface reference does not list.
``STOP`` that takes effect one edge after the run's last word is written
meets the end of the run, and the run ends as not stopped (``STATUS``
0x00011002). The testbench does not judge that case.

Run function-top-2.0-base is ``--only lock,design,bench,coverage,mutants``
with ``-j 4`` on the release 2.0 RTL with release 1.1's testbench, and run
function-top-2.0 the same with the new one:

.. list-table::
   :header-rows: 1

   * - figure
     - function-top-2.0-base
     - function-top-2.0
   * - all modules
     - 29 of 30
     - 29 of 30
   * - control logic
     - 20 of 20
     - 20 of 20
   * - line coverage
     - 99.73%
     - 99.73%
   * - branch coverage
     - 99.12%
     - 99.12%
   * - ``test=failing``
     - 56,228 edges, 1.6 s
     - 35,309 edges, 0.9 s

Every run passes without a mutant. The one survivor in both is mutant 23,
engine 3's ``seed_free`` held at 1 by the value after its clear branch
(``rtl/engine_record_buffer.sv`` line 138). It acts as ``seed_free`` stuck
at 1 in the draw with seed 1 above and has the same answer: no port shows
it, because record k's seeds are asked for only after record k-1's masks,
which wait for a window that closes after interval k-2 took the seeds in
that slot. The engine testbench checks that order at its load port in every
run, and the property ``seed_field_free`` holds in every engine in all ten
top runs of run properties-2.0 (1,072 seed requests, 276 launches, 20,846
word requests). The ``launch_domain[3]`` mutant of the control draw is now
proved to change no output and was redrawn.

Run function-top-2.0-seed2 is ``--only bench,mutants --seed 2`` with the new
testbench. It catches 29 of 30 and 18 of 20, and its three survivors are
those of the earlier draw with seed 2 (loader 3's read enable, engine 1's
record count and engine 2's chain length setting), with the answers given
above.

Release 5.0
-----------

Release 5.0's draw with seed 1 (run release-signoff-5.0) catches 28 of 30 and
19 of 20. Its survivors are release 4.0's three: domain 3's gate enable held
open by its launch term (``rtl/top_domain_clock.sv``), the free flag of a
seed slot in engine 3's record buffer, and ``launch_domain[3]`` as a load
condition of the scheduler, each with the answer above. The decoder's
admission logic is new, and the released testbench reaches a waiting answer
too seldom to catch faults in it: the four planted faults of ``make
test-decoder-reset`` (the old skid buffer, the port header not held, the held
word not held, room for the decoded answer only) pass the released testbench
and the properties' runs, and each fails the decoder's cases, whose
``head_holds_one_word`` and ``word_decoded_at_once`` properties and
read-backs after a reset see it. None of those expressions was drawn in this
release's draw.
