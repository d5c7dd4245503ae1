Esperite-LBIST specification
============================

Esperite-LBIST is the logic BIST controller of the domain-controller SoC. At
key-off it tests the SoC's four clock domains through STUMPS channels, 512
for each domain, and reports a pass or fail for every bank of 64 channels in
every seed interval. It is built in IHP SG13G2 for 115 MHz at the slow corner
(1.08 V, 125 C). Ports, registers, packet formats and the outcome of every
meeting of requests are given in the interface reference.

The design has two levels. The domain test engine ``lbist_engine`` is
hardened once and placed four times (``u_engine0`` to ``u_engine3``, engine
d serving domain d). The top ``lbist_top`` holds the packet decoder, the
configuration registers, the scheduler, the result logger, four record
loaders, the monitor interface, the retiming stations and ten SRAMs. The
voltage-temperature monitor ``vt_monitor`` is a black box whose views the
project writes from its datasheet figures.

Function
--------

Runs
~~~~

The host loads records into the record SRAMs and entries into the schedule
table, sets the run settings and sends ``START``. The decoder checks the
schedule (count, each entry's fields, each weight against the budget, and the
result log's room) and refuses a faulty schedule with the first fault found.
A run that starts clears ``RESULT_COUNT`` and the run flags of ``STATUS``.

The scheduler walks the schedule table in order. It starts entry e when its
domain has no running entry, its engine is not busy, the weights of the
running entries plus its own fit the budget, and no monitor alarm is present.
Entries start in table order, so a waiting entry also holds back every later
one. A start takes the entry's domain, patterns and intervals and the
domain's chain length to the engine with ``ctl_start``, and points the
domain's record loader at the entry's first record. An entry's weight counts
from its start until its engine's last result or its early end. The run ends
when every entry has started and ended, or at ``STOP``.

Because no entry's weight may exceed the budget and the budget cannot change
during a run, every entry fits once the running ones have ended, and the
scheduler cannot wait forever on power.

Test of one entry
~~~~~~~~~~~~~~~~~

An entry of N intervals, P patterns per interval and chain length L is run
by the domain's engine. Every interval starts by loading each bank's PRPG
with its seed from the interval's record. A pattern is L shifts followed by
one capture. The response that a capture leaves in the chains is shifted out
while the next pattern is shifted in, so each shift unloads the previous
pattern's response. After the last interval's last capture, the engine makes
one final unload of L shifts with no capture.

The compactor takes nothing from the unloads of the entry's first pattern,
since they hold the domain's state from before the test. Window i is the set
of unloads of the responses captured in interval i. It covers the unloads of
patterns 1 to P-1 of interval i and of pattern 0 of interval i+1, or the
final unload for the last interval. With P = 1 window i is only pattern 0 of
interval i+1. Each bank's MISR is cleared at the start of each window, and
when the window closes it is compared with the bank's golden signature from
the interval's record. The engine then reports the interval's eight fail
bits.

Generator
~~~~~~~~~

Each bank has a 32-bit ring-generator PRPG. Its next state is

.. math::

   s'_i = s_{(i+1) \bmod 32} \oplus (s_0 \text{ if } i \in \{0, 1, 21\})

which runs through all 2\ :sup:`32` - 1 non-zero states. Its recurrence
polynomial is x\ :sup:`32` + x\ :sup:`22` + x\ :sup:`2` + x + 1, the
reciprocal of its transition matrix's characteristic polynomial. A phase
shifter makes the bank's 64 channel bits, channel j from three PRPG bits:

.. math::

   o_j = s_{t_0} \oplus s_{t_1} \oplus s_{t_2},\quad
   t_0 = j \bmod 32,\ h = \lfloor j / 32 \rfloor,\ 
   t_1 = (t_0 + 9 + 2h) \bmod 32,\ t_2 = (t_0 + 20 + 5h) \bmod 32

The k-th shift of an interval (k from 0) drives the phase shifter's output of
the PRPG state after k steps from the seed. The PRPG steps once for each
shift, and the patterns of an interval follow one another without a reseed.
During the final unload the PRPG goes on stepping.

Compactor
~~~~~~~~~

Each bank has a 64-bit MISR with the characteristic polynomial
x\ :sup:`64` + x\ :sup:`4` + x\ :sup:`3` + x + 1. For each unload in a window
it takes the input u, the bank's 64 unloaded bits with masked channels set to
zero:

.. math::

   m'_0 = m_{63} \oplus u_0,\quad
   m'_i = m_{i-1} \oplus u_i \oplus (m_{63} \text{ if } i \in \{1, 3, 4\}),\ i = 1 \ldots 63

The compactor runs three cycles behind the generator, matched to the round
trip through the top's retiming stations and the domain, so that each
unloaded bit is compacted with the window and mask of the shift that
unloaded it.

Record buffer
~~~~~~~~~~~~~

The engine holds ``BUFFER_DEPTH`` records (D, 2 as built), record n of the
entry in slot n mod D. A slot has four seed fields, eight mask fields and
eight signature fields of 64 bits, each written through its own clock gate.
The engine asks for words in record order, and asks for a word only when its
field is free:

* a slot's seed fields are freed when its interval starts and the PRPGs have
  taken the seeds;
* its mask and signature fields are freed when its window closes.

An interval starts only when its four seed words are in, and the engine
starts no shift whose unload belongs to a window whose mask and signature
words are not all in. The masks of interval i therefore stay in use until its
window closes, during pattern 0 of interval i+1, and a second slot holds
interval i+1's record meanwhile.

Interval switch
~~~~~~~~~~~~~~~

At a pattern boundary the engine waits only for the capture handshake. At an
interval boundary it also loads the PRPGs, which takes one cycle. The switch
costs extra idle cycles only when a record word is late. The load bus brings
one word a cycle, four cycles after the request, and a record has 20 words,
so with D = 2 a switch stays within 4 idle cycles as long as an interval lasts
at least T_min cycles, where T_min is given in chapter Derived sizes below.
A shorter interval is limited by the load bus: each switch then waits about
the difference between 20 plus the load latency and the interval's length.
With D = 1 the next record can only be loaded after the window closes, and a
switch costs about 24 idle cycles.

Capture handshake
~~~~~~~~~~~~~~~~~

The engine raises ``dom_capture_req`` after a pattern's last shift, waits for
the synchronized acknowledge to be high, lowers the request, and waits for
the acknowledge to be low before its next shift. The domain's clock
controller bounds are in the interface reference. The acknowledge passes a
two-stage synchronizer in the top's strip beside its pin; the synchronizer
flops have no reset.

Halt and monitor alarm
~~~~~~~~~~~~~~~~~~~~~~

The alarm is captured at edge k by a ``clk`` register beside the monitor,
reaches the scheduler's halt register at k+1 and each engine's halt register
at k+2. The engine's scan enable register falls at k+3 and the retiming
station's at k+4, so a domain shifts for the last time at edge k+4, two
cycles within the limit of six. While halted an engine starts no shift and
raises no capture request. A handshake in progress completes, and record
loading goes on. The testbench figure ``alarm_halt_cycles`` is the number of
``clk`` edges from k to the last shift, the largest over the four domains.

Abort and acknowledge timeout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each domain the top counts the cycles in which the engine is busy and its
capture request differs from the synchronized acknowledge. When the count
reaches ``ACK_TIMEOUT`` the top aborts the engine with ``ctl_abort``, logs
the entry's timeout word, frees its domain and weight, and sets the domain's
timeout bit in ``STATUS``. A domain whose acknowledge never rises, or never
falls, therefore ends its entry with a failure and the run goes on. ``STOP``
aborts every running engine and logs a stopped word for each running entry.

An abort ends the engine's test at once: scan enable and request go low at
the next edge, no further result is given, and ``ctl_busy`` falls. As after a
reset, the engine then holds scan enable and request low until the
synchronized acknowledge has been low for 256 consecutive cycles, so that a
late acknowledge of the abandoned handshake is never taken for a new one. A
start during that wait is held until it ends.

Result logger
~~~~~~~~~~~~~

The logger queues one word for each result and each early end, at most one a
cycle from each engine, and writes them to the result log in arrival order,
the lower domain first within a cycle. The start check keeps the total within
the log's 256 words: an entry ended early logs at most as many words as its
intervals.

Monitor interface
~~~~~~~~~~~~~~~~~

Two divider flops make ``mon_clk`` from ``clk``: a 2-bit count that steps
every cycle, whose high bit is ``mon_clk``. They are cleared by reset, so
``mon_clk`` stays low during reset, and they stay off the scan chains, so
``mon_clk`` is a quarter of ``clk`` in both modes. The interface is clocked
by ``clk`` and knows the count. It changes ``start`` and ``select`` only in
the cycle after a rising edge of ``mon_clk`` and samples ``code`` and
``valid`` one ``clk`` cycle after that edge. ``alarm`` is sampled at every
edge. With conversions enabled the interface starts a conversion on the
selected input, waits for ``valid``, stores the code in ``MONITOR_STATUS``
and starts the next. After reset it starts none for 64 ``mon_clk`` cycles, so
that a conversion begun before the reset ends unseen. The datasheet gives no
conversion time, so 32 ``mon_clk`` cycles is taken as the longest, and a
conversion still unanswered after 40 is given up so that the interface cannot
hang.

Resets
------

The block has one reset, ``rst_n``, synchronous to ``clk``. The port is
registered at the west edge and sent to the units through one more register
stage, and each engine registers it again at its edge, so every register has
seen reset by the fourth edge after the port falls. A reset:

* clears the decoder, its skid buffers and the response path, so that
  ``cfg_ready`` and ``rsp_valid`` are low; a packet cut by the reset is
  dropped and answered with ``DROPPED``;
* clears the scheduler, the loaders, the logger and the registers (to the
  reset values in the interface reference), and ends any run; the SRAMs keep
  their contents;
* clears every engine, so scan enable and capture request go low, and starts
  each engine's 256-cycle acknowledge wait;
* clears the retiming stations' scan enable and capture request flops; the
  channel data flops have no reset, because they carry meaning only with
  scan enable high;
* clears the monitor divider, which holds ``mon_clk`` low, and the monitor
  interface, which then waits 64 ``mon_clk`` cycles before its first start.

The minimum reset length is 8 ``clk`` cycles: 4 for the reset to reach every
register and 4 more so that the load and response pipelines, 4 stages at most,
hold nothing from before the reset when it ends. The acknowledge synchronizers
have no reset; the engine's acknowledge wait, not the reset's length, keeps an
acknowledge from before the reset from being taken.

Scan
----

Every register but the two divider flops is a scan flop, and clock gates are
sg13g2_slgcp_1 behind a wrapper whose test enable is ``dft_scan_en``. Reset is
synchronous, so shift needs no reset bypass. ``dft_scan_en`` is buffered from
its port to every scan enable and clock gate test enable, with no register on
the way. Each engine has four chains. The top has 16, each of which passes
through top registers and one engine chain (top chain 4d + k through engine
d's chain k). Chains are ordered by location after the first global placement
and none ends on a synchronizer's first stage.

Verification
------------

A Python reference model gives the PRPG, phase shifter, MISR, masks and
compaction windows, the record layout, the scheduler's order and the result
log, and produces the golden signatures that the testbenches use. The
testbenches model each domain as 512 chains of L flops that shift as the
interface reference says, with this capture function for chain c and flop q
(q = 0 the first flop, L-1 the last):

.. math::

   v'_{c,q} = v_{c,q} \oplus v_{(c+1) \bmod 512,\,q} \oplus
   (v_{(c+5) \bmod 512,\,(q+1) \bmod L} \wedge v_{(c+9) \bmod 512,\,q})

Channels c with (37c + d) mod 64 = 0 of domain d are X sources: their
captured values are random, and every record masks them. A fault is a single
captured bit inverted in one capture, which must fail exactly the bank and
interval whose window holds its unload.
