--- a/tb/top_bench_pkg.sv
+++ b/tb/top_bench_pkg.sv
@@ -39,7 +39,7 @@
   localparam logic [7:0] REG_MONITOR_STATUS = 8'h07;
   localparam logic [7:0] REG_CHAIN_LENGTH = 8'h10;
 
-  localparam logic [31:0] ID_VALUE = 32'h4C42_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4C42_0002;
   localparam logic [3:0] TARGET_SCHEDULE = 4'd8;
   localparam logic [3:0] TARGET_LOG = 4'd9;
 
--- a/tb/lbist_top_tb.sv
+++ b/tb/lbist_top_tb.sv
@@ -129,6 +129,22 @@
   assign scan_en_port = {dom3_scan_en, dom2_scan_en, dom1_scan_en, dom0_scan_en};
   assign request_port = {dom3_capture_req, dom2_capture_req, dom1_capture_req, dom0_capture_req};
 
+  // edge at which each domain last saw its capture request low again
+  longint request_fall_edge [DOMAINS];
+  logic [3:0] request_before;
+
+  initial begin
+    request_before = 4'd0;
+    for (int d = 0; d < DOMAINS; d++) request_fall_edge[d] = -1;
+  end
+
+  always @(posedge clk) begin
+    for (int d = 0; d < DOMAINS; d++) begin
+      if (request_before[d] && !request_port[d]) request_fall_edge[d] = edge_count;
+    end
+    request_before = request_port;
+  end
+
   // clock
   initial begin
     real high;
@@ -266,6 +282,15 @@
   int alarm_figure;
   longint alarm_edge;
 
+  // STATUS bit 12 as last read, and whether the run under way may set it
+  bit failing_read;
+  bit failing_allowed;
+  longint close_lead;
+  initial begin
+    failing_read = 1'b0;
+    failing_allowed = 1'b1;
+  end
+
   // The tasks are static methods of a class so that Verilator keeps them out of
   // line. Inlined into every caller they made the bench take minutes to compile.
   class bench;
@@ -375,8 +400,20 @@
         same_words($sformatf("READ_REG %h", address), response,
                          '{status_word(OP_READ_REG, ST_OK, 1), 32'd0});
       end
+      if (address == REG_STATUS) note_status(value);
     endtask
 
