Esperite-LBIST integration notes
================================

``lbist_top`` is a hard block of 2,820 um by 2,020 um in IHP SG13G2 that the
chip places whole. It holds four placed instances of the domain test engine
``lbist_engine``, ten SRAMs and the voltage-temperature monitor
``vt_monitor``, and it tests the chip's four clock domains through their
STUMPS channels at key-off. The behaviour at its ports is specified in the
interface reference and its design in the specification. What the chip must
provide around the block is given here.

Figures name the run that made them (``runs/table.csv``). Releases 3.0, 4.0
and 5.0 are new layouts of the top (the sections of those names below), and
the picture is drawn from release 5.0's release run. Release 2.0 is a
new layout of both levels that keeps the outline, pins and supply pins of
releases 1.0 and 1.1, and what it changes for the chip is given under
Release 2.0 below. The figures in the other sections are those of release
1.0, from run clean-signoff-1, which built its top (``10_eco``, the top's ECO
database) and engine (``9_final``) from a fresh checkout and signed off both
levels. Release 2.1 changes release 2.0's top in its metal and via layers
alone (Release 2.1 below), and release 1.1 changed two registers in release
1.0's layout (Release 1.1 below).

.. image:: ../runs/pictures/lbist_top_routed.png
   :width: 600

The picture of the routed top is drawn from the layout of run
release-signoff-5.0, north up. The engines of domains 0 and 1 stand along the
north edge and those of domains 2 and 3 along the south edge, the SRAM rows
lie between them, and the monitor sits at the centre of the south edge.

Outline and orientation
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - outline (DIEAREA)
     - (0, 0) to (2,820, 2,020) um, 5.696 mm2, a rectangle of 1.40 to 1
   * - core (rows)
     - 2,800.8 um by 2,010.96 um
   * - orientation of the views
     - R0, north up, for which the pin edges below hold
   * - signal layers used inside
     - Metal1 to TopMetal1, over the whole outline
   * - supply layers
     - TopMetal1 straps upright, TopMetal2 straps across
   * - engine outline
     - 1,260.48 um by 485 um (run clean-signoff-1)

The engines stand at (129.12, 1,417.92) um and (1,429.44, 1,417.92) um in
orientation N (``u_engine0`` and ``u_engine1``), and at (129.12, 117.18) um
and (1,429.44, 117.18) um in orientation FS (``u_engine2`` and
``u_engine3``). The monitor stands at (1,320, 3.78) um in orientation N.

.. image:: ../runs/pictures/lbist_engine_routed.png
   :width: 600

The routed engine, drawn from the layout of run release-signoff-3.0-2, has its
1,024 channel pins and the domain control pins on its outer edge and every
other port on its inner edge.

A mirrored placement of the block changes nothing in its own checks, but it
moves the domain edges, the packet edge and the ``VDDA`` entry named here.

Pins
----

Channels, scan enable and capture handshake of domains 0 and 1 stand on the
north edge, those of domains 2 and 3 on the south edge, each domain's
channels in channel order with the out and in pins of a channel side by
side. Packets, clock, reset and the scan ports stand on the west edge. The
east edge has no signal pin. Every signal pin reaches 0.72 um into the
outline. The table below is generated from the top's final DEF in run
clean-signoff-1.

.. include:: pins.rst

Supplies
--------

The block has three supply pins, all on TopMetal2.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - net
     - pin
     - where the chip connects
   * - ``VDD``
     - 25 straps 4 um wide from x = 9.6 to 2,810.4 um, centred at
       y = 93.78 + 80k um (k = 0 to 24)
     - both ends of every strap, at the west and east edges
   * - ``VSS``
     - 25 straps 4 um wide, centred at y = 53.78 + 80k um, the one at
       53.78 um split around the monitor (9.6 to 1,324 um and 1,496 to
       2,810.4 um)
     - both ends of every strap, at the west and east edges
   * - ``VDDA``
     - 4 um by 4 um at (1,408 to 1,412, 0 to 4) um on the south edge
     - from below, with the analog supply alone

The chip's grid must meet each ``VDD`` and ``VSS`` strap at both of its
ends, with TopMetal2 that runs from the block's edge over the strap's end.
The straps stop 9.6 um inside the outline, so that piece of every feed is
drawn by the chip. Sign-off's static drop analysis places its ideal sources
on every strap at x = 12 um and x = 2,808 um (``[power]`` of the top's
sign-off file), so the block's drop figures count from there. The straps
stay 4 um wide, below the 5 um from which the kit's TopMetal2 wide-line
spacing (TM2.bR) applies. A feed wider than 5 um must keep 5 um from any
TopMetal2 line that runs beside it for more than 50 um.

``VDDA`` is the monitor's own 1.2 V analog supply. The monitor draws 2 mA
from it (2.4 mW in its Liberty views), and the block carries it 15.78 um on
a 4 um TopMetal2 strap from the pin to the monitor's ``VDDA`` stripe. It is a
net of its own in the block, joined to no cell but the monitor, and no
``VDD`` strap crosses the monitor. The first TopMetal2 strap above the south
edge is ``VSS`` over the monitor's ground stripe, and the first ``VDD`` strap
is centred 30 um above the monitor's top edge. The chip must bring ``VDDA`` from
its analog source to the pin and keep it apart from ``VDD`` all the way.

