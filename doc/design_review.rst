Design review
=============

The architecture plan was reviewed before design work by working concrete
cases through it: a normal run, its limits, errors and mode changes, and its
budgets. A second reading of the plan against the requirements added cases
C1 to C5. Each finding below holds for the plan as first written, has been
fixed in the specification, and is covered by the test or run named. Runs of
the top testbench are named by their plus-argument (``test=workload``), runs
of the engine's own testbench likewise with the prefix ``engine``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The compactor took every returning shift. With one interval of one
       pattern, the signature held only the domain's state from before the
       test and the captured response was never unloaded, so every
       interval's signature was one pattern off.
     - serious
     - The first pattern's unload is not compacted, the test ends with an
       unload of one chain length and no capture, and window i covers the
       unloads of the responses captured in interval i. Masks and
       signatures stay in use until the window closes.
     - model tests of the window rule; ``test=faults`` (one interval of one
       pattern, several patterns, a fault in the last capture of an
       interval); ``engine test=windows``, ``engine test=faults``
   * - R2
     - A reset during a capture handshake left the acknowledge high. After
       the reset, the first request of the new run saw the old acknowledge
       and skipped pattern 0's capture.
     - serious
     - A reset abandons the capture. The synchronizer flops have no reset,
       and the engine keeps scan enable and request low until the
       synchronized acknowledge has been low for 256 cycles.
     - ``test=resets`` (reset in each cycle of a handshake with the
       acknowledge held high across the reset's end); ``engine test=resets``
   * - R3
     - Packets had no end marker. A reset after a header, or a corrupt
       length, made the next data word decode as a header, and every later
       packet was misaligned.
     - serious
     - ``cfg_last`` and ``rsp_last`` mark the last word. After a reset or a
       too-long packet the decoder drops words up to the next end of packet
       and answers the stretch.
     - ``test=packets`` (malformed, truncated and too-long packets, each
       followed by a good one); ``test=resets`` (reset in mid-packet)
   * - R4
     - ``dft_scan_en`` went into a scan flop under the port register rule,
       so in shift mode the block's scan enable followed chain data.
     - serious
     - ``dft_scan_en`` is buffered from its port to every scan enable and
       clock gate test enable. Scan ports are exempt from port registers.
     - floorplan and scan check of each level (no register on
       ``dft_scan_en``); scan shift simulation of every chain at both levels,
       which traces ``dft_scan_en`` through buffers only (run scan-shift-1)
   * - R5
     - The engine grid had Metal1 rails and Metal5 straps, both horizontal,
       so three rails in four reached no strap.
     - serious
     - Narrow vertical Metal4 straps join the rails to the Metal5 straps.
     - engine floorplan and scan check (grid layers and directions); the
       grid and IR checks of the engine's first whole sign-off run (grid
       passes, drop 0.26% against 1%, run signoff-engine-4)
   * - R6
     - Row M is full, so domain 2's load bus could not cross it, and no
       pipeline register fits over a macro.
     - serious
     - Domain 2's row-M SRAM sits at the west end of row M and its bus runs
       south through the free area at the west end. Domain 1's bus runs north
       through the gap in row N.
     - top placement run (placed timing of the load paths of domains 1 and
       2); global and detailed route of the top's first full pass (global
       route ends 34 tracks over the router's reserve on 34 edges, none over
       the physical tracks, and detailed route is clean, runs top-route-8 and top-first-pass)
   * - R7
     - The south strip at 100 um had to hold 81 um of retiming registers
       beside the monitor plus port buffers, antenna cells and clock leaves.
     - serious
     - Both strips are 115 um and the die is about 2,820 um by 2,020 um.
     - top placement run with the floorplan check's utilization of each
       strip (north 48.0%, south 50.2% placed, run views-top-4; 59.7% and 62.5%
       routed, run top-first-pass)
   * - R8
     - A domain's two record SRAMs had different load latencies, so a stream
       that turned from one to the other delivered two words in one cycle.
     - minor
     - Both SRAMs reach the engine through the same number of registers, and
       each holds 24 records.
     - ``test=workload`` (a domain with 48 intervals)
   * - R9
     - With the corrected window a record was freed a chain length after the
       next interval began, so short intervals cost about 15 idle cycles at
       each switch.
     - minor
     - Seed words are freed when their interval starts and mask and
       signature words when the window closes. The specification gives the
       shortest interval that keeps a switch within 4 cycles.
     - ``test=workload`` (figure ``switch_idle_cycles``);
       ``test=shortest``; ``engine test=short``
   * - R10
     - ``ctl_intervals`` took up to 63 with only 48 records, and a schedule
       could log more than 256 results.
     - minor
     - ``START`` refuses an entry of more than 48 intervals and a schedule
       that would overflow the result log.
     - ``test=refusals``
   * - R11
     - The divider's flop was on a scan chain, so in shift mode ``mon_clk``
       followed chain data.
     - minor
     - The two divider flops stay off the chains.
     - scan shift simulation of the routed top, which shows ``mon_clk`` at a
       quarter of the shift clock (run scan-shift-1, after the divider's clear
       was made to ignore reset in shift mode)
   * - R12
     - Rows N and S were 191 um for 191.34 um SRAMs, and the record SRAM's
       clock to data was quoted as 6.67 ns against a table that reaches
       6.73 ns.
     - minor
     - Rows are 192 um, and the budget uses 6.42 to 6.73 ns.
     - top placement run (placed timing of the SRAM read paths)
   * - C1
     - A domain that never acknowledges a capture left its engine waiting
       forever. Its weight stayed counted, the in-order scheduler blocked,
       nothing was logged, and ``STOP`` could only halt the engine.
     - serious
     - Each domain has an acknowledge timeout (``ACK_TIMEOUT``). The engine
       has an abort input, driven by the timeout and by ``STOP``. A timeout
       logs a failure for the entry and frees its domain and weight.
     - ``test=timeout``; ``engine test=abort``
   * - C2
     - After a reset, a late acknowledge of a withdrawn request, and the
       capture clocks that came with it, could hit the next test. The plan
       gave no longest acknowledge time, so no reset length could cover it.
     - serious
     - The interface reference bounds the controller's acknowledge times,
       and after a reset or an abort the engine waits until the acknowledge
       has been low for 256 cycles, longer than the 240-cycle bound.
     - ``test=resets`` (late acknowledge after a reset); ``engine
       test=abort``
   * - C3
     - A packet could change the records or schedule entry of a domain that
       was about to start, halfway through the packet, and a waiting entry
       could be rewritten to overflow the result log.
     - serious
     - From the start of a run until it ends, packets to every record SRAM
       and the schedule table, and writes of run settings, are refused.
     - ``test=packets`` (refusals for a waiting domain, read back after the
       run)
   * - C4
     - The first packet after a reset was dropped as the rest of a cut
       packet, with no response, and the host waited forever. A malformed
       packet also dropped the next good one.
     - serious
     - A dropped stretch is answered at its ``cfg_last`` with ``DROPPED``,
       and a packet whose own ``cfg_last`` has arrived is never followed by
       dropping.
     - ``test=resets`` (access in the first cycle after reset);
       ``test=packets``
   * - C5
     - An entry whose weight exceeded the budget could never start, so the
       run never ended and the host got no error.
     - serious
     - ``START`` refuses such a schedule with ``OVER_BUDGET``, and the budget
       cannot change during a run.
     - ``test=refusals``

