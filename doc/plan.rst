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
at the edge after its last word is written to the result log. A ``STOP`` that
takes effect before that edge ends it as stopped (bit 2), and one at that edge
or later finds no run active.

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

   s'_i = s_{(i+1) \mathrm{mod} 32} \oplus (s_0 \text{ if } i \in \{0, 1, 21\})

which runs through all 2\ :sup:`32` - 1 non-zero states. Its recurrence
polynomial is x\ :sup:`32` + x\ :sup:`22` + x\ :sup:`2` + x + 1, the
reciprocal of its transition matrix's characteristic polynomial. A phase
shifter makes the bank's 64 channel bits, channel j from three PRPG bits:

.. math::

   o_j = s_{t_0} \oplus s_{t_1} \oplus s_{t_2},\quad
   t_0 = j \mathrm{mod} 32,\ h = \lfloor j / 32 \rfloor,\ 
   t_1 = (t_0 + 9 + 2h) \mathrm{mod} 32,\ t_2 = (t_0 + 20 + 5h) \mathrm{mod} 32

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
words are not all in. Such a shift comes no sooner than the fourth edge after
the window's last word was on the load bus, since the word is registered at
the edge, written into its field at the next, and the field's ready flag is
registered once more before the control starts the shift. The masks of
interval i therefore stay in use until its window closes, during pattern 0 of
interval i+1, and a second slot holds interval i+1's record meanwhile.

Record SRAM access
~~~~~~~~~~~~~~~~~~

Each domain's loader stands in its channel next to its engine's load bus
pins. It walks the entry's records and drives the address, read, write and
chip enable pins of both of its domain's record SRAMs from one register each,
with an enable register for each SRAM. Each SRAM's 64 capture registers stand
beside its data output pins, and the loader takes the word of the SRAM it
read through its load bus register to the engine, or returns it to the
decoder as two 32-bit halves for a packet read.

Write data does not pass through the loaders. Each record SRAM has a write
data register beside its data input pins (``u_record_write0`` to
``u_record_write7``), and the decoder sends each record word to all eight on
the 32 data wires of the host bus, in two cycles. In the cycle after the
word's issue, bus bit j carries word bit 2j, and in the next cycle word bit
2j+1, so that each wire serves two neighbouring data pins of each SRAM, 12 um
apart. The decoder's ``record_issue`` marks the issue, and each write data
register times both parts with strobes of its own, so that synthesis cannot
merge the load gates of the eight registers into one set for each part. The
central units read the same wires for register and table writes, whose data
follows a header and comes two cycles after a record word's issue at the
earliest, so the odd part never meets it. A word issued in cycle t is written
as follows:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - event
   * - t+1
     - the decoder's bus registers hold the write (``bus_valid``) and the
       word's even part; each write data register's even strobe is set
   * - t+2
     - the loader's host registers take the write; every write data register
       takes the even bits, and the bus holds the odd part
   * - t+3
     - every write data register takes the odd bits and holds the whole
       word; the loader's write and enable registers select the SRAM
   * - t+4
     - the SRAM writes the word, at the same edge as in release 4.0

A record word takes two packet words, so words are issued at least two
cycles apart and the next word's even part reaches the write data registers
at edge t+4 at the earliest, after the SRAM has taken the word. The write
data registers load only these parts, and their contents matter only at a
write. The loaders' address and control registers, and with them every read
and write of a record SRAM, keep release 4.0's timing. Given the same words at
the same edges, each port of the block behaves as in release 4.0 in
functional mode. The decoder takes a word only when it can act on it at once
(interface reference, Packet rules), so ``cfg_ready`` can be low where release
4.0's is high. In shift mode the chains differ, as they do between any two
layouts, since they are stitched by location after each placement.

Interval switch
~~~~~~~~~~~~~~~

At a pattern boundary the engine waits for the capture handshake, and at the
entry's first boundary also for the first window's mask and signature words
(one cycle at L = 1). At an interval boundary it also loads the PRPGs, which
takes one cycle. The switch costs extra idle cycles only when a record word is
late. The load bus brings one word a cycle, four cycles after the request, and
a record has 20 words, so at D = 2 an interval can last no less than 20 cycles
in steady state. The figures are derived in chapter Derived sizes.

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

For each domain the top counts the consecutive cycles in which the engine is
busy and its capture request differs from the synchronized acknowledge. When
the count reaches ``ACK_TIMEOUT`` the top aborts the engine with
``ctl_abort``, logs the entry's timeout word, frees its domain and weight, and
sets the domain's timeout bit in ``STATUS``. With the acknowledge never
rising, the request falls at the domain's port ``ACK_TIMEOUT`` + 6 edges after
it rose there. A domain whose acknowledge never rises, or never falls,
therefore ends its entry with a failure and the run goes on. ``STOP`` aborts
every running engine and logs a stopped word for each running entry. A
domain's capture request can still rise at its port up to four edges after
``STOP`` takes effect, and its last shift comes at most four edges after it.

An abort ends the engine's test at once: scan enable and request go low at
the next edge, no further result is given, and ``ctl_busy`` falls. As after a
reset, the engine then holds scan enable and request low until the
synchronized acknowledge has been low for 256 consecutive cycles, so that a
late acknowledge of the abandoned handshake is never taken for a new one. A
start during that wait is held until it ends.

Domain clocks
~~~~~~~~~~~~~

Each domain's engine and retiming station are clocked through a clock gate
of their own, which is open while the domain has a test to do. The block
tests only at key-off and is idle for most of its life, and with the clock
running an idle engine and station spend 15.6 mW for each domain at the
typical corner (10.58 mW and 5.04 mW in run census-3.0 on release 3.0's
layouts, power census in ``runs/power_4_0.rst``). The gate is a
``sg13g2_slgcp_1`` behind the clock gate wrapper in ``top_domain_clock``, one
instance for each domain (``g_domain_clock[d].u_domain_clock``). The gated
clock drives the engine's ``clk`` pin and every register of the domain's
station, the acknowledge synchronizer included. The control units, the loaders, the SRAMs
and the monitor interface stay on the free clock.