The specification allows 3% of static drop on each rail, core and analog,
and the two levels of the block share it, 1% for the engine and 2% for the
top, because their drops add. The chip's drop up to the strap ends is not
part of that share.

.. list-table::
   :header-rows: 1

   * - rail
     - level
     - share
     - measured
     - worst at
     - run
   * - ``VDD``
     - ``lbist_engine``
     - 1.0% (12 mV)
     - 0.222% (2.66 mV)
     - a channel input buffer, (7.17, 460.99) um in the engine
     - clean-signoff-1
   * - ``VSS``
     - ``lbist_engine``
     - 1.0% (12 mV)
     - 0.276% (3.31 mV)
     - a channel output flop, (1,246.98, 472.80) um in the engine
     - clean-signoff-1
   * - ``VDD``
     - ``lbist_top``
     - 2.0% (24 mV)
     - 0.454% (5.45 mV)
     - ``u_engine2``, (759.36, 343.04) um
     - clean-signoff-1
   * - ``VSS``
     - ``lbist_top``
     - 2.0% (24 mV)
     - 0.434% (5.21 mV)
     - ``u_monitor``, (1,410, 53.78) um
     - clean-signoff-1
   * - ``VDDA``
     - ``lbist_top``
     - 2.0% (24 mV)
     - 0.0079% (0.095 mV)
     - ``u_monitor``, (1,410, 13.78) um
     - clean-signoff-1

The drop is static, with the supplies ideal at the sources named above. The
top's power in the same run is 129.8 mW at the typical corner, each engine
counted with the 18.05 mW of its own run. The monitor's current comes only
from its Liberty views, so its part of the figures is an estimate. The worst
sums of the two levels, 0.68% on ``VDD`` and 0.71% on ``VSS``, leave most of
the 3% unused.

LVS of the top showed ``VDDA`` as a net of its own. The extraction of run
clean-signoff-1 (``build/signoff/lbist_top/lvs/lbist_top.ext``) has the
monitor as ``i101909`` and the top's ``VDDA`` pin as the label
``label4214x`` at (1,408, 0) to (1,412, 4) um on TopMetal2 (``m7``, in units
of 5 nm). The pin's node has the area of the 4 um by 15.78 um strap alone
(63.1 um2). The extraction's second label at the pin, ``probe25x``, names
the same node, and the node's one merge is with the monitor's ``VDDA``::

   use master55x i101909 1 0 264000 0 1 756
   port "label4214x" 4218 281600 0 282400 800 m7
   node "label4214x" 0 0 281600 0 m7 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 2524800 7912 0 0 0 0 0 0
   equiv "label4214x" "probe25x"
   merge "i101909/VDDA" "label4214x" 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0 0

The SRAMs' ``VDDARRAY!`` pins merge into ``VDD`` in the same file. The check
passed (``runs/signoff/lbist_top.txt``), and its items in
``build/signoff/lbist_top/report.json`` read, by name, status and text::

   PASS  lvs          13 of 13 items passed, 518 s
   shorts         pass  0 shorts
   ports          pass  0 port faults
   top/lbist_top  pass  compared 111264 instances, 34979 nets and 4216 ports

The monitor and the engines are black boxes there. The monitor is compared
at its pins, since the project has no layout of it.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - clock
     - source
     - use
   * - ``clk``
     - the chip, on the west pin at y = 1,010.10 um
     - 115 MHz (8.695 ns) in function, at most 50 MHz (20 ns) in scan shift
   * - ``mon_clk``
     - inside, ``clk`` divided by 4
     - the monitor alone, 28.75 MHz in function and a quarter of the shift
       clock in scan shift, and not a port
   * - ``dom<d>_capture_ack``
     - domain d's clock controller
     - asynchronous to ``clk``, through a two-stage synchronizer

At each edge of ``clk`` at which ``dom<d>_scan_en`` is high, domain d's
chains shift by one place, so the domain's scan clock in the test is ``clk``
itself. The channel budgets below count from the block's own clock at its
port registers. ``clk`` reaches them 2.715 ns after the ``clk`` pin at the
slow corner, 1.722 ns at the typical corner and 1.163 ns at the fast corner,
on average, and no port register is more than 0.123 ns from that mean at the
slow corner. Sign-off reports 0.234 ns of clock skew over the whole tree
(run clean-signoff-1). The domains' registers at the other end of a
channel are clocked by the chip, which must balance them against those
arrivals.

For scan shift of the block's own chains the chip must provide:

* ``clk`` at 50 MHz or slower;
* ``dft_scan_en`` high for the whole shift. It reaches every scan enable and
  clock gate test enable through buffers alone, with no register on the way:
  at the top a tree of 1,175 buffers, 11 stages on the longest way, and each
  engine's own tree behind its pin. It is constant in both modes' timing, so
  sign-off does not time its change between shift and capture. With the
  shift constraints and the enable left free, its latest arrival at the top's
  scan enables is 12.48 ns against the 20 ns shift clock, with 6.0 ns of
  input delay, 9.49 ns of slack at the slow corner (``make tree-figures`` on
  the layout of run clean-signoff-1). The test program must change it at
  least one shift period before the next active clock edge;
* ``rst_n`` high during the shift;
* chain data on ``dft_scan_in[15:0]`` and capture of ``dft_scan_out[15:0]``
  within the shift-mode budgets below.

The retiming stations' scan enable and capture request flops are on the
chains, so ``dom<d>_scan_en`` and ``dom<d>_capture_req`` follow chain data
while ``dft_scan_en`` is high. The chip must keep every domain from acting on
them during the block's own scan test.

Port budgets
------------

The outside delays that the block was built and signed off against are the
specification's, and they stand in the constraints of each mode. Each is the time the chip's side of a port may take, counted from the
block's clock at its port registers as given above (the mean clock arrival
at the block's registers, ``at_mean_arrival clk``). The resolved SDC of the
hand-off names the register whose clock arrival they count from, chosen over
the three corners together, so a delay there can differ from sign-off's by
the skew between that register and the one sign-off chose at the corner. An input's driver is
taken as sg13g2_buf_4.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 30

   * - ports
     - mode
     - input delay (ns)
     - output delay (ns)
     - load
   * - ``dom<d>_chan_in``, ``dom<d>_chan_out``, ``dom<d>_scan_en``,
       ``dom<d>_capture_req``
     - ``func``
     - 0 to 4.4
     - 0 to 4.4
     - 20 fF
   * - ``cfg_*``, ``rsp_*``, ``rst_n``
     - ``func``
     - 0 to 3.5
     - 0 to 3.5
     - 10 fF
   * - ``dft_scan_en``, ``dft_scan_in``, ``dft_scan_out`` (idle)
     - ``func``
     - 0 to 3.5
     - 0 to 3.5
     - 10 fF
   * - every port but the acknowledges
     - ``shift``
     - 0 to 6.0 (30% of 20 ns)
     - 0 to 6.0
     - 20 fF on the domain outputs, 10 fF on the others
   * - ``dom<d>_capture_ack``
     - both
     - at most 2.0 ns from the pin to the first synchronizer stage, hold not
       checked
     -
     -

The acknowledge's bound is given against ``clk``'s source and leaves the
clock's latency out, because the acknowledge has no timing relation to
``clk``. Every functional output is driven straight from a register and
every functional input but the acknowledges goes straight into one.

Reset
-----

``rst_n`` is a synchronous reset, active low, on the west pin at
y = 1,005.90 um. It must last at least 8 ``clk`` cycles with ``clk``
running: 4 for the reset to reach every register through its register
stages and 4 more to empty the load and response pipelines. It resets the
logic but not the SRAMs' contents. After a reset the first packet is
answered ``DROPPED``, and each engine holds scan enable and capture request
low until the synchronized acknowledge has been low for 256 cycles
(interface reference, Where requests meet).

Capture handshake
-----------------

Each domain's clock controller answers ``dom<d>_capture_req`` with
``dom<d>_capture_ack`` in a four-phase handshake: it applies its capture
clocks, raises the acknowledge, and lowers it after the request has fallen.
The block starts the next shift only after it has seen the acknowledge low
again. Each controller must:

* keep within the three bounds of the interface reference, section Domain
  ports: at most 200 ``clk`` cycles from request high to acknowledge high,
  at most 200 from request low to acknowledge low, and at most 240 from
  request high to acknowledge low again when a request is withdrawn before
  its acknowledge;
* drive the acknowledge from a register of its own clock, glitch-free, since
  the block samples it through a two-stage synchronizer at every ``clk``
  edge and sees each change three edges after it reaches the pin;
* apply every capture clock before it raises the acknowledge, and have the
  domain's chains back on ``clk`` before it lowers it, because the next
  shift can follow a few cycles after the block sees the low.

A controller that never raises or never lowers its acknowledge ends its
entry by the acknowledge timeout with a failure, and the run goes on. The
timeout is the register ``ACK_TIMEOUT``, 1,024 cycles after reset and
settable from 256 to 65,535.

Scan
----

The block has 16 scan chains from ``dft_scan_in[i]`` to
``dft_scan_out[i]``, whose pins stand on the west edge from y = 791.70 to
1,224.30 um with ``dft_scan_en`` at 787.50 um. Top chain 4d + k passes through top flops and then
through chain k of engine d, whose scan output is the block's
``dft_scan_out[4d + k]``. No chain inverts. Lengths are from the routed
netlists of run clean-signoff-1:

.. list-table::
   :header-rows: 1

   * - chains
     - engine
     - length (flops)
   * - 0 to 3
     - ``u_engine0``
     - 1,761, 1,761, 1,761, 1,763
   * - 4 to 7
     - ``u_engine1``
     - 1,762, 1,761, 1,761, 1,764
   * - 8 to 11
     - ``u_engine2``
     - 1,580, 1,581, 1,580, 1,583
   * - 12 to 15
     - ``u_engine3``
     - 1,580, 1,581, 1,580, 1,583

Each engine chain holds 1,177 flops (1,178 for chain 3). A load of the
longest chain takes 1,764 shifts, 35.3 us at 50 MHz. The two divider flops of
``mon_clk`` are the only registers off the chains.

The record SRAMs' chip enable and write pins are driven by the loaders' scan
flops without test gating, so a chain load writes chain data into the record
SRAMs, and the capture edge can write too. The records and the schedule table
must be loaded again after the block's own scan test. Release 5.0 adds 34
registers to the top's chains, whose lengths are stitched anew with each
layout and are given here for the release layout.

Keep-outs and routing over the block
------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - object
     - area (um)
     - rule
   * - monitor ``u_monitor``
     - (1,320, 3.78) to (1,500, 63.78)
     - routing blockage on Metal1 to TopMetal1 inside the block, with only
       the Metal2 pin access along its north side open
   * - monitor keep-out
     - (1,300, 0) to (1,520, 83.78)
     - no standard cell inside the block
   * - keep-out beyond the south edge
     - (1,300, -16.22) to (1,520, 0)
     - no chip cell, so that the monitor's 20 um keep-out holds below the
       block too

The chip routes no wire of its own over the block. The block's signals use
Metal2 to TopMetal1 across the whole outline and its straps use TopMetal1 and
TopMetal2. The only chip wires inside the outline are the TopMetal2 feeds to
the ends of the straps and the ``VDDA`` line to its pin. No signal of the
block runs on TopMetal2 (run clean-signoff-1, routing check), and the routing
blockage keeps the block's own signals off the monitor.

Release 5.0
-----------

Release 5.0 is a new base layout of the top. Each record SRAM takes its write
data from a register beside its own pins (specification, Record SRAM access),
and the packet decoder takes a configuration word only when it can act on it
at once (interface reference, Packet rules). The engine is release 2.0's,
rebuilt byte for byte. The outline, signal pins, supply pins, keep-outs, power
grid, port budgets and both modes' constraints are those of release 4.0, so
the sections above and Release 4.0 below hold with the figures below. The run
record is ``runs/respin_5_0.rst``.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - item
     - release 4.0
     - release 5.0
   * - ``ID`` (0x00)
     - reads 0x4C420400
     - reads 0x4C420500: base layout release 5, revision 0 on the tie pairs
   * - ``cfg_ready``
     - low only while the decoder's four-word buffer is nearly full
     - also low while a ``READ_REG``, ``READ_MEM`` or ``START`` waits for its
       answer, and while two or more response words wait behind the one on
       ``rsp_data``; a host must keep taking response words
   * - ``clk`` to the port registers, mean, slow corner
     - 2.929 ns, port skew 0.112 ns
     - 2.931 ns, port skew 0.058 ns
   * - block idle, flat, typical corner
     - 28.7 mW
     - 28.0 mW; a domain whose clock is stopped draws at most 0.008 mW in
       its engine, station and gated clock cells
   * - block in the workload, flat, typical corner
     - 58.0 mW
     - 56.2 mW
   * - sign-off's workload power, each engine at its own run's figure
     - 114.11 mW
     - 112.76 mW
   * - ``VDD`` drop of the top
     - 0.418%
     - 0.419%
   * - top scan chains
     - longest 1,766 flops
     - 34 more registers; longest 1,762 flops on the release layout
   * - engine
     - ``build/lbist_engine/9_final``
     - the same engine, GDS and DEF; timing models from sign-off's
       extraction

The figures are those of run record-signoff-5.0-5, whose layout the release
run rebuilt, and of its power census. A host must keep taking response words
while it sends: with ``rsp_ready`` held low, ``cfg_ready`` falls once two
response words wait behind the one on ``rsp_data``.

Release 4.0
-----------

Release 4.0 is a new base layout of the top whose RTL puts each domain's
engine and retiming station behind a clock gate of its own, open while the
domain has a test to do (specification, Domain clocks). The engine is release
2.0's, rebuilt byte for byte. The outline, signal pins, supply pins,
keep-outs, power grid, port budgets and both modes' constraints are those of
release 3.0, so the sections above hold with the port behaviour and figures
below. The run record is ``runs/respin_4_0.rst``, the power census
``runs/power_4_0.rst``.

A domain's clock runs from the second edge after the scheduler launches one
of its entries until 264 cycles after the entry ends, for 264 cycles after a
reset, a ``STOP`` or an acknowledge timeout, while its synchronized
acknowledge is high and 264 cycles after it falls, and during scan shift. While it is
stopped the domain's ports are as follows (interface reference, Domain
ports).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - port
     - while the domain's clock is stopped
   * - ``dom<d>_scan_en``, ``dom<d>_capture_req``
     - low
   * - ``dom<d>_chan_out[511:0]``
     - the value of the last clocked edge
   * - ``dom<d>_chan_in[511:0]``
     - not sampled
   * - ``dom<d>_capture_ack``
     - not sampled; a change is seen at the second edge after the clock
       starts again

