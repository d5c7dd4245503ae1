`timescale 1ns / 1ps

module power_domain_top_tb;

  import top_bench_pkg::*;

  localparam int VECTOR_WORDS = 8192;

  logic clk;
  logic rst_n;
  logic cfg_valid;
  logic cfg_ready;
  logic cfg_last;
  logic [31:0] cfg_data;
  logic rsp_valid;
  logic rsp_ready;
  logic rsp_last;
  logic [31:0] rsp_data;
  logic [511:0] chan_out [DOMAINS];
  logic [511:0] chan_in [DOMAINS];
  logic [DOMAINS-1:0] scan_en;
  logic [DOMAINS-1:0] capture_req;
  logic [DOMAINS-1:0] capture_ack;
  logic dft_scan_en;
  logic [15:0] dft_scan_in;
  logic [15:0] dft_scan_out;

  lbist_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .cfg_valid        (cfg_valid),
    .cfg_ready        (cfg_ready),
    .cfg_last         (cfg_last),
    .cfg_data         (cfg_data),
    .rsp_valid        (rsp_valid),
    .rsp_ready        (rsp_ready),
    .rsp_last         (rsp_last),
    .rsp_data         (rsp_data),
    .dom0_chan_out    (chan_out[0]),
    .dom0_chan_in     (chan_in[0]),
    .dom0_scan_en     (scan_en[0]),
    .dom0_capture_req (capture_req[0]),
    .dom0_capture_ack (capture_ack[0]),
    .dom1_chan_out    (chan_out[1]),
    .dom1_chan_in     (chan_in[1]),
    .dom1_scan_en     (scan_en[1]),
    .dom1_capture_req (capture_req[1]),
    .dom1_capture_ack (capture_ack[1]),
    .dom2_chan_out    (chan_out[2]),
    .dom2_chan_in     (chan_in[2]),
    .dom2_scan_en     (scan_en[2]),
    .dom2_capture_req (capture_req[2]),
    .dom2_capture_ack (capture_ack[2]),
    .dom3_chan_out    (chan_out[3]),
    .dom3_chan_in     (chan_in[3]),
    .dom3_scan_en     (scan_en[3]),
    .dom3_capture_req (capture_req[3]),
    .dom3_capture_ack (capture_ack[3]),
    .dft_scan_en      (dft_scan_en),
    .dft_scan_in      (dft_scan_in),
    .dft_scan_out     (dft_scan_out)
  );

  // The domains that do not run have no plan, so a shift or capture there is a bench error.
  for (genvar d = 0; d < DOMAINS; d++) begin : g_domain
    top_domain #(.DOMAIN(d)) u_domain (
      .clk         (clk),
      .rst_n       (rst_n),
      .chan_out    (chan_out[d]),
      .chan_in     (chan_in[d]),
      .scan_en     (scan_en[d]),
      .capture_req (capture_req[d]),
      .capture_ack (capture_ack[d])
    );
  end

  initial begin
    clk = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      edge_count++;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // response words
  logic [31:0] responses [$];
  bit response_ends [$];

  always @(posedge clk) begin
    if (rst_n && rsp_valid && rsp_ready) begin
      responses.push_back(rsp_data);
      response_ends.push_back(rsp_last);
    end
  end

  task automatic send(logic [31:0] words [$]);
    foreach (words[i]) begin
      cfg_valid <= 1'b1;
      cfg_data <= words[i];
      cfg_last <= (i == words.size() - 1);
      do @(posedge clk); while (!cfg_ready);
      cfg_valid <= 1'b0;
      cfg_last <= 1'b0;
      cfg_data <= 32'd0;
    end
  endtask

  task automatic receive(output logic [31:0] words [$]);
    int waited;
    bit last;
    words = {};
    waited = 0;
    last = 1'b0;
    while (!last) begin
      while (responses.size() == 0) begin
        @(posedge clk);
        waited++;
        if (waited > 4000) begin
          bench_error("no response");
          return;
        end
      end
      words.push_back(responses.pop_front());
      last = response_ends.pop_front();
    end
  endtask

  task automatic exchange(string what, logic [31:0] words [$], output logic [31:0] response [$]);
    send(words);
    receive(response);
    if (response.size() == 0 || response[0][31:28] != words[0][31:28] || response[0][23:16] != ST_OK) begin
      bench_error($sformatf("%s: response %h", what, (response.size() > 0) ? response[0] : 32'hx));
    end
  endtask

  task automatic write_reg(logic [7:0] address, logic [31:0] value);
    logic [31:0] response [$];
    exchange($sformatf("WRITE_REG %h", address), '{header(OP_WRITE_REG, 0, 0, {1'b0, address}), value}, response);
  endtask

  task automatic read_reg(logic [7:0] address, output logic [31:0] value);
    logic [31:0] response [$];
    exchange($sformatf("READ_REG %h", address), '{header(OP_READ_REG, 0, 0, {1'b0, address})}, response);
    value = (response.size() == 2) ? response[1] : 32'hxxxxxxxx;
  endtask

  task automatic write_mem(logic [3:0] target, int address, logic [31:0] data [$], int entries);
    logic [31:0] words [$];
    logic [31:0] response [$];
    words = {header(OP_WRITE_MEM, target, 8'(entries - 1), 9'(address))};
    foreach (data[i]) words.push_back(data[i]);
    exchange($sformatf("WRITE_MEM %0d at %0d", target, address), words, response);
  endtask

  // the scenario's first entry of the chosen domain, alone in the schedule
  logic [63:0] vector [VECTOR_WORDS];
  int domain;
  int entries;
  int records;
  int at;
  int entry;
  int first;
  int intervals;
  int patterns;
  logic [31:0] schedule [2];
  logic [31:0] data [$];
  logic [31:0] value;
  plan_t plan;
  real window_begin;
  real window_end;
  longint deadline;

  initial begin
    string scenario;
    rst_n = 1'b0;
    cfg_valid = 1'b0;
    cfg_last = 1'b0;
    cfg_data = 32'd0;
    rsp_ready = 1'b1;
    dft_scan_en = 1'b0;
    dft_scan_in = 16'd0;
    if (!$value$plusargs("domain=%d", domain)) domain = 0;
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "workload";
    for (int d = 0; d < DOMAINS; d++) begin
      rise_delay[d] = 2 + d;
      fall_delay[d] = 3 + (d % 2);
      ack_offset[d] = 0.25 + 0.15 * d;
    end

    $readmemh({"tb/vectors/", scenario, ".hex"}, vector);
    entries = int'(vector[1]);
    records = int'(vector[11]);
    entry = -1;
    for (int e = entries - 1; e >= 0; e--) begin
      if (vector[13 + 2 * e][1:0] == 2'(domain)) entry = e;
    end
    if (entry < 0) begin
      $display("power bench: FAIL, scenario %s has no entry of domain %0d", scenario, domain);
      $finish;
    end
    schedule[0] = vector[13 + 2 * entry][31:0];
    schedule[1] = vector[14 + 2 * entry][31:0];
    first = int'(schedule[0][7:2]);
    intervals = int'(schedule[0][13:8]);
    patterns = int'(schedule[1][15:0]);
    chain_length[domain] = int'(vector[4 + domain]);

    repeat (16) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    armed = 1'b1;
    reset_end_edge = edge_count;

    // the first packet after reset is dropped up to its end
    begin
      logic [31:0] response [$];
      send('{header(OP_NOP, 0, 0, 0)});
      receive(response);
      if (response.size() != 1 || response[0] != status_word(OP_NOP, ST_DROPPED, 0)) begin
        bench_error("the first NOP after reset was not dropped");
      end
      exchange("NOP", '{header(OP_NOP, 0, 0, 0)}, response);
    end

    // records of the entry
    at = 13 + 2 * entries;
    for (int k = 0; k < records; k++) begin
      int record_domain;
      int index;
      record_domain = int'(vector[at][15:8]);
      index = int'(vector[at][7:0]);
      at++;
      if (record_domain == domain && index >= first && index < first + intervals) begin
        data = {};
        for (int w = 0; w < 20; w++) begin
          data.push_back(vector[at + w][31:0]);
          data.push_back(vector[at + w][63:32]);
        end
        write_mem(4'(2 * domain + index / 24), 20 * (index % 24), data, 20);
      end
      at += 20;
    end

    // schedule and settings
    write_mem(TARGET_SCHEDULE, 0, '{schedule[0], schedule[1]}, 2);
    write_reg(REG_BUDGET, vector[2][31:0]);
    write_reg(REG_SCHEDULE_COUNT, 32'd1);
    write_reg(REG_ACK_TIMEOUT, vector[3][31:0]);
    write_reg(REG_CHAIN_LENGTH + 8'(domain), vector[4 + domain][31:0]);

    // run
    plan.entry = 0;
    plan.patterns = patterns;
    plan.intervals = intervals;
    plans[domain].push_back(plan);
    window_begin = $realtime;
    begin
      logic [31:0] response [$];
      exchange("START", '{header(OP_START, 0, 0, 0)}, response);
    end
    deadline = edge_count + 200000;
    do begin
      repeat (40) @(posedge clk);
      read_reg(REG_STATUS, value);
    end while (value[0] !== 1'b0 && edge_count < deadline);
    window_end = $realtime;
    if (value[0] !== 1'b0 || value[1] !== 1'b1 || value[12] !== 1'b0) begin
      bench_error($sformatf("STATUS %h after the run", value));
    end
    if (!entry_finished[0]) bench_error("the entry did not finish its final unload");
    read_reg(REG_RESULT_COUNT, value);
    if (value != 32'(intervals)) bench_error($sformatf("RESULT_COUNT %0d, expected %0d", value, intervals));

    $display("power bench: domain %0d, entry %0d of %s, %0d intervals of %0d patterns, %0d cycles", domain, entry,
             scenario, intervals, patterns, int'((window_end - window_begin) / period_ns));
    $display("power window %0.3f %0.3f", window_begin, window_end);
    $display("power bench: %s", (error_total == 0) ? "PASS" : "FAIL");
    $finish;
  end

endmodule