The gate's enable register is set at every edge at which the domain is
active and stays set for 264 edges after the last one, and the scheduler's
``loader_start`` of the domain also opens the gate directly. The domain is
active while the unit's reset is asserted (the port reset register, so that the
gate opens one stage ahead of the reset that reaches the engine and the
station), while the scheduler's ``loader_start`` or ``ctl_abort`` of the
domain is high, and while the engine's ``ctl_busy`` or the synchronized
acknowledge, each registered beside the gate, is high. The test enable
``dft_scan_en`` opens every gate whatever its enable.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - event
     - gate
   * - reset, port register low after edge 0
     - enable set at edge 1, so the engine's reset register and the station's
       reset register take the reset at edge 2, as with a free clock. The
       count is held full while the reset lasts
   * - launch of an entry at cycle t
     - ``loader_start`` high after edge t+1 opens the gate at once, so the
       first gated edge is t+2, at which the engine's setting registers take
       the entry's settings; the enable register is set at t+2, and at t+3
       the engine's start register takes ``ctl_start``, with the settings
       held for one edge before it as with a free clock
   * - test of the entry
     - busy from the engine's start until its last result, so every shift,
       capture request, acknowledge, halt and result lies inside the open gate
   * - end of the entry
     - the last result's valid falls at the edge after ``ctl_busy``; the gate
       closes 265 edges after the busy register beside it was last high
   * - ``STOP`` or an acknowledge timeout
     - the ``ctl_abort`` pulse reloads the count, so the engine's 256-cycle
       acknowledge wait ends with the gate open
   * - acknowledge high
     - reloads the count through the register beside the gate, which the port
       reset register clears, so the wait after it also ends with the gate
       open. At the reset's last edge the reset's own reload covers an
       acknowledge there
   * - scan shift
     - open through the test enable

The hold count covers the engine's acknowledge wait, which counts 256 edges
of the synchronized acknowledge low and starts one edge after the gate's
count after an abort and two after a reset. At least 257 edges are needed
after the last edge at which the domain was active, and 264 leaves seven.
Because the gate closes only with the engine idle, its acknowledge wait
ended and every port of the engine and station settled, and opens in time
for every input that the engine or station would act on, each port of the
block takes the same value at every edge as with the domain's clock free,
as long as the domain's acknowledge keeps to the controller bounds of the
interface reference. While a gate is closed the domain's registers hold
their values. The synchronizer's second stage holds low, but for an
acknowledge that reaches it at the last open edges, which reopens the gate
two edges later through the acknowledge register beside it. The first stage
keeps the acknowledge of the last open edge. An acknowledge that changes
while the gate is closed reaches the synchronizer's output at the second
gated edge, two edges later than with a free clock, and a stray acknowledge
kept in the first stage shows there for one cycle after the first gated
edge. The engine reads the acknowledge only after the first pattern's
shifts, and the scheduler's watchdog counts only from its busy register,
which rises at the same edge as with a free clock, so neither acts on it.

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

Derived sizes
-------------

Handshake and switch
~~~~~~~~~~~~~~~~~~~~

Let a and b be the ``clk`` edges that the domain's controller takes to raise
and to lower its acknowledge after the request reaches the domain's port (at
least 1 each). From the scan enable register of a pattern's last shift at
edge t, the request register rises at t+2, the acknowledge is in the engine's
input register at t+6+a, the request falls at t+7+a, the low acknowledge is
seen at t+11+a+b and the next shift's scan enable register rises at t+12+a+b.
An ordinary pattern boundary therefore has h = 11 + a + b idle cycles, 13 at
the fastest acknowledge. The seed load of a new interval takes place during
the handshake, so an interval boundary costs the same when the next record is
in.

An interval lasts T = P(L + h) cycles. At D = 2 the extra idle cycles at a
switch are max(0, 20 - T), because the load bus brings the record's 20 words
at one word a cycle and the second slot hides the load latency. A switch stays
within 4 idle cycles for T of 16 cycles or more, which every interval with
P of 2 or more meets, and an interval of one pattern with L + h of 16 or more.
The shortest such interval at the fastest acknowledge is L = 3, P = 1. A
shorter interval costs 20 - T idle cycles at every switch, 6 for L = 1, P = 1.
With P = 1 a second bound, 2T of at least L + 34, adds at most half a cycle a
switch near L = 7.

At D = 1 the mask and signature words of the next record can only be asked
for once the current window closes. Each switch then costs 23 - a - b extra
cycles with P = 1, and with P of 2 or more the boundary between patterns 0
and 1 costs 18 - a - b, so D = 1 misses the 4-cycle limit at every ordinary
acknowledge. D = 3 gives the same switches as D = 2, since the load bus and
not the buffer is the limit, and is not used.

After the acknowledge wait, the first shift leaves 14 edges after the edge
that takes ``ctl_start``: four seed words at five cycles of load latency,
the seed load and one cycle to set up.

Timing budget
-------------

The period is 8.695 ns at the slow corner, with 0.26 ns of setup uncertainty,
5% derates on cells and nets, and scan flops and clock gates in place.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - path
     - budget
   * - record SRAM read
     - 6.42 to 6.73 ns from clock to data (the kit's slow Liberty over its
       slew and load table) into a capture register within 50 um of the
       pins. With 0.34 ns of setup and the late derate, 1.35 ns remain, and
       the SRAM's clock may arrive up to 0.3 ns early.
   * - schedule and result SRAM read
     - 5.13 to 5.44 ns, about 2.7 ns remain
   * - monitor outputs
     - 6.0 ns after a ``mon_clk`` edge, which follows ``clk`` by the divider
       flop (about 0.4 ns) and its tree, captured one ``clk`` cycle later
       beside the monitor: about 1.1 ns remain
   * - monitor inputs
     - 3.0 ns of setup before the next ``mon_clk`` edge; at the fast corner
       the 1.0 ns hold needs about 1.2 ns of delay cells on the three nets
   * - load bus
     - SRAM capture register, one pipeline register in the channel, the
       engine's input register; each hop one cycle, the longest (domain 2's
       second SRAM) about 1.2 mm
   * - channels
     - engine register, about 100 um, retiming register, port with 4.4 ns
       outside
   * - packets
     - input register and head word register at the west edge, 3.5 ns outside

Engine port budgets
~~~~~~~~~~~~~~~~~~~

Every functional port of the engine is registered at its edge, so its
budgets follow from wire length. Inside the engine an output takes at most
0.79 ns (clock to output of the scan flop and the port buffer) and an input
0.83 ns (port buffer, wire and setup). Outside, a channel runs about 100 um
to the retiming strip and needs about 0.7 ns with the strip register and
0.3 ns of skew, and the load, control and result ports run up to about
700 um along the inner edge from the SRAM channel, about 1.5 ns buffered.
The engine keeps about a third of the usable 8.435 ns, three to four times
what its edge registers need.