Every port takes the same value at every edge as with the domain clocks
running free, as long as each domain's acknowledge keeps to the controller
bounds above. The project's domain clock checks compare every output at
every edge with such a copy of the top in every testbench run
(``make domain-clocks``). The chip needs no change to its domain clock
controllers.

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - item
     - release 3.0
     - release 4.0
   * - ``ID`` (0x00)
     - reads 0x4C420300
     - reads 0x4C420400: base layout release 4, revision 0 on the tie pairs
   * - domain clocks
     - running at all times
     - gated as above, one ``sg13g2_slgcp_1`` for each domain at the root
       of the top's tree
   * - ``clk`` to the port registers, mean, slow / typical / fast
     - 2.882, 1.824, 1.222 ns
     - 2.929, 1.852, 1.259 ns, port skew 0.112 ns at the slow corner
   * - block idle, flat, typical corner
     - 96.0 mW
     - 28.7 mW; a domain whose clock is stopped draws at most 0.008 mW in
       its engine, station and gated clock cells (0.0074 to 0.0077 mW in
       the power census, run census-4.0)
   * - block in the workload, flat, typical corner
     - 106.6 mW
     - 58.0 mW
   * - sign-off's workload power, each engine at its own run's figure
     - 130.33 mW
     - 114.11 mW
   * - ``VDD`` drop of the top
     - 0.457%
     - 0.418%
   * - outline, signal pins and supply pins
     - as release 2.0
     - unchanged, checked by the hand-off against release 2.1's abstract
   * - engine
     - ``build/lbist_engine/9_final``
     - the same engine and views, the same GDS and DEF
   * - hand-off SPEFs
     - the flow's platform rules
     - sign-off's extraction, capacitance scaled by corner

The clock arrivals are sign-off's figures of run record-signoff-4.0, the
power figures the census of ``runs/power_4_0.rst``. The port budgets count
from the block's own clock at its port registers, as before, so the chip
balances its domain registers against these arrivals. Software tells release
4.0 from 3.0 by ``ID``; both behave alike at every port.

Release 3.0
-----------

Release 3.0 is a new base layout of the top. Its RTL holds release 2.1's
``STATUS`` bit 13, and its clock tree, routing and repairs are built anew
(run record ``runs/respin_3_0.rst``). The engine is release 2.0's, rebuilt
byte for byte. The outline, signal pins, supply pins, keep-outs, power grid,
port budgets and both modes' constraints are those of release 2.0, so the
sections above hold for release 3.0 as they stand.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - item
     - release 2.1
     - release 3.0
   * - ``ID`` (0x00)
     - reads 0x4C420201
     - reads 0x4C420300: base layout release 3, revision 0 on the tie pairs
   * - ``STATUS`` bit 13
     - from four spare cells of release 2.0's layout
     - in the base RTL, with the same rule (interface reference, Registers)
   * - outline, signal pins and supply pins
     - as release 2.0
     - unchanged, checked by the hand-off against release 2.1's abstract
   * - cells of the top
     - release 2.0's layout and four spare cells in use
     - a new layout; every spare cell free, nine spare flops with their clock
       pin on a leaf of the tree and every other input tied
   * - engine
     - ``build/lbist_engine/9_final``
     - the same engine and views, the same GDS and DEF
   * - top database
     - ``build/lbist_top_eco/10_eco``
     - ``build/lbist_top/10_eco``
   * - hand-off folder
     - ``build/handoff/lbist_top_2.1``
     - ``build/handoff/lbist_top``

Software tells release 3.0 from 2.1 by ``ID``; both behave alike at every
port. Release 2.1 is built from its release commit (README, Release 2.1).

Release 2.1
-----------

Release 2.1 is a change of release 2.0's routed top in the metal and via
layers alone. It adds ``STATUS`` bit 13, alarm seen in this run, and raises
the revision in ``ID`` to 1. Every cell of the top stays where release 2.0
placed it, and the engine is release 2.0's. The outline, pins, supply pins,
keep-outs, power grid, port budgets and both modes' constraints are those of
release 2.0, so the sections above hold for release 2.1 as they stand for
release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - item
     - release 2.0
     - release 2.1
   * - ``ID`` (0x00)
     - reads 0x4C420200
     - reads 0x4C420201, revision 1 in bits 7:0
   * - ``STATUS`` bit 13
     - reads 0
     - alarm seen in this run: set while a run is active and the captured
       monitor alarm is 1, cleared by an accepted ``START`` and by reset
   * - outline, signal pins and supply pins
     - as given in these notes
     - unchanged, checked by the hand-off against release 2.0's abstract
   * - cells of the top
     - every spare cell free
     - none added, removed, moved or resized; the spare cells ``a21oi_0``,
       ``nor2_0``, ``mux2_0`` and ``sdfrbpq_0`` of group ``spare_g045`` taken
       into use, as the spare list of run handoff-release-2.1 marks them
   * - scan chains
     - Scan, and the figures under Release 2.0
     - the new register is a scan flop on top chain 3, which holds 1,761
       flops against 1,760 (scan shift check of run release-signoff-2.1-2)
   * - engine
     - ``build/lbist_engine/9_final``
     - the same engine and views
   * - top database
     - ``build/lbist_top/10_eco``
     - ``build/lbist_top_eco/10_eco``
   * - hand-off folder
     - ``build/handoff/lbist_top``
     - ``build/handoff/lbist_top_2.1``

