Flat timing across both levels
==============================

Flat timing reads the top's routed netlist with each engine as its own routed
netlist, and both levels' sign-off parasitics of the corner (``read_spef
-path`` for each engine instance), in one session for each mode and corner:
setup at the slow corner and hold at the fast one, in ``func`` and
``shift``. The monitor is timed with its slow view and then its fast view at
each corner, so that its pins are held to the whole datasheet range. The
command is ``make flat-timing`` (``scripts/flat_timing.py``), part of
``make own-checks``; the figures below are from run clean-signoff-1
(``make signoff`` on a fresh clone at commit 9488ea7) and its summary file
``build/own-checks/flat_timing/summary.txt``, of which the worst paths and
the monitor's lines are kept here.

::

  slow func (47 s), slack in ns
    setup worst +0.963  u_scheduler.log_valid_q[0]$_SDFF_PP0_/Q -> u_result_logger.queue_q[3][12]$_DFFE_PP_/D
    hold  worst +0.117  u_loader1.ram_write_data_q[35]$_DFF_P_/Q -> u_record_ram3.u_macro/A_DIN[35]
    setup monitor outputs slow view +1.154  u_monitor/code[4] -> u_monitor_if.code_q[4]$_DFF_P_/D
    hold  monitor outputs slow view +6.379  u_monitor/code[8] -> u_monitor_if.code_q[8]$_DFF_P_/D
    setup monitor inputs  slow view +1.866  u_monitor_if.select_q[0]$_SDFFE_PP0P_/Q -> u_monitor/select[0]
    hold  monitor inputs  slow view +1.906  u_monitor_if.select_q[1]$_SDFFE_PP0P_/Q -> u_monitor/select[1]
    setup monitor outputs fast view +6.464  u_monitor/code[4] -> u_monitor_if.code_q[4]$_DFF_P_/D
    hold  monitor outputs fast view +1.568  u_monitor/code[8] -> u_monitor_if.code_q[8]$_DFF_P_/D
    setup monitor inputs  fast view +1.866  u_monitor_if.select_q[0]$_SDFFE_PP0P_/Q -> u_monitor/select[0]
    hold  monitor inputs  fast view +1.906  u_monitor_if.select_q[1]$_SDFFE_PP0P_/Q -> u_monitor/select[1]
  slow shift (48 s), slack in ns
    setup worst +1.511  dom2_capture_ack -> u_retime2.u_ack_sync.sync_q[0]$_DFF_P_/D
    hold  worst +0.117  u_loader1.ram_write_data_q[35]$_DFF_P_/Q -> u_record_ram3.u_macro/A_DIN[35]
    setup monitor outputs slow view +12.459  u_monitor/code[4] -> u_monitor_if.code_q[4]$_DFF_P_/D
    hold  monitor outputs slow view +6.379  u_monitor/code[8] -> u_monitor_if.code_q[8]$_DFF_P_/D
    setup monitor inputs  slow view +13.171  u_monitor_if.select_q[0]$_SDFFE_PP0P_/Q -> u_monitor/select[0]
    hold  monitor inputs  slow view +1.906  u_monitor_if.select_q[1]$_SDFFE_PP0P_/Q -> u_monitor/select[1]
    setup monitor outputs fast view +17.769  u_monitor/code[4] -> u_monitor_if.code_q[4]$_DFF_P_/D
    hold  monitor outputs fast view +1.568  u_monitor/code[8] -> u_monitor_if.code_q[8]$_DFF_P_/D
    setup monitor inputs  fast view +13.171  u_monitor_if.select_q[0]$_SDFFE_PP0P_/Q -> u_monitor/select[0]
    hold  monitor inputs  fast view +1.906  u_monitor_if.select_q[1]$_SDFFE_PP0P_/Q -> u_monitor/select[1]
  fast func (49 s), slack in ns
    setup worst +1.808  dom2_capture_ack -> u_retime2.u_ack_sync.sync_q[0]$_DFF_P_/D
    hold  worst +0.038  u_loader1.ram_write_data_q[35]$_DFF_P_/Q -> u_record_ram3.u_macro/A_DIN[35]
    setup monitor outputs fast view +7.011  u_monitor/code[4] -> u_monitor_if.code_q[4]$_DFF_P_/D
    hold  monitor outputs fast view +1.178  u_monitor/code[8] -> u_monitor_if.code_q[8]$_DFF_P_/D
    setup monitor inputs  fast view +3.966  u_monitor_if.select_q[0]$_SDFFE_PP0P_/Q -> u_monitor/select[0]
    hold  monitor inputs  fast view +0.197  u_monitor_if.start_q$_SDFFE_PP0P_/Q -> u_monitor/start
    setup monitor outputs slow view +1.726  u_monitor/code[4] -> u_monitor_if.code_q[4]$_DFF_P_/D
    hold  monitor outputs slow view +5.963  u_monitor/code[8] -> u_monitor_if.code_q[8]$_DFF_P_/D
    setup monitor inputs  slow view +3.966  u_monitor_if.select_q[0]$_SDFFE_PP0P_/Q -> u_monitor/select[0]
    hold  monitor inputs  slow view +0.197  u_monitor_if.start_q$_SDFFE_PP0P_/Q -> u_monitor/start
  fast shift (48 s), slack in ns
    setup worst +1.808  dom2_capture_ack -> u_retime2.u_ack_sync.sync_q[0]$_DFF_P_/D
    hold  worst +0.038  u_loader1.ram_write_data_q[35]$_DFF_P_/Q -> u_record_ram3.u_macro/A_DIN[35]
    setup monitor outputs fast view +18.316  u_monitor/code[4] -> u_monitor_if.code_q[4]$_DFF_P_/D
    hold  monitor outputs fast view +1.178  u_monitor/code[8] -> u_monitor_if.code_q[8]$_DFF_P_/D
    setup monitor inputs  fast view +15.271  u_monitor_if.select_q[0]$_SDFFE_PP0P_/Q -> u_monitor/select[0]
    hold  monitor inputs  fast view +0.197  u_monitor_if.start_q$_SDFFE_PP0P_/Q -> u_monitor/start
    setup monitor outputs slow view +13.031  u_monitor/code[4] -> u_monitor_if.code_q[4]$_DFF_P_/D
    hold  monitor outputs slow view +5.963  u_monitor/code[8] -> u_monitor_if.code_q[8]$_DFF_P_/D
    setup monitor inputs  slow view +15.271  u_monitor_if.select_q[0]$_SDFFE_PP0P_/Q -> u_monitor/select[0]
    hold  monitor inputs  slow view +0.197  u_monitor_if.start_q$_SDFFE_PP0P_/Q -> u_monitor/start

Every slack is positive. Setup is worst on a path inside the top (+0.963 ns,
equal to the top's own sign-off), hold at the fast corner on a record SRAM's
data input (+0.038 ns, also equal). The lines for the paths across each
engine's edge, left out above, are in the summary file; the partition budget
check splits those paths at the engine's edge (the specification, chapter
Partition budgets).

The alarm latency is measured in simulation, not by timing: the top
testbench's run ``+test=alarm +seed=2`` gives 4 core cycles from the alarm
to the last channel shift, against a limit of 6 (``bench_alarm_halt_cycles``
in the top's sign-off bench check of clean-signoff-1, and the floorplan
measures of the same run).