.. list-table::
   :header-rows: 1

   * - engine ports
     - input delay (ns)
     - output delay (ns)
   * - ``chan_in``, ``chan_out``, ``dom_*``
     - 0 to 5.5
     - 0 to 5.5
   * - ``rst_n``
     - 0 to 5.5
     -
   * - ``load_*``, ``ctl_*``, ``res_*``, ``dft_scan_in`` in ``func``
     - 0 to 5.0
     - 0 to 5.0
   * - ``dft_scan_out`` in ``func``
     -
     - 0 to 6.0
   * - every port in ``shift`` but ``dft_scan_out``
     - 0 to 30% of 20 ns
     - 0 to 30% of 20 ns
   * - ``dft_scan_out`` in ``shift``
     -
     - 0 to 40% of 20 ns

The engine's scan outputs end the top's chains at the block's west edge with
no top register after them, so the top's side of those paths holds the top's
own port budget (3.5 ns in ``func``, 6.0 ns in ``shift``) and up to about
1,900 um of buffered wire, about 1.9 ns. Their budgets leave the engine
2.695 ns in ``func``, of which its scan output paths take 2.282 ns in run
clean-signoff-1, and 12 ns in ``shift``.

Budgets count from the mean clock arrival at the registers. The driver is
sg13g2_buf_4 on every input, and the loads are 20 fF on the outer edge's
outputs and 10 fF on the inner edge's.
Chapter Partition budgets below gives the share that each side takes of
these budgets in the flat timing of both levels.

Partition budgets
~~~~~~~~~~~~~~~~~

Each engine port budget is an outside delay that the top's side of the path
must stay within, and the rest of the period, less the outside delay, is the
engine's share. The top's side of a port is its retiming or pipeline
register and the wire to the engine's pin, so the budgets follow from where
those registers stand.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - engine ports
     - top's side
   * - ``chan_in``, ``chan_out``, ``dom_*``
     - the retiming station in the strip, about 100 um from the engine's
       outer edge, with its clock within 0.3 ns of the engine's edge
       registers
   * - ``rst_n``
     - the top's engine reset register, across the SRAM channel
   * - ``load_*``, ``ctl_*``, ``res_*``
     - the record loader, scheduler and result logger in the SRAM channels,
       up to about 700 um along the inner edge
   * - ``dft_scan_in``
     - the top's last flop of the chain before the engine
   * - ``dft_scan_out``
     - no register: the engine's chain ends the top's chain at the block's
       ``dft_scan_out`` port on the west edge, so the top's side holds the
       wire to the west edge and the top's own port budget

``scripts/partition_budgets.py`` (``make partition-budgets``) times both
levels flat, with each engine as its routed netlist and both levels' sign-off
parasitics, in each mode, setup at the slow corner and hold at the fast one.
For every engine pin it takes the worst path through the pin and splits it
where it crosses the engine's edge. The reference is the mean clock arrival
at the instance's registers, midway between early and late arrival. The top's
part of a setup path is the arrival at the engine's first pin, for an input,
or the time after the engine's last pin up to the capturing register's
required time, for an output. The wire that crosses the edge counts on the
top's side, and the clock uncertainty on the engine's, as in the engine's own
sign-off. The two sides' slacks against their shares add up to the flat
slack, so a change on either side can be held to its own share. The check
fails where either side's slack is negative.

Run clean-signoff-1 measured the final layouts of both levels (reference
2.680 to 2.738 ns at the slow corner, 1.149 to 1.197 ns at the fast one),
and the check passed in all four sessions, on 18,576 port paths. Each
figure is the worst of the four instances and of the pins in the row, so the part and the slack of
a row can come from different pins.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 14 14 14 14

   * - engine ports (clean-signoff-1)
     - mode
     - outside budget (ns)
     - top's setup part and slack (ns)
     - engine's setup part and slack (ns)
     - top's hold slack (ns)
     - engine's hold slack (ns)
   * - ``chan_in``, ``dom_capture_ack``
     - ``func``
     - 5.5
     - 1.040, +4.460
     - 1.519 of 3.195, +1.676
     - +0.064
     - +0.119
   * - ``rst_n``
     - ``func``
     - 5.5
     - 2.997, +2.503
     - 1.089 of 3.195, +2.106
     - +0.446
     - +0.178
   * - ``chan_out``, ``dom_scan_en``, ``dom_capture_req``
     - ``func``
     - 5.5
     - 1.007, +4.493
     - 1.416 of 3.195, +1.779
     - +0.096
     - +0.042
   * - ``load_*``, ``ctl_*`` inputs
     - ``func``
     - 5.0
     - 2.568, +2.432 (``ctl_halt``)
     - 1.339 of 3.695, +2.356
     - +0.046
     - +0.129
   * - ``load_request``, ``ctl_busy``, ``res_*``
     - ``func``
     - 5.0
     - 3.348, +1.652 (``load_request``)
     - 1.742 of 3.695, +1.953
     - +0.079
     - +0.054
   * - ``dft_scan_in``
     - ``func``
     - 5.0
     - 1.677, +3.323
     - 1.543 of 3.695, +2.152
     - +0.137
     - +0.204
   * - ``dft_scan_out``
     - ``func``
     - 6.0
     - 5.210, +0.790
     - 2.282 of 2.695, +0.413
     - +0.348
     - +0.173
   * - every input
     - ``shift``
     - 6.0
     - 2.997, +3.003 (``rst_n``)
     - 1.543 of 14.0, +12.457
     - +0.046
     - +0.119
   * - every output but ``dft_scan_out``
     - ``shift``
     - 6.0
     - 3.348, +2.652 (``load_request``)
     - 1.742 of 14.0, +12.258
     - +0.079
     - +0.042
   * - ``dft_scan_out``
     - ``shift``
     - 8.0
     - 7.710, +0.290
     - 2.282 of 12.0, +9.718
     - +0.348
     - +0.173

