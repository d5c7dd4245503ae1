Voltage-temperature monitor
===========================

The voltage-temperature monitor ``vt_monitor`` is an analog block that is
placed in ``lbist_top`` as a black box. It is clocked by ``mon_clk``, the core
clock divided by 4 (28.75 MHz), converts the input chosen by ``select`` into a
12-bit code when ``start`` asks for it, and drives ``alarm``, on which the
scheduler pauses every engine. It has its own analog supply ``VDDA`` and shares
the core ground ``VSS``. The project has no layout of the monitor. It holds the
views that the design is built and timed with, all written from the datasheet
figures below.

.. list-table::
   :header-rows: 1
   :widths: 22 22 32 24

   * - view
     - file
     - used by
     - holds
   * - abstract
     - ``views/vt_monitor.lef``
     - floorplan, placement, routing
     - outline, pins, obstructions
   * - timing
     - ``views/vt_monitor_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - synthesis, timing, power
     - arcs, constraints, supply current
   * - RTL stub
     - ``rtl/vt_monitor.sv``
     - RTL and netlist reads
     - ports only
   * - model
     - ``tb/vt_monitor_model.sv``, ``tb/vt_monitor_stimulus_pkg.sv``
     - simulation, in place of the stub
     - conversion and alarm behaviour

Datasheet figures
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 24 28 18

   * - figure
     - value
     - source
     - view
   * - ``code``, ``valid`` and ``alarm`` valid after the rising edge of ``clk``
     - 1.0 to 6.0 ns
     - the statement of work, Interfaces, and the architecture plan, Monitor
     - Liberty, model
   * - setup of ``start`` and ``select`` to the rising edge of ``clk``
     - 3.0 ns
     - the statement of work, Interfaces
     - Liberty
   * - hold of ``start`` and ``select`` after the rising edge of ``clk``
     - 1.0 ns
     - the statement of work, Interfaces
     - Liberty
   * - supply current
     - 2 mA from ``VDDA`` at 1.2 V
     - the statement of work, Targets, and the architecture plan, Power,
       clocks and layers
     - Liberty
   * - outline
     - 180 um x 60 um
     - the architecture plan, Floorplan
     - LEF

The views also need figures that the datasheet does not give. These are
assumed values and are changed when the analog team states them.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - assumed figure
     - value
   * - input capacitance
     - 5 fF on ``clk``, 3 fF on ``start`` and each ``select`` bit
   * - output transition
     - 0.30 ns slow, 0.20 ns typical, 0.12 ns fast
   * - output load limit
     - 0.1 pF
   * - antenna areas
     - gate 0.18 um\ :sup:`2` on each input, diffusion 0.7 um\ :sup:`2` on
       each output, about those of one kit buffer
   * - conversion time
     - set by the testbench in the model

Pins
----

Every signal pin is a Metal2 rectangle 0.26 um wide that reaches 1 um into the
north edge (y from 59 to 60 um). Positions are the pin centres, from the
macro's origin.

.. list-table::
   :header-rows: 1
   :widths: 16 8 14 24 38

   * - pin
     - dir
     - layer
     - position (um)
     - function
   * - ``select[1]``, ``select[0]``
     - in
     - Metal2
     - x 60.48, 63.84
     - input to convert, sampled with ``start``
   * - ``start``
     - in
     - Metal2
     - x 67.20
     - starts a conversion at a rising edge of ``clk``
   * - ``clk``
     - in
     - Metal2
     - x 70.56
     - ``mon_clk``
   * - ``alarm``
     - out
     - Metal2
     - x 73.92
     - alarm, updated at rising edges of ``clk``
   * - ``valid``
     - out
     - Metal2
     - x 77.28
     - high for one cycle with each new code
   * - ``code[0]`` to ``code[11]``
     - out
     - Metal2
     - x 80.64 to 117.60, in steps of 3.36
     - conversion result
   * - ``VDDA``
     - supply
     - TopMetal2
     - x 8 to 172, y 8 to 12
     - analog supply, 1.2 V
   * - ``VSS``
     - ground
     - TopMetal2
     - x 8 to 172, y 48 to 52
     - the core ground

Placement and routing
---------------------

