Power census of releases 3.0 and 4.0
====================================

The block tests only at key-off, so its idle power, with the clocks running
and no run, is its power for most of its life. Release 3.0 spent 96.0 mW so,
against 106.6 mW in the workload. Release 4.0 gates each domain's engine and
retiming station while the domain has nothing to do (specification, Domain
clocks). This record gives the census of both releases by unit and state.

Method
------

``make power-census`` (``scripts/power_census.py``) measures a level's power
on its final layout at the typical corner (1.20 V, 25 C) with sign-off's
typical-corner SPEF and activity from simulation of the final netlist. The
simulator runs two-state from a random start, since in four states the
gate-level netlist left 40% of its pins unknown for over half the workload.
OpenROAD reads the final DEF, the kit's and the macros' typical Liberty, the
SPEF and the activity, and reports power by instance. OpenROAD adds a flop's
unconditional clock-pin power to its conditional power, as sign-off's figure
does, where the layout tool's power report takes one of them (43.9 mW
against 58.1 mW for release 3.0's top in the workload).

Three activities are measured at the top:

* the workload: the released testbench's run ``+test=workload +seed=1`` on
  the final netlist, unchanged. With each engine counted at the engine's own
  sign-off figure, as sign-off counts it, the top's total must come within 1%
  of sign-off's ``power_mw``, which shows that the method matches;
* idle: the census's own bench (``tests/power/idle_top_tb.sv``), reset
  released, clocks at 115 MHz, no run, 2,000 cycles measured from 500 cycles
  after the reset, so that every domain gate has closed;
* domain 0 alone: the census's own bench (``tests/power/domain_top_tb.sv``),
  one schedule entry of domain 0 from reset to its end.

The engine is measured the same way on its own layout: its own bench's
workload, idle (reset released, clock running, no start) and gated, which is
the idle state with every toggle removed (leakage alone). The engine
instances carry no power data in their Liberty, so the block's flat figure
adds each engine separately: its workload figure for the cycles in which its
``ctl_busy`` is high in the top's simulation, its idle figure for the other
cycles in which its ``clk`` pin toggles, and its gated figure for the rest.
The clock-running share is the toggle count at the engine's ``clk`` pin over
that at the ``clk`` port.