Apart from the scan outputs, the engine takes at most 1.74 ns of a setup
share of 3.195 ns or more, and the top at most 3.35 ns of a functional budget
of 5.0 ns, against the 1.5 ns estimated above for the inner edge. The scan
outputs have the least margin on both sides. The top's side of
``dft_scan_out`` takes up to 5.210 ns in ``func`` and 7.710 ns in ``shift``
(``u_engine3`` to ``dft_scan_out[12]``), its own port budget and the wire and
buffers to the west edge, and the engine's side takes 2.282 ns of the 2.695
ns that ``func`` leaves it. The flat slack of those paths is +1.685 ns in
``func`` and +10.490 ns in ``shift``. Run partition-budgets-1, on the
first-pass layouts of runs signoff-engine-5 and signoff-top-4, had found the
top's side of ``dft_scan_out`` at up to 5.371 ns in ``func`` and 7.871 ns in
``shift``, over the engine's former budgets of 5.0 ns and 6.0 ns, and led to
the present 6.0 ns and 40% of the shift period.

In release 2.0 the first release run (release-signoff-2.0) found the top's
side of ``u_engine1/dft_scan_out[0]`` at 8.040 ns in ``shift``, 40 ps over
its share. The routed repair had delayed engine 1's clock pin by one buffer
(Release 2.0 respin, Clock tree after routing), and two small inverters drove
the more than 2,000 um from the east engine's pin to the west edge.
Sign-off's slack on these paths is over 10 ns, so no repair had seen them.
The routed repair now holds each scan output to the top's share
(``flow/lbist_top/scan_out_budget.tcl``). In shift mode it raises the delay
of each ``dft_scan_out`` port by the period less the 8 ns share and less the
engine's part of the path, so that the path's slack is the top's slack
against its share less the clock uncertainty. It repairs the paths that fall
short, which took 13 resized cells, and fails if any stays short. The top's
side of ``dft_scan_out`` then takes at most 7.377 ns of 8.0 in ``shift``
(``u_engine2`` to ``dft_scan_out[10]``), and engine 1's path takes 7.116 ns
(run release-signoff-2.0-2).

Floorplan
---------

The die is 2,820 um by 2,020 um (1.40 to 1). Its width is set by the SRAM
rows, which span 2,474 um and leave about 326 um at the west end for the
packet decoder beside the west pins. Its height is the sum of the bands, from
south to north:

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - band
     - height (um)
     - content and sizing
   * - south strip
     - 115
     - retiming stations of domains 2 and 3, port buffers, the monitor at the
       center
   * - south engines
     - 485
     - ``u_engine2`` (west) and ``u_engine3`` (east), mirrored about x, 40 um
       apart, the pair centred on the die
   * - south channel
     - 60
     - capture registers of row S, load pipeline for domains 2 and 3
   * - SRAM row S
     - 192
     - ``u_record_ram4``, ``u_record_ram6``, ``u_record_ram7``, pins south;
       the SRAM is 191.34 um high
   * - SRAM row M
     - 198
     - ``u_record_ram5``, ``u_schedule_ram``, ``u_result_ram``,
       ``u_record_ram3``, pins north, back to back with row S, 7 um above
       its SRAMs
   * - central channel
     - 114
     - scheduler, logger, registers, start check, capture registers of row M
   * - SRAM row N
     - 192
     - ``u_record_ram0``, ``u_record_ram1``, ``u_record_ram2``, pins north,
       60 um between them
   * - north channel
     - 60
     - capture registers of row N, load pipeline for domains 0 and 1
   * - north engines
     - 485
     - ``u_engine0`` (west) and ``u_engine1`` (east), 40 um apart, the pair
       centred on the die
   * - north strip
     - 115
     - retiming stations of domains 0 and 1, port buffers

The kit's SRAMs have every signal pin on one edge, so row S stands R0 with
pins south and rows N and M stand MX with pins north, bit order running west
to east. Row M holds 2,402 um of macros, so no bus crosses it. Its gap beside domain
2's SRAM is 36 um wide, since the central units' nets to the south engines go
down through it, and the other two are 18 um. Domain 2's
second SRAM stands at its west end and its bus runs west out of the row and
south through the free west end; domain 1's second SRAM stands at its east
end and its bus runs north through the 60 um gap between row N's center and
east SRAMs. Release 5.0 widened the gaps of rows N and S from 40 um and those
of row M from 10.4 um, taking the 40 um from the west end, since the row gaps
are the only upright ways across the spine below TopMetal1 and were full in
release 4.0's global route (channel census, run channels-4.0). It also took
14 um from row M, whose record SRAMs had 20.7 um of routing space below them,
for the central channel.

The channels carry the horizontal wiring between the SRAM rows and the
engines, on Metal3 and Metal5, since the engines block every layer below
TopMetal1 and TopMetal1 runs upright. With the global route's layer
adjustments a gcell edge of 7.2 um holds 25 horizontal tracks, so the 60 um
north channel holds about 200. At the mouth of row N's west gap (x 1,080 to
1,400 um) it carries the upright nets of the central units turning to engine
0's control pins and loader 0, SRAM 1's pin access and SRAM 1's 64 read data
bits running west to loader 0. The top's global route must end with no gcell
edge over the router's reserve once its repairs are routed, without routing
every net again. The global route stage stops over release 1.0's 63 edges,
and the floorplan measures judge the target on the final layout.

Row M is not closed. Its gaps beside the tables and the pocket under the
tables carry upright nets of the central units, 35 of them in the 10.4 um gap
between ``u_record_ram5`` and the schedule table in release 4.0.

Channel demand
~~~~~~~~~~~~~~

Every channel segment and row gap must keep at least 20% of its tracks free
at the global route's first pass. A full gcell row of a channel holds 25 to
27 horizontal tracks after the router's adjustments (Metal3 at 0.8 and Metal5
at 0.95 of their tracks, less the TopMetal1 strap cuts), so the 60 um north
and south channels hold 208 to 234 and the 114 um central channel about 400.
A 40 um row gap holds 94 to 112 upright tracks on Metal2 and Metal4, a 10.4 um
gap in row M 34 to 38, and TopMetal1 over an SRAM 183 to 205.

