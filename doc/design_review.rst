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