Software tells release 2.1 from 2.0 by ``ID``. The full rule for bit 13,
including the cases in which it meets a ``STATUS`` read, ``START``, the end
of a run or reset, is in the interface reference, section Registers.

The nets that the change touches are routed anew, so the chip must read the
netlist, timing models, SPEFs and resolved constraints of the 2.1 top's
hand-off folder. The engine's views are those of the ``lbist_engine`` folder,
the same for both releases.

The hand-off compares the two releases' top GDS layer by layer (Hand-off
views below). In run handoff-release-2.1, in the clone of release run
release-signoff-2.1-2 (commit 93ed691), these layers differ,
each drawing layer alone, and the XOR gives the area and polygons that
differ:

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - layer
     - GDS layer
     - XOR area (um2)
     - XOR polygons
     - shapes in 2.0, 2.1
   * - Metal2
     - 10/0
     - 50.080
     - 74
     - 1,302,254, 1,302,270
   * - Via1
     - 19/0
     - 0.420
     - 12
     - 477,764, 477,768
   * - Via2
     - 29/0
     - 3.321
     - 92
     - 452,773, 452,785
   * - Metal3
     - 30/0
     - 232.421
     - 67
     - 791,022, 791,087
   * - Via3
     - 49/0
     - 1.805
     - 50
     - 179,920, 179,952
   * - Metal4
     - 50/0
     - 87.404
     - 51
     - 221,196, 221,283
   * - Via4
     - 66/0
     - 1.923
     - 54
     - 364,646, 364,670
   * - Metal5
     - 67/0
     - 255.197
     - 32
     - 91,225, 91,273
   * - TopVia1
     - 125/0
     - 2.117
     - 12
     - 53,617, 53,625
   * - TopMetal1
     - 126/0
     - 1,180.898
     - 6
     - 20,049, 20,061

The other 28 layers of the file are equal, among them every base layer
(Activ, GatPoly, Cont, pSD, NWell and the others), Metal1, TopVia2,
TopMetal2 and every pin and text layer. Metal1 changes only by the Via1
cells of rerouted connections (four removed, eight added), whose Metal1 lies
within Metal1 that both releases have, so its flat shapes are unchanged. The differences lie between
(608.5, 624.2) and (1,835.8, 1,152.2) um. Only the masks of the ten layers
above change for the block.

Release 2.0
-----------

Release 2.0 is the next base layout of both levels. The engine and the top
are placed and routed anew from the RTL of release 1.1, on release 1.0's
floorplan, pins, outline and power grid, with spare cells at both levels and
a revision field in ``ID`` that a change of the metal layers alone can set.
The pin table and supply pins above hold for release 2.0 unchanged, and the
engines and the monitor stand at the places given under Outline and
orientation.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - item
     - release 1.1
     - release 2.0
   * - outline, signal pins and supply pins
     - as given in these notes, at both levels
     - unchanged at both levels, checked by the hand-off
   * - ``ID`` (0x00)
     - reads 0x4C420002
     - reads 0x4C420200: block code 0x4C42 in bits 31:16, base layout
       release 2 in bits 15:8, revision 0 in bits 7:0
   * - ``STATUS`` bit 12
     - failing result in this run, added by the ECO
     - the same bit and behaviour, now in the base layout
   * - spare cells
     - none
     - 22 groups in each engine and 90 in the top, listed
       in the hand-off
   * - constraints of both modes
     - as signed off for release 1.0
     - unchanged
   * - timing models, SPEFs and resolved constraints
     - from release 1.0's engine and release 1.1's top
     - new at both levels, from the layouts of release 2.0
   * - databases
     - ``build/lbist_engine/9_final`` and ``build/lbist_top_eco/12_eco_final``
     - ``build/lbist_engine/9_final`` and ``build/lbist_top/10_eco``

The hand-off compares the abstract of each level with release 1.1's and fails
on any difference in the outline, in a signal pin's name, direction, layer,
shape or location, or in a supply pin. Release 1.1's abstracts are kept for
this in ``views/reference/release_1_1_abstract.json``, generated from the
LEF files of its hand-off, because the present tree no longer builds release
1.1. Obstructions are not compared, since a new layout can use the layers
differently, and the top's abstract is written as in release 1.0. In run
handoff-release-2.0 the check passed at both levels.

