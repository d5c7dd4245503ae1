Esperite-LBIST interface
========================

This is the reference for what is seen at the ports of ``lbist_top`` and
``lbist_engine`` and at the software-visible registers and memories. The
behaviour behind it is in the specification (the plan, chapters Function,
Resets and Clocking). Every figure that a testbench needs is given here once.

Conventions
-----------

All ports are synchronous to the rising edge of ``clk`` except
``dom<d>_capture_ack`` and the scan test ports in mode ``shift``. A transfer
on a valid/ready stream takes place at a rising edge at which both valid and
ready are high. A sender that raises valid keeps valid and the data unchanged
until the transfer. A receiver may lower ready at any time. Reserved fields
read as zero and are ignored on write. Numbers with the prefix 0x are
hexadecimal.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 115 MHz (8.695 ns) in function, 50 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, at least 8 ``clk`` cycles long
   * - ``cfg_valid``, ``cfg_ready``
     - in, out
     - 1, 1
     - configuration packet stream handshake
   * - ``cfg_last``
     - in
     - 1
     - high on the last word of a packet
   * - ``cfg_data``
     - in
     - 32
     - packet word
   * - ``rsp_valid``, ``rsp_ready``
     - out, in
     - 1, 1
     - response stream handshake
   * - ``rsp_last``
     - out
     - 1
     - high on the last word of a response
   * - ``rsp_data``
     - out
     - 32
     - response word
   * - ``dom<d>_chan_out``
     - out
     - 512
     - channel scan-in data for domain d (d = 0 to 3)
   * - ``dom<d>_chan_in``
     - in
     - 512
     - channel scan-out data from domain d
   * - ``dom<d>_scan_en``
     - out
     - 1
     - domain d shifts its chains at each ``clk`` edge at which this is high
   * - ``dom<d>_capture_req``
     - out
     - 1
     - capture request to domain d's clock controller
   * - ``dom<d>_capture_ack``
     - in
     - 1
     - capture acknowledge, asynchronous to ``clk``
   * - ``dft_scan_en``
     - in
     - 1
     - scan enable of the block's own chains and clock gate test enable
   * - ``dft_scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``dft_scan_out``
     - out
     - 16
     - scan chain outputs

Every functional output is driven straight from a register, and every
functional input except ``dom<d>_capture_ack`` goes straight into one.
``rsp_ready`` goes only to the load enable of the response output register,
because a sender must know in the same cycle whether its word was taken. The
reset passes two register stages before it reaches the units, so from the
third edge after ``rst_n`` falls until the logic behind a port has left reset,
``cfg_ready`` and ``rsp_valid`` are low and ``dom<d>_scan_en`` and
``dom<d>_capture_req`` are low. Words taken from the second edge before
``rst_n`` falls until ``cfg_ready`` is low belong to the stretch that is
dropped after the reset. ``dom<d>_chan_out`` carries no meaning while ``dom<d>_scan_en`` is low.

Domain ports
------------

Channel c of domain d (c = 0 to 511) belongs to bank c / 64 and is bit c of
``dom<d>_chan_out`` and ``dom<d>_chan_in``. At a ``clk`` edge at which
``dom<d>_scan_en`` is high the domain shifts every chain by one place: chain
c takes ``dom<d>_chan_out[c]`` into its first flop, and its last flop, whose
value the domain drives on ``dom<d>_chan_in[c]`` at all times, is unloaded.
The value on ``dom<d>_chan_in[c]`` is sampled by the block at every edge at
which the domain's clock runs.

The domain's engine and retiming station are clocked through a gate that is
open from the launch of one of the domain's entries until 264 edges after its
end, during a reset and 264 edges after it, and during scan shift
(specification, Domain clocks). While the gate is closed the domain's ports
are as follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - port
     - while the domain's gate is closed
   * - ``dom<d>_scan_en``
     - low
   * - ``dom<d>_capture_req``
     - low
   * - ``dom<d>_chan_out[511:0]``
     - the value of the last edge at which the gate was open
   * - ``dom<d>_chan_in[511:0]``
     - not sampled
   * - ``dom<d>_capture_ack``
     - not sampled; the synchronizer's first stage keeps the value of the
       last open edge, which can show at its output for one cycle after the
       gate opens, and a change is seen at the second edge after the gate
       opens

