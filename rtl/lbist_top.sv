module lbist_top (
  input  logic         clk,
  input  logic         rst_n,

  // configuration packets
  input  logic         cfg_valid,
  input  logic         cfg_last,
  input  logic [31:0]  cfg_data,
  output logic         cfg_ready,

  // responses
  output logic         rsp_valid,
  output logic         rsp_last,
  output logic [31:0]  rsp_data,
  input  logic         rsp_ready,

  // domain 0
  output logic [511:0] dom0_chan_out,
  input  logic [511:0] dom0_chan_in,
  output logic         dom0_scan_en,
  output logic         dom0_capture_req,
  input  logic         dom0_capture_ack,

  // domain 1
  output logic [511:0] dom1_chan_out,
  input  logic [511:0] dom1_chan_in,
  output logic         dom1_scan_en,
  output logic         dom1_capture_req,
  input  logic         dom1_capture_ack,

  // domain 2
  output logic [511:0] dom2_chan_out,
  input  logic [511:0] dom2_chan_in,
  output logic         dom2_scan_en,
  output logic         dom2_capture_req,
  input  logic         dom2_capture_ack,

  // domain 3
  output logic [511:0] dom3_chan_out,
  input  logic [511:0] dom3_chan_in,
  output logic         dom3_scan_en,
  output logic         dom3_capture_req,
  input  logic         dom3_capture_ack,

  // scan test
  input  logic         dft_scan_en,
  input  logic [15:0]  dft_scan_in,
  output logic [15:0]  dft_scan_out
);

  // reset: a port register at the west edge, then one register for each region
  logic       rst_n_port_q;
  logic       rst_n_decoder_q;
  logic       rst_n_central_q;
  logic       rst_n_monitor_q;
  logic [3:0] rst_n_engine_q;
  logic [3:0] rst_n_station_q;

  always_ff @(posedge clk) begin
    rst_n_port_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    rst_n_decoder_q <= rst_n_port_q;
    rst_n_central_q <= rst_n_port_q;
    rst_n_monitor_q <= rst_n_port_q;
    rst_n_engine_q  <= {4{rst_n_port_q}};
    rst_n_station_q <= {4{rst_n_port_q}};
  end

  // packet decoder and response output at the west edge
  logic             response_push;
  logic             response_last;
  logic [31:0]      response_word;
  logic [2:0]       response_free;
  logic             bus_valid;
  logic [3:0]       bus_command;
  logic [3:0]       bus_target;
  logic [8:0]       bus_address;
  logic [31:0]      bus_data;
  logic             record_issue;
  logic             central_return_valid;
  logic [31:0]      central_return_data;
  logic [3:0]       loader_return_valid;
  logic [3:0][31:0] loader_return_data;
  logic             run_active;

  top_packet_decoder u_packet_decoder (
    .clk                 (clk),
    .rst_n               (rst_n_decoder_q),
    .cfg_valid           (cfg_valid),
    .cfg_last            (cfg_last),
    .cfg_data            (cfg_data),
    .cfg_ready           (cfg_ready),
    .response_push       (response_push),
    .response_last       (response_last),
    .response_word       (response_word),
    .response_free       (response_free),
    .bus_valid           (bus_valid),
    .bus_command         (bus_command),
    .bus_target          (bus_target),
    .bus_address         (bus_address),
    .bus_data            (bus_data),
    .record_issue        (record_issue),
    .central_return_valid(central_return_valid),
    .central_return_data (central_return_data),
    .loader_return_valid (loader_return_valid),
    .loader_return_data  (loader_return_data),
    .run_active          (run_active)
  );

  top_response_output u_response_output (
    .clk      (clk),
    .rst_n    (rst_n_decoder_q),
    .push     (response_push),
    .push_last(response_last),
    .push_word(response_word),
    .free     (response_free),
    .rsp_valid(rsp_valid),
    .rsp_last (rsp_last),
    .rsp_data (rsp_data),
    .rsp_ready(rsp_ready)
  );

  // central channel: host bridge, registers, START check, scheduler, result logger, tables
  logic             register_write;
  logic [7:0]       register_address;
  logic [15:0]      register_write_data;
  logic [31:0]      register_read_data;
  logic             host_schedule_write;
  logic             host_schedule_read;
  logic             host_result_read;
  logic [7:0]       host_table_address;
  logic [31:0]      host_table_write_data;
  logic             schedule_read_valid;
  logic             result_read_valid;
  logic [31:0]      schedule_captured;
  logic [31:0]      result_captured;
  logic             check_start;
  logic             check_done;
  logic [31:0]      check_verdict;
  logic             stop;

  top_host_bridge u_host_bridge (
    .clk                (clk),
    .rst_n              (rst_n_central_q),
    .bus_valid          (bus_valid),
    .bus_command        (bus_command),
    .bus_target         (bus_target),
    .bus_address        (bus_address[7:0]),
    .bus_data           (bus_data[31:0]),
    .return_valid       (central_return_valid),
    .return_data        (central_return_data),
    .register_write     (register_write),
    .register_address   (register_address),
    .register_write_data(register_write_data),
    .register_read_data (register_read_data),
    .schedule_write     (host_schedule_write),
    .schedule_read      (host_schedule_read),
    .result_read        (host_result_read),
    .table_address      (host_table_address),
    .table_write_data   (host_table_write_data),
    .schedule_read_valid(schedule_read_valid),
    .schedule_read_data (schedule_captured),
    .result_read_valid  (result_read_valid),
    .result_read_data   (result_captured),
    .check_start        (check_start),
    .check_done         (check_done),
    .check_word         (check_verdict),
    .stop               (stop)
  );

  logic             run_start;
  logic             run_ended;
  logic             run_stopped;
  logic             alarm;
  logic             alarm_status;
  logic [3:0]       busy_status;
  logic [3:0]       timeout_aborted;
  logic [7:0]       entries_finished;
  logic [8:0]       result_count;
  logic             run_failed;
  logic [15:0]      monitor_status;
  logic [5:0]       budget;
  logic [7:0]       schedule_count;
  logic [15:0]      ack_timeout;
  logic             monitor_enable;
  logic [1:0]       monitor_select;
  logic [3:0][11:0] chain_length;

  top_registers u_registers (
    .clk             (clk),
    .rst_n           (rst_n_central_q),
    .write           (register_write),
    .address         (register_address),
    .write_data      (register_write_data),
    .read_data       (register_read_data),
    .run_start       (run_start),
    .run_active      (run_active),
    .run_ended       (run_ended),
    .run_stopped     (run_stopped),
    .alarm           (alarm_status),
    .engine_busy     (busy_status),
    .timeout_aborted (timeout_aborted),
    .entries_finished(entries_finished),
    .result_count    (result_count),
    .run_failed      (run_failed),
    .monitor_status  (monitor_status),
    .budget          (budget),
    .schedule_count  (schedule_count),
    .ack_timeout     (ack_timeout),
    .monitor_enable  (monitor_enable),
    .monitor_select  (monitor_select),
    .chain_length    (chain_length)
  );

  logic             check_read;
  logic [7:0]       check_address;

  top_start_check u_start_check (
    .clk           (clk),
    .rst_n         (rst_n_central_q),
    .start         (check_start),
    .schedule_count(schedule_count),
    .budget        (budget),
    .chain_length  (chain_length),
    .read          (check_read),
    .read_address  (check_address),
    .read_valid    (schedule_read_valid),
    .read_data     (schedule_captured),
    .done          (check_done),
    .verdict       (check_verdict),
    .run_start     (run_start)
  );

  logic             scheduler_read;
  logic [7:0]       scheduler_address;
  logic [3:0]       engine_busy;
  logic [3:0]       result_valid;
  logic [3:0][5:0]  result_interval;
  logic [3:0][7:0]  result_fail;
  logic [3:0]       result_done;
  logic [3:0]       ctl_start;
  logic [3:0][11:0] ctl_chain_length;
  logic [3:0][15:0] ctl_patterns;
  logic [3:0][5:0]  ctl_intervals;
  logic [3:0]       ctl_abort;
  logic             ctl_halt;
  logic [3:0]       port_capture_req;
  logic [3:0]       engine_capture_ack;
  logic [3:0]       loader_start;
  logic [3:0][5:0]  loader_first_record;
  logic [3:0]       log_valid;
  logic [3:0][25:0] log_word;
  logic             logger_idle;

  assign port_capture_req = {dom3_capture_req, dom2_capture_req, dom1_capture_req, dom0_capture_req};
  assign alarm_status     = ctl_halt;

  top_scheduler u_scheduler (
    .clk                   (clk),
    .rst_n                 (rst_n_central_q),
    .run_start             (run_start),
    .stop                  (stop),
    .schedule_count        (schedule_count),
    .budget                (budget),
    .ack_timeout           (ack_timeout),
    .chain_length          (chain_length),
    .schedule_read         (scheduler_read),
    .schedule_address      (scheduler_address),
    .schedule_read_valid   (schedule_read_valid),
    .schedule_read_data    (schedule_captured),
    .alarm                 (alarm),
    .engine_busy           (engine_busy),
    .engine_result_valid   (result_valid),
    .engine_result_interval(result_interval),
    .engine_result_fail    (result_fail),
    .engine_result_done    (result_done),
    .ctl_start             (ctl_start),
    .ctl_chain_length      (ctl_chain_length),
    .ctl_patterns          (ctl_patterns),
    .ctl_intervals         (ctl_intervals),
    .ctl_abort             (ctl_abort),
    .ctl_halt              (ctl_halt),
    .port_capture_req      (port_capture_req),
    .port_capture_ack      (engine_capture_ack),
    .loader_start          (loader_start),
    .loader_first_record   (loader_first_record),
    .log_valid             (log_valid),
    .log_word              (log_word),
    .logger_idle           (logger_idle),
    .run_active            (run_active),
    .run_ended             (run_ended),
    .run_stopped           (run_stopped),
    .busy_status           (busy_status),
    .timeout_aborted       (timeout_aborted),
    .entries_finished      (entries_finished)
  );

  logic             logger_write;
  logic [7:0]       logger_address;
  logic [31:0]      logger_data;

  top_result_logger u_result_logger (
    .clk          (clk),
    .rst_n        (rst_n_central_q),
    .run_start    (run_start),
    .push         (log_valid),
    .push_word    (log_word),
    .write        (logger_write),
    .write_address(logger_address),
    .write_data   (logger_data),
    .result_count (result_count),
    .failed       (run_failed),
    .idle         (logger_idle)
  );

  logic             schedule_enable;
  logic             schedule_write;
  logic             schedule_read;
  logic [7:0]       schedule_address;
  logic [31:0]      schedule_write_data;
  logic [31:0]      schedule_read_data;
  logic             result_enable;
  logic             result_write;
  logic             result_read;
  logic [7:0]       result_address;
  logic [31:0]      result_write_data;
  logic [31:0]      result_read_data;

  top_table_port u_table_port (
    .clk                (clk),
    .rst_n              (rst_n_central_q),
    .host_schedule_write(host_schedule_write),
    .host_schedule_read (host_schedule_read),
    .host_address       (host_table_address),
    .host_write_data    (host_table_write_data),
    .check_read         (check_read),
    .check_address      (check_address),
    .scheduler_read     (scheduler_read),
    .scheduler_address  (scheduler_address),
    .schedule_read_valid(schedule_read_valid),
    .host_result_read   (host_result_read),
    .logger_write       (logger_write),
    .logger_address     (logger_address),
    .logger_data        (logger_data),
    .result_read_valid  (result_read_valid),
    .schedule_enable    (schedule_enable),
    .schedule_write     (schedule_write),
    .schedule_read      (schedule_read),
    .schedule_address   (schedule_address),
    .schedule_write_data(schedule_write_data),
    .result_enable      (result_enable),
    .result_write       (result_write),
    .result_read        (result_read),
    .result_address     (result_address),
    .result_write_data  (result_write_data)
  );

  table_ram u_schedule_ram (
    .clk       (clk),
    .enable    (schedule_enable),
    .write     (schedule_write),
    .read      (schedule_read),
    .address   (schedule_address),
    .write_data(schedule_write_data),
    .read_data (schedule_read_data)
  );

  sram_capture #(
    .WIDTH(32)
  ) u_schedule_capture (
    .clk      (clk),
    .read_data(schedule_read_data),
    .captured (schedule_captured)
  );

  table_ram u_result_ram (
    .clk       (clk),
    .enable    (result_enable),
    .write     (result_write),
    .read      (result_read),
    .address   (result_address),
    .write_data(result_write_data),
    .read_data (result_read_data)
  );

  sram_capture #(
    .WIDTH(32)
  ) u_result_capture (
    .clk      (clk),
    .read_data(result_read_data),
    .captured (result_captured)
  );

  // record loaders, one for each domain, beside the engine's load pins
  logic [3:0]       load_request;
  logic [3:0]       load_valid;
  logic [3:0][4:0]  load_index;
  logic [3:0][63:0] load_data;
  logic [7:0]       record_enable;
  logic [3:0]       record_write;
  logic [3:0]       record_read;
  logic [3:0][8:0]  record_address;
  logic [7:0][63:0] record_write_data;
  logic [7:0][63:0] record_read_data;
  logic [7:0][63:0] record_captured;

  top_record_loader #(
    .DOMAIN(0)
  ) u_loader0 (
    .clk            (clk),
    .rst_n          (rst_n_engine_q[0]),
    .start          (loader_start[0]),
    .first_record   (loader_first_record[0]),
    .load_request   (load_request[0]),
    .load_valid     (load_valid[0]),
    .load_index     (load_index[0]),
    .load_data      (load_data[0]),
    .bus_valid      (bus_valid),
    .bus_command    (bus_command),
    .bus_target     (bus_target),
    .bus_address    (bus_address),
    .return_valid   (loader_return_valid[0]),
    .return_data    (loader_return_data[0]),
    .ram_enable     (record_enable[1:0]),
    .ram_write      (record_write[0]),
    .ram_read       (record_read[0]),
    .ram_address    (record_address[0]),
    .first_captured (record_captured[0]),
    .second_captured(record_captured[1])
  );

  top_record_loader #(
    .DOMAIN(1)
  ) u_loader1 (
    .clk            (clk),
    .rst_n          (rst_n_engine_q[1]),
    .start          (loader_start[1]),
    .first_record   (loader_first_record[1]),
    .load_request   (load_request[1]),
    .load_valid     (load_valid[1]),
    .load_index     (load_index[1]),
    .load_data      (load_data[1]),
    .bus_valid      (bus_valid),
    .bus_command    (bus_command),
    .bus_target     (bus_target),
    .bus_address    (bus_address),
    .return_valid   (loader_return_valid[1]),
    .return_data    (loader_return_data[1]),
    .ram_enable     (record_enable[3:2]),
    .ram_write      (record_write[1]),
    .ram_read       (record_read[1]),
    .ram_address    (record_address[1]),
    .first_captured (record_captured[2]),
    .second_captured(record_captured[3])
  );

  top_record_loader #(
    .DOMAIN(2)
  ) u_loader2 (
    .clk            (clk),
    .rst_n          (rst_n_engine_q[2]),
    .start          (loader_start[2]),
    .first_record   (loader_first_record[2]),
    .load_request   (load_request[2]),
    .load_valid     (load_valid[2]),
    .load_index     (load_index[2]),
    .load_data      (load_data[2]),
    .bus_valid      (bus_valid),
    .bus_command    (bus_command),
    .bus_target     (bus_target),
    .bus_address    (bus_address),
    .return_valid   (loader_return_valid[2]),
    .return_data    (loader_return_data[2]),
    .ram_enable     (record_enable[5:4]),
    .ram_write      (record_write[2]),
    .ram_read       (record_read[2]),
    .ram_address    (record_address[2]),
    .first_captured (record_captured[4]),
    .second_captured(record_captured[5])
  );

  top_record_loader #(
    .DOMAIN(3)
  ) u_loader3 (
    .clk            (clk),
    .rst_n          (rst_n_engine_q[3]),
    .start          (loader_start[3]),
    .first_record   (loader_first_record[3]),
    .load_request   (load_request[3]),
    .load_valid     (load_valid[3]),
    .load_index     (load_index[3]),
    .load_data      (load_data[3]),
    .bus_valid      (bus_valid),
    .bus_command    (bus_command),
    .bus_target     (bus_target),
    .bus_address    (bus_address),
    .return_valid   (loader_return_valid[3]),
    .return_data    (loader_return_data[3]),
    .ram_enable     (record_enable[7:6]),
    .ram_write      (record_write[3]),
    .ram_read       (record_read[3]),
    .ram_address    (record_address[3]),
    .first_captured (record_captured[6]),
    .second_captured(record_captured[7])
  );

  // record SRAMs, each with its write data and capture registers beside its data pins
  top_record_write u_record_write0 (
    .clk       (clk),
    .word_issue(record_issue),
    .word_part (bus_data),
    .write_data(record_write_data[0])
  );

  record_ram u_record_ram0 (
    .clk       (clk),
    .enable    (record_enable[0]),
    .write     (record_write[0]),
    .read      (record_read[0]),
    .address   (record_address[0]),
    .write_data(record_write_data[0]),
    .read_data (record_read_data[0])
  );

  sram_capture #(
    .WIDTH(64)
  ) u_record_capture0 (
    .clk      (clk),
    .read_data(record_read_data[0]),
    .captured (record_captured[0])
  );

  top_record_write u_record_write1 (
    .clk       (clk),
    .word_issue(record_issue),
    .word_part (bus_data),
    .write_data(record_write_data[1])
  );

  record_ram u_record_ram1 (
    .clk       (clk),
    .enable    (record_enable[1]),
    .write     (record_write[0]),
    .read      (record_read[0]),
    .address   (record_address[0]),
    .write_data(record_write_data[1]),
    .read_data (record_read_data[1])
  );

  sram_capture #(
    .WIDTH(64)
  ) u_record_capture1 (
    .clk      (clk),
    .read_data(record_read_data[1]),
    .captured (record_captured[1])
  );

  top_record_write u_record_write2 (
    .clk       (clk),
    .word_issue(record_issue),
    .word_part (bus_data),
    .write_data(record_write_data[2])
  );

  record_ram u_record_ram2 (
    .clk       (clk),
    .enable    (record_enable[2]),
    .write     (record_write[1]),
    .read      (record_read[1]),
    .address   (record_address[1]),
    .write_data(record_write_data[2]),
    .read_data (record_read_data[2])
  );

  sram_capture #(
    .WIDTH(64)
  ) u_record_capture2 (
    .clk      (clk),
    .read_data(record_read_data[2]),
    .captured (record_captured[2])
  );

  top_record_write u_record_write3 (
    .clk       (clk),
    .word_issue(record_issue),
    .word_part (bus_data),
    .write_data(record_write_data[3])
  );

  record_ram u_record_ram3 (
    .clk       (clk),
    .enable    (record_enable[3]),
    .write     (record_write[1]),
    .read      (record_read[1]),
    .address   (record_address[1]),
    .write_data(record_write_data[3]),
    .read_data (record_read_data[3])
  );

  sram_capture #(
    .WIDTH(64)
  ) u_record_capture3 (
    .clk      (clk),
    .read_data(record_read_data[3]),
    .captured (record_captured[3])
  );

  top_record_write u_record_write4 (
    .clk       (clk),
    .word_issue(record_issue),
    .word_part (bus_data),
    .write_data(record_write_data[4])
  );

  record_ram u_record_ram4 (
    .clk       (clk),
    .enable    (record_enable[4]),
    .write     (record_write[2]),
    .read      (record_read[2]),
    .address   (record_address[2]),
    .write_data(record_write_data[4]),
    .read_data (record_read_data[4])
  );

  sram_capture #(
    .WIDTH(64)
  ) u_record_capture4 (
    .clk      (clk),
    .read_data(record_read_data[4]),
    .captured (record_captured[4])
  );

  top_record_write u_record_write5 (
    .clk       (clk),
    .word_issue(record_issue),
    .word_part (bus_data),
    .write_data(record_write_data[5])
  );

  record_ram u_record_ram5 (
    .clk       (clk),
    .enable    (record_enable[5]),
    .write     (record_write[2]),
    .read      (record_read[2]),
    .address   (record_address[2]),
    .write_data(record_write_data[5]),
    .read_data (record_read_data[5])
  );

  sram_capture #(
    .WIDTH(64)
  ) u_record_capture5 (
    .clk      (clk),
    .read_data(record_read_data[5]),
    .captured (record_captured[5])
  );

  top_record_write u_record_write6 (
    .clk       (clk),
    .word_issue(record_issue),
    .word_part (bus_data),
    .write_data(record_write_data[6])
  );

  record_ram u_record_ram6 (
    .clk       (clk),
    .enable    (record_enable[6]),
    .write     (record_write[3]),
    .read      (record_read[3]),
    .address   (record_address[3]),
    .write_data(record_write_data[6]),
    .read_data (record_read_data[6])
  );

  sram_capture #(
    .WIDTH(64)
  ) u_record_capture6 (
    .clk      (clk),
    .read_data(record_read_data[6]),
    .captured (record_captured[6])
  );

  top_record_write u_record_write7 (
    .clk       (clk),
    .word_issue(record_issue),
    .word_part (bus_data),
    .write_data(record_write_data[7])
  );

  record_ram u_record_ram7 (
    .clk       (clk),
    .enable    (record_enable[7]),
    .write     (record_write[3]),
    .read      (record_read[3]),
    .address   (record_address[3]),
    .write_data(record_write_data[7]),
    .read_data (record_read_data[7])
  );

  sram_capture #(
    .WIDTH(64)
  ) u_record_capture7 (
    .clk      (clk),
    .read_data(record_read_data[7]),
    .captured (record_captured[7])
  );

  // monitor interface and monitor at the south edge
  logic        mon_clk;
  logic        monitor_start;
  logic [1:0]  monitor_select_pin;
  logic [11:0] monitor_code;
  logic        monitor_valid;
  logic        monitor_alarm;

  top_monitor_if u_monitor_if (
    .clk           (clk),
    .rst_n         (rst_n_monitor_q),
    .scan_enable   (dft_scan_en),
    .mon_clk       (mon_clk),
    .monitor_start (monitor_start),
    .monitor_select(monitor_select_pin),
    .monitor_code  (monitor_code),
    .monitor_valid (monitor_valid),
    .monitor_alarm (monitor_alarm),
    .control_enable(monitor_enable),
    .control_select(monitor_select),
    .status        (monitor_status),
    .alarm         (alarm)
  );

  vt_monitor u_monitor (
    .clk   (mon_clk),
    .start (monitor_start),
    .select(monitor_select_pin),
    .code  (monitor_code),
    .valid (monitor_valid),
    .alarm (monitor_alarm)
  );

  // domain clocks: each engine and its retiming station are clocked only while the domain has a test to do
  logic [3:0] domain_clk;

  for (genvar d = 0; d < 4; d++) begin : g_domain_clock
    top_domain_clock u_domain_clock (
      .clk        (clk),
      .rst_n      (rst_n_port_q),
      .scan_enable(dft_scan_en),
      .start      (loader_start[d]),
      .abort      (ctl_abort[d]),
      .engine_busy(engine_busy[d]),
      .capture_ack(engine_capture_ack[d]),
      .domain_clk (domain_clk[d])
    );
  end

  // retiming stations in the north and south strips
  logic [3:0][511:0] engine_chan_out;
  logic [3:0][511:0] engine_chan_in;
  logic [3:0]        engine_scan_en;
  logic [3:0]        engine_capture_req;

  top_retiming_station u_retime0 (
    .clk               (domain_clk[0]),
    .rst_n             (rst_n_station_q[0]),
    .engine_chan_out   (engine_chan_out[0]),
    .engine_chan_in    (engine_chan_in[0]),
    .engine_scan_en    (engine_scan_en[0]),
    .engine_capture_req(engine_capture_req[0]),
    .engine_capture_ack(engine_capture_ack[0]),
    .dom_chan_out      (dom0_chan_out),
    .dom_chan_in       (dom0_chan_in),
    .dom_scan_en       (dom0_scan_en),
    .dom_capture_req   (dom0_capture_req),
    .dom_capture_ack   (dom0_capture_ack)
  );

  top_retiming_station u_retime1 (
    .clk               (domain_clk[1]),
    .rst_n             (rst_n_station_q[1]),
    .engine_chan_out   (engine_chan_out[1]),
    .engine_chan_in    (engine_chan_in[1]),
    .engine_scan_en    (engine_scan_en[1]),
    .engine_capture_req(engine_capture_req[1]),
    .engine_capture_ack(engine_capture_ack[1]),
    .dom_chan_out      (dom1_chan_out),
    .dom_chan_in       (dom1_chan_in),
    .dom_scan_en       (dom1_scan_en),
    .dom_capture_req   (dom1_capture_req),
    .dom_capture_ack   (dom1_capture_ack)
  );

  top_retiming_station u_retime2 (
    .clk               (domain_clk[2]),
    .rst_n             (rst_n_station_q[2]),
    .engine_chan_out   (engine_chan_out[2]),
    .engine_chan_in    (engine_chan_in[2]),
    .engine_scan_en    (engine_scan_en[2]),
    .engine_capture_req(engine_capture_req[2]),
    .engine_capture_ack(engine_capture_ack[2]),
    .dom_chan_out      (dom2_chan_out),
    .dom_chan_in       (dom2_chan_in),
    .dom_scan_en       (dom2_scan_en),
    .dom_capture_req   (dom2_capture_req),
    .dom_capture_ack   (dom2_capture_ack)
  );

  top_retiming_station u_retime3 (
    .clk               (domain_clk[3]),
    .rst_n             (rst_n_station_q[3]),
    .engine_chan_out   (engine_chan_out[3]),
    .engine_chan_in    (engine_chan_in[3]),
    .engine_scan_en    (engine_scan_en[3]),
    .engine_capture_req(engine_capture_req[3]),
    .engine_capture_ack(engine_capture_ack[3]),
    .dom_chan_out      (dom3_chan_out),
    .dom_chan_in       (dom3_chan_in),
    .dom_scan_en       (dom3_scan_en),
    .dom_capture_req   (dom3_capture_req),
    .dom_capture_ack   (dom3_capture_ack)
  );

  // engines; chain 4d + k of the block runs through engine d's chain k
  lbist_engine u_engine0 (
    .clk             (domain_clk[0]),
    .rst_n           (rst_n_engine_q[0]),
    .chan_out        (engine_chan_out[0]),
    .chan_in         (engine_chan_in[0]),
    .dom_scan_en     (engine_scan_en[0]),
    .dom_capture_req (engine_capture_req[0]),
    .dom_capture_ack (engine_capture_ack[0]),
    .load_request    (load_request[0]),
    .load_valid      (load_valid[0]),
    .load_index      (load_index[0]),
    .load_data       (load_data[0]),
    .ctl_start       (ctl_start[0]),
    .ctl_chain_length(ctl_chain_length[0]),
    .ctl_patterns    (ctl_patterns[0]),
    .ctl_intervals   (ctl_intervals[0]),
    .ctl_halt        (ctl_halt),
    .ctl_abort       (ctl_abort[0]),
    .ctl_busy        (engine_busy[0]),
    .res_valid       (result_valid[0]),
    .res_interval    (result_interval[0]),
    .res_fail        (result_fail[0]),
    .res_done        (result_done[0]),
    .dft_scan_en     (dft_scan_en),
    .dft_scan_in     (dft_scan_in[3:0]),
    .dft_scan_out    (dft_scan_out[3:0])
  );

  lbist_engine u_engine1 (
    .clk             (domain_clk[1]),
    .rst_n           (rst_n_engine_q[1]),
    .chan_out        (engine_chan_out[1]),
    .chan_in         (engine_chan_in[1]),
    .dom_scan_en     (engine_scan_en[1]),
    .dom_capture_req (engine_capture_req[1]),
    .dom_capture_ack (engine_capture_ack[1]),
    .load_request    (load_request[1]),
    .load_valid      (load_valid[1]),
    .load_index      (load_index[1]),
    .load_data       (load_data[1]),
    .ctl_start       (ctl_start[1]),
    .ctl_chain_length(ctl_chain_length[1]),
    .ctl_patterns    (ctl_patterns[1]),
    .ctl_intervals   (ctl_intervals[1]),
    .ctl_halt        (ctl_halt),
    .ctl_abort       (ctl_abort[1]),
    .ctl_busy        (engine_busy[1]),
    .res_valid       (result_valid[1]),
    .res_interval    (result_interval[1]),
    .res_fail        (result_fail[1]),
    .res_done        (result_done[1]),
    .dft_scan_en     (dft_scan_en),
    .dft_scan_in     (dft_scan_in[7:4]),
    .dft_scan_out    (dft_scan_out[7:4])
  );

  lbist_engine u_engine2 (
    .clk             (domain_clk[2]),
    .rst_n           (rst_n_engine_q[2]),
    .chan_out        (engine_chan_out[2]),
    .chan_in         (engine_chan_in[2]),
    .dom_scan_en     (engine_scan_en[2]),
    .dom_capture_req (engine_capture_req[2]),
    .dom_capture_ack (engine_capture_ack[2]),
    .load_request    (load_request[2]),
    .load_valid      (load_valid[2]),
    .load_index      (load_index[2]),
    .load_data       (load_data[2]),
    .ctl_start       (ctl_start[2]),
    .ctl_chain_length(ctl_chain_length[2]),
    .ctl_patterns    (ctl_patterns[2]),
    .ctl_intervals   (ctl_intervals[2]),
    .ctl_halt        (ctl_halt),
    .ctl_abort       (ctl_abort[2]),
    .ctl_busy        (engine_busy[2]),
    .res_valid       (result_valid[2]),
    .res_interval    (result_interval[2]),
    .res_fail        (result_fail[2]),
    .res_done        (result_done[2]),
    .dft_scan_en     (dft_scan_en),
    .dft_scan_in     (dft_scan_in[11:8]),
    .dft_scan_out    (dft_scan_out[11:8])
  );

  lbist_engine u_engine3 (
    .clk             (domain_clk[3]),
    .rst_n           (rst_n_engine_q[3]),
    .chan_out        (engine_chan_out[3]),
    .chan_in         (engine_chan_in[3]),
    .dom_scan_en     (engine_scan_en[3]),
    .dom_capture_req (engine_capture_req[3]),
    .dom_capture_ack (engine_capture_ack[3]),
    .load_request    (load_request[3]),
    .load_valid      (load_valid[3]),
    .load_index      (load_index[3]),
    .load_data       (load_data[3]),
    .ctl_start       (ctl_start[3]),
    .ctl_chain_length(ctl_chain_length[3]),
    .ctl_patterns    (ctl_patterns[3]),
    .ctl_intervals   (ctl_intervals[3]),
    .ctl_halt        (ctl_halt),
    .ctl_abort       (ctl_abort[3]),
    .ctl_busy        (engine_busy[3]),
    .res_valid       (result_valid[3]),
    .res_interval    (result_interval[3]),
    .res_fail        (result_fail[3]),
    .res_done        (result_done[3]),
    .dft_scan_en     (dft_scan_en),
    .dft_scan_in     (dft_scan_in[15:12]),
    .dft_scan_out    (dft_scan_out[15:12])
  );

endmodule