The demand of release 5.0's record write data step was derived before its
layout work from release 4.0's measured demand by kind (the channel census,
run channels-4.0), less the loaders' write data and host data nets, plus the
record words where they pass, taken from the decoder along the central
channel and across the rows on TopMetal1 to the SRAMs of rows N and S
(figures of review-5.0-tracks):

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 16 16

   * - segment, worst cut
     - release 4.0
     - release 5.0
     - capacity
     - free
   * - north channel over ``u_record_ram0`` (x 886)
     - 203
     - 166
     - 218 to 234
     - 24 to 29%
   * - north channel at row N's west gap (x 1,390)
     - 210
     - 165
     - 218 to 234
     - 24 to 29%
   * - north channel at row N's east gap (x 2,038)
     - 217
     - 205
     - 218 to 234
     - 6 to 12%
   * - central channel over the schedule table (x 1,260)
     - 321
     - 328
     - 350 to 378
     - 6 to 13%
   * - south channel over ``u_record_ram6`` (x 1,901)
     - 210
     - 170
     - 208 to 224
     - 18 to 24%
   * - row N's west gap
     - 98
     - 84
     - 100 to 112
     - 16 to 25%
   * - row M's gap beside the schedule table
     - 35
     - 30
     - 34 to 38
     - 12 to 21%

That step alone missed the target where the load bus and the host read path
run along the channels to the engines' load pins, in the central channel west
of the schedule table and in the row gaps. The layout work of release 5.0
(runs named trial-5.0) added four measures, each for a cut that the census of
a trial placement named:

* the gates that choose each load bus word between the domain's two capture
  registers stand at the median x of the word's load bus register and its two
  captures, a capture in another channel counted at the register, and the
  load bus registers beside the engine's load pins, so that each word runs
  along the channel once;
* the gaps of rows N and S are 60 um, and row M's gap beside domain 2's SRAM
  36 um;
* the central channel is 114 um;
* the gaps between the engines of a pair hold no cells at the first
  placement.

With these the global route's first pass ends 7 to 75 edges over the
reserve over five placements of the release flow (7 on the flow's own,
``runs/respin_5_0.rst``), and no channel keeps a fifth of its tracks free at
its worst cut. The host read path, which takes each captured word a
second time beside the load bus and runs west to the decoder, the mouth of
row N's east gap at engine 1's load pins, the central channel at the host
bridge and row M's gap beside domain 2's SRAM stay the tightest cuts.

Engine outline
~~~~~~~~~~~~~~

The engine keeps the 485 um band height, and its width follows from its cell
area with scan flops at 62% utilization: 1,261 um at ``BUFFER_DEPTH`` 2 (the
plan's 1,380 um came from an estimate of 0.42 mm2 of cells; the synthesized
netlist with scan flops has 0.38 mm2). Its 1,024 channel pins and the scan
enable and capture pins stand on its outer edge in channel order, alternating
between Metal2 and Metal4; the other ports stand on its inner edge with
``clk`` and ``rst_n`` at the center.

Strips
~~~~~~

Each strip holds 2,052 retiming registers and four synchronizer flops. As
scan flops of 63.5 um2 they take 130,300 um2, which at 62% fills 75 um of the
north strip's 2,800 um and 81.5 um of the 2,580 um that the south strip keeps
beside the monitor and its keep-out. Port buffers, antenna cells and clock
leaves add about 20 um, so 95 and 101 um of the 115 um are needed. The flow
places each port's register under its pin before global placement, and holds
the retiming registers while the engines' antenna diodes are legalized, so
that none is pushed across the die's centre line out of its domain's half.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - span (um)
     - pitch (um)
   * - north, domain 0
     - 1,027
     - 139 to 1,380, over ``u_engine0``
     - 1.21
   * - north, domain 1
     - 1,027
     - 1,439 to 2,680, over ``u_engine1``
     - 1.21
   * - south, domain 2
     - 1,027
     - 19 to 1,290, ending 9.6 um before the monitor's keep-out
     - 1.24
   * - south, domain 3
     - 1,027
     - 1,530 to 2,801, starting 9.6 um after the keep-out
     - 1.24
   * - west
     - 105
     - 787 to 1,224, ``clk`` at mid-height
     - 4.20

Channel pins are on Metal4, two or three tracks apart, so that Metal2 stays
free for the strip's cells. Each domain's pins run west to east in channel
order, the out and in pins of a channel side by side, with its scan enable
and capture pins after channel 511.

Monitor
~~~~~~~

The monitor (180 um by 60 um) stands against the south edge at the center,
with a 20 um placement keep-out and a routing blockage over it on every signal
layer. ``VDDA`` enters on a TopMetal2 pin at the south edge below it.

Spare cells
~~~~~~~~~~~

From release 2.0 both levels carry spare cells in their base layout, so that a
later late change can be made in the metal layers alone. Spares are placed in
groups by a stage of the flow after the first global placement, on release
1.0's floorplan, pins and power grid. Every group holds at least one cell of
each kind that a small fix of control logic needs, and the groups stand close
enough that every free standard-cell site has one within 150 um.

The make-up follows from release 1.1's change, which took 22 cells at the top:
one scan flop with reset, 18 gates of two to four inputs (and, or, nor and
and-or-invert forms), two drive buffers and one tie cell, and the router added
one antenna diode. In two-input gates that is about 30 gates, two strong
buffers and one flop. A spare cannot be resized in metal, so its buffer is
the strong ``sg13g2_buf_8``, and each kind of gate has one strength that
serves short local nets. A metal-only change cannot add a cell either, so
every group holds an antenna diode. The engine's generators and signature
registers are built from exclusive-or gates, and its control holds most of its
state in flops, so an engine group has two of each.

.. list-table::
   :header-rows: 1

   * - cell
     - top group
     - engine group
   * - ``sg13g2_inv_2``
     - 2
     - 2
   * - ``sg13g2_buf_8``
     - 1
     - 1
   * - ``sg13g2_nand2_2``
     - 1
     - 2
   * - ``sg13g2_nor2_2``
     - 1
     - 2
   * - ``sg13g2_and2_2``
     - 1
     - 1
   * - ``sg13g2_or2_2``
     - 1
     - 1
   * - ``sg13g2_a21oi_1``
     - 1
     - 1
   * - ``sg13g2_o21ai_1``
     - 0
     - 1
   * - ``sg13g2_xor2_1``
     - 1
     - 2
   * - ``sg13g2_mux2_2``
     - 1
     - 1
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 2
   * - ``sg13g2_antennanp``
     - 1
     - 1
   * - ``sg13g2_tielo`` and ``sg13g2_tiehi``
     - 3 and 1
     - 5 and 1
   * - area (um2)
     - 223.2
     - 346.6

