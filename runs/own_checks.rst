Project checks beside sign-off
==============================

Four checks of the project's own cover what the sign-off command leaves to
it: flat timing across both levels, the wide-line spacing on TopMetal2, the
floorplan figures of the routed layout, and the clock-path slew limit. Each is
a script under ``scripts/`` with a make target in ``scripts/checks.mk``. Each
prints one PASS or FAIL line, exits non-zero on FAIL, and fails where it
cannot run (a missing file, a session that ends without its results, a line
it cannot read, a time-out). ``make own-checks`` runs all four, each even
when another fails, and prints the time that each took.

Run own-checks-1 is ``make own-checks`` on the routed engine
(``build/lbist_engine/9_final.*``) and on the top as rebuilt before the
top's whole sign-off run (``build/lbist_top/9_final.*``), with the
parasitics that sign-off extracted at each corner
(``build/signoff/lbist_engine/parasitics`` and
``build/signoff/lbist_top/parasitics``). Every check passed, in 2 min 36 s
of wall time on 4 jobs (3 min 4 s on a first run, which built the
testbench from nothing).

.. list-table::
   :header-rows: 1

   * - check
     - target
     - tools
     - result (own-checks-1)
     - time
   * - flat timing
     - ``flat-timing``
     - OpenSTA, four sessions side by side
     - PASS, worst setup +0.788 ns, worst hold +0.049 ns
     - 88 s
   * - TopMetal2 spacing
     - ``topmetal2-spacing``
     - KLayout (Python)
     - PASS, no line over 5 um wide
     - 3 s
   * - floorplan measures
     - ``floorplan-measures``
     - KLayout (Python), OpenSTA, Verilator
     - PASS
     - 64 s
   * - clock-path slew
     - ``clock-slew``
     - OpenSTA where a limit is set
     - PASS, not applicable
     - under 1 s

Flat timing
-----------

``flat_timing.py`` starts one OpenSTA session for each corner and mode
(slow and fast, ``func`` and ``shift``). A session reads the corner's cell
and SRAM Liberty and the monitor's view of that corner, then both final
netlists, and links the top with the four engine instances as the engine's
netlist. It reads the top's SPEF and the engine's SPEF once for each
instance with ``read_spef -path u_engineN``, and fails if any driver lacks
parasitics. For each level it takes the newest sign-off SPEF of the corner
that is not older than the level's netlist, else the flow's own
``9_final.spef``, and prints which it read. The mode's SDC is read as it
stands, with the clock tree marked as built and the clocks propagated.

The monitor's pins are held to the whole datasheet range at each corner by
swapping its Liberty. After the session has timed the design with the
corner's own monitor view, it loads the other corner's view and replaces the
monitor's cell with it (``replace_cell``), so that at the slow corner the
outputs are also timed at 1.0 ns and at the fast corner also at 6.0 ns, with
the same cells and wires. Both views give 3.0 ns of setup and 1.0 ns of hold
at the inputs. The SDC's 5% derates apply to the monitor's arcs too, so the
range that is checked is 0.95 to 6.3 ns, slightly wider than the datasheet's.

.. list-table::
   :header-rows: 1

   * - own-checks-1
     - setup (ns)
     - worst setup endpoint
     - hold (ns)
     - worst hold endpoint
   * - slow, ``func``
     - +0.788
     - ``u_packet_decoder.response_word_q[25]``
     - +0.195
     - ``u_record_ram4`` ``A_DIN[13]``
   * - slow, ``shift``
     - +1.504
     - ``u_retime0.u_ack_sync.sync_q[0]``
     - +0.195
     - ``u_record_ram4`` ``A_DIN[13]``
   * - fast, ``func``
     - +1.807
     - ``u_retime0.u_ack_sync.sync_q[0]``
     - +0.049
     - ``u_packet_decoder.port_data_q[4]`` from ``cfg_data[4]``
   * - fast, ``shift``
     - +1.807
     - ``u_retime0.u_ack_sync.sync_q[0]``
     - +0.049
     - ``u_packet_decoder.port_data_q[4]`` from ``cfg_data[4]``

The top's sign-off timing, with the engines as their Liberty models, read
+0.788 ns of setup at the slow corner and +0.057 ns of hold at the fast one
(``build/signoff/lbist_top/timing``). The flat hold is 7 ps lower on an
input port path, whose delay counts from the registers' mean clock arrival,
and in the flat design that mean includes the engines' registers.

