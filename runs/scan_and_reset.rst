Scan shift and reset simulations
================================

Two of the project's own checks run on the routed netlists of the engine and
the top, as they stand after the engine's and the top's first layout passes
(``9_final.v``, SHA-256 beginning ``bd7936bc32ed`` for the engine and
``5a566efe89b9`` for the top). Both simulate in four states from an unknown
start, without cell timing, with cell models that Yosys writes from the kit's
typical Liberty, a model of ``sg13g2_slgcp_1`` (``tb/sg13g2_slgcp_1.sv``,
since the Liberty reader writes none for the clock gate), the kit's SRAM models
and the monitor's testbench model. The cell models assign their flops at the
clock edge through nonblocking updates, so a flop behind a deeper branch of
the clock tree never sees the new value of one behind a shallower branch.

``make scan-shift`` fails on the monitor clock, and ``make reset-four-state``
fails on ``rsp_last``. Both are faults of the RTL and are described below. The
chains, the scan enable and every other control output pass.

Scan shift
----------

``scripts/scan_chains.py`` traces each chain from ``dft_scan_in[i]`` through
buffers, inverters and scan flops (``SCD`` to ``Q``) to ``dft_scan_out[i]``,
and at the top through the engine's own chain where the top chain enters an
engine. It prints each chain's length and writes it for the testbench. It also
follows ``dft_scan_en`` from its port through buffers and inverter pairs alone,
and fails when any scan enable or clock gate test enable is not reached that
way, arrives inverted, or when the port reaches anything else. The testbenches
(``tb/scan_shift_engine_tb.sv`` and ``tb/scan_shift_top_tb.sv``, with
``tb/scan_shift_checker.sv``) hold ``dft_scan_en`` at 1 and shift at 50 MHz a
one walking across the chains, a zero walking across them, and a random
pattern one bit longer than the longest chain, followed by zeros. Every bit
that leaves a chain from its traced length on must equal the bit that entered
that many shifts before, with the same polarity. A chain that fails is searched
for the shift count at which its pattern does come out.

The engine's 4,709 scan flops and 48 clock gates and the top's 7,906 scan flops
and four engine pins are all reached from ``dft_scan_en``, through 605
buffers and 273 inverters in the engine and 912 buffers and 497 inverters in
the top, so no register sits on it. The only registers of the top that are not
scan flops are the two divider flops ``u_monitor_if.divider_q[1:0]``. No chain
inverts.

.. list-table::
   :header-rows: 1

   * - chain
     - engine chain length
     - top flops
     - top chain length
     - bits checked, all exact
   * - 0 to 3 (``u_engine0``)
     - 1,177, 1,177, 1,177, 1,178
     - 580, 581, 580, 581
     - 1,757, 1,758, 1,757, 1,759
     - 1,797, 1,796, 1,797, 1,795
   * - 4 to 7 (``u_engine1``)
     - 1,177, 1,177, 1,177, 1,178
     - 582, 580, 581, 582
     - 1,759, 1,757, 1,758, 1,760
     - 1,795, 1,797, 1,796, 1,794
   * - 8 to 11 (``u_engine2``)
     - 1,177, 1,177, 1,177, 1,178
     - 407, 407, 407, 408
     - 1,584, 1,584, 1,584, 1,586
     - 1,970, 1,970, 1,970, 1,968
   * - 12 to 15 (``u_engine3``)
     - 1,177, 1,177, 1,177, 1,178
     - 407, 407, 407, 409
     - 1,584, 1,584, 1,584, 1,587
     - 1,970, 1,970, 1,970, 1,967

The engine alone gives back 1,189 bits of each of its chains exactly (1,188 of
chain 3). The stitch divides the top's flops at the die's middle, and the
north chains hold 4,647 of them against 3,259 in the south chains.

Monitor clock in shift
~~~~~~~~~~~~~~~~~~~~~~

The top's testbench clears the divider with 8 cycles of ``rst_n`` in
functional mode, as a tester does before it loads the chains, and then counts
the rising edges of the monitor's clock pin during the shift.

.. code-block:: text

   scan shift: mon_clk rose 5 shift cycles after its last rise, at shift 160
   scan shift: mon_clk rose 10 shift cycles after its last rise, at shift 170
   scan shift: mon_clk rose 230 times in 3555 shift cycles, 199 periods not of 4 cycles, unknown at 70 falling edges
   scan shift: FAIL mon_clk is not a quarter of the shift clock

