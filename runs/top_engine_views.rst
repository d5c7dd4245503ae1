Top placement on the engine's views
===================================

The top was first placed on a stand-in engine abstract, 1,380 um wide, with
fixed arcs of 1.2 ns from the clock to every output. Runs views-top-1 to
views-top-4 place it on the engine's own views (see the record of the engine
views), 1,260.48 um by 485 um, with ``make place-top``,
``check-floorplan-top`` and ``early-top``.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - cells
     - result
   * - flow-top
     - placement
     - +1.344
     - 0
     - -0.862
     - 25,663
     - stand-in engine abstract
   * - views-top-1
     - global placement
     -
     -
     -
     -
     - stopped at the constraint check
   * - views-top-2
     - placement
     - +1.345
     - 0
     - -0.821
     - 25,730
     - floorplan check failed
   * - views-top-3
     - placement
     - +1.345
     - 0
     - -0.897
     - 25,678
     - floorplan check passed
   * - views-top-4
     - placement
     - +1.344
     - 0
     - -0.899
     - 25,685
     - floorplan check and early sign-off passed

Chains into the engines
-----------------------

Run views-top-1 stopped after stitching, at the check of the constraints::

   [WARNING STA-3792] a model cannot know that these pins switch as one: u_engine0/chan_in[124],
   u_engine0/dft_scan_in[0], u_engine1/chan_in[510], u_engine1/chan_in[94], u_engine1/dft_scan_in[0], ...

Six of the 16 chains ended on a retiming register whose output also drives
an engine's channel input, so one signal reached two inputs of the engine's
model. A buffer in front of the engine's scan input did not clear it, because
the timer follows the signal through buffers. The stitch now moves, within
each chain's order, the last flop that drives no block input and is no
synchronizer stage to the end of the top's part of the chain.

Engine positions
----------------

Run views-top-2 placed, and the floorplan check failed::

   FAIL pins: domain 1 leaves the east half of the north edge
   FAIL strips: 1 registers of domain 1 lie outside the north strip's east half, such as u_retime1.chan_in_q[3]$_DFF_P_

The engines stood against the core's west edge, so the narrower
``u_engine1`` began at 1,309.9 um, west of the die's centre line at
1,410 um, and domain 1's pins ran from there to the east end of the core.
Each pair of engines now stands with its gap on the centre line
(``u_engine0`` and ``u_engine2`` at x = 129.12 um, ``u_engine1`` and
``u_engine3`` at 1,429.44 um, 39.84 um apart), and each north domain's pins
run over its own engine only, from 138.7 to 1,380.0 um and from 1,439.0 to
2,680.3 um at a pitch of 1.210 um. The south pins stay where the monitor puts
them. Runs views-top-3 and views-top-4 differ only in the engine's models
(written without and with the scan enable's case analysis).

Result
------

Run views-top-4 passed the floorplan check::

   south strip: 150590 um2 of cells in 300011 um2, utilization 50.2%
   north strip: 150192 um2 of cells in 313185 um2, utilization 48.0%
   4108 port registers of the domains checked
   SRAM capture registers at most 20.5 um from their pins
   chains: 422 to 567 top flops before each engine chain
   floorplan check: PASS

The worst setup path at the slow corner is a record SRAM read, 6.76 ns from
clock to data into ``u_record_capture7.data_q[35]``, with 1.34 ns to spare
after 0.26 ns of uncertainty, the 5% derates and scan flop setup, as in the
stand-in run. Paths into the engines keep at least 5.46 ns (``rst_n`` of
``u_engine3``), and the worst path out of one, an engine's scan output to
``dft_scan_out[14]``, 1.67 ns. ``make early-top`` on ``5_place.def`` and the
early sign-off of the synthesized netlist both gave 4 checks passed and
SIGNOFF PARTIAL. ``make ci-top`` took 39 s from an empty build folder, the
early sign-off about 30 s of it. The picture ``pictures/lbist_top_placed.png``
is that of run views-top-4.

Not checked
-----------

Hold is not repaired before the clock tree. The worst hold slack is -0.60 ns
at the slow corner and -0.25 ns at the fast one into the record SRAMs' data
inputs, and -0.70 and -0.90 ns into the monitor's inputs. Clocks are ideal at
both levels and the engine's views carry no insertion delay. Nothing is
routed, so overflow, DRC and extracted timing are open.