Every input of a spare is tied, the flops' ``RESET_B`` high and every other
input low, through the group's own tie cells, each of which drives at most
eight inputs (the kit's fanout limit). Outputs are left open. Because no input
ever changes, spares draw no dynamic power. The gates, the tie cells and the
tie nets are held dont_touch, so no repair removes, sizes or buffers them. The
flops are not held, since the tree builder stops on a held flop. After the
placement repair every spare cell is held in place, so later legalizations
place around it.

A spare flop is no sink of the clock tree and stands on no scan chain. Its
clock pin and scan enable are tied low in the base layout, and the chains are
stitched before the spare stage. To leave room for it, the flop's clock pin
joins the clock net while the tree is built and its scan enable joins the scan
enable net while that tree is built, and both return to the tie net
afterwards. Each spare flop therefore has a clock leaf and a scan enable leaf
beside it with one load fewer than the eight that the fanout limit allows, and
a metal change that takes the flop into use joins it to those two nets and
splices it into the nearest chain link. The flow reports the two nets of every
spare flop.

Every spare flop must stand within 150 um of a clock leaf that has room for
one more load, measured on the final layout from the flop's centre to the
leaf driver's centre. Where the tree build gives a spare flop a leaf that
drives spare flops alone, or where no other leaf with room stands within
140 um once the flops are back on their ties, the flop's clock pin stays on
its leaf. Such a flop toggles with the clock but its other inputs stay tied,
and a metal change that takes it into use needs no clock connection. The
floorplan measures count a flop on a clock leaf as within reach, and every
other spare input must still be on a tie net of its group.

Groups stand in columns over the free rows, 180 um apart in the engine and
230 um apart at the top, with groups spread evenly along each free stretch of a
column. Two more groups stand beside each of the units likeliest to change,
which are the top's host bridge, registers, scheduler and result logger and
the engine's control. Further groups go where they bring the most
out-of-reach sites within reach, until every free site lies within 140 um of a
group's centre. The 10 um left to the 150 um target allows for
legalization. At the top, the engine margins and the 40 um gap between the
engines get columns of their own.

No spare group may stand on a gcell that the congestion report of the top's
global route marks after its repairs. The north channel's segment from x
1,080 to 1,400 um, where the top's global route is tightest (see the
congestion record of release 1.0), holds no group of the grid. Its middle is about 160 um from both of its ends, which no group
outside the segment can reach within 150 um, so exactly one group stands in it,
at its middle against the engines' edge, away from row N's SRAM pins. No other
group stands at the segment's ends. The top's global route judges the segment
with that group in it (see the congestion record).

The share of spare cell area must lie between 1% and 3% of the level's placed
standard-cell area. In release 2.0's layout (run release-signoff-2.0-2) the
engine's 22 groups take 7,624 um2, 1.83% of its placed cells, and the top's 90
groups 20,085 um2, 2.60%. Every free site of the engine lies within 106.3 um
of a group, and every free site of the top within 133.6 um.

The revision bits of ``ID`` come from a tie-high and a tie-low cell each (see
the interface reference, Registers). The spare stage moves the 16 tie cells,
the read multiplexer gates that their nets load and the host bridge's return
data register bits 7:0, which returns ``ID``, into one cluster of four rows.
Each bit's gate, its two tie cells and its register bit stand side by side in
one row, and the cluster is held from the spare stage on. Changing a bit then
moves one connection of a few micrometres, from one tie cell's pin to the
other's.

Release 2.1 change
~~~~~~~~~~~~~~~~~~

Release 2.1 adds ``STATUS`` bit 13, alarm seen in this run, and raises the
revision to 1 (``ID`` 0x4C420201), as a metal-only change of release 2.0's
routed top. From release 3.0 the register is part of the base RTL, ``ID``
reads 0x4C420300, and this chapter describes the change as release 2.1 made
it. The engine does not change. The RTL change adds one register to
the registers unit::

   alarm_seen_q <= !rst_n ? 0 : run_start ? 0 : alarm_seen_q | (alarm && run_active)

where ``alarm`` is the scheduler's halt register, the captured monitor alarm
behind ``STATUS`` bit 3, and ``run_active`` is the scheduler's run flag behind
bit 0. The reset is synchronous, as for every other register of the top, so
the spare flop's ``RESET_B`` stays on its tie-high net.

The patch is derived from the patched RTL's synthesis by the ECO stage's
derivation step, which evaluates release 2.0's final netlist and the patched
synthesis on the same register values and takes every net of the new logic
that release 2.0 already carries from release 2.0. What is left is the new
register's fan-in cone, two gates, and one change of the read path:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - spare cell
     - function
   * - ``sg13g2_a21oi_1``
     - not (run active and halt, or the new register)
   * - ``sg13g2_nor2_2``
     - next state: the gate above nor'ed with release 2.0's existing net
       for run start or not reset
   * - ``sg13g2_sdfrbpq_1``
     - the new register
   * - ``sg13g2_mux2_2``
     - next state of the host bridge's return data register bit 13: release
       2.0's next state, or the new register where release 2.0's existing net
       for a ``STATUS`` read of the returning access is high. Release 2.0's
       next state of that bit is 0 wherever that net is high, so the
       multiplexer equals the patched synthesis's or-term

The four cells come from one group, the free spare group whose centre lies
nearest the pins that the patch joins (the return register counted twice).
With release 2.0's layout that is group ``spare_g045`` at (1,129, 1,110) um,
about 100 um from the return register, and the stage uses its
``a21oi_0``, ``nor2_0``, ``mux2_0`` and ``sdfrbpq_0``. For each input with
several release 2.0 nets of its function (buffered copies), the stage takes
the one whose nearest pin lies closest to the spare cell. The register is
clocked from the nearest leaf of the clock tree that carries ``clk`` through
buffers alone and drives fewer than eight loads, as the RTL register's clock
does, takes its scan enable from the nearest leaf of the scan enable tree with
room, and is spliced into the nearest chain link of the top's chains, between
a register and its successor. The revision's bit 0 input moves from the
tie-low cell's net of bit 0 to the tie-high cell's.

The change touches 17 nets, which is every net whose pins change:

* four new nets: the register's output, the two cone gates' outputs and the
  multiplexer's output;
* seven release 2.0 nets that gain a load or lose one: run active, halt, the
  clear net, the ``STATUS`` read net, the return register bit's old next
  state, the clock leaf and the scan enable leaf;
* the chain link's net, whose successor moves to the new register;
* the three tie nets of the group whose loads the used cells leave;
* the two revision nets of bit 0.