Paths that cross an engine's edge, worst of the four instances:

.. list-table::
   :header-rows: 1

   * - own-checks-1, ``func``
     - slow (ns)
     - fast (ns)
     - worst path at the slow corner
   * - setup into an engine
     - +4.623
     - +7.051
     - ``u_scheduler.halt_q`` to ``u_engine2/halt_q``
   * - setup out of an engine
     - +1.608
     - +3.756
     - ``u_engine3`` scan output to ``dft_scan_out[12]``
   * - hold into an engine
     - +0.514
     - +0.199
     - ``u_retime1.chan_in_q[42]`` to ``u_engine1/u_bank0.chan_in_q[42]``
   * - hold out of an engine
     - +0.487
     - +0.147
     - ``u_engine0/u_bank4.chan_out_q[61]`` to ``u_retime0.chan_out_q[317]``

In ``shift`` the hold figures are the same and setup has 10 ns more. Each
session writes its reports to ``build/own-checks/flat_timing/CORNER/MODE``
(``crossing.rpt`` lists five paths for each instance, direction and check).

.. list-table::
   :header-rows: 1

   * - monitor pins, ``func``
     - slow corner, slow view
     - slow corner, fast view
     - fast corner, fast view
     - fast corner, slow view
   * - outputs, setup (ns)
     - +1.211
     - +6.521
     - +7.036
     - +1.750
   * - outputs, hold (ns)
     - +6.371
     - +1.561
     - +1.174
     - +5.959
   * - inputs, setup (ns)
     - +1.768
     - +1.768
     - +3.909
     - +3.909
   * - inputs, hold (ns)
     - +1.814
     - +1.814
     - +0.185
     - +0.185

TopMetal2 spacing
-----------------

``topmetal2_spacing.py`` reads every TopMetal2 shape (layer 134/0) of the
top's GDS through the hierarchy, merges them, and keeps the parts wider than
5 um (sized in by 2.5 um and out again). It then checks every TopMetal2
shape against those parts for a space under 5 um over a projected run of
more than 50 um. The GDS holds the engines' and SRAMs' layouts too, so
straps, rings and any macro shape are included. In own-checks-1 the top has
51 TopMetal2 polygons, the widest of the 50 plain lines is 4.00 um (the
straps), and no part is wider than 5 um, so the rule does not apply anywhere.

Floorplan measures
------------------

``floorplan_measures.py`` measures three parts. Utilization is the cell area
without fill and decap cells over the free row area (rows less placement
blockages and macros), in the engine's core and in each placement area of
the top. The top's areas are bounded by where the blocks stand in the DEF:
the strips run from the core edge to the engines, the channels lie between
the engines and the SRAM rows, the central channel between rows M and N east
of the west end, and the west end west of the SRAM rows from row S to row N.

.. list-table::
   :header-rows: 1

   * - area (own-checks-1)
     - cells (um2)
     - free rows (um2)
     - utilization
   * - ``lbist_engine``
     - 405,830
     - 595,769
     - 68.1%
   * - south strip
     - 194,923
     - 290,445
     - 67.1%
   * - south channel
     - 79,839
     - 150,755
     - 53.0%
   * - central channel
     - 139,908
     - 230,140
     - 60.8%
   * - north channel
     - 75,811
     - 150,633
     - 50.3%
   * - north strip
     - 194,123
     - 307,618
     - 63.1%
   * - west end
     - 56,755
     - 253,799
     - 22.4%

The strip figures include 11,180 um2 of antenna cells in each strip (4,665
in the top), which the floorplan check of the placement leaves out. Both
pairs of engines stand 39.84 um apart, within the limit of 40 um.

Clock insertion delay and skew come from one flat OpenSTA session at each of
the slow and fast corners in ``func``, loaded as for flat timing. The arrival
at a register's clock pin is taken midway between its early and late
arrival. An engine's insertion delay counts from its clock root buffer. Its
edge registers and the top's retiming registers are found as the start and
end points of the paths through its outer edge ports (``chan_in``,
``chan_out`` and ``dom_*``), 1,027 on each side of each engine. The check
fails where those 2,054 registers spread by more than the 0.3 ns of skew that
the specification's engine port budgets allow for the channel (Timing budget,
Engine port budgets).