The monitor stands against the south edge of the die at its centre, in
orientation R0, with its pins facing the core. Its x must be a multiple of
3.36 um, so that every pin lies on a Metal2 track whether the tracks follow the
technology LEF's pitch of 0.48 um or a pitch of 0.42 um. A placement keep-out of 20 um surrounds it,
and the channel pins of domains 2 and 3 end and start outside that keep-out.

The LEF obstructs the whole outline on Metal1 to Metal5 and TopMetal1, which
is the routing blockage over the monitor. On Metal2 it leaves 0.4 um of
clearance around each signal pin, so the router can only reach a pin from the
north on Metal2, and no signal is routed over the monitor. TopMetal2 carries
only the two supply pins.

``VDDA`` is a TopMetal2 stripe along the south side. The top's ``VDDA`` line
enters on TopMetal2 at the south edge of the die below the monitor and lands on
it. ``VDDA`` is a net of its own and must stay separate from ``VDD`` in LVS.
``VSS`` is a TopMetal2 stripe along the north side. It is placed on TopMetal2
rather than TopMetal1 because TopMetal1 is obstructed over the whole monitor,
and a pin there would need an opening in the blockage. The top joins it with
one of its own TopMetal2 ground straps, or with a TopMetal2 stub from a
TopMetal1 ground strap beside the monitor, so that no via is needed over the
monitor. Both stripes are 4 um wide, below the 5 um from which the wide-line
spacing of TopMetal2 (TM2.bR) applies, and they keep 8 um from the outline.

Timing
------

The Liberty views give one clock-to-output figure at each corner, since a
Liberty timing arc has one delay. The slow view takes the slow end of the
datasheet range and the fast view the fast end. The datasheet gives no
typical figure, so the typical view takes the middle of the range. It serves
power and typical reports only, and nothing is signed off against it.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - view
     - clock to output
     - output transition
     - setup
     - hold
   * - ``slow_1p08V_125C``
     - 6.0 ns
     - 0.30 ns
     - 3.0 ns
     - 1.0 ns
   * - ``typ_1p20V_25C``
     - 3.5 ns
     - 0.20 ns
     - 3.0 ns
     - 1.0 ns
   * - ``fast_1p32V_m40C``
     - 1.0 ns
     - 0.12 ns
     - 3.0 ns
     - 1.0 ns

The datasheet range does not follow the kit's corners, so a single view per
corner covers only one end of it. The flat timing of the top therefore applies
the whole range at both the slow and the fast corner. Paths from ``code``,
``valid`` and ``alarm`` are checked for setup with 6.0 ns and for hold with
1.0 ns after the ``clk`` edge, and ``start`` and ``select`` against 3.0 ns of
setup and 1.0 ns of hold.

The supply current is given as 2.4 mW of leakage power related to ``VDDA``
(2 mA at 1.2 V) in every view. ``VDDA`` is at 1.2 V in every view, because the
datasheet gives the current at that voltage only.

Simulation model
----------------

The model replaces the stub in every simulation and has exactly its ports. It
reads its inputs from variables of the package ``vt_monitor_stimulus_pkg``,
which the testbench sets, and is compiled after that package.

A conversion starts at a rising edge of ``clk`` at which ``start`` is high,
and ``select`` is sampled at the same edge. After ``conversion_cycles`` further
edges ``valid`` is high for one cycle, and ``code`` changes with it to the
package's value for the sampled select. ``code`` then holds until the next
result. ``alarm`` takes the value of ``alarm_request`` at every rising edge.
Outputs change 1.0 ns after the edge, the fast end of the datasheet range, and
are low from the start of simulation.

The datasheet does not say what a ``start`` during a conversion does. The
model abandons the running conversion and begins a new one with the new
select. The design must not depend on that outcome.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - variable
     - type
     - meaning
   * - ``alarm_request``
     - ``bit``
     - level that ``alarm`` takes at the next rising edge of ``clk``
   * - ``code_value[0:3]``
     - ``bit [11:0]``
     - result of a conversion for each value of ``select``
   * - ``conversion_cycles``
     - ``int unsigned``
     - ``clk`` edges from the start to ``valid``, 8 by default (0 is taken
       as 1). The monitor interface allows for at most 32.
   * - ``alarm_rise_ns``
     - ``realtime``
     - written by the model, the simulation time in ns at which ``alarm``
       last rose at its output

Status
------

The LEF has been read by OpenROAD, and each Liberty view by OpenSTA and
Yosys, without warnings. The views are not checked against a layout of the
monitor, because the project has none.