No cell is added, removed, moved or resized, fill and antenna cells included.
The touched nets alone lose their wiring and are routed again, and every other
net keeps its wiring. No diode can be added, so an antenna fault on a touched
net is repaired by routing it on other layers or by joining the group's own
spare diode to it in metal, and a hold miss only by the spare groups' buffers
and inverters. The release 2.1 sign-off configuration holds
the layout to release 2.0's with these goals, derived here before the first
run: ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``
at most 0, and ``nets_rerouted`` at most 17. Its frozen table keeps base
layers, ports, pins, pin order, outline and the clock tree, with the new
register listed as the one clock tree sink added. The scan checks read the
register's chain one flop longer and count the register as a chain flop.

Clocking
--------

``clk`` enters on the west edge at mid-height and runs on a trunk to the
center of the central channel, from where a balanced tree feeds the engines,
the SRAMs, the channel logic and both strips. The trunk has a
``sg13g2_buf_16`` every 250 um. The top's tree allows for each
engine's insertion delay, as its timing views give it, so that the retiming
registers and the engines' edge registers are clocked together. ``mon_clk``
is the divider's high bit and drives only the monitor. It is defined at the
monitor's clock pin as a clock generated from ``clk`` divided by 4, so that
the tree builder is not asked to build a tree from a register's output.

Clock-path slew is limited to 0.20 ns at every pin of the clock network, at
every corner and in both modes, by ``set_max_transition -clock_path`` in each
level's constraints. The limit is set from three figures:

* The sign-off limit on clock-pin slew is 150 ps at the typical corner. The
  same tree's slew at the slow corner is 1.55 times its typical slew and 2.26
  times its fast slew (engine tree at RTL freeze: 0.167, 0.108 and 0.074 ns),
  so 0.20 ns at the slow corner is about 0.13 ns at the typical one.
* The kit characterizes clock transitions at 18.6, 96.6, 174 and 329 ps, and
  0.20 ns lies in the first interval above the second point.
* Between 18.6 and 174 ps of clock slew, a flop's clock-to-output grows by
  0.5 ps per ps at the slow corner and by 0.32 ps per ps at the fast corner.
  At 0.20 ns slow, the fast-corner slew is at most about 89 ps, so two
  registers' clock-to-output differ by at most 23 ps at the fast corner.
  That is within the 50 ps hold uncertainty, and the tree's 150 ps skew bound
  is left for insertion delay.

Both trees aim at 0.165 ns at the slow corner, since a built tree came out
about 10% over its aim. At the top the nets above the leaves are repaired
above 0.18 ns after the tree is built, and the routed top above 0.19 ns. Leaves take up to eight sinks, the kit's fanout limit,
which the slew limit does not make smaller. About a third of the engine's
clock buffers sit above the leaves, most of them delaying the free branches
against the branches behind the clock gates. The top's tree has a buffer at
least every 300 um on the branches from the central channel to the engine
bands. The project's clock slew check measures every clock pin against the
limit on the final layout, and ``make signoff`` fails on any pin over it.

The top's tree is built, routed and extracted with one wire model, sign-off's:
the kit's OpenRCX rules with 20 ohm for each cut of Via1 to Via4, 4 ohm for
TopVia1 and 2.2 ohm for TopVia2. Routed wires are extracted in OpenROAD from a
DEF of the stage, as sign-off extracts them, since the layout tool's own
extraction with the same rules gave up to 2.5 times the capacitance on single
nets. The tree is priced on the layers that its
nets above the leaves are routed on, Metal5 and TopMetal1, and those nets are
routed ahead of all other nets, each held to its estimated length. An SRAM's
clock pin joins a leaf of registers that keeps room for one more load after
it, or else a leaf buffer of its own (``sg13g2_buf_4``) beside its pin, fed
from the nearest net above the leaves that leads its capture registers by
0.12 to 0.40 ns. A leaf that holds a spare flop is left free for the flop.
The tree's cells keep their places from the tree stage to the routed
repair.

The tree stage evens out the built tree on trial routes of the whole design.
Each round routes globally and in detail, extracts as sign-off does, repairs
clock slew above 0.18 ns and then, from the root down, resizes each tree
cell whose registers leave a window of 0.12 ns below the latest register by
half of the shift that would bring them into it, or puts a ``sg13g2_buf_2`` in
front of it where they come more than 0.1 ns early and a resize leaves them
0.06 ns early. Each trial route moves whole branches by 0.03 to 0.06 ns, and
whole shifts made the rounds swing between 0.19 and 0.40 ns. Sizes that would
put a slew over 0.18 ns are not taken, and an engine counts with its clock
pin's arrival plus the insertion of its edge registers, taken as the mean of
its model's shortest and longest insertion (1.21 ns at the slow corner). Up
to six rounds run, until one moves no cell, and the trial wires are taken out
after each. The stage's own figures are read on a last trial route.

Release 4.0 puts the four domain clock gates (Domain clocks) at the root
of the tree. They are placed with the clock structure, by query, before the
global placement: at the trunk's end in the central channel, domains 0 and 1
in the row above it and domains 2 and 3 in the row below, 12 um west or east
of its centre, so that the placer draws each gate's enable logic beside it.
The tree stage takes the gates off the trunk while it builds the tree. Each
domain's part, its engine's clock pin with the model's insertion delay and
its station's 1,028 registers, is built from its gate's output, and the free
part (control units, loaders, SRAM capture registers and the spare flops)
from the trunk's end, after which the gates join the trunk's end again. A
gate of the weakest drive starts each gated part, which reaches its strip
over its engine, so built alone the gated parts come out about 1.2 ns later
than the free part at the slow corner. Before any repair, ``sg13g2_buf_2``
cells in front of the free part's root delay it until its registers' mean
lies within 0.1 ns of the gated registers' mean, at most 16 of them (11 in
the first release 4.0 layout, about 0.1 ns each). The evening out on trial
routes then works across gated and free branches with the root at the
trunk's last buffer. A gate is a tree cell with ``CLK`` in and ``GCLK`` out,
never resized, and it can take a ``sg13g2_buf_2`` in front where its
domain's registers come early. The gates' latches are tree cells, not
registers, in the spread below. Spare flops keep to leaves of the free
part, so a spare flop in a strip keeps the free leaf that the tree build
gives it. The enable path runs from a register on a free leaf beside the
gate, clocked about 2.5 ns after the gate at the slow corner, so the gate's
enable has about 5.5 ns of setup and its hold is met by the same 2.5 ns.