A capture uses a four-phase handshake. The block raises
``dom<d>_capture_req`` at least one cycle after the last shift of a pattern,
with ``dom<d>_scan_en`` low. The domain's clock controller applies its capture
clocks and then raises ``dom<d>_capture_ack``. The block lowers the request
once it has seen the acknowledge high, and the controller then lowers the
acknowledge. The block starts the next shift only after it has seen the
acknowledge low again. The acknowledge passes a two-stage synchronizer, so
the block sees each change three ``clk`` edges after it reaches the port.

The domain's clock controller must meet these bounds, which the block relies
on after a reset or an abort:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - controller bound
     - ``clk`` cycles
   * - request high to acknowledge high
     - at most 200
   * - request low to acknowledge low
     - at most 200
   * - request withdrawn before its acknowledge, request high to acknowledge low
       again (including any late acknowledge pulse)
     - at most 240

Configuration packets
---------------------

A packet is one header word followed by its data words, with ``cfg_last`` on
the last word. Every packet gets exactly one response, which is sent after
the packet's last word has been taken. The header is:

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 31:28
     - opcode
     - see the opcode table
   * - 27:24
     - target
     - memory number for ``WRITE_MEM`` and ``READ_MEM``, else ignored
   * - 23:16
     - count
     - number of memory entries minus one (1 to 256 entries), for
       ``WRITE_MEM`` and ``READ_MEM``, else ignored
   * - 15:9
     - reserved
     -
   * - 8:0
     - address
     - memory entry address, or register address in bits 7:0, bit 8 ignored

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - opcode
     - name
     - words
     - action
   * - 0x0
     - ``NOP``
     - 1
     - nothing; answered with ``OK``
   * - 0x1
     - ``WRITE_REG``
     - 2
     - writes the data word to the register at the address
   * - 0x2
     - ``READ_REG``
     - 1
     - returns the register at the address as one data word
   * - 0x3
     - ``WRITE_MEM``
     - 1 + n x e
     - writes n entries from the address on; an entry takes e words (two for
       a record SRAM, low half first, one for the others)
   * - 0x4
     - ``READ_MEM``
     - 1
     - returns n entries from the address on, e words each
   * - 0x5
     - ``START``
     - 1
     - checks the schedule and starts a run
   * - 0x6
     - ``STOP``
     - 1
     - aborts every running entry when it takes effect. The run ends at the
       edge after its last word is written to the result log, at most 11
       edges later, and until then counts as active

Opcodes 0x7 to 0xF are not defined. Memories are numbered:

.. list-table::
   :header-rows: 1
   :widths: 12 30 20 38

   * - target
     - memory
     - entries
     - access
   * - 0 to 7
     - record SRAM 0 to 7 (``u_record_ram0`` to ``u_record_ram7``)
     - 512 x 64 bits
     - read and write, refused during a run
   * - 8
     - schedule table (``u_schedule_ram``)
     - 256 x 32 bits
     - read and write, refused during a run
   * - 9
     - result log (``u_result_ram``)
     - 256 x 32 bits
     - read only, also during a run
   * - 10 to 15
     - none
     -
     - refused

Responses
---------

A response is a status word followed by the data words of a successful read,
with ``rsp_last`` on its last word.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 31:28
     - opcode
     - the packet's opcode, 0 for a dropped stretch
   * - 27:24
     - reserved
     -
   * - 23:16
     - status
     - see the status table
   * - 15:0
     - argument
     - number of data words that follow (reads), entries written
       (``WRITE_MEM``, also when truncated), the failing schedule entry
       (``START`` refusals), else 0

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - status
     - name
     - cause
   * - 0x00
     - ``OK``
     - done
   * - 0x01
     - ``BAD_OPCODE``
     - opcode 0x7 to 0xF
   * - 0x02
     - ``BAD_TARGET``
     - memory target 10 to 15
   * - 0x03
     - ``BAD_ADDRESS``
     - address plus count beyond the memory, or a register address that is
       not in the register table
   * - 0x04
     - ``READ_ONLY``
     - a write to the result log or to a read-only register
   * - 0x05
     - ``BUSY``
     - a write or read of a record SRAM or the schedule table, a write of a
       run setting, or a ``START``, while a run is active
   * - 0x06
     - ``BAD_VALUE``
     - a register write outside the register's range
   * - 0x07
     - ``BAD_LENGTH``
     - the packet ended before or after the length its header gives
   * - 0x08
     - ``DROPPED``
     - the words up to this ``cfg_last`` were dropped after a reset, and
       nothing was done
   * - 0x10
     - ``BAD_COUNT``
     - ``START``: the schedule count is 0 or above 128
   * - 0x11
     - ``BAD_ENTRY``
     - ``START``: an entry has intervals 0 or above 48, first record plus
       intervals above 48, patterns 0, or its domain's chain length is 0
   * - 0x12
     - ``OVER_BUDGET``
     - ``START``: an entry's power weight exceeds the budget register
   * - 0x13
     - ``LOG_OVERFLOW``
     - ``START``: the entries' intervals add up to more than 256

