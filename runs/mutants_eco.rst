Mutants of the release 1.1 top
==============================

Sign-off's mutant check on the ECO's configuration draws 30 mutants over
the whole top and 20 more in control logic, from the patched RTL. With the
default seed (run signoff-eco-3, which includes it) it caught 29 of 30 and 20 of 20; the
survivor is release 1.0's survivor 23 in ``engine_record_buffer``
(``runs/mutants_top.rst``). That draw has no mutant in the new logic, and
with ``--seed 2`` it had one, the run-start clear of ``failed_q`` stuck at
1, which ``test=random_start`` caught.

Targeted draw
-------------

To test the new logic harder, a scratch copy of the ECO's configuration
under ``build/`` kept every module but ``top_result_logger`` and
``top_registers`` free of mutants (``[[mutants.keep]]``). Sign-off does not
allow the top itself to be kept, so ``lbist_top``'s own logic stayed in the
draw, and modules that only the kept blocks instantiate need no entry. The
draw was run with seeds 1 to 9 (``signoff run --only mutants``, 20 to 30 s
each).

The first three draws left survivors that were bench gaps, and the bench
patch gained three checks:

* Two domains' last words close at one edge, so the logger holds two words,
  and timed ``STATUS`` and ``RESULT_COUNT`` reads must never show the run
  ended before its last word is counted, nor bit 12 before the failing word
  is written. This caught ``idle`` stuck or inverted at the scheduler.
* A register walk writes each run setting with the complement of the others
  and reads all of them back.
* A run fills the result log to exactly 256 words, which caught
  ``result_count`` bit 8 stuck at 0.

.. list-table::
   :header-rows: 1

   * - seed
     - before the new checks
     - after
     - mutants of the new logic drawn
   * - 1
     - 25 of 30 (fails the bar), control 18 of 20
     - 29 of 30, control 20 of 20
     - ``failed_q`` stuck at 0, caught
   * - 2
     - 29 of 30, control 20 of 20
     - 30 of 30, control 20 of 20
     - run-start clear stuck at 1, caught
   * - 3
     - 27 of 30, control 20 of 20
     - 29 of 30, control 20 of 20
     - the logger's write term stuck at 0, caught

Seeds 4 to 9 drew 13 more mutants of ``failed_q``'s logic, and all were
caught. Six mutants made by hand in copies of the patched RTL (the old
``ID``, bit 12 tied to 0, the flag in bit 13, no clear at ``START``, bank 7
ignored, set on a push in place of a pop) are caught too.

Survivors left
--------------

* ``monitor_status_q`` bit 14's reset value: no read can see it, since the
  register reloads at the edge at which the decoder leaves reset. Not proved
  by sign-off's prover.
* The ``REG_ID`` and ``SCHEDULE_COUNT`` address compares with bit 6 or 5
  stuck at 0: the decoder answers every address with bits 7:5 set with
  ``BAD_ADDRESS`` and never passes it to the registers.
* ``count_q[3]`` stuck at 0 in the logger matters only at 8 queued words,
  and the queue holds at most 7, since it pops every cycle and a domain gives
  at most two words in three cycles. Argued, not proved.
* Release 1.0 logic in ``lbist_top`` outside the changed modules: loader 0's
  and loader 2's and station 2's reset stuck at 1, the schedule SRAM's
  enable and an address bit, ``schedule_captured[28]`` and
  ``chain_length[21]`` at the start check (no refusal test sets domain 1's
  chain length to 0), ``dft_scan_en`` stuck at 0 at engine 1, and the
  result capture's clock inverted, which a simulation without delays cannot
  see. These are listed as open weaknesses of the top bench; they are not
  from the ECO.