The top's register clock spread at the slow corner, measured by the
project's floorplan measures on the final layout with sign-off's parasitics
over the top's flip-flops, must be at most 0.20 ns and at most 0.05 ns over
the tree stage's own figure. The SRAMs' clock pins, which may lead their
capture registers, and the domain clock gates are reported apart. Hold is
repaired to 0.1 ns at the SRAMs' inputs, which need it, and to 0.03 ns
elsewhere. With 0.1 ns everywhere the global route of a gated tree added
some 3,200 hold buffers at channel outputs whose stations came a little
before the port budgets' reference register, and went 83 edges over the
router's reserve.
Each engine's edge registers and the retiming registers of its strip must lie
within 0.3 ns of each other at the slow and fast corners, with no clock
balancing after routing. The routed repair changes the tree only where a
clock pin is over 0.19 ns of slew. The engine's timing model passes hold at
its inputs with less than the engine's partition budget leaves the top, so
the routed repair puts a buffer in front of every engine input whose earliest
data comes less than 0.03 ns after the engine's registers are clocked at the
fast corner. Where the rerouted nets leave a pin
over a slew or capacitance limit, up to two more rounds repair it on the
extracted wires.

Power
-----

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - supply layers
     - static IR drop
   * - ``lbist_engine``
     - Metal1 to Metal4
     - Metal1 rails, vertical Metal4 straps (0.84 um every 100.8 um), Metal5
       straps (4 um every 60.48 um) as pins
     - at most 1.0% (12 mV)
   * - ``lbist_top``
     - Metal1 to TopMetal1
     - TopMetal1 straps upright and TopMetal2 straps across (4 um, VDD and
       VSS every 80 um), Metal5 macro grids over the SRAMs' Metal4 pins
     - at most 2.0% (24 mV), also on ``VDDA``

The two levels' drops add, so the 3% per rail is shared as 1% in the engine
and 2% in the top. The TopMetal2 straps stay 4 um wide, under the 5 um at
which the kit's wide-line spacing applies. The first TopMetal2 strap is
``VSS`` over the monitor's ``VSS`` pin, so that no ``VDD`` strap crosses the
monitor. ``VDDA`` runs 15.8 um on TopMetal2 from its pin to the monitor's,
0.06 ohm and 0.1 mV at 2 mA.

Release 4.0 sets three power targets at the typical corner. The block's idle
power (reset released, clocks running, no run), taken flat over both levels,
is at most 30 mW. Each domain whose gate is closed draws at most 0.5 mW in its
engine, its station and the clock buffers behind its gate. Sign-off's
workload power stays below release 3.0's 130.33 mW. The project's power
census measures them on the final layouts and fails where the first two are
missed (``make power-census``, ``runs/power_4_0.rst``).

RTL freeze
----------

The RTL is frozen at commit 817b163 (monitor divider free in shift, rsp_last
known after reset), after the first full layout pass of both levels and their
whole sign-off runs. A later RTL change needs a reason from a report, a review
or a failing test. Release 4.0's domain clock gates (``top_domain_clock``)
have theirs in the power census of release 3.0 (run census-3.0), which found
96.0 mW in the idle block, 62.5 mW of it in the engines and stations.

.. list-table::
   :header-rows: 1

   * - item
     - value at freeze
   * - ``BUFFER_DEPTH``
     - 2
   * - ``lbist_engine`` cells
     - 11,068 synthesized, 15,666 placed and routed
   * - ``lbist_engine`` outline
     - 1,260.48 um x 485 um, 62.0% utilization after the scan swap
   * - ``lbist_top`` cells of its own
     - 15,709 synthesized, 36,403 placed and routed (run signoff-top-4)
   * - die outline
     - 2,820 um x 2,020 um

The layouts that run clean-signoff-1 signed off hold 11,068 synthesized and
15,943 placed and routed cells in the engine, and 15,728 synthesized and
34,806 placed and routed cells of the top's own.

Resets
------

The block has one reset, ``rst_n``, synchronous to ``clk``. The port is
registered at the west edge and sent to the units through one more register
stage, and each engine registers it again at its edge, so every register has
seen reset by the fourth edge after the port falls. A reset:

* clears the decoder, its word registers and the response path, so that
  ``cfg_ready`` and ``rsp_valid`` are low; a packet cut by the reset is
  dropped and answered with ``DROPPED``;
* clears the scheduler, the loaders, the logger and the registers (to the
  reset values in the interface reference), and ends any run; the SRAMs keep
  their contents;
* opens every domain clock gate from the edge after the port register falls
  until 264 edges after the reset ends, so that each engine and station takes
  the reset at the same edges as with a free clock and ends its acknowledge
  wait before its clock stops;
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
the way.

At the top, ``dft_scan_en`` drives about 7,900 scan enables, the four
engines' ``dft_scan_en`` pins and the test enables of the four domain clock
gates. Its port buffer at the west pin drives one
trunk to each region that it serves (the north strip, the central units and
the south strip) and one to each engine pin, with a repeater every 600 um.
In each region a tree of at most eight loads a net is built from the loads
up, each level cut in halves across the longer side so that groups stay
compact, and each buffer is sized for its pins and wire. The tree is kept
as built through the later repairs, since the enable is constant in both
modes and timing repair would otherwise take it apart to save area. Each engine has four chains. The top has 16, each of which passes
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

   v'_{c,q} = v_{c,q} \oplus v_{(c+1) \mathrm{mod} 512,\,q} \oplus
   (v_{(c+5) \mathrm{mod} 512,\,(q+1) \mathrm{mod} L} \wedge v_{(c+9) \mathrm{mod} 512,\,q})

Channels c with (37c + d) mod 64 = 0 of domain d are X sources: their
captured values are random, and every record masks them. A fault is a single
captured bit inverted in one capture, which must fail exactly the bank and
interval whose window holds its unload.

Release 4.0's domain clocks are checked beside the released testbench, which
is kept as released but for its expected ``ID``. Properties of each gate are
bound into every run of it, and a copy of the top whose domain clocks run
free takes the same inputs, so that every output is compared at every edge
after the first reset. Seven directed cases take a reset at closed gates, a
start around a closing, ``STOP`` and the alarm mid-interval, late and closing
acknowledges, a budget hand-over and scan shift (``make domain-clocks``).
Each check is seen to fail on a planted fault (``make test-domain-clocks``).