The divider flops are off the chains, but their synchronous clear comes from
``rst_n_monitor_q``, which is the 128th flop of chain 12. In shift it carries chain
data, so each 0 that passes it clears the divider and each unknown bit makes
``mon_clk`` unknown. In the routed top the divider's ``D`` inputs are ``nor``
gates that take the clear through inverters from ``rst_n_monitor_q``, the
first of them ``_13533_``. With that inverter's input moved to the ``rst_n`` port in a copy of the netlist under
``build/``, which the testbench holds high during the shift, ``mon_clk`` rose
889 times in 3,555 shift cycles, every period was 4 cycles, and the whole top
check passed. The divider's clear must therefore come from a source that is
inactive in shift, for example the ``rst_n`` port through a register kept off
the chains, before the scan shift check can pass.

Outputs after reset
-------------------

``tb/reset_four_state_tb.sv`` starts the top and a separate engine with every
register unknown and every input idle (no packet, ``rsp_ready`` high, channel
inputs and acknowledges low, ``dft_scan_en`` low). It holds ``rst_n`` low for
the specification's minimum of 8 edges and then checks, from the fourth edge
(by which every register has seen the reset) to edge 608, that every control
output is 0 or 1 and at its reset value. ``cfg_ready`` must be 0 up to the
second edge after the reset ends and 1 after 600 idle cycles, and the other
outputs must stay 0. The outputs are ``cfg_ready``, ``rsp_valid``,
``rsp_last``, ``dom<d>_scan_en`` and ``dom<d>_capture_req`` of the top, and
``dom_scan_en``, ``dom_capture_req``, ``load_request``, ``ctl_busy`` and
``res_valid`` of the engine at its own level. The check runs on the RTL and on
both routed netlists, with the same result.

.. list-table::
   :header-rows: 1

   * - output
     - RTL
     - routed netlists
   * - ``rsp_last``
     - unknown from edge 11 on (598 edges)
     - unknown from edge 11 on (598 edges)
   * - the other 15
     - known and at their reset values from edge 4 on
     - known and at their reset values from edge 4 on

``rsp_last`` comes from ``last_q`` in ``top_response_output``, which is cleared
in reset but afterwards loads ``queue_q[read_q][32]`` in every cycle in which
the output register is free, also while the queue is empty. The queue has no
reset and is never written while no packet arrives, so ``rsp_last`` follows an
unknown bit while ``rsp_valid`` is low. In a copy of the RTL in which
``last_q`` loads that bit only while ``count_q`` is not zero, all 16 outputs
passed. The fix belongs in the RTL.

Planted faults
--------------

``make test-scan-shift`` writes four copies of the routed engine netlist with
``tests/cases/scan_shift/make_cases.py``, each with one fault at one scan flop
(``u_bank3.misr_q[62]`` in this netlist), and ``make test-reset-four-state``
applies each patch in ``tests/cases/reset_four_state/`` to a copy of the RTL.
Each copy must fail, with the lines listed beside its case.

.. list-table::
   :header-rows: 1

   * - case
     - fault
     - trace
     - simulation
   * - ``broken``
     - scan input on the flop's functional input
     - chain 1 broken after ``u_bank3.misr_q[63]``
     - chain 1 has no traced length
   * - ``inverted``
     - an inverter in front of the scan input
     - chain 1 inverts
     - 1,189 of 1,189 bits wrong, the pattern inverted
   * - ``unclocked``
     - clock pin tied low
     - passes
     - 1,189 of 1,189 bits wrong (unknown)
   * - ``enable``
     - scan enable from another flop's output
     - the flop's scan enable comes from ``u_bank5.prpg_q[6]``
     - 387 of 1,189 bits wrong
   * - ``engine_busy``
     - ``busy`` without its reset in ``engine_control``
     -
     - ``lbist_engine.ctl_busy`` unknown from edge 4, ``load_request`` from edge 266
   * - ``decoder_ready``
     - ``cfg_ready_q`` without its reset in ``top_packet_decoder``
     -
     - ``cfg_ready`` unknown from edge 4

Run times
---------

Times are wall-clock on the shared machine, with the simulator limited to 4
threads.

.. list-table::
   :header-rows: 1

   * - target
     - time (s)
     - result
   * - ``scan-shift`` (engine 2, top 7)
     - 9.3
     - chains pass, ``mon_clk`` fails
   * - ``reset-four-state`` (RTL and routed netlists)
     - 2.3
     - ``rsp_last`` fails
   * - ``test-scan-shift``
     - 9.2
     - every planted fault fails
   * - ``test-reset-four-state``
     - 0.9
     - every planted fault fails

Not checked
-----------

The simulations have no cell or wire delays and no SDF, so they show the
chains' order and polarity and the reset's logic but not shift timing, which
the sign-off's ``shift`` mode covers. Capture in scan mode is not simulated.
The reset check starts from unknown registers only, not from a random known
state, and with idle inputs only. A reset in mid-traffic is left to the
testbenches. Verilator was not used for either check. That no chain ends on a
synchronizer's first stage is not checked here.