Release 2.0
-----------

The release 2.0 changes (the rolled-in ``STATUS`` bit 12, the revision field
of ``ID`` on tie cells, and the spare cells of both levels) were reviewed
before their layout work by working concrete cases through them: a late fix
at each level made in the metal layers alone, the revision ties through
synthesis, layout, scan, equivalence and a one-bit change, the spares under
each sign-off group and the project's own checks, and the rolled-in
testbenches. The top's cases use release 1.0's routed top and release 1.1's
change as they stand in run release-signoff-1.1, with the top's spare groups
computed by the spare stage's own script on release 1.0's global placement.
The engine's cases use its first layout with spares.

Several cases passed and need no change. Release 1.1's change, mapped to the
spare mix (about 37 two-input gates, inverters, buffers and one flop), finds
enough cells in the groups within 150 um of its own cells, nine groups around
the result logger and seven around the read logic, where a multiplexer or a
nor2 and an inverter stand in for the tenth or2 of the fail field's OR. At the
engine, the groups within 150 um of the centre of the control's registers and
of a bank's generator or signature register hold at least four flops, four
exclusive-or gates and two of every other kind. Legalization moved the
engine's spares by 3.4 um at the median and 12.5 um at most, no repair removed
or resized one, and no sampled placed cell lies farther than 129 um from a
spare of any kind. The
synthesized top keeps each revision bit as a net from its tie-low cell to one
read multiplexer input, and the tie repair leaves held tie cells and their
loads as they are. The engine's final netlist with its 484 spares is proved
equal to the RTL by the project's equivalence job.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - V1
     - A spare flop cannot be clocked by a metal change. Of the 598 nets of
       the engine's tree that end at clock pins, 587 carry eight sinks, the
       fanout limit, and only two leaves that drive flops have room. The
       median spare flop lies 394 um from them and the farthest 912 um. At
       the top 878 of 1,010 leaves are full, and the nearest leaf with room
       lies 142 um from the median spare flop and up to 588 um away, before
       any check that the leaf's clock is ungated. Release
       1.1's new register, 60 um from its leaf, took that leaf to 0.190 ns of
       the 0.20 ns clock-path slew limit, and at 300 um it had reached
       0.37 ns. The top's scan enable has room on 4 of its 990 leaf nets, so
       a spare flop cannot join a chain there either, and no group holds a
       delay cell for the hold repair of a late-clocked register.
     - serious
     - Each spare flop's clock pin joins the clock net while the tree is built,
       and its scan enable joins the scan enable net while that tree is built;
       both then return to the flop's tie net, so the leaf beside it keeps a
       free load. A branch that the build made for spare flops alone is removed
       again. The flow reports each spare flop's two nets, and the
       specification states how a metal change takes a spare flop into use. No
       delay cell was added, since the top's spare area is 2.6% of its 3%
       ceiling; a hold repair uses the groups' buffers and inverters in series.
     - the flow's reports 6_cts.spare_clocks.rpt and
       5_place.spare_scan_enables.rpt of both levels; the floorplan measures'
       distances from each spare flop to the nearest clock and scan enable net
       with room, in the run record of release 2.0
   * - V2
     - The project's scan checks fail on every spare flop. On the engine's
       layout with spares the floorplan and scan check reports "44 scan flops
       are on no chain, such as spare_g000_sdfrbpq_0", and the scan shift
       simulation's chain tracer reports for each spare flop that its scan
       enable comes from a tie-low cell and not from ``dft_scan_en``. The top,
       with about 90 spare flops, fails both in the same way, so
       ``make signoff`` fails on its own checks.
     - serious
     - Both checks and the scan shift tracer take the spare flops, by their
       names, as a class of their own that must stand on no chain, with clock,
       data, scan data and scan enable on a tie-low net and reset on a tie-high
       net of their own group, and output open. Any other scan flop off the
       chains still fails.
     - test cases of both floorplan and scan checks and of the scan shift
       simulation (a spare flop stitched into a chain, one clocked, one on the
       scan enable, one reset from another group's tie), each of which fails;
       both checks and the scan shift on the final layouts in make signoff
   * - V3
     - The 150 um reach is not met in the top's north channel. With the top's
       settings on release 1.0's global placement, the middle of the kept-out
       segment (1,240 um, 1,387 um) is 162 um from the nearest spare cell, and
       no free site outside the keep-out lies within 150 um of it (the nearest
       is 155 um away). The spare stage leaves the keep-out's own sites out of
       its coverage and reports every free site within 177 um. The segment
       held 41 scheduler cells and 28 of loader 0 in the congestion record's
       census, so a fix of the
       scheduler's path to engine 0, one of the units likeliest to change,
       finds no spare within reach.
     - serious
     - One full group stands in the middle of the segment against the engines'
       inner edge, away from row N's SRAM pins, and no group stands at the
       segment's ends. The spare stage and the floorplan measures count the
       segment's sites like any other, with no exception. The top's global
       route stage holds the overflow to release 1.0's 63 edges and routes all
       nets again by congestion alone where the incremental route leaves more.
     - spare stage and floorplan measures of the final top (every free site
       within 150 um, the keep-out free of spares but for its listed group);
       the top's global route stage, which fails over 63 edges
   * - V4
     - The rolled-in testbench finds the meetings of a failing word with
       ``STOP``, with the acknowledge timeout and with reset by sweeping the
       request's cycle and taking the first cycle at which the outcome
       changes, and then checks only that the outcome does not change back.
       The interface reference gives no cycle for any of the three meetings,
       so a design whose write of the word, or whose response to ``STOP``,
       comes one cycle later passes.
     - serious
     - The interface reference states the edges of the three meetings, counted
       from the edge that takes STOP or the READ_REG and from the edges at
       which the timeout and reset take effect. The testbench places the
       failing word's write at exactly those edges and at the edge before and
       after each, and checks STATUS, RESULT_COUNT, the log and the responses
       there.
     - test=failing, which fails in five checks on an RTL copy whose bit 12 is
       set one cycle late; sign-off's function groups of the top (run function-
       top-2.0)
   * - V5
     - The revision ties are placed at the centre of the host bridge's return
       data register bits 7:0, but their load is the read multiplexer's gate
       input, not the register. In release 1.0's layout those register bits
       span 377 to 728 um in x, so the centre is 247 um from bit 0's flop,
       and the register block's own registers lie at 1,089 to 1,415 um. A
       one-bit
       change then routes a new net from the far tie to the gate through the
       central channel, not the short connection that the specification
       describes.
     - minor
     - The spare stage moves each bit's tie pair beside the gate that its
       revision net loads, found by connectivity on the placed database, with
       the gates and the return data register bits 7:0 in one cluster, and all
       of them are held after the placement repair. The floorplan measures
       check that each used tie lies within 10 um of its loads, that the other
       tie drives nothing and that all 16 ties lie within 30 um of the
       register.
     - floorplan measures of the final top (revision ties, their loads and the
       register)
   * - V6
     - At release 2.0 every revision bit is 0, so the testbench, the reset
       check, equivalence and gate-level runs use only the tie-low cells, and
       the tie-high cells and the change itself are first exercised by the
       next release. A metal change of bit 0 must also change the RTL's
       revision value, the testbench's ``ID`` value and the reset check's
       expected ``ID`` response, which are typed in three places.
     - minor
     - The reset check takes the ID value from the testbench package, so a
       revision change is typed in the RTL package and the bench package only.
       A scripted rehearsal on release 2.0's routed top moves bit 0's gate
       input to its tie-high cell and routes the two nets again, and sign-off's
       layout groups judge it with the base layers frozen.
     - runs revision-rehearsal-1 and -2 (make revision-rehearsal): frozen with base
       layers, routing, antenna, DRC and LVS pass, no cell changed, two nets
       rerouted; the reset check reads 0x4C420201 on its netlist
   * - V7
     - CI and the project's equivalence stop before the spare stage. The CI
       flow ends at the engine's global placement, the equivalence job reads
       that stage's netlist, and the floorplan check reads its DEF, so the
       spare stage and the failure of V2 are first seen in ``make signoff``.
     - minor
     - CI runs the engine's spare stage, the floorplan and scan check on its
       DEF, equivalence on its netlist and the early sign-off on its DEF.
     - CI (make ci-flow) with the spare stage; equivalence of the engine with
       its spares
   * - V8
     - A metal-only change cannot add an antenna diode. Release 1.1's change
       needed one (on a net of release 1.0 that the router took up again
       beside the new wires), and under ``base_layers`` any added cell fails.
       The groups hold no diode and the specification does not say how the
       metal-only change repairs antennas.
     - minor
     - Each group holds an antenna diode, tied low like every other spare
       input, so that a metal-only change can take a diode on a rerouted net by
       moving its connection.
     - floorplan measures (every group's mix, the diode included); antenna
       check of runs revision-rehearsal-1 and -2, which needed no diode
   * - V9
     - On the engine's layout with spares, the floorplan and scan check also
       fails with "dft_scan_en reaches ANTENNA_1/A, not only scan and test
       enables", which release 1.0's engine passes. The scan shift
       simulation's tracer accepts antenna diodes on the enable.
     - minor
     - The floorplan and scan check accepts antenna diodes on the scan enable
       nets, as the tracer does. The top's check also accepts the monitor
       divider's clear, the one logic that the scan enable loads by design, and
       fails any other gate.
     - floorplan and scan checks of both final layouts in make signoff; the top
       check's test case with a gate on the scan enable that feeds a scan flop

Release 2.1
-----------

The release 2.1 change (``STATUS`` bit 13 from spare cells and revision 1, as
a metal-only change of release 2.0's routed top) was reviewed before its
layout work by working concrete cases through the interface reference, the
specification's chapter on the change, the RTL patch, the patch derivation
and the ECO stage's dry run. The cases were each meeting of bit 13 traced
cycle by cycle through the RTL, the spare flop's clock, reset, next state and
read path against the RTL register's, the scan link and the scan enable leaf,
the list of touched nets, and the edit and routing method, tried on a small
routed block of the same kit.

Several cases passed and need no change. A ``START`` is accepted only with no
run active, and its clear takes precedence. The derived clear net carries
exactly run start or not reset, the read select exactly a ``READ_REG`` of
``STATUS`` with the host bridge's valid register, and release 2.0's next state
of return data bit 13 is 0 under that select, so the multiplexer equals the
RTL in every state, schedule, result and check returns included. The clock
leaf reaches ``clk`` through buffers alone and is the leaf that release 2.0
reserved for this flop, and the scan link is a plain link between two
rising-edge ``clk`` registers. The 17 touched nets are exactly the nets whose
pins change, and no touched net exceeds eight loads.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - W1
     - The ECO stage made its edits before starting the incremental global
       route, which takes only connections changed after its start. On a small
       routed block the new net then got no global route, and the edited nets
       kept their old guides.
     - serious
     - The stage starts the incremental global route before any edit and
       fails if a touched net with two or more pins has no global route.
     - the ECO stage's guide check, in every run of it
   * - W2
     - The detailed router's repair can take up wires of nets that the change
       does not touch. On the small block, moving one pin rerouted two to five
       untouched nets, and at the top the clock leaf is a touched net.
     - serious
     - The ECO stage compares the wiring of every net and every component of
       its final DEF with release 2.0's, and fails on any untouched net whose
       wiring differs.
     - the ECO stage's DEF comparison; sign-off's frozen check and its
       ``nets_rerouted`` goal
   * - W3
     - The interface reference said that an alarm captured at the last edge
       of a run sets bit 13. The alarm reaches the register behind bit 3 at
       that edge, so bit 3 is still 0 before it, and the RTL rightly leaves
       bit 13 at 0.
     - minor
     - The row states that bit 13 is set at the last edge only if bit 3 is
       already 1 before it.
     - the patched testbench's last-edge cases for ``STOP``, the timeout and a
       normal end
   * - W4
     - The specification said that no diode can be repaired onto an antenna
       fault, though every spare group holds an antenna diode for this case.
     - minor
     - The specification names both repairs, routing on other layers and the
       group's spare diode joined in metal.
     - the ECO stage's antenna check; sign-off's antenna check
   * - W5
     - The patch derivation drew host addresses from a short list without
       ``ACK_TIMEOUT`` (0x04), so a net that selects both ``STATUS`` and
       ``ACK_TIMEOUT`` reads would have passed as the read select.
     - minor
     - The derivation draws every register address and a quarter of the
       addresses at random. Its choice is a candidate only, and sign-off's
       equivalence proves the result.
     - sign-off's equivalence of the ECO top against the patched RTL's
       synthesis
   * - W6
     - Release 2.0's rehearsal stage, its sign-off configuration and its make
       target leave the head, although release 2.0's flow scripts must stay.
     - minor
     - The rehearsal acted on a copy of release 2.0's final database and
       wrote no file that release 2.0's stages read, so release 2.0's database
       is still built byte for byte without it. The ECO replaces it, and the
       rehearsal's record stays as history.
     - release 2.0's final database compared with the working build in the
       release run

Release 3.0
-----------

Release 3.0's planned clock structure and channel change were reviewed before
the layout work by working concrete cases through the specification, the
release 2.0 respin record, the top's flow scripts and release 3.0's first
builds: latency from the clock pin to the farthest sink of each band, the
trunk's slew, the track cost of a clock wiring rule in the north channel, hold
at the fast corner on the shortest branches, the strips against the engines,
the scan enable tree beside the clock, and what moving an SRAM row does to
the channels. The plan at that point priced the tree with per-layer wire
figures fitted on release 2.1's routed clock nets, routed the tree's upper
nets ahead within a length bound, dropped the strip balancing after routing
and took 11.34 um from the central channel for the north channel.

The trunk passed: each 250 um ``sg13g2_buf_16`` stage drives about 0.047 pF
and reaches about 0.05 ns of slew at the next buffer's input.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - V1
     - The per-layer fit did not reach the tree builder as intended. The
       estimator chooses each net's layers itself, and on the same placement
       the fitted figures moved the upper nets' capacitance by -31% to +14%
       (0.293 to 0.267 pF in all). The fit put 1.69 ohm/um on Metal4, likely
       via resistance taken into the wire, and divided the slow corner's
       scaling out.
     - serious
     - The fit was dropped. The top now prices and extracts its wires as
       sign-off does, with the kit's OpenRCX rules and sign-off's cut
       resistances, so that the tree stage, the global route and the routed
       extraction use one model (respin record, Diagnosis).
     - the tree stage against the routed layout in the respin record's
       branch table; the floorplan measures' spread against the tree stage
   * - V2
     - A length bound of 1.15 times the half-perimeter cannot be met by 54 of
       the 240 nets above the leaves, whose rectilinear Steiner length runs up
       to 18% over it.
     - serious
     - The bound grows with the net's loads, by a tenth of the stretch for
       each load over three.
     - the routed length against the estimated spanning-tree length in the
       branch table
   * - V3
     - The builder's own forecast (113 ps of skew and 95 ps more from
       routing) and release 3.0's first route (0.307 ns against 0.149 ns at
       the tree stage, engine 0's edge registers about 0.38 ns from its
       retiming registers) already miss the spread and edge targets.
     - serious
     - The strip balancing stayed in the routed repair until a route showed
       the growth within 0.05 ns. The tree stage now evens out the tree on
       trial routes, and the strip balancing is gone: release-signoff-3.0-2
       reads +0.034 ns of growth and every engine within 0.3 ns, with no
       clock cell changed after routing.
     - the floorplan measures at the slow and fast corners
   * - V4
     - A routed slew repair only above 0.20 ns leaves sign-off misses while
       the flow's extraction reads 0.19 ns where sign-off reads 0.208 ns; in
       the first route four pins were over 0.20 ns and 29 over 0.17 ns.
     - serious
     - The routed repair aims at 0.19 ns once the flow extracts as sign-off
       does; the tree stage repairs above 0.18 ns.
     - the project's clock slew check at every pin, corner and mode
   * - V5
     - The engines' offset to the registers swings by about 0.09 ns between
       the slow and fast corners, and delaying the engines' clock pins moves
       their input hold at the fast corner, where the chan_out paths had
       0.042 ns of engine-side slack in release 1.0.
     - medium
     - The routed repair puts a buffer in front of each engine input whose
       earliest data at the fast corner comes less than 0.03 ns after the
       engine's registers are clocked.
     - the partition budget check for hold at the fast corner
   * - V6
     - The SRAM clock join takes the nearest leaf in its lead window, and
       nothing keeps it off a leaf that holds a spare flop.
     - medium
     - Leaves with a spare flop are not offered, a leaf must keep room for one
       more load after the SRAM, and where none qualifies the SRAM gets a leaf
       buffer of its own from a net above the leaves.
     - the tree stage's report of each SRAM's clock net
   * - V7
     - Taking 20 um from the central channel raises its cell density from
       0.57 to 0.71 at the 0.62 target, and moves horizontal track use at
       x 1,300 um from 63% to 78%.
     - medium
     - Not taken: the central channel keeps its 100 um (respin record,
       North channel, for the run that tried 11.34 um).
     - the congestion report after the repairs
   * - V8
     - A double-width, double-spacing rule blocks three Metal5 tracks a wire,
       and one to three upper clock wires cross each column of the north
       channel's segment, whose gcell edges already use 25 to 27 of 25.
     - medium
     - No wiring rule on the clock nets; a spacing rule on Metal5 and
       TopMetal1 was tried and left 159 edges over the reserve.
     - the global route with the rule (respin record)
   * - V9
     - No spare group in a marked segment conflicts with the 150 um reach,
       whose middle the segment holds; the marks come after the spare stage.
     - medium
     - The measure reports a group on a marked gcell and fails; the stage
       still places the segment's group (respin record, Spares).
     - the floorplan measures' congestion item
   * - V10
     - 481 of 1,369 clock buffers moved by up to 19.6 um between the tree
       stage and the route, legalized round the engines' antenna diodes and
       the repair cells.
     - low
     - The tree's cells are fixed from the end of the tree stage and freed
       only in the routed repair, where resized cells may move.
     - the tree stage against the routed layout in the branch table
   * - V11
     - The spread target compares two measurements: the tree stage's report
       with estimated wires against flat timing with sign-off's parasitics.
     - low
     - Both count the top's registers alone; the measure names the tree
       report it reads.
     - the floorplan measures' spread line
   * - V12
     - The scan enable trunks to engines 1 and 3 run along y 1,418 um and
       602 um, through both congested channel segments.
     - low
     - Tried horizontal first through the central channel: 70 edges over the
       reserve, so the trunks stay as they were (respin record).
     - the congestion report's list of nets