What is estimated: the flat figure joins separate measurements of the two
levels by these cycle counts and is not one simulation of both. The engine's
workload figure is the mean over its own bench, loading and idle cycles
included. The gated figure takes no clock activity rather than simulating a
stopped clock. The switching of the top's nets that the engines drive is not
counted (about 0.2 mW by the layout tool's figures). The monitor's 2.4 mW
comes from its Liberty views. The census's workload run draws its random
values differently from sign-off's (7,740 run cycles against 7,713).

The script fails on a missing activity file, a missing or unreadable report,
a missing unit, under 99% of pins annotated or known for half the window, a
failed bench, a workload more than 1% off sign-off, a domain gate that clocks
another domain's engine or any cell outside its engine and station, and,
unless ``CENSUS_TARGETS`` is emptied for a release without gates, on a missed
power target: the block's idle figure over 30 mW, a gate that does not stay
closed in the idle run, or a closed domain over 0.5 mW in its engine, station
and gated clock cells (``make test-power-census``, cases in
``tests/cases/power_census``).

Release 3.0
-----------

Run census-3.0, on the layouts of release-signoff-3.0-2. The workload comes
out at 130.43 mW with the engines at sign-off's 18.074 mW, against sign-off's
130.33 mW (+0.08%). The engine's own workload reads 18.254 mW against its
sign-off's 18.074 mW (+0.99%).

.. list-table::
   :header-rows: 1

   * - unit, mW
     - workload
     - idle
     - domain 0 alone
   * - engines 0 to 3, flat
     - 11.99, 11.90, 12.20, 12.42
     - 10.58 each
     - 18.08, then 10.58 each
   * - stations 0 to 3
     - 4.66, 4.58, 4.78, 4.73
     - 5.04 each
     - 6.15, then 5.06 each
   * - clock tree (1,241 cells)
     - 12.05
     - 12.05
     - 12.05
   * - SRAMs
     - 5.03
     - 0.40
     - 3.04
   * - loaders
     - 5.91
     - 6.14
     - 6.18
   * - monitor
     - 2.40
     - 2.40
     - 2.40
   * - other units
     - 14.00
     - 12.59
     - 14.11
   * - top's own cells
     - 58.13
     - 53.73
     - 59.10
   * - block, flat
     - 106.64
     - 96.04
     - 108.91

The engine alone reads 18.25 mW in its workload, 10.58 mW idle (2.55 mW of
it in its clock tree) and 0.005 mW gated. In the workload the engines were
busy for 3,652, 3,420, 4,180 and 4,756 of 19,822 cycles, so each spent most
of the run idle with its clock running. An idle station draws a little more
than a busy one, since its flops' clock pins take most of its power and its
data then hold. The engines and stations together took 62.5 mW of the 96.0
mW idle, and the census found nothing else that a gate would save on that
scale: the loaders' 6.1 mW serve the host's record writes and reads whatever
the domains do, and the other units' 12.6 mW are the decoder, scheduler and
registers that stay awake for the host. So release 4.0 gates the engines and
stations alone.

Release 4.0
-----------

Run record-signoff-4.0 ran the census on release 4.0's layouts as a step of
``make signoff``, and run release-signoff-4.0 repeated it on the same layouts
from the release commit. The workload comes out at 114.11 mW with the
engines at sign-off's figure, equal to sign-off's 114.11 mW. The engine's
figures are release 3.0's, since its layout is the same.

.. list-table::
   :header-rows: 1

   * - unit, mW
     - workload
     - idle
     - domain 0 alone
   * - engines 0 to 3, flat
     - 3.81, 3.55, 4.15, 4.68
     - 0.005 each
     - 18.01, then 0.005 each
   * - stations 0 to 3
     - 1.44, 1.27, 1.63, 1.58
     - 0.001 each
     - 6.14, then 0.001 each
   * - clock tree (1,288 cells)
     - 8.31
     - 6.90
     - 8.45
   * - SRAMs
     - 5.03
     - 0.40
     - 3.04
   * - loaders
     - 5.88
     - 6.13
     - 6.17
   * - monitor
     - 2.40
     - 2.40
     - 2.40
   * - other units
     - 14.27
     - 12.89
     - 14.44
   * - top's own cells
     - 41.81
     - 28.71
     - 40.64
   * - block, flat
     - 58.01
     - 28.73
     - 58.67

In the workload each engine's clock ran for 4,475, 4,170, 4,740 and 5,317 of
the 19,822 cycles, against busy counts of 3,652, 3,420, 4,180 and 4,756: the
gate adds the start, the end and the 264-cycle hold to each entry. In the
idle run no engine's clock ran at all, and with domain 0 alone only its own.

The idle clock tree is the free part with its eleven delay buffers, 6.90 mW,
against 12.05 mW for release 3.0's whole tree. The other units gained 0.30
mW, which the census counts among the cells outside the named units (0.42
mW against 0.11 mW idle). Of those, the four gates' enable registers, hold
counts and input registers take 0.24 mW, since their 48 flops run on the
free clock.

A domain whose gate is closed draws 0.0074 to 0.0077 mW: 0.0049 mW in its
engine, 0.0007 to 0.0010 mW in its station and 0.0018 mW in its gate and the
161 to 163 clock cells behind it, against the 0.5 mW allowed. Run census-4.0
(``make power-census`` on the layouts of run release-signoff-4.0-2, which are
the release's) measured it so. The census follows each gate's output through
the buffers and inverters of the final netlist, checks that the gate clocks
its own engine and station and nothing else, and counts a domain as closed
where its engine's clock pin never toggles in the window::

  target MET: block idle, flat: 28.733 mW against at most 30.0 mW
  target MET: domain 0 closed, idle: 0.0074 mW against at most 0.5 mW (engine 0.0049, station 0.0007, gate and 163 clock cells 0.0018)
  target MET: domain 1 closed, domain: 0.0075 mW against at most 0.5 mW (engine 0.0049, station 0.0008, gate and 161 clock cells 0.0018)
  target MET: domain 3 closed, domain: 0.0077 mW against at most 0.5 mW (engine 0.0049, station 0.0010, gate and 162 clock cells 0.0018)

Its other figures equal those of run record-signoff-4.0 above. The earlier
figure of 0.008 mW was a sum taken outside the census from that run's idle
instance table.

.. list-table::
   :header-rows: 1

   * - figure at the typical corner
     - target
     - release 3.0
     - release 4.0
   * - block idle, flat
     - <= 30 mW
     - 96.04 mW
     - 28.73 mW
   * - a closed domain: engine, station, clock cells behind the gate
     - <= 0.5 mW
     - no gate (15.6 mW with the clock running)
     - 0.0074 to 0.0077 mW (census-4.0)
   * - sign-off's workload power
     - below 130.33 mW
     - 130.33 mW
     - 114.11 mW
   * - block in the workload, flat
     - reported
     - 106.64 mW
     - 58.01 mW
   * - block with domain 0 alone, flat
     - reported
     - 108.91 mW
     - 58.67 mW

The idle figure meets its target by 1.3 mW. What remains is the loaders
(6.1 mW), the decoder, scheduler, registers and other control units (12.9
mW), the free clock tree (6.9 mW) and the monitor (2.4 mW), which serve the
host whatever the domains do.