Packet rules
------------

* The decoder checks a packet in this order and reports the first fault:
  opcode, target, address, refusal (``READ_ONLY``, ``BUSY``), value, length.
  A packet with a fault other than its length changes nothing. ``BUSY`` is
  judged when the header is decoded.
* A ``WRITE_MEM`` writes each entry as soon as its last word arrives. If the
  packet ends early, the entries already complete stay written, and the
  response is ``BAD_LENGTH`` with their number as argument. A refused
  ``WRITE_MEM`` has its data words taken and dropped up to its ``cfg_last``.
* A packet that has not ended after its last expected word is too long. The
  decoder drops words up to and including the next ``cfg_last`` and then
  answers ``BAD_LENGTH``. A too-long ``START`` or ``STOP`` does nothing. A
  packet whose ``cfg_last`` comes on or before its last expected word is never
  followed by dropping.
* After a reset the decoder drops words up to and including the next
  ``cfg_last`` and answers that stretch with ``DROPPED``, because it cannot
  tell a new packet from the rest of one cut by the reset. The host resends a
  packet that was answered with ``DROPPED``. The first packet after every
  reset is answered so.
* The ``START`` check runs one check over every entry before the next:
  ``BAD_COUNT``, then ``BAD_ENTRY``, ``OVER_BUDGET`` and ``LOG_OVERFLOW``. The
  argument is the first entry that fails the check, for ``LOG_OVERFLOW`` the
  entry at which the running total of intervals first exceeds 256, and 0 for
  ``BAD_COUNT``.
* A ``WRITE_REG`` writes its register when its data word arrives, so a
  too-long ``WRITE_REG`` has written a valid value when it is answered with
  ``BAD_LENGTH``.
* ``START`` and ``STOP`` take effect when the response is queued. ``START``
  answers only after the schedule check (at most 300 cycles).
* A ``READ_MEM`` of the result log during a run waits while the result logger
  writes, because the logger has priority at the result log.
* The decoder takes at most one word an edge, and only a word that it can act
  on at once. ``cfg_ready`` is low while a ``READ_REG``, ``READ_MEM`` or
  ``START`` waits for its answer, and while two or more response words,
  counting those of the packets being decoded, wait behind the one on
  ``rsp_data``. The word taken at the edge after such a header waits for that
  answer.

Registers
---------

Run settings can be written only while no run is active (``BUSY`` otherwise).

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - read
     - 0x4C420500
     - bits 31:16 block code 0x4C42, bits 15:8 base layout release, bits 7:0
       revision (see below)
   * - 0x01
     - ``STATUS``
     - read
     - 0
     - bit 0 run active, bit 1 run ended (cleared by ``START``), bit 2 run
       ended by ``STOP``, bit 3 alarm (captured monitor alarm), bits 7:4
       engine of domain d busy, bits 11:8 domain d aborted by the acknowledge
       timeout in this run, bit 12 failing result in this run (see below),
       bit 13 alarm seen in this run (see below, from release 2.1), bits 23:16
       schedule entries ended in this run, early ends included
   * - 0x02
     - ``BUDGET``
     - run setting
     - 60
     - bits 5:0 power budget
   * - 0x03
     - ``SCHEDULE_COUNT``
     - run setting
     - 0
     - bits 7:0 number of schedule entries (1 to 128 at ``START``)
   * - 0x04
     - ``ACK_TIMEOUT``
     - run setting
     - 1024
     - bits 15:0 acknowledge timeout in ``clk`` cycles, 256 to 65535
       (``BAD_VALUE`` below 256)
   * - 0x05
     - ``RESULT_COUNT``
     - read
     - 0
     - bits 8:0 words written to the result log in this run
   * - 0x06
     - ``MONITOR_CONTROL``
     - read and write
     - 0
     - bit 0 conversions enabled, bits 2:1 monitor select
   * - 0x07
     - ``MONITOR_STATUS``
     - read
     - 0
     - bits 11:0 last code, bits 13:12 its select, bit 14 a code has been
       read since reset, bit 15 alarm
   * - 0x10 to 0x13
     - ``CHAIN_LENGTH0`` to ``3``
     - run setting
     - 0
     - bits 11:0 chain length of domain d in shifts (1 to 4095 at ``START``)

