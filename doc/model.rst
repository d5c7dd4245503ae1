Reference model
===============

The reference model is the Python package ``model`` in the repository root.
It computes what the specification (chapters Function and Verification) and
the interface reference (sections Records, Schedule table and Result log)
define: the PRPG and phase shifter, the MISR and its masks, the test domain
that the testbenches model, the compaction windows of an entry, the record
layout, the schedule table and result log words, the ``START`` checks and the
order in which the scheduler starts entries and logs results. From these it
produces the golden signatures and the vector files that the testbenches
read. It counts shifts, patterns and captures, not ``clk`` cycles, so it says
nothing about the engine's idle cycles or handshake timing.

It needs Python 3.11 and NumPy. Its tests need pytest.

Modules
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - content
   * - ``model.prpg``
     - PRPG step, state sequences of the eight banks, phase shifter taps and
       outputs
   * - ``model.misr``
     - MISR step and compaction of a sequence of 64-bit inputs
   * - ``model.domain``
     - the test domain of 512 chains, its shift and capture, X sources
   * - ``model.engine``
     - one entry of N intervals, P patterns and chain length L, with faults,
       giving each interval's eight signatures
   * - ``model.records``
     - the 20-word record, its place in the record SRAMs, SRAM images
   * - ``model.schedule``
     - schedule entry and result word encodings, the ``START`` checks and the
       scheduler
   * - ``model.golden``
     - the seed rule and the records of an entry with golden signatures
   * - ``model.vectors``
     - the command that writes vector files for the testbenches
   * - ``model.gf2``
     - matrices over GF(2) for the period proofs

Bit 0 of a PRPG state is the least significant bit of the 32-bit seed, and bit
j of a mask, signature or MISR input belongs to channel j of the bank.

Generator and compactor
-----------------------

The PRPG step and the MISR step are coded as their formulas in the
specification, and the tests check both against a bit-by-bit rewrite of the
formulas on random states. The tests prove the periods by the order of the
transition matrix over GF(2). The PRPG matrix M satisfies M\ :sup:`n` = I for
n = 2\ :sup:`32` - 1 and for no n = (2\ :sup:`32` - 1)/p with p in
{3, 5, 17, 257, 65537}, so every non-zero seed runs through all
2\ :sup:`32` - 1 non-zero states. The MISR matrix passes the same test for
2\ :sup:`64` - 1 with the primes 3, 5, 17, 257, 641, 65537 and 6700417.

The characteristic polynomial of the MISR matrix is
x\ :sup:`64` + x\ :sup:`4` + x\ :sup:`3` + x + 1, as the specification
states. That of the PRPG matrix is
x\ :sup:`32` + x\ :sup:`31` + x\ :sup:`30` + x\ :sup:`10` + 1, the reciprocal
of the stated x\ :sup:`32` + x\ :sup:`22` + x\ :sup:`2` + x + 1, which is the
feedback polynomial of the recurrence that each state bit follows. Both are
primitive, and the state machine is the one the formula gives.

Every phase shifter channel taps three different PRPG bits, and no two
channels tap the same three.

Test domain and windows
-----------------------

The domain holds ``chains[c, q]`` for chain c and flop q. A shift puts
``chan_out[c]`` into flop 0 and unloads flop L-1. A capture applies the
capture function of the specification to the contents just before it, and
fills every flop of an X-source chain with random bits. The X sources sit at
one channel of each bank, the same in every bank:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - domain
     - X-source channels
   * - 0
     - 0, 64, 128, ... 448 (bank channel 0)
   * - 1
     - 19, 83, ... 467 (bank channel 19)
   * - 2
     - 38, 102, ... 486 (bank channel 38)
   * - 3
     - 57, 121, ... 505 (bank channel 57)

An entry is run pattern by pattern. Pattern p of interval i loads the phase
shifter outputs of shifts pL to pL + L - 1 after the interval's seeds, and
its unloads are compacted into window i for p > 0, into window i-1 for p = 0
and i > 0, and nowhere for the entry's first pattern. The final unload goes
into the last window. Each window starts from a cleared MISR.

Because a pattern of L shifts replaces the whole content of every chain, a
capture sees only the data of its own pattern, and an X value is unloaded
before the next capture. A window therefore depends only on its own
interval's seeds and masks, on P, on L and on the domain. A record's golden
signatures hold wherever the record is used, and two entries of one domain
can share a record when they use the same P. Masked X values never reach a
signature, because the MISR input of a masked channel is 0.

A fault inverts the captured bit of chain c and flop q in capture n, counted
from 0 over the entry. Its unload falls in window n/P, and a single error
never cancels in the MISR, so the fault fails exactly bank c/64 of interval
n/P, unless that record masks channel c. A fault in an X-source chain is
always masked.

Schedule and results
--------------------