.. list-table::
   :header-rows: 1

   * - own-checks-1
     - slow (ns)
     - fast (ns)
   * - ``lbist_top``, 7,918 registers: insertion, mean
     - 2.790 to 3.066, 2.959
     - 1.278 to 1.389, 1.338
   * - ``lbist_top`` skew
     - 0.276
     - 0.111
   * - engine clock root, from ``clk``
     - 1.638 to 1.682
     - 0.787 to 0.827
   * - engine, 4,709 registers: insertion from its root, mean
     - 1.192 to 1.352, 1.269 to 1.288
     - 0.474 to 0.556, 0.520 to 0.524
   * - engine skew (each instance)
     - 0.142
     - 0.078
   * - edge and retiming registers, spread (worst instance)
     - 0.147 (``u_engine2``)
     - 0.100 (``u_engine0``)
   * - retiming mean less edge mean
     - +0.008 to +0.060
     - +0.015 to +0.036

The alarm latency comes from one run of the top testbench, ``+test=alarm
+seed=2`` as ``design.json`` lists it, built with Verilator from the design's
RTL and bench files, with the monitor's model in place of its stub, the
kit's SRAM models and a model of the clock gate cell. The run passed and
printed ``FIGURE alarm_halt_cycles 4``, within the limit of 6 core cycles
(``build/own-checks/floorplan_measures/alarm/run.log``). The build and run
take about 21 s. A testbench log can be given instead with ``--alarm-log``.

Clock-path slew
---------------

``clock_slew.py`` reads every mode's SDC of both levels, following sources
inside the project, for ``set_max_transition`` with ``-clock_path``. None of
the four sets one, so the check passes and prints that it does not apply. A
limit whose value it cannot read fails the check. Where a limit is set, the
check starts one OpenSTA session for each level, mode and corner (slow,
typical and fast) on the final netlist and parasitics, reads the slew at
every pin that the timer puts on a clock network (buffers, gates and the
clock pins of registers and macros, and the clock ports) and fails where one
is over the tightest such limit of that SDC. It was seen to do so in its
test, on the routed engine in ``func``.

.. list-table::
   :header-rows: 1

   * - engine clock network, ``func`` (test-clock-slew)
     - slow
     - typical
     - fast
   * - clock pins
     - 6,598
     - 6,598
     - 6,598
   * - worst slew (ns), at ``clkbuf_leaf_4_clk/A``
     - 0.167
     - 0.108
     - 0.074
   * - pins over a test limit of 0.05 ns
     - 6,092
     - 5,777
     - 3,973

Tests
-----

``make test-own-checks`` gives each check a bad input kept under
``tests/cases/CHECK`` and passes only if the check fails and names each
expected fault. The four took 14 s together.

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - faults named
   * - ``test-flat-timing``
     - a two-level design written by ``make_case.py``, in the shape of the
       real one
     - setup into both block instances at the slow corner (-2.593 ns), the
       alarm register's hold with the fast monitor view at the slow corner
       (-0.594 ns, where the slow view passes), and one net missing from the
       block's SPEF in each instance
   * - ``test-topmetal2-spacing``
     - a GDS of TopMetal2 line pairs at and around the rule's limits
     - exactly one place, 4.00 um beside a 6 um line over 100 um
   * - ``test-floorplan-measures``
     - a top DEF with the north engines 60 um apart, the design of the flat
       timing test with a late retiming clock, and a testbench log with
       ``FIGURE alarm_halt_cycles 7``
     - the channel (60.00 um), the spread at ``u_engine1``'s edge
       (0.632 ns at the slow corner), and the alarm latency (7 cycles)
   * - ``test-clock-slew``
     - the engine's ``func`` SDC with a clock-path limit of 0.05 ns, and one
       with the limit in a Tcl variable
     - the pins over the limit at each corner, and the unread limit

Not checked
-----------

The figures rest on the layouts and parasitics named above. A first run of
the flat check on the top's first routed pass, with the parasitics of the
top's timing-only sign-off run, passed as well, with +1.049 ns of setup at
the slow corner and +0.052 ns of hold at the fast one. Flat timing does not
run the typical corner, which sign-off covers. The clock figures count the
registers' clock pins only, not the SRAMs' and the monitor's. The alarm run
needs the clock gate model ``tb/sg13g2_slgcp_1.sv`` and fails to build
without it. Utilization is reported with no limit of its own, and fails only
where an area has no free rows or more cell area than rows.