``STATUS`` bit 12 is set when the result logger writes a result word whose
fail field is not zero, which is a failing interval or an entry ended early
by ``STOP`` or by the acknowledge timeout. It then holds until the next
accepted ``START``, which clears it together with ``RESULT_COUNT`` and the run
ended flags, or until reset. Software can then tell a failed run from a
passing one with one ``STATUS`` read, without reading the result log. The bit
is set at the same clock edge at which ``RESULT_COUNT`` counts the failing
word. A request meets that edge as follows. A ``READ_REG`` or ``STOP`` taken
at edge t, with the decoder and the response stream idle, acts in the cycle
that ends at edge t + 4, so the read returns the registers as they stand
before that edge and ``STOP`` takes effect at it. The acknowledge timeout is
taken at the edge at which it sets the domain's timeout bit, and reset
reaches the units at the third edge after ``rst_n`` falls. In release 1.0 the
bit reads as zero.

``STATUS`` bit 13 is set at each clock edge at which the captured monitor
alarm (the register behind bit 3) and the run active flag (bit 0) are both 1
before the edge, so a read shows bit 13 at the earliest one cycle after it
first shows bit 3. Bit 3 is the scheduler's halt register, which follows the
monitor interface's capture of the alarm by one edge. It then holds until the next accepted ``START``, which clears
it together with bits 12, 2 and 1 and ``RESULT_COUNT``, or until reset. The
safety software can so tell that an alarm paused a run, also when the alarm
has fallen again before ``STATUS`` is read. An alarm while no run is active
does not set the bit, and a refused ``START`` leaves it as it is. Release 2.0
and earlier read the bit as zero. The bit meets other events as follows, with
edge t the edge at which the alarm sets it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - event
     - outcome for bit 13
   * - ``STATUS`` read that acts in the cycle ending at edge t (a
       ``READ_REG`` taken at edge t - 4)
     - the read returns the bit as it was before edge t (0 in a run in which
       no alarm was seen yet); a read that acts one cycle later returns 1
   * - accepted ``START``
     - the run starts and the bit is cleared at the edge at which bit 0
       rises. With no earlier response word waiting, that is four edges
       before the edge from which the ``START`` response's status word is on
       the response port with ``rsp_valid`` high. Bit 0 is 0 before that edge, so the alarm cannot set the bit at
       it, and the clear takes precedence in any case. A ``START`` is accepted
       only while no run is active
   * - last edge of a run, ended by ``STOP``, by the acknowledge timeout of
       its last running entry, or normally
     - bit 0 is still 1 before the edge at which it falls, so if bit 3 is
       already 1 before that edge, bit 13 is set at it together with bit 1
       (and bit 2 after ``STOP``). An alarm that reaches bit 3 at that edge or
       later does not set bit 13, since bit 0 is 0 from then on
   * - reset reaching the units at the edge at which the alarm would set the
       bit (reset reaches the units at the third edge after ``rst_n`` falls)
     - reset takes precedence: the bit is 0 after that edge and stays 0 until
       an alarm is captured during a new run

``ID`` tells the releases apart. Release 5.0 reads 0x4C420500, release 4.0
0x4C420400, release 3.0 0x4C420300, release 2.1
0x4C420201, release 2.0 0x4C420200, release 1.1 0x4C420002 and release 1.0 0x4C420001. From release 2.0, bits 15:8 give the
base layout release (2, 3 from release 3.0, 4 from release 4.0 and 5 from release 5.0) and bits 7:0 the revision within it, which starts at
0 and is raised by each later release that changes only the metal layers. Each
revision bit is driven by its own pair of tie cells (a tie-high and a tie-low
cell) that stand beside the host bridge's return data register, so that a
metal-only change of the revision moves one connection for each changed bit.
Release 2.1 is such a change: bit 0 moves from its tie-low to its tie-high
cell, so the revision reads 1. The revision reads known in the first cycle after reset, like the rest of
``ID``.

Records
-------