+    // bit 12 falls only at START and reset, and stays 0 through a run that logs no failing word
+    static function automatic void note_status(logic [31:0] value);
+      if (failing_read && value[12] !== 1'b1) begin
+        bench_error($sformatf("STATUS %h: bit 12 fell with no START or reset", value));
+      end
+      if (!failing_allowed && value[12] !== 1'b0) begin
+        bench_error($sformatf("STATUS %h: bit 12 set in a run that logs no failing word", value));
+      end
+      failing_read = (value[12] === 1'b1);
+    endfunction
+
     static task automatic check_reg(logic [7:0] address, logic [31:0] expected);
       logic [31:0] value;
       read_reg(address, value);
@@ -435,6 +472,7 @@
       if (verbose) $display("edge %0d: reset of %0d cycles ends", edge_count, cycles);
       rsp_words.delete();
       rsp_ends.delete();
+      failing_read = 1'b0;
       reset_total++;
     endtask
 
@@ -604,6 +642,7 @@
 
     static task automatic start_run(logic [31:0] expected);
       simple("START", '{header(OP_START, 0, 0, 0)}, OP_START, expected[23:16], expected[15:0]);
+      if (expected[23:16] == ST_OK) failing_read = 1'b0;
     endtask
 
     static task automatic stop_run();
@@ -725,6 +764,32 @@
       end
     endtask
 
+    // whether the model's words or an early end of the loaded scenario fail
+    static function automatic bit scenario_fails();
+      for (int r = 0; r < scenario_results; r++) begin
+        if (expected_words[r][7:0] != 8'd0) return 1'b1;
+      end
+      for (int e = 0; e < scenario_entries; e++) begin
+        if (entry_end[e] != END_NORMAL) return 1'b1;
+      end
+      return 1'b0;
+    endfunction
+
+    // bit 12 against the fail fields of the words the ended run logged
+    static task automatic check_failing_flag(int count);
+      logic [31:0] status;
+      bit failing;
+      failing = 1'b0;
+      for (int k = 0; k < count && k < log_words.size(); k++) begin
+        if (log_words[k][7:0] != 8'd0) failing = 1'b1;
+      end
+      read_reg(REG_STATUS, status);
+      if (status[12] !== failing) begin
+        bench_error($sformatf("STATUS %h after a run whose %0d log words %s", status, count,
+                              failing ? "include a failing one" : "all pass"));
+      end
+    endtask
+
     static task automatic read_log_count(output int count);
       logic [31:0] value;
       read_reg(REG_RESULT_COUNT, value);
@@ -853,6 +918,7 @@
       plan_run();
       start_run(scenario_start_response);
       started = edge_count;
+      failing_allowed = scenario_fails();
       if (during > 0) begin
         wait_cycles(during);
         check_log_so_far();
@@ -871,6 +937,8 @@
         bench_error($sformatf("RESULT_COUNT %0d, expected %0d", count, scenario_results));
       end
       check_log(count, order);
+      check_failing_flag(count);
+      failing_allowed = 1'b1;
       for (int d = 0; d < DOMAINS; d++) begin
         if (plans[d].size() != 0) bench_error($sformatf("domain %0d: %0d entries never shifted", d, plans[d].size()));
       end
@@ -1072,6 +1140,7 @@
       read_log_count(count);
       if (count != scenario_results) bench_error($sformatf("RESULT_COUNT %0d, expected %0d", count, scenario_results));
       check_log(count, 1'b0);
+      check_failing_flag(count);
 
       // no entry starts while the alarm is high
       load_scenario("alarm_start");
@@ -1095,6 +1164,7 @@
       read_log_count(count);
       if (count != scenario_results) bench_error($sformatf("RESULT_COUNT %0d, expected %0d", count, scenario_results));
       check_log(count, 1'b1);
+      check_failing_flag(count);
       read_reg(REG_STATUS, status);
       if (status[3]) bench_error($sformatf("STATUS %h: alarm flag after the alarm cleared", status));
 
@@ -1481,6 +1551,7 @@
       check_reg(REG_SCHEDULE_COUNT, 32'(scenario_count));
       check_reg(REG_ACK_TIMEOUT, 32'(scenario_ack_timeout));
       for (int d = 0; d < DOMAINS; d++) check_reg(REG_CHAIN_LENGTH + 8'(d), 32'(scenario_lengths[d]));
+      register_walk();
     endtask
 
     static task automatic test_faults();
@@ -1575,11 +1646,18 @@
       read_log_count(count);
       for (int e = 0; e < scenario_entries; e++) entry_expected[e] = -1;
       check_log_early(count);
+      check_failing_flag(count);
       wait_cycles(300);
+
+      // a refused START leaves bit 12 set
+      if (!failing_read) bench_error("STATUS bit 12 not set by the stopped entries' words");
+      scenario_results_before = count;
+      refusal("refuse_budget");
       load_scenario("refusal_good");
       write_schedule();
       write_settings();
       run_scenario(6000, 1'b1, 0);
+      fill_log();
     endtask
 
     // only early ends and results whose content is not judged
@@ -1640,6 +1718,10 @@
       read_log_count(count);
       check_log(count, 1'b0);
 
+      // every interval passes, so only the timeout's word sets bit 12
+      check_failing_flag(count);
+      if (!failing_read) bench_error("STATUS bit 12 not set by the timeout's word");
+
       // domain 0 acknowledge stuck high before its entry, domain 1 stuck high after three captures
       ack_mode[1] = ACK_NORMAL;
       load_scenario("timeout_stuck");
@@ -1660,6 +1742,7 @@
       for (int d = 0; d < 2; d++) drop_plans(d);
       read_log_count(count);
       check_log(count, 1'b0);
+      check_failing_flag(count);
       for (int e = 0; e < scenario_entries; e++) begin
         if (entry_domain[e] == 1 && logged[e] != 1) bench_error($sformatf("entry %0d: %0d results before its timeout, expected 1", e, logged[e]));
         if (entry_domain[e] == 0 && logged[e] != 0) bench_error($sformatf("entry %0d: results with the acknowledge stuck", e));
@@ -1677,6 +1760,8 @@
       for (int d = 0; d < DOMAINS; d++) withdraw_allowed[d] = 1'b1;
       start_run(scenario_start_response);
       wait_cycles(250);
+      read_reg(REG_STATUS, status);
+      if (status[12]) bench_error($sformatf("STATUS %h: bit 12 set before STOP, with every interval passing", status));
       stop_run();
       wait_cycles(8);
       for (int d = 0; d < DOMAINS; d++) begin
@@ -1687,6 +1772,8 @@
       if (!status[2] || !status[1]) bench_error($sformatf("STATUS %h: expected a run ended by STOP", status));
       read_log_count(count);
       check_log(count, 1'b0);
+      check_failing_flag(count);
+      if (!failing_read) bench_error("STATUS bit 12 not set by the stopped entries' words");
       if (first_shift[scenario_entries - 1] >= 0) bench_error("the waiting entry started");
       stop_run();
       check_reg(REG_STATUS, status);
@@ -1790,6 +1877,568 @@
                scenario_entries, checked);
     endtask
 
+    // golden signatures of interval i of entry e, each bank in fails made to differ by one bit
+    static task automatic set_golden(int e, int i, logic [7:0] fails);
+      int k;
+      int index;
+      logic [63:0] word;
+      logic [31:0] data [$];
+      index = entry_first[e] + i;
+      k = record_number(entry_domain[e], index);
+      if (k < 0 || entry_expected[e] < 0) begin
+        bench_error($sformatf("no record or result for interval %0d of entry %0d", i, e));
+        return;
+      end
+      data = {};
+      for (int b = 0; b < 8; b++) begin
+        word = record_data[k][12 + b];
+        if (fails[b]) word[8 * b + 5] = ~word[8 * b + 5];
+        data.push_back(word[31:0]);
+        data.push_back(word[63:32]);
+      end
+      write_mem(4'(2 * entry_domain[e] + index / 24), 20 * (index % 24) + 12, data, 8, ST_OK, 8);
+      expected_words[entry_expected[e] + i][7:0] = fails;
+    endtask
+
+    // the loaded scenario cut down to its first entry
+    static task automatic first_entry_only();
+      scenario_entries = 1;
+      scenario_count = 1;
+      scenario_results = entry_intervals[0];
+      write_reg(REG_SCHEDULE_COUNT, 32'd1, ST_OK);
+    endtask
+
+    // START of the planned entries, taken at the next edge
+    static task automatic start_now(output longint started);
+      logic [31:0] response [$];
+      plan_run();
+      send('{header(OP_START, 0, 0, 0)}, 0, -1, 1'b1);
+      started = edge_count;
+      receive(response, 2000);
+      same_words("START", response, '{scenario_start_response});
+      failing_read = 1'b0;
+    endtask
+
+    // a packet of one word, taken at edge target
+    static task automatic packet_at(logic [31:0] word, longint target, output longint taken,
+                                    output logic [31:0] response [$]);
+      if (edge_count >= target) bench_error($sformatf("packet due at edge %0d, already at %0d", target, edge_count));
+      while (edge_count < target - 1) @(posedge clk);
+      send('{word}, 0, -1, 1'b1);
+      taken = edge_count;
+      if (taken != target) bench_error($sformatf("packet due at edge %0d taken at %0d", target, taken));
+      receive(response, 2000);
+    endtask
+
+    static task automatic finish_first(int limit);
+      logic [31:0] status;
+      int count;
+      wait_run_end(limit, status);
+      read_log_count(count);
+      if (count != scenario_results) bench_error($sformatf("RESULT_COUNT %0d, expected %0d", count, scenario_results));
+      check_log(count, 1'b1);
+      check_failing_flag(count);
+    endtask
+
+    // a register read taken offset edges after the last windows' last shift at the domains' ports
+    static task automatic read_near_close(logic [7:0] address, int offset, output logic [31:0] value);
+      longint started;
+      longint taken;
+      logic [31:0] response [$];
+      start_now(started);
+      packet_at(header(OP_READ_REG, 0, 0, {1'b0, address}), started + close_lead + offset, taken, response);
+      value = 32'hxxxxxxxx;
+      if (response.size() == 2 && response[0] == status_word(OP_READ_REG, ST_OK, 1)) begin
+        value = response[1];
+      end else begin
+        same_words($sformatf("READ_REG %h", address), response, '{status_word(OP_READ_REG, ST_OK, 1), 32'd0});
+      end
+      if (address == REG_STATUS) note_status(value);
+      finish_first(3000);
+      for (int e = 0; e < scenario_entries; e++) begin
+        if (close_edge[e][entry_intervals[e] - 1] != started + close_lead) begin
+          bench_error($sformatf("entry %0d: last window closed %0d edges after START, expected %0d", e,
+                                close_edge[e][entry_intervals[e] - 1] - started, close_lead));
+        end
+      end
+    endtask
+
+    // STOP taken offset edges after the window's expected last shift, and whether the result was logged
+    static task automatic stop_near_close(int offset, output bit logged);
+      longint started;
+      longint taken;
+      logic [31:0] response [$];
+      logic [31:0] status;
+      logic [31:0] stopped;
+      int count;
+      withdraw_allowed[0] = 1'b1;
+      start_now(started);
+      packet_at(header(OP_STOP, 0, 0, 0), started + close_lead + offset, taken, response);
+      same_words("STOP", response, '{status_word(OP_STOP, ST_OK, 0)});
+      wait_cycles(8);
+      drop_plans(0);
+      quiet_required[0] = 1'b1;
+      wait_run_end(2000, status);
+      read_log_count(count);
+      read_log(count);
+      stopped = result_word(8'hFF, 0, entry_domain[0], 0, 1'b1, 1'b1, 1'b0);
+      logged = 1'b0;
+      if (count == 1 && log_words[0] === expected_words[entry_expected[0]]) begin
+        logged = 1'b1;
+        if (close_edge[0][0] != started + close_lead) begin
+          bench_error($sformatf("window closed %0d edges after START, expected %0d", close_edge[0][0] - started, close_lead));
+        end
+      end else if (!(count == 1 && log_words[0] === stopped)) begin
+        bench_error($sformatf("STOP at %0d from the window's end: %0d words, the first %h", offset, count,
+                              (count > 0) ? log_words[0] : 32'hx));
+      end
+      check_failing_flag(count);
+
+      // a stopped engine waits out the acknowledge bound before it starts again
+      wait_cycles(300);
+      withdraw_allowed[0] = 1'b0;
+    endtask
+
+    // The first word after a reset is dropped, so the read right behind it is the earliest
+    // that the ports allow.
+    static task automatic status_after_reset();
+      logic [31:0] response [$];
+      longint taken;
+      send('{header(OP_READ_REG, 0, 0, {1'b0, REG_STATUS})}, 0, -1, 1'b1);
+      send('{header(OP_READ_REG, 0, 0, {1'b0, REG_STATUS})}, 0, -1, 1'b1);
+      taken = edge_count;
+      receive(response, 2000);
+      same_words("first packet after reset", response, '{status_word(OP_NOP, ST_DROPPED, 0)});
+      receive(response, 2000);
+      same_words("STATUS read right behind the dropped word", response, '{status_word(OP_READ_REG, ST_OK, 1), 32'd0});
+      if (verbose) $display("edge %0d: STATUS read taken %0d edges after reset", edge_count, taken - reset_end_edge);
+    endtask
+
+    // reset first sampled offset edges after the window's expected last shift, and whether the run's
+    // word reached the log
+    static task automatic reset_near_close(int offset, logic [7:0] fails, output bit written);
+      longint started;
+      logic [31:0] data [$];
+      logic [31:0] expected;
+      set_golden(0, 0, fails);
+      expected = expected_words[entry_expected[0]];
+      start_now(started);
+      if (edge_count >= started + close_lead + offset) bench_error("reset due before START was answered");
+      while (edge_count < started + close_lead + offset - 1) @(posedge clk);
+      apply_reset(8);
+      status_after_reset();
+      check_reg(REG_RESULT_COUNT, 32'd0);
+      read_mem(TARGET_LOG, 0, 1, data);
+      written = (data[0] === expected);
+      write_settings();
+      wait_cycles(300);
+    endtask
+
+    // STATUS and RESULT_COUNT read in turn, against the first failing word at log index failing_index
+    static task automatic follow_failing(int failing_index, bit until_set, int limit);
+      logic [31:0] status;
+      int count;
+      int previous_count;
+      longint deadline;
+      deadline = edge_count + limit;
+      previous_count = 0;
+      forever begin
+        read_reg(REG_STATUS, status);
+        read_log_count(count);
+        if (status[12] && count <= failing_index) begin
+          bench_error($sformatf("STATUS %h read before RESULT_COUNT %0d: bit 12 set ahead of log word %0d", status, count,
+                                failing_index));
+        end
+        if (!status[12] && previous_count > failing_index) begin
+          bench_error($sformatf("STATUS %h read after RESULT_COUNT %0d: bit 12 clear behind log word %0d", status,
+                                previous_count, failing_index));
+        end
+        previous_count = count;
+        if ((until_set && status[12]) || !status[0]) return;
+        if (edge_count > deadline) begin
+          bench_error($sformatf("STATUS %h still %0d cycles on", status, limit));
+          return;
+        end
+      end
+    endtask
+
+    static task automatic test_failing();
+      logic [31:0] value;
+      logic [31:0] status;
+      longint started;
+      int count_step;
+      int stop_step;
+      int write_step;
+      bit logged;
+      bit written;
+      default_acknowledge();
+      reset_and_resync(8);
+      check_reset_values();
+      cfg_gap_percent = 0;
+      rsp_ready_percent = 100;
+
+      // one entry of one interval on domain 0, passing
+      load_scenario("refusal_good");
+      configure();
+      first_entry_only();
+      run_scenario(3000, 1'b1, 0);
+
+      // one failing bank a run, each START clearing the bit that the run before set
+      for (int bank = 0; bank < 8; bank++) begin
+        set_golden(0, 0, 8'(1 << bank));
+        start_now(started);
+        read_reg(REG_STATUS, status);
+        if (status[12] || !status[0]) bench_error($sformatf("STATUS %h right after START", status));
+        check_reg(REG_RESULT_COUNT, 32'd0);
+        finish_first(3000);
+        if (!failing_read) bench_error($sformatf("STATUS bit 12 not set by a word failing bank %0d", bank));
+      end
+
+      // the window's last shift, counted from the edge that took START
+      set_golden(0, 0, 8'h24);
+      start_now(started);
+      finish_first(3000);
+      close_lead = close_edge[0][0] - started;
+      $display("the window closes %0d edges after START", close_lead);
+
+      // bit 12 steps at the same read edge as RESULT_COUNT
+      count_step = 1000;
+      for (int offset = -4; offset <= 16; offset++) begin
+        read_near_close(REG_RESULT_COUNT, offset, value);
+        if (value[8:0] == 9'd1 && count_step == 1000) count_step = offset;
+        if (value[8:0] !== ((offset >= count_step) ? 9'd1 : 9'd0)) begin
+          bench_error($sformatf("RESULT_COUNT %0d read %0d edges after the window closed", value[8:0], offset));
+        end
+      end
+      if (count_step == 1000 || count_step == -4) begin
+        bench_error("RESULT_COUNT did not step inside the reads around the window's end");
+        count_step = 4;
+      end
+      for (int offset = count_step - 3; offset <= count_step + 2; offset++) begin
+        read_near_close(REG_STATUS, offset, value);
+        if (value[12] !== (offset >= count_step)) begin
+          bench_error($sformatf("STATUS %h read %0d edges after the window closed; RESULT_COUNT steps from %0d",
+                                value, offset, count_step));
+        end
+      end
+      $display("RESULT_COUNT and STATUS bit 12 both step for a read taken %0d edges after the window closed", count_step);
+
+      // STOP around the last result, which is logged or replaced by the entry's stopped word
+      stop_step = 1000;
+      for (int offset = -4; offset <= 12; offset++) begin
+        stop_near_close(offset, logged);
+        if (logged && stop_step == 1000) stop_step = offset;
+        if (logged !== (offset >= stop_step)) bench_error($sformatf("STOP %0d edges after the window closed", offset));
+        if (!failing_read) bench_error($sformatf("STATUS bit 12 not set after STOP %0d edges from the window's end", offset));
+      end
+      if (stop_step == 1000 || stop_step == -4) begin
+        bench_error("STOP did not meet the last result inside the sweep");
+        stop_step = 4;
+      end
+      set_golden(0, 0, 8'h00);
+      for (int offset = stop_step - 2; offset <= stop_step + 2; offset++) begin
+        stop_near_close(offset, logged);
+        if (logged !== (offset >= stop_step)) bench_error($sformatf("STOP %0d edges after a passing window closed", offset));
+      end
+      $display("STOP taken %0d edges after the window closed meets the last result", stop_step);
+
+      // after the run, STOP and a refused START leave the bit set
+      set_golden(0, 0, 8'h90);
+      start_now(started);
+      finish_first(3000);
+      stop_run();
+      write_reg(REG_SCHEDULE_COUNT, 32'd0, ST_OK);
+      simple("START with no entries", '{header(OP_START, 0, 0, 0)}, OP_START, 8'h10, 0);
+      read_reg(REG_STATUS, status);
+      if (!status[12]) bench_error($sformatf("STATUS %h: bit 12 lost to STOP or a refused START", status));
+      write_reg(REG_SCHEDULE_COUNT, 32'd1, ST_OK);
+
+      // reset around the write of a failing word, with a passing word in log word 0 before
+      set_golden(0, 0, 8'h00);
+      run_scenario(3000, 1'b1, 0);
+      write_step = 1000;
+      for (int offset = count_step - 10; offset <= count_step + 6; offset++) begin
+        reset_near_close(offset, 8'(offset - count_step + 20), written);
+        if (written && write_step == 1000) write_step = offset;
+        if (written !== (offset >= write_step)) bench_error($sformatf("reset %0d edges after the window closed", offset));
+      end
+      if (write_step == 1000 || write_step == count_step - 10) bench_error("the resets did not meet the word's write");
+      $display("a reset sampled %0d edges after the window closed comes after the word's write", write_step);
+
+      // after the reset the bit stays 0 until a run logs a failing word
+      for (int i = 0; i < 8; i++) begin
+        wait_cycles(40);
+        check_reg(REG_STATUS, 32'd0);
+      end
+      set_golden(0, 0, 8'h00);
+      run_scenario(3000, 1'b1, 0);
+      set_golden(0, 0, 8'h18);
+      run_scenario(3000, 1'b1, 0);
+
+      timeout_meeting();
+      packets_failing();
+      last_words_together();
+    endtask
+
+    static function automatic int record_number(int domain, int index);
+      for (int k = 0; k < scenario_records; k++) begin
+        if (record_domain[k] == domain && record_index[k] == index) return k;
+      end
+      return -1;
+    endfunction
+
+    static task automatic timeout_run(int timeout, output bit timeout_first);
+      logic [31:0] status;
+      longint started;
+      int count;
+      write_reg(REG_ACK_TIMEOUT, 32'(timeout), ST_OK);
+      start_now(started);
+      wait_run_end(4000, status);
+      drop_plans(1);
+      if (status[11:8] != 4'b0010) bench_error($sformatf("STATUS %h: expected the timeout of domain 1", status));
+      read_log_count(count);
+      if (count != 2) bench_error($sformatf("RESULT_COUNT %0d, expected a result and a timeout", count));
+      check_log(count, 1'b0);
+      check_failing_flag(count);
+      timeout_first = (log_words.size() > 0 && log_words[0][25]);
+      if (verbose) $display("timeout %0d: request %0d to %0d, window closed at %0d, log %h %h", timeout,
+                            request_rise_edge[1] - started, request_fall_edge[1] - started, close_edge[1][0] - started,
+                            log_words[0], log_words[1]);
+
+      // the engine that withdrew its request waits out the controller's bound before it starts again
+      wait_cycles(300);
+    endtask
+
+    // Domain 1 never acknowledges, and the timeout setting moves its timeout across the write of
+    // domain 0's failing word. The word is logged ahead of the timeout's word or behind it.
+    static task automatic timeout_meeting();
+      logic [31:0] data [$];
+      int k;
+      int offset;
+      int base;
+      int order_step;
+      bit timeout_first;
+      longint rise;
+
+      // domain 1 takes a copy of domain 0's record 0
+      k = record_number(0, 0);
+      data = {};
+      for (int w = 0; w < 20; w++) begin
+        data.push_back(record_data[k][w][31:0]);
+        data.push_back(record_data[k][w][63:32]);
+      end
+      write_mem(4'd2, 0, data, 20, ST_OK, 20);
+
+      // entry 0 on domain 1, entry 1 the former entry 0 on domain 0
+      write_mem(TARGET_SCHEDULE, 0, '{32'(3 << 14 | 1 << 8 | 1), 32'd2, schedule_words[0], schedule_words[1]}, 4, ST_OK, 4);
+      write_reg(REG_SCHEDULE_COUNT, 32'd2, ST_OK);
+      expected_words[0] = expected_words[entry_expected[0]];
+      expected_words[0][22:16] = 7'd1;
+      entry_domain[1] = entry_domain[0];
+      entry_first[1] = entry_first[0];
+      entry_intervals[1] = entry_intervals[0];
+      entry_weight[1] = entry_weight[0];
+      entry_patterns[1] = entry_patterns[0];
+      entry_expected[1] = 0;
+      entry_end[1] = END_NORMAL;
+      entry_domain[0] = 1;
+      entry_first[0] = 0;
+      entry_intervals[0] = 1;
+      entry_weight[0] = 3;
+      entry_patterns[0] = 2;
+      entry_expected[0] = -1;
+      entry_end[0] = END_TIMEOUT;
+      scenario_entries = 2;
+      scenario_count = 2;
+      scenario_results = 1;
+      set_golden(1, 0, 8'h42);
+      ack_mode[1] = ACK_NEVER;
+      withdraw_allowed[1] = 1'b1;
+      set_acknowledge(0, 150, 3, 0.35);
+
+      // the timeout's request fall, counted from the request, against domain 0's window
+      timeout_run(256, timeout_first);
+      rise = request_rise_edge[1];
+      if (request_fall_edge[1] <= rise) bench_error("domain 1's request did not fall at the timeout");
+      base = int'(close_edge[1][0] - request_fall_edge[1]) + 256;
+      $display("the timeout of 256 withdraws the request %0d edges after it rose; domain 0's window closes %0d edges after that",
+               request_fall_edge[1] - rise, close_edge[1][0] - request_fall_edge[1]);
+      if (base - 4 < 256) bench_error($sformatf("domain 0's window closes too early for a timeout of %0d", base - 4));
+
+      order_step = 1000;
+      for (offset = -4; offset <= 20; offset++) begin
+        timeout_run(base + offset, timeout_first);
+        if (request_fall_edge[1] - close_edge[1][0] != offset) begin
+          bench_error($sformatf("timeout of %0d withdrew the request %0d edges from the window's end, expected %0d",
+                                base + offset, request_fall_edge[1] - close_edge[1][0], offset));
+        end
+        if (!timeout_first && order_step == 1000) order_step = offset;
+        if (timeout_first !== (offset < order_step)) begin
+          bench_error($sformatf("timeout %0d edges after the window closed logged %s the result", offset,
+                                timeout_first ? "ahead of" : "behind"));
+        end
+      end
+      if (order_step == 1000 || order_step == -4) bench_error("the timeouts did not meet the result's write");
+      $display("a timeout that withdraws the request %0d edges after the window closed is logged behind the result", order_step);
+
+      ack_mode[1] = ACK_NORMAL;
+      withdraw_allowed[1] = 1'b0;
+      default_acknowledge();
+      write_reg(REG_ACK_TIMEOUT, 32'd1024, ST_OK);
+      wait_cycles(300);
+    endtask
+
+    // a failing interval in mid-run, a refused START, and a reset once the bit is set
+    static task automatic packets_failing();
+      logic [31:0] status;
+      int count;
+      load_scenario("packets");
+      configure();
+      set_golden(0, 2, 8'h40);
+      plan_run();
+      start_run(scenario_start_response);
+      follow_failing(2, 1'b1, 20000);
+      read_reg(REG_STATUS, status);
+      if (!status[0] || !status[12]) bench_error($sformatf("STATUS %h: run over before START could be refused", status));
+      simple("START during a run", '{header(OP_START, 0, 0, 0)}, OP_START, ST_BUSY, 0);
+      read_reg(REG_STATUS, status);
+      follow_failing(2, 1'b0, 20000);
+      wait_run_end(20000, status);
+      read_log_count(count);
+      if (count != scenario_results) bench_error($sformatf("RESULT_COUNT %0d, expected %0d", count, scenario_results));
+      check_log(count, 1'b1);
+      check_failing_flag(count);
+
+      plan_run();
+      start_run(scenario_start_response);
+      follow_failing(2, 1'b1, 20000);
+      apply_reset(8);
+      status_after_reset();
+      for (int i = 0; i < 8; i++) begin
+        wait_cycles(40);
+        check_reg(REG_STATUS, 32'd0);
+      end
+      check_reset_values();
+    endtask
+
+    // Domain 0's only window and domain 2's last one close at one edge, so the logger holds two words
+    // and writes domain 2's failing word one cycle behind domain 0's passing one. A STATUS read that
+    // shows the run ended must already show bit 12.
+    static task automatic last_words_together();
+      logic [31:0] value;
+      longint started;
+      int final_step;
+      default_acknowledge();
+      load_scenario("refusal_good");
+      configure();
+
+      // both weights fill the budget exactly
+      scenario_budget = 6;
+      write_reg(REG_BUDGET, 32'(scenario_budget), ST_OK);
+
+      // a cycle more per acknowledge on domain 0 moves its window two edges against domain 2's
+      set_acknowledge(0, 5, 3, 0.3);
+      set_acknowledge(2, 1, 3, 0.5);
+      set_golden(1, 1, 8'h81);
+      start_now(started);
+      finish_first(3000);
+      close_lead = close_edge[1][1] - started;
+      if (close_edge[0][0] != close_edge[1][1]) begin
+        bench_error($sformatf("domain 0's window closed %0d edges from domain 2's last, expected together",
+                              close_edge[0][0] - close_edge[1][1]));
+      end
+
+      final_step = 1000;
+      for (int offset = 0; offset <= 10; offset++) begin
+        read_near_close(REG_RESULT_COUNT, offset, value);
+        if (value[8:0] == 9'(scenario_results) && final_step == 1000) final_step = offset;
+        if ((value[8:0] == 9'(scenario_results)) !== (offset >= final_step)) begin
+          bench_error($sformatf("RESULT_COUNT %0d read %0d edges after the windows closed", value[8:0], offset));
+        end
+        if (offset == final_step - 1 && value[8:0] != 9'(scenario_results - 1)) begin
+          bench_error($sformatf("RESULT_COUNT %0d one edge before the last word, expected %0d", value[8:0],
+                                scenario_results - 1));
+        end
+      end
+      if (final_step == 1000 || final_step < 2) begin
+        bench_error("RESULT_COUNT did not reach the run's last word inside the reads");
+        final_step = 6;
+      end
+      for (int offset = final_step - 2; offset <= final_step + 3; offset++) begin
+        read_near_close(REG_STATUS, offset, value);
+        if (value[12] !== (offset >= final_step)) begin
+          bench_error($sformatf("STATUS %h read %0d edges after the windows closed; the failing word counts from %0d",
+                                value, offset, final_step));
+        end
+        if (!value[0] && offset < final_step) begin
+          bench_error($sformatf("STATUS %h read %0d edges after the windows closed: run ended ahead of its last word",
+                                value, offset));
+        end
+      end
+      $display("the last two words count at %0d and %0d edges after the windows closed", final_step - 1, final_step);
+      default_acknowledge();
+    endtask
+
+    // The workload with its four short entries repeated and the first four intervals of entry 5 once
+    // more fills the result log to its last word.
+    static task automatic fill_log();
+      int source [5];
+      int e;
+      int base;
+      load_scenario("workload");
+      configure();
+      source = '{4, 5, 6, 7, 5};
+      base = scenario_results;
+      for (int k = 0; k < 5; k++) begin
+        e = scenario_entries + k;
+        entry_domain[e] = entry_domain[source[k]];
+        entry_first[e] = entry_first[source[k]];
+        entry_intervals[e] = (k == 4) ? 4 : entry_intervals[source[k]];
+        entry_weight[e] = entry_weight[source[k]];
+        entry_patterns[e] = entry_patterns[source[k]];
+        entry_end[e] = END_NORMAL;
+        entry_expected[e] = base;
+        for (int i = 0; i < entry_intervals[e]; i++) begin
+          expected_words[base + i] = expected_words[entry_expected[source[k]] + i];
+          expected_words[base + i][22:16] = 7'(e);
+          expected_words[base + i][23] = (i == entry_intervals[e] - 1);
+        end
+        schedule_words[2 * e] = {schedule_words[2 * source[k]][31:14], 6'(entry_intervals[e]),
+                                 schedule_words[2 * source[k]][7:0]};
+        schedule_words[2 * e + 1] = schedule_words[2 * source[k] + 1];
+        base += entry_intervals[e];
+      end
+      scenario_entries += 5;
+      scenario_count = scenario_entries;
+      scenario_results = base;
+      if (scenario_results != 256) bench_error($sformatf("the filled log holds %0d words, expected 256", scenario_results));
+      write_schedule();
+      write_reg(REG_SCHEDULE_COUNT, 32'(scenario_count), ST_OK);
+      run_scenario(40000, 1'b1, 0);
+    endtask
+
+    // every setting written alone against the complement in the others, and all read back
+    static task automatic register_walk();
+      logic [7:0] address [8];
+      logic [31:0] first [8];
+      logic [31:0] second [8];
+      logic [31:0] expected [8];
+      address = '{REG_BUDGET, REG_SCHEDULE_COUNT, REG_ACK_TIMEOUT, REG_MONITOR_CONTROL, REG_CHAIN_LENGTH,
+                  REG_CHAIN_LENGTH + 8'd1, REG_CHAIN_LENGTH + 8'd2, REG_CHAIN_LENGTH + 8'd3};
+      first = '{32'h15, 32'h55, 32'h5555, 32'h5, 32'h555, 32'h555, 32'h555, 32'h555};
+      second = '{32'h2A, 32'hAA, 32'hAAAA, 32'h2, 32'hAAA, 32'hAAA, 32'hAAA, 32'hAAA};
+      for (int r = 0; r < 8; r++) begin
+        write_reg(address[r], first[r], ST_OK);
+        expected[r] = first[r];
+      end
+      for (int w = 0; w < 8; w++) begin
+        write_reg(address[w], second[w], ST_OK);
+        expected[w] = second[w];
+        for (int r = 0; r < 8; r++) check_reg(address[r], expected[r]);
+      end
+      write_reg(REG_MONITOR_CONTROL, 32'd0, ST_OK);
+    endtask
+
   endclass
 
   // main
@@ -1841,6 +2490,10 @@
         watchdog_edges = 40000;
         bench::test_shortest();
       end
+      "failing": begin
+        watchdog_edges = 90000;
+        bench::test_failing();
+      end
       default: begin
         bench_error($sformatf("no test %s", test_name));
       end