Release 4.0
-----------

Release 4.0's domain clock gates were reviewed before their layout work
against the specification's chapter Domain clocks and the chapters that it
touches (commit 6c170c0), the interface reference, the RTL of commit 6846dc3
and the layout plan for the gates in the top's tree stage. Cases were worked
cycle by cycle through the RTL. The review's own runs used the simulator on
the RTL and the timer on release 3.0's final top with sign-off's parasitics,
and their names begin with review-4.0. The released testbench passes all
eleven runs on the release 4.0 RTL, and a probe bound into ``lbist_top`` found
every port equal at every edge to release 3.0's RTL in the ten runs that start
from a reset, apart from the ``ID`` reads (review-4.0-ports). The four-state
reset check passes on the RTL. No layout, netlist simulation or sign-off of
release 4.0 was run.

These cases passed. A reset at a closed gate sets the enable one edge after
the port register falls, so the stations and engines take the reset at the
same edges as with a free clock, and a ``READ_REG`` offered in the first cycle
after the reset is answered. A launch at cycle t gives the first gated edge at
t+3 whether the gate was open, closing or closed, and at that edge the
engine's start register takes ``ctl_start`` and its setting registers the
values set at t+1. ``STOP`` and the alarm in mid-interval act while
``ctl_busy`` holds the gate open, and ``alarm_halt_cycles`` stays 4. The hold
count is sound. A count of 257 is the least at which no engine's acknowledge
wait is left open at a closed gate in the resets, timeout, workload and
packets runs, and 264 leaves seven edges after a reset, nine after an
acknowledge and eight to ten after an abort (review-4.0-quiet). An acknowledge
stuck high before an entry is read by the engine only after the first
pattern's shifts. A domain that starts as another ends sees the same weights,
and the workload run holds back the same two entries as release 3.0. In scan
shift the test enable opens every gate, and each gate's twelve registers on
the free clock are ordinary chain flops whose shifted values a busy engine or
the following reset overrides. On release 3.0's final layout the enable path
has about 5.5 ns of clock gating setup at the slow corner (launched at up to
3.03 ns into a gate clocked from 0.82 ns) and about 0.8 ns of hold at the fast
corner (1.16 ns against 0.41 ns), with the gate's own setup at most about 0.3
ns at the tree's slews (review-4.0-sta). From early to late at the slow corner
that tree gives the trunk's end at 0.82 to 0.91 ns, the engine pins at 1.49 to
1.67 ns and a register beside the trunk's end at 2.75 to 3.03 ns. A gate
loaded by one ``sg13g2_buf_16`` takes about 0.26 ns of the 0.75 ns that
release 3.0's tree spends from the trunk's end to each engine pin, and its
delay scales between the corners as the buffers' does (2.44 against 2.48 to
2.55 from slow to fast). While a gate is closed every port holds its
free-clock value. The engine outputs left high at the close are ``res_done``
and the held result fields, which are read only with ``res_valid``. The
loader's bus is idle once the engine's request has fallen, and the gates' own
48 flops stay on the free clock.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - W1
     - The tree stage evens out only what it finds below its root, and release
       3.0's scripts stop at a gate. ``clock_tree_cells`` takes a load as a
       child only when it is a buffer, inverter or delay cell, and as a sink
       when its master is sequential, which ``sg13g2_slgcp_1`` is in the
       database. In a small netlist of a trunk buffer that drives a free root
       and a gate, the gate comes out as a sink of the trunk buffer and the
       buffer behind it as a tree that is never visited (review-4.0-balance).
       In the top that leaves the four engine pins and 4,112 of release 3.0's
       7,919 registers out of the evening out, and puts the gates' clock pins,
       at 0.82 to 0.91 ns, among the sinks. ``repair_clock_slew`` also passes
       over a net whose driver is no buffer or inverter, while the gate's
       output reaches 0.20 ns of slew at about 0.029 pF, one ``sg13g2_buf_16``
       and some 85 um of wire. Release 3.0's layouts that were not evened out
       on trial routes ended at 0.287 to 0.364 ns of spread, against 0.226 ns
       with it.
     - serious
     - The tree scripts take a gate as a tree cell with ``CLK`` in and
       ``GCLK`` out, never resized, with delay buffers allowed in front of it,
       and the root at the trunk's last buffer. A gate's clock pin counts
       neither as a sink nor as a register, in the tree stage's report and in
       the floorplan measures. The tree builder puts each gated part's first
       buffer beside its gate, and the clock slew check measures the gate's
       output pin with every other clock pin.
     - the tree stage's rounds in the release 4.0 layout runs
       (``runs/respin_4_0.rst``); the floorplan measures' spread and edge
       items and the clock slew check on the release layout
   * - W2
     - Spare flops in the strips lose their clock leaves. On release 3.0's
       final layout 18 of the top's 91 spare flops stand in the strips, where
       every leaf with room within 150 um drives retiming registers, and the
       nearest leaf on buffers alone lies 203 to 599 um away
       (``spare_g000_sdfrbpq_0``, 599 um) (review-4.0-spares). The flow's
       ``leaves_with_room`` follows the clock through the gates and counts the
       gated leaves, so the tree stage leaves such a flop on its tie unless
       its own leaf from the tree build drives spare flops alone, while the
       floorplan measures count only leaves on buffers and inverters and fail
       it. A metal change that took such a flop onto a near gated leaf would
       clock a top register from a domain's gate.
     - minor
     - ``leaves_with_room`` counts only leaves that carry ``clk`` through
       buffers and inverters at the top (``spare_free_leaves``), so that a
       strip spare flop keeps the free leaf that the tree build gives it. In
       the first release 4.0 layout, built before this fix, one strip spare
       flop stood 303 um from a free leaf.
     - the floorplan measures' leaf item on the release layout
   * - W3
     - The released testbench cannot see three of the gate's five reasons to
       open, or a short hold. RTL copies without the acknowledge or the abort
       term of the activity, or without the reload in reset, pass all eleven
       runs, and with ``HOLD_CYCLES`` at 256 the resets, timeout, workload and
       packets runs pass while an engine's acknowledge wait stands open at a
       closed gate on 9,316, 3,455, 41,938 and 12,762 edges. The random start
       reaches a closed gate at reset only when a domain's 9-bit count and its
       enable both start at 0, about once in 1,024 starts for each domain.
       From a random start with every gate then closed, the copy without the
       reload in reset leaves station 0's request flop high, so that
       ``dom0_capture_req`` is high in reset from edge 9, where the design
       passes (review-4.0-mutants). Without the abort term the busy term still
       holds the gate at least seven edges past the end of every wait after an
       abort, so that term has no case that needs it.
     - serious
     - New checks beside the released bench (``make domain-clocks``):
       properties of each gate in every run, a comparison of every output at
       every edge with a copy of the top whose domain clocks run free, and
       directed cases of a reset at closed gates, a start around a closing,
       late and closing acknowledges, ``STOP`` and the alarm, a budget
       hand-over and scan shift. Ten planted faults, among them a hold of 256,
       a gate closing one edge early, no acknowledge term, no abort term and
       no reload in reset, are each caught (``make test-domain-clocks``). The
       abort term is kept as the specification states it, since the busy term
       covers the wait only through the engine's own timing.
     - ``make domain-clocks`` and ``make test-domain-clocks``; sign-off's
       mutants of ``top_domain_clock``, whose survivors the domain clock
       checks catch (``runs/release_4_0.rst``)
   * - W4
     - Release 4.0 edits ``tb/top_bench_pkg.sv`` (``ID_VALUE`` 0x4C420300 to
       0x4C420400), a file of the testbench as released in 3.0. With the
       released file the workload run fails its first ``ID`` read on the
       release 4.0 RTL (register 00 reads 4c420400, expected 4c420300), so the
       released bench does not pass unchanged.
     - minor
     - None. ``ID_VALUE`` is the release's own identity, which the bench reads
       back, and it moves with the release field of ``ID``. It is the one
       line of the testbench that release 4.0 changes. Every other file of
       ``tb/`` is kept as released, and the lock comparison shows it.
     - ``signoff lock``; ``test=workload`` reads 0x4C420400
   * - W5
     - The Clocking chapter still describes one balanced tree from the
       channel's centre to the engines, SRAMs and strips. It gives no place
       for the gates, no root for the gated parts, no latency budget from the
       trunk's end through a gate to each engine pin and strip, and no rule
       for evening out the gated parts against the free part, and it says
       nothing of the gate's slew reach or of the gates' latches in the spread
       target. The layout plan for the gates stands only in the flow scripts.
       The Scan chapter counts the engines' test enables but not the gates'.
     - minor
     - The Clocking chapter places the gates, derives the gated parts' latency
       from the figures above (gate about 0.26 ns, engine pins 1.5 to 1.7 ns,
       registers 2.8 to 3.0 ns at the slow corner), states how the free and
       gated parts are brought together and what that costs in latency, and
       states that the gates' latches are tree cells in the spread measure.
     - the chapter against the release 4.0 tree stage's clock report
   * - W6
     - The chapter Domain clocks gives about 15 mW for an idle engine and
       station of each domain from a power census in the release 4.0 record.
       The runs hold no such record or census. Release 3.0's sign-off gives
       only figures at workload activity (the engine 18.07 mW, of which 3.10
       mW in its clock tree).
     - minor
     - The power census was run on release 3.0's layouts (run census-3.0):
       10.58 mW for an idle engine and 5.04 mW for an idle station at the
       typical corner, and the chapter cites it.
     - run census-3.0 and ``runs/power_4_0.rst``
   * - W7
     - Two statements on the acknowledge at a closed gate are inexact. The
       synchronizer does not hold low. Its first stage keeps the acknowledge
       of the last open edge, so a stray acknowledge that rises in the cycle
       before that edge closes the gate with the stage high, and after the
       first gated edge of the next opening the synchronized acknowledge is
       high for one cycle though the port has been low. The engine, just
       started, does not read it, and the scheduler's busy register is still
       low. The watchdog of an entry that starts with its acknowledge high
       does not count differently either. The synchronized acknowledge is high
       from t+4 and the scheduler's copy from t+5, the edge at which its busy
       register rises, as with a free clock, and the timeout run's launches
       and aborts fall on release 3.0's edges (review-4.0-bench).
     - minor
     - The interface table says that the first stage keeps the last sampled
       acknowledge, which can show for one cycle after the gate opens, and the
       chapter Domain clocks drops the remark on the watchdog.
     - a case of acknowledge pulses around the closing edge in the domain
       clock tests

