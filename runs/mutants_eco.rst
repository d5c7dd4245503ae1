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

Release 2.1
===========

Release 2.1 adds ``STATUS`` bit 13 (alarm seen in this run) and reads ``ID``
as 0x4C420201. The bench patch checks bit 13 in every ``STATUS`` read, the
way bit 12 is checked: a read that shows bit 13, or bits 3 and 0 together,
requires bit 13 in every later read of the run, and bit 13 may read 1 only
where the alarm could have met an active run since the last accepted
``START`` or reset. The bench package gives the new ``ID``, which the reset
four-state bench takes from it too.

A new run, ``test=alarm_seen``, places the alarm on a chosen edge (the
monitor samples its request every fourth edge, so the request is changed
three edges ahead) and meets each row of the table on bit 13 in the
interface reference (section Registers). It covers an alarm with no run
(bit 3 only), the setting edge against a timed read, a refused and an
accepted ``START``, the flag falling around the edge at which ``START``
raises bit 0, a read right behind ``START`` under a held alarm, the last edge
of a run ended normally, by ``STOP`` and by the acknowledge timeout (flag
taken one and two edges before that edge and at it, read at it and one edge
after), and reset reaching the units at the setting edge and one edge after
it. ``test=alarm`` gained checks that the bit is set under the alarm,
outlasts it, survives a refused ``START`` and is set in a run started under
the alarm. The design's bench now has 11 runs.

Sign-off of the patched design
------------------------------

``signoff run signoff/lbist_top_eco.toml --only lock,design,bench,coverage,mutants -j 4``
(run ``lbist_top_eco.function``) passed every check.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - bench
     - 11 of 11 runs pass, 3.6 s of simulation in all
   * - coverage
     - lines 99.73 % (1111 of 1114), branches 99.13 % (454 of 458)
   * - mutants, all
     - 29 of 30, the survivor is release 1.0's survivor 23 in
       ``engine_record_buffer``
   * - mutants, control
     - 20 of 20

The same bench on release 2.0's RTL (a scratch design description naming
``rtl/``) fails 7 of 11 runs. ``test=alarm`` fails on ``STATUS 000000f9: no
alarm seen while the alarm holds the run``, and the runs that check ``ID``
fail on ``register 00 reads 4c420200, expected 4c420201``. Built outside
sign-off, ``test=alarm_seen`` on release 2.0's RTL stops after 40 errors,
the first on ``ID`` and the rest on bit 13.

Targeted draw
-------------

A scratch copy of the configuration under ``build/`` kept every module but
``top_registers`` free of mutants. ``lbist_top``'s own logic stays in the
draw, because sign-off does not allow the top to be kept. Seeds 1 to 9 were
drawn (``signoff run --only mutants --seed N``, 20 to 30 s each). Seeds 1 to 6
were first drawn with the bit 13 checks alone, and three survivors there were
bench gaps:

* ``chain_length`` bit 5 stuck at 1 at the start check: no refusal test set
  domain 0's chain length to 0. ``test=alarm_seen`` now refuses ``START`` with
  each domain's chain length at 0 in turn (``BAD_ENTRY``).
* ``MONITOR_STATUS`` code bit 9 stuck at 1: every code that the benches read
  had bit 9 set. ``test=alarm_seen`` now reads 5A5 on select 0 and A5A on
  select 3.
* ``schedule_count_q[7]`` stuck at 0 at the scheduler: no run had 128
  entries. ``test=refusals`` now runs its first entry 128 times.

.. list-table::
   :header-rows: 1

   * - seed
     - bit 13 checks alone
     - final bench
     - mutants of the new register drawn
   * - 1
     - 29 of 30, control 20 of 20
     - 30 of 30, control 20 of 20
     - none
   * - 2
     - 30 of 30, control 20 of 20
     - 30 of 30, control 20 of 20
     - cleared value inverted, register stuck at 0, both caught
   * - 3
     - 29 of 30, control 20 of 20
     - 29 of 30, control 20 of 20
     - set term stuck at 1, register stuck at 0, both caught
   * - 4
     - 27 of 30, control 20 of 20
     - 28 of 30, control 20 of 20
     - none
   * - 5
     - 27 of 30, control 20 of 20
     - 28 of 30, control 20 of 20
     - set term inverted, condition of a clear inverted, both caught
   * - 6
     - 28 of 30, control 20 of 20
     - 28 of 30, control 20 of 20
     - alarm term inverted, caught
   * - 7
     - not drawn
     - 29 of 30, control 20 of 20
     - register inverted, set term stuck at 0, cleared value inverted,
       condition of a clear stuck at 0, all caught
   * - 8
     - not drawn
     - 27 of 30, control 20 of 20
     - condition of a clear stuck at 0, caught
   * - 9
     - not drawn
     - 30 of 30, control 20 of 20
     - reset input of a clear stuck at 0, register stuck at 1, run term stuck
       at 0, all caught

All 15 draws in the new register were caught (some are one mutant drawn by
two seeds), and no survivor is in its logic.

Survivors left
--------------

* ``top_registers``: ``monitor_status_q`` bit 14's reset value, as in
  release 1.1. The ``SCHEDULE_COUNT`` write compare with address bit 3 or 5
  stuck at 0 would take writes to addresses that the decoder already answers
  with ``BAD_ADDRESS``. Argued, not proved.
* Release 2.0 logic in ``lbist_top``: loader 2's and station 2's reset stuck
  at 1, the schedule SRAM's enable stuck at 1 and address bit 2 inverted,
  ``schedule_captured[28]`` at the start check, ``dft_scan_en`` stuck at 1 at
  the monitor interface and stuck at 0 at engine 1, and the result capture's
  clock inverted. These are open weaknesses of the top bench, not of the ECO.

Not checked against the text
----------------------------

* The register behind bit 3 takes the alarm one edge after the capture edge
  k of the halt chain in the specification. A read that acts in the cycle
  ending at k + 2 is the first to show bit 3, and bit 13 is set at k + 2.
  The bench measures this lag and places the alarm by it.
* The row on the last edge of a run says that an alarm captured at that edge
  sets bit 13. By the rule above the table, and in the patched RTL, the
  alarm must stand in the register behind bit 3 before the last edge. Taken
  at the last edge, it does not set the bit. The bench checks the rule.
* The interface reference gives no edge for bit 0's rise after ``START``.
  Bit 0 rises, and bit 13 clears, 10 edges after ``START`` is taken, four
  edges before its status word shows on ``rsp_valid``. ``STOP`` and
  ``READ_REG`` act at the edge at which their status word shows. The bench
  finds this edge by a sweep of the alarm's fall and checks the rest of the
  row against it.

The patched bench was not run on netlists (gatesim), and no mutant was made
by hand in the patched RTL. The reset four-state bench was run at RTL level
only, and passed with ``ID`` read as 4c420201.