Bits 7:0 of ``ID`` hold the revision within the base layout. It is 0 in
release 2.0, and each later release that changes only the metal layers raises
it. Each revision bit is driven by a tie-high and a tie-low cell of its own,
so such a release changes a bit by moving one connection. The spare stage
places the 16 cells beside the host bridge's return data register, and in
the final layout the farthest of them stands 24.7 um from its centre. Software
tells the base layout by bits 15:8 and the revision by bits 7:0 (interface
reference, Registers).

``STATUS`` bit 12 behaves as in release 1.1 (Release 1.1 below, and the
interface reference, Registers). Its register is now placed and routed with
the rest of the top rather than added by an ECO.

Both levels carry spare cells for later changes in the metal layers alone.
They stand in groups over each level's standard-cell area, with more groups
beside the logic that is likeliest to change. Each group holds inverters, a
buffer, NAND, NOR, AND and OR gates, an AND-OR-invert gate (and an
OR-AND-invert gate in the engine), XOR gates, a multiplexer, scan flip-flops
with reset, an antenna diode and tie cells. Every spare input is tied to a tie
cell of its group, every output is open, and the flip-flops stand on no scan
chain and receive no clock, though the clock and scan enable trees keep a
load free beside most of them for a later change. The spares take no part in the function and need nothing
from the chip. The hand-off lists them for each level in
``<level>_spares.csv``.

Both levels were placed and routed anew, so every timing and power figure
changes even where the RTL did not. The chip must read the timing models,
SPEFs and resolved constraints of the 2.0 hand-off and must not reuse those of
an earlier release. The port budgets and both modes' constraints are those of
release 1.1. The figures that the chip uses from the sections above are
these in release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - figure
     - release 1.0 in
     - release 2.0 (run release-signoff-2.0-2)
   * - mean ``clk`` arrival at the port registers, slow, typical and fast
       corners
     - Clocks
     - 2.710, 1.712 and 1.155 ns
   * - largest distance of a port register from that mean, slow corner
     - Clocks
     - 0.160 ns
   * - clock skew over the whole tree
     - Clocks
     - 0.365 ns
   * - latest ``dft_scan_en`` arrival at the top's scan enables, slow corner
     - Clocks
     - 12.137 ns
   * - static drop of each rail and level
     - Supplies
     - engine 0.24% (``VDD``) and 0.27% (``VSS``), top 0.46%, 0.45% and 0.01% (``VDDA``)
   * - power of the top at the typical corner
     - Supplies
     - 130.70 mW
   * - scan chain lengths
     - Scan
     - engine 4 chains of 1,177 to 1,178 flops; top 16 chains of 1,583 to 1,761 flops, each through one engine chain

Release 1.1
-----------

Release 1.1 is a functional ECO on the routed top of release 1.0 (release
commit 82beda2, design commit 0c2855c). The engine is the same in both
releases, and the top keeps the pins, outline and power grid of release 1.0,
so the pin table, supplies, keep-outs and abstract in these notes hold for
both. Its hand-off checked that the abstracts of the two releases are equal.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - item
     - release 1.0
     - release 1.1
   * - pins, outline and power grid
     - as given in these notes
     - unchanged
   * - ``ID`` (0x00)
     - reads 0x4C420001
     - reads 0x4C420002
   * - ``STATUS`` bit 12
     - reads 0
     - failing result in this run, set when the result logger writes a
       result word whose fail field is not zero, cleared by ``START`` and 0
       after reset
   * - top database
     - ``build/lbist_top/10_eco``
     - ``build/lbist_top_eco/12_eco_final``
   * - hand-off folder
     - ``build/handoff/lbist_top``
     - ``build/handoff/lbist_top_1.1``

Software tells the two releases apart by ``ID``. The full rule for bit 12,
including the cases in which it meets a ``STATUS`` read or ``STOP``, is in
the interface reference, section Registers. The register behind the bit is a
scan flop on one of the top's chains, so that chain is one flop longer in
release 1.1 than the scan table above gives. The figures in these notes are
those of release 1.0.

Hand-off views
--------------

``make handoff`` writes the views of releases 2.0 and 2.1 into three folders
of ``build/handoff/``, each with a ``MANIFEST.txt`` that lists its files, the
databases they come from and the run. The views of release 1.1 come from the
hand-off of its own release commit.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - folder
     - content
     - made from
   * - ``lbist_engine``
     - the engine's views
     - ``build/lbist_engine/9_final``
   * - ``lbist_top``
     - the top's views of release 2.0, and the monitor's views
     - ``build/lbist_top/10_eco``
   * - ``lbist_top_2.1``
     - the top's views of release 2.1, the monitor's views and the
       comparison of its GDS with release 2.0's
     - ``build/lbist_top_eco/10_eco``