Domain d owns record SRAMs 2d and 2d+1. Its record r (0 to 47) lies in
record SRAM 2d + r / 24 at entries 20 x (r mod 24) to 20 x (r mod 24) + 19.
Entries 480 to 511 are not used. Word w of a record is:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - word
     - content
   * - 0 to 3
     - PRPG seeds: bank 2w in bits 31:0, bank 2w+1 in bits 63:32
   * - 4 to 11
     - X-mask of bank w - 4, bit j for channel j of the bank, 1 masks the
       channel
   * - 12 to 19
     - golden signature of bank w - 12

A seed of zero leaves that bank's PRPG stuck at zero. It is legal and is not
checked.

Schedule table
--------------

Entry e (0 to 127) takes schedule table words 2e and 2e+1.

.. list-table::
   :header-rows: 1
   :widths: 15 15 20 50

   * - word
     - bits
     - field
     - range
   * - 2e
     - 1:0
     - domain
     - 0 to 3
   * - 2e
     - 7:2
     - first record
     - 0 to 47
   * - 2e
     - 13:8
     - intervals
     - 1 to 48, first record plus intervals at most 48
   * - 2e
     - 17:14
     - power weight
     - 0 to 15, at most ``BUDGET``
   * - 2e + 1
     - 15:0
     - patterns per interval
     - 1 to 65535

The table stores each 32-bit word whole, and ``READ_MEM`` returns the bits
outside the fields as written. ``START`` and the scheduler ignore them.

The entry tests its domain with ``intervals`` seed intervals, using records
``first record`` onwards, each of ``patterns per interval`` patterns of
``CHAIN_LENGTH<d>`` shifts.

Result log
----------

The result logger writes one word for each closed interval, and one for each
entry ended early, at address ``RESULT_COUNT``, which then counts up. The log
is not cleared at ``START``; only ``RESULT_COUNT`` is.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 7:0
     - fail
     - bit b is 1 when bank b's signature differed from its golden
       signature; all ones for an entry ended early
   * - 13:8
     - interval
     - interval within the entry, from 0
   * - 15:14
     - domain
     -
   * - 22:16
     - entry
     - schedule entry
   * - 23
     - last
     - the entry's last interval
   * - 24
     - stopped
     - the entry was ended by ``STOP``
   * - 25
     - timeout
     - the entry was ended by the acknowledge timeout
   * - 31:26
     - reserved
     -

The word of an entry ended early gives as interval the number of intervals
already logged for it, and has ``last`` set.

Engine ports
------------

Every functional port of ``lbist_engine`` is registered inside the engine at
its edge. The engine has the parameter ``BUFFER_DEPTH`` (records held at
once, 1 to 3).

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 60

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock and synchronous reset
   * - ``chan_out``
     - out
     - 512
     - channel data, one bit for each channel, to the top's retiming station
   * - ``chan_in``
     - in
     - 512
     - channel data from the top's retiming station
   * - ``dom_scan_en``
     - out
     - 1
     - shift enable, high for each shift
   * - ``dom_capture_req``
     - out
     - 1
     - capture request
   * - ``dom_capture_ack``
     - in
     - 1
     - synchronized capture acknowledge
   * - ``load_request``
     - out
     - 1
     - one-cycle pulse, asks for one record word
   * - ``load_valid``
     - in
     - 1
     - a record word is present
   * - ``load_index``
     - in
     - 5
     - word index within its record (0 to 19)
   * - ``load_data``
     - in
     - 64
     - record word
   * - ``ctl_start``
     - in
     - 1
     - one-cycle pulse, starts a test with the three settings below, which
       are taken with ``ctl_start``; later values are ignored
   * - ``ctl_chain_length``
     - in
     - 12
     - shifts per pattern (1 to 4095)
   * - ``ctl_patterns``
     - in
     - 16
     - patterns per interval (1 to 65535)
   * - ``ctl_intervals``
     - in
     - 6
     - intervals (1 to 48)
   * - ``ctl_halt``
     - in
     - 1
     - level, holds the test between shifts
   * - ``ctl_abort``
     - in
     - 1
     - one-cycle pulse, ends the test at once
   * - ``ctl_busy``
     - out
     - 1
     - high from the edge after the one that takes ``ctl_start`` until the
       last result, or an abort
   * - ``res_valid``
     - out
     - 1
     - one-cycle pulse, a result is present
   * - ``res_interval``
     - out
     - 6
     - interval of the result, from 0
   * - ``res_fail``
     - out
     - 8
     - one fail bit for each bank
   * - ``res_done``
     - out
     - 1
     - the result is the test's last
   * - ``dft_scan_en``
     - in
     - 1
     - scan enable and clock gate test enable
   * - ``dft_scan_in``, ``dft_scan_out``
     - in, out
     - 4, 4
     - scan chains