``start_check`` returns the status and argument of the ``START`` response. It
runs four checks in turn and each over every entry before the next starts:
the count (argument 0), the fields of each entry (``BAD_ENTRY``), the weight
of each entry against ``BUDGET`` (``OVER_BUDGET``) and the sum of the
intervals (``LOG_OVERFLOW``). The argument is the first entry that fails the
check, which for ``LOG_OVERFLOW`` is the entry at which the running sum first
exceeds 256. A bad field in a late entry is thus reported ahead of an earlier
entry's weight. Reserved bits of the schedule words are ignored.

``run_schedule`` gives the start and end cycle of every entry and the result
log in write order, from each entry's result times relative to its start.
Entries start in table order. An entry starts at the first cycle, no earlier
than ``start_gap`` cycles after the previous start, at which no running entry
has its domain and the running weights plus its own fit the budget. An entry
runs until its last result, and frees its domain and weight
``release_gap`` cycles later. Results of one cycle are logged by domain,
lowest first. Both gaps default to 1 and stand for latencies that the
specification leaves to the implementation, so a testbench compares the log
order with the model's only where results are several cycles apart.

A ``STOP`` at cycle s logs every result up to and including cycle s, gives a
stopped word at cycle s to every entry that has results still to come, and
starts no entry at or after s. An acknowledge timeout of an entry is taken in
the first cycle from its time on that holds no result of the entry, and
drops the entry's later results. An early end's word has all fail bits set,
``last`` set and the number of intervals already logged.

Golden records and the seed rule
--------------------------------

``make_record`` runs one interval of a record and takes its signatures as
golden. The masks must cover the domain's X sources, and ``masks_for`` adds
them to any other masked channels. Seeds that a scenario does not list come
from ``rule_seed(seed, d, r, b)``, the low 32 bits of SplitMix64 applied to
``((seed * 4 + d) * 64 + r) * 8 + b``, with 0 replaced by 1.

Vector files
------------

``python3 -m model.vectors --out DIR`` writes the vectors of one scenario.
The scenario comes from a JSON file (``--scenario FILE``) or, for a single
entry, from options. ``--help`` lists the options and the JSON keys. For
example::

   python3 -m model.vectors --out build/vectors --scenario tests/cases/model/two_domains.json
   python3 -m model.vectors --out build/vectors --name smoke --domain 2 \
       --chain-length 16 --patterns 3 --intervals 2 --fault 4:130:7

Every hex file opens with a comment saying that it is generated, then a
comment naming its content, then one word a line for ``$readmemh``.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``NAME_record_ram<k>.hex``
     - record SRAM k, 512 words of 64 bits, unused entries 0
   * - ``NAME_schedule.hex``
     - schedule table words 0 to 2 x count - 1
   * - ``NAME_settings.hex``
     - ``BUDGET``, ``SCHEDULE_COUNT``, ``ACK_TIMEOUT``, ``CHAIN_LENGTH0`` to
       ``CHAIN_LENGTH3``, the expected ``START`` response word and the number
       of expected result words
   * - ``NAME_results.hex``
     - expected result words, by entry and then by interval, none if
       ``START`` is refused
   * - ``NAME_log.hex``
     - expected result log in write order, written when every entry has a
       duration
   * - ``NAME_entry<e>_records.hex``
     - entry e's records in load order, 20 words each, for the engine
       testbench
   * - ``NAME_entry<e>_chan_out.hex``
     - ``chan_out`` of entry e's first K shifts (``--trace-shifts K``), 512
       bits a line with channel c in bit c
   * - ``NAME.json``
     - the scenario, the ``START`` outcome, the records, the fail bits and
       the result words, for reading by script

Two entries that use the same record of a domain with different patterns,
masks or seeds are refused, since one record holds one set of golden
signatures. An entry whose fields fail the ``START`` check gets no records.

On the development machine the records of one entry of 48 intervals of 300
patterns at L = 64 took about 6 s, and four entries of 48 intervals of 8
patterns at L = 32 to 64 about 1.3 s.

Tests
-----

The tests run from the repository root::

   python3 -m pytest -q model/tests

They cover the period proofs and polynomials, the phase shifter taps, a
comparison of the model with a bit-by-bit simulation written separately from
the formulas, the windows of the design review finding R1 (one interval of
one pattern, several patterns, a fault in the last capture of an interval),
faults at random places, masked and unmasked X sources, the first pattern's
unload, the record layout and encodings, the ``START`` check order, the
scheduler's order under the budget, in-order blocking, ``STOP`` and the
timeout, and the vector command. The bit-by-bit simulation carries unknown
values, so it shows that no signature depends on the chains' state before
the test or on a masked X source. Each check has a case that must fail, such
as a PRPG of short period, an unmasked X source or a record used twice with
different patterns. The scenario files of the vector tests are in
``tests/cases/model``.