The files of a folder are named after the level. Each folder holds these
views.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - content
   * - GDS
     - the level's layout, in the top's with the engines' layout, the kit's
       cells and SRAMs, and the monitor as the pins of its abstract
   * - LEF
     - abstract with the signal and supply pins, in the top's with every
       layer that it uses blocked over its outline but TopMetal2 at the
       supply pins and on the lanes from the outline's edge to their ends,
       where the chip's feeds run
   * - Liberty
     - timing models of the functional and scan-shift modes at the slow,
       typical and fast corners
   * - netlist
     - the routed Verilog netlist
   * - SPEF
     - one for each corner, sign-off's extraction of the final layout with
       the capacitance scaled by corner, resistance nominal
   * - SDC
     - each mode's constraints as signed off, and a resolved copy of each
       that reads without the sign-off helper
   * - spare list
     - ``<level>_spares.csv``, the level's spare cells from its final DEF,
       one a line with instance, cell, group, the lower-left corner of the
       placed cell (x and y in um), its orientation, whether a change has
       used it and the pins that make it so; its first line names the script
       that generated it

Each level's SPEFs are extracted from its final DEF in OpenROAD as sign-off
extracts them, with the kit's OpenRCX rules
(``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``) and the cut
resistances of the kit's technology LEF: 22 ohm for Cont, 20 ohm for Via1 to
Via4, 4.0 ohm for TopVia1 and 2.2 ohm for TopVia2. The capacitance is then
scaled by 1.12 at the slow corner, 1.0 at the typical and 0.88 at the fast
one. In run handoff-parasitics-3.0, on the databases of release run
release-signoff-3.0-2, the typical SPEF of each level was equal to sign-off's
line for line but for the date. At the slow and fast corners every net had
sign-off's resistances, and its capacitances differed only by their rounding
to six figures after the scaling. The layout tool's own extraction of that top
with the same rules and cuts, on which the top's flow times its repairs, gives
about 4% more capacitance in all (about 6% on the median net, and up to 2.5
times on single nets) and 0.5% less resistance, so it is not handed over.

.. list-table::
   :header-rows: 1
   :widths: 34 12 26 28

   * - Liberty file
     - mode
     - constraints
     - library name
   * - ``<level>_<corner>.lib``
     - ``func``
     - ``<level>.func.sdc``
     - ``<level>_<corner>``
   * - ``<level>_shift_<corner>.lib``
     - ``shift``
     - ``<level>.shift.sdc``
     - ``<level>_shift_<corner>``

Each timing model is written in a session of its own for its corner, from
the routed database, the parasitics of that corner and its mode's
constraints without their ``set_driving_cell`` lines, so that no port driver
is counted into its arcs. The chip adds its own drivers. The engine's
functional models are those of its own flow, with which the top was signed
off, and its shift models are written in the same way from the same
parasitics. From release 5.0 the engine flow extracts with the kit's rules
and sign-off's cut resistances, and its SPEF equals sign-off's and the
folder's but for the date (run engine-views-5.0). Up to release 4.0 the
engine flow's extraction carried 3.0% more capacitance and about a fifth of
the resistance (run handoff-parasitics-3.0), so flat timing on the engine's
SPEFs did not reproduce the arcs of its models. The top's models are written from the SPEFs
of its folder. The top's shift models are
written with the engine's shift models, and its functional models with the
engine's functional ones.

A model written with several corners loaded takes the slow corner's
clock-to-output delays, which at the fast corner would hide hold misses in
the chip. The hand-off therefore fails where a clock-to-output delay of a
mode's fast model is not shorter than that of its typical model, or the
typical one not shorter than the slow one.

The chip's scan-shift timing must use the shift models. Each holds a setup
and a hold arc from every ``dft_scan_in`` pin and clock-to-output arcs to
every ``dft_scan_out`` pin, and the hand-off fails where a shift model lacks
one of them at a scan pin that the functional model of its corner names. The
functional models carry arcs at the scan ports too, but they are timed with
``dft_scan_en`` held at 0.

The hand-off also checks each level's abstract against release 1.1's, as
given under Release 2.0, and the 2.1 top's against the abstract in the 2.0
top's folder, and writes no abstract that differs.

A spare cell counts as used when one of its inputs is on a net other than
its group's tie nets or one of its outputs drives a net. A tie cell counts
as used when its net reaches a cell outside its group. The hand-off fails
where a spare input is on no net.

The 2.1 folder holds ``lbist_top_gds_layers.txt``, which compares every
layer and datatype of its GDS with the 2.0 top's. Each layer is hashed cell by
cell over the whole hierarchy, and a layer whose hashes differ is compared
flat by XOR, so a layer counts as changed only where its flat shapes differ.
The hand-off fails where a layer other than the drawing, pin or text layer
of Metal1 to Metal5, TopMetal1, TopMetal2, Via1 to Via4, TopVia1 or TopVia2
differs.

The top's folder also holds the monitor's views, ``vt_monitor.lef``, its
slow, typical and fast Liberty and its simulation model. This project
wrote them from the datasheet figures, and they stand in for the analog
team's views, which replace them when they are delivered. The figures that
the datasheet does not give, and their assumed values, are listed in the
monitor's notes.