Between results, ``res_interval``, ``res_fail`` and ``res_done`` hold the
values of the last result, and are zero after reset. ``chan_out`` changes only
in the cycle after a shift, when the generator steps, when an interval's
seeds are loaded during the capture handshake before its first shift, at the
edge after an abort, when seeds that were due load, and up to three edges
after ``rst_n`` falls; its value carries meaning only at a
shift.

Load bus
~~~~~~~~

Each ``load_request`` is answered by exactly one word with ``load_valid``,
in request order. The top's record loader answers four cycles after the
request reaches its port, from either of the domain's SRAMs, and the engine
relies on that latency: it is built for words that arrive exactly four cycles
after their request. Words come in
record order from the entry's first record, and within a record in index
order 0 to 19. The engine asks for a word only when the place it goes to is
free, so it never refuses one. It ignores ``load_valid`` while it has no
request outstanding.

Channel timing
~~~~~~~~~~~~~~

A shift leaves the engine on ``chan_out`` and ``dom_scan_en`` at edge t,
reaches the top's retiming station at t+1 and the domain at t+2, and the bit
that it unloads is in the engine's channel input register at t+3. The engine
is built for that round trip of three cycles.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - packet access to any record SRAM or the schedule table, or a write of
       a run setting, during a run
     - refused with ``BUSY`` from the ``START`` response until the run
       ends, for every domain whether it is running or waiting, and nothing
       is changed
   * - ``START`` during a run
     - refused with ``BUSY``
   * - ``STOP`` with no run active
     - ``OK``, nothing changes
   * - result log read while the logger writes
     - the logger writes first and the read waits; the read returns each
       word as it is when that word is read
   * - two or more engines finish intervals in one cycle
     - every result is logged, the lower domain first
   * - a result and the acknowledge timeout of the same domain in one cycle
     - the result is logged; a timeout is taken only while no result is due
   * - ``STOP`` and a last result in one cycle
     - the result is logged with ``last``, and the entry gets no stopped word
   * - the stopped words of one ``STOP``
     - logged in any order
   * - ``STOP`` and the acknowledge timeout of one entry at one edge
     - the entry gets the timeout word and sets its timeout bit
   * - a failing result word written at the edge at which ``STOP`` takes
       effect
     - the word is logged and counted, and ``STATUS`` bit 12 is set at that
       edge. The run ends as stopped (bit 2), also when the word was the
       run's last. An entry that the word ended gets no stopped word.
       ``STOP`` never clears bit 12, and the stopped entries' own words set
       it too
   * - a failing result word written at the edge at which the acknowledge
       timeout is taken
     - bit 12 and the domain's timeout bit are set at that edge, so a
       ``STATUS`` read returns both or neither. The word is logged ahead of
       the timeout's own word, which sets bit 12 too
   * - a failing result word written in the cycle of a ``STATUS`` read
     - the read returns bit 12 as it was before the write, as it returns
       ``RESULT_COUNT`` before the count steps; the next read returns 1
   * - a failing result word due at the edge at which reset reaches the
       units
     - reset takes precedence: the word is not written to the log, and bit
       12 and ``RESULT_COUNT`` are 0 after reset. Bit 12 stays 0 until a
       failing word is written in a new run. A word written one edge earlier
       stays in the log, but is not counted
   * - monitor alarm during a capture handshake
     - the handshake completes; no shift and no new request follow while the
       alarm is high
   * - monitor alarm at an interval switch
     - the next interval's first shift waits until the alarm is low
   * - monitor alarm during a record load
     - loading goes on, because it does not shift the domain
   * - monitor alarm when an entry could start
     - no entry starts while the alarm is high
   * - reset in mid-packet
     - the rest of the packet is dropped and answered with ``DROPPED``
   * - reset while a response is being sent
     - the response is lost; the packet gets no other
   * - reset in a capture handshake
     - the request falls; after reset the engine holds scan enable and
       request low until the synchronized acknowledge has been low for 256
       consecutive cycles
   * - packets and the scheduler at one record SRAM
     - cannot meet, because packets are refused during a run. From release
       5.0 a record word reaches its SRAM through that SRAM's own write data
       register rather than through the loader, and is written at the same
       edge as before, four edges after the word's issue on the host bus,
       so no order changes