Release 5.0
-----------

Release 5.0's first step, the record SRAMs' write data moved from the
loaders to a register beside each SRAM's data input pins and fed by the
decoder's 32-bit record bus, was reviewed against the specification's section
Record SRAM access and the chapters that it touches, the interface reference,
the uncommitted RTL of that step and release 4.0's global route. The review's
own runs used a simulation of release 4.0's and release 5.0's decoder and
loaders side by side with SRAM models (review-5.0-ports), the timer on release
4.0's final top with sign-off's fast-corner parasitics, and track counts on
release 4.0's final global route and on a trial placement of the new RTL
(review-5.0-tracks). No layout of release 5.0 was run for the review.

These cases passed. In 24 random runs with 2,014 resets of 1 to 12 cycles at
random points and 563,842 SRAM writes, among them writes two cycles apart and
packets that are too short or too long, release 5.0 wrote every word at the
same address, data and edge as release 4.0 and gave the same responses,
``cfg_ready`` and load data at every edge. An odd part planted one cycle early
was found at cycle 28. A host write and a loader read of one SRAM cannot
meet, because packets to the record SRAMs are refused during a run, and when
they are forced into one cycle both releases give the host access the address
and write the host word. A reset that reaches the units between a word's even
and odd parts clears the odd strobe or the loader's write register, so that
nothing is written, as in release 4.0, and the write pipeline keeps four
stages within the 8-cycle minimum reset. The write data registers, loaders and
SRAMs are on the free clock, so a closing domain gate does not touch a host
write. The read path is unchanged. The new write path from the decoder's
registers to the farthest SRAM, about 3,100 um, takes about 4 ns of the
8.435 ns budget at the slow corner. Its hold at ``A_DIN`` at the fast corner
is about 0.28 ns short before repair, which the flow's hold repair closes with
about two delay cells a bit beside the pins. The 34 added registers raise the
idle power by at most about 0.26 mW.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - V1
     - The north channel at the mouth of row N's east gap and over the west
       end of ``u_record_ram2`` (x 2,023 to about 2,090 um), where loader 1
       and engine 1's load pins stand, used 190 to 217 tracks of 218 to 234
       in release 4.0. The change removes only the 11 or 12 write data nets
       that cross it, and leaves loader 1's load bus (48), the scheduler's,
       result and control nets of engine 1 (52 or 53), read data (14 or 15)
       and about 70 local nets: 181 to 205 tracks, 6 to 12% free, with no
       record bus wire in the channel.
     - serious
     - Partly fixed. The loaders' load bus registers stand beside the
       engine's load pins and the gates that choose each word at the median of
       the register and its two captures, so that each word runs along the
       channel once (trial-5.0-5). The cut still keeps under a fifth of its
       tracks free, since the host read path takes the words a second time;
       it stays listed in ``signoff/pending``.
     - the channel census on the first-pass guide of each release 5.0
       layout (``runs/channels_5_0.rst``)
   * - V2
     - The central channel over the schedule table (x 1,160 to 1,600 um)
       used 321 of 350 to 378 tracks in release 4.0. The change removes the
       host bus to the loaders (59) but keeps the 32-bit bus to the host
       bridge and adds the record bus (34) wherever ``u_record_ram3`` is fed
       along the central channel: 328 tracks, 6 to 13% free.
     - serious
     - Partly fixed. The record words travel on the host bus's own data
       wires, which the host bridge reads for register and table writes, and
       the central channel is 114 um (from 100). The cut at the host bridge
       still keeps under a fifth of its tracks free (trial-5.0-5).
     - the channel census
   * - V3
     - The specification does not say where the router takes the record bus,
       and the route decides five segments. Along each channel from the west
       end, the north channel over ``u_record_ram0``, at the west gap's mouth
       and from x 1,400 to 1,986 um, and the south channel over
       ``u_record_ram4`` and ``u_record_ram6``, keep 2 to 18% free. With a
       trunk in the central channel and drops across the rows on TopMetal1,
       they keep 24 to 32%, and TopMetal1 over ``u_record_ram1`` and
       ``u_record_ram5`` is then 80 to 92% used.
     - serious
     - Partly fixed. The record words share the host bus's data wires, so
       no second bus runs along the channels, and the census of each trial
       counts them where the router takes them. They are not routed ahead.
       TopMetal1 over the SRAMs is not yet a census segment.
     - the channel census with TopMetal1 over the SRAMs as segments
   * - V4
     - The 10.4 um gap in row M between ``u_record_ram5`` and the schedule
       table carries 35 nets in release 4.0, three of the 13 edges over the
       reserve among them, against the Floorplan chapter's statement that no
       bus crosses row M. The change leaves 30 on 34 to 38 tracks.
     - minor
     - Partly fixed. The row's gaps are 36 um beside ``u_record_ram5`` and
       18 um between the other macros, the rows N and S having given the west
       end's 40 um. Some placements still overflow there (run trial-5.0-8 with
       seed 2).
     - the channel census, row gaps
   * - V5
     - Two of release 4.0's 13 edges over the reserve lie in the north strip,
       at (907.2, 1,951.2) and (2,224.8, 1,965.6) um, each with usage 10 on
       capacity 9, on channel, port, clock leaf and scan enable nets that the
       change does not touch.
     - minor
     - Open. The channel census reports the strips, and the edges stay listed
       until a layout clears them.
     - the final global route's congestion report of each release 5.0 layout
   * - V6
     - No flow step puts the write data registers beside their data input
       pins. In a trial placement of the change, 139 of the 512 lie more than
       50 um from their pin and 26 outside their SRAM's channel, one 1,867 um
       away.
     - minor
     - The placement stage places each write data register by query under
       its ``A_DIN`` pin before global placement, as it places the retiming
       registers, and releases it for legalizing.
     - the placement log's farthest distance, and the trial layout of
       ``runs/respin_5_0.rst``
   * - V7
     - The 34 added registers join the top's chains, so the chain lengths and
       ``dft_scan_out`` in shift mode differ from release 4.0. The statement
       that every port behaves as in release 4.0 holds in functional mode.
     - minor
     - The specification limits the statement to functional mode. The chains
       are stitched by location after each placement in every release, and
       the integration notes give each release's chain lengths.
     - the scan shift simulation through every chain of the release layout
   * - V8
     - In both releases the record SRAMs' ``A_MEN`` and ``A_WEN`` come from
       the loaders' scan flops without test gating, so a chain load writes
       chain data into every record SRAM, while the integration notes say
       only that a reset keeps the SRAMs' contents.
     - minor (since release 1.0)
     - The integration notes state that the records and the schedule table
       are loaded again after the block's own scan test.
     - review of the integration notes
