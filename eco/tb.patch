--- a/tb/top_bench_pkg.sv
+++ b/tb/top_bench_pkg.sv
@@ -39,7 +39,7 @@
   localparam logic [7:0] REG_MONITOR_STATUS = 8'h07;
   localparam logic [7:0] REG_CHAIN_LENGTH = 8'h10;
 
-  localparam logic [31:0] ID_VALUE = 32'h4C42_0200;
+  localparam logic [31:0] ID_VALUE = 32'h4C42_0201;
   localparam logic [3:0] TARGET_SCHEDULE = 4'd8;
   localparam logic [3:0] TARGET_LOG = 4'd9;
 
--- a/tb/lbist_top_tb.sv
+++ b/tb/lbist_top_tb.sv
@@ -307,6 +307,50 @@
     failing_allowed = 1'b1;
   end
 
+  // STATUS bit 13: whether every later read must show it, and whether an alarm may have met a run
+  bit seen_due;
+  bit seen_allowed;
+  bit run_possible;
+  int alarm_hold;
+  int alarm_phase;
+  int flag_lag;
+  longint alarm_rise_due;
+  longint alarm_fall_due;
+  realtime rise_before;
+  initial begin
+    seen_due = 1'b0;
+    seen_allowed = 1'b0;
+    run_possible = 1'b0;
+    alarm_hold = 0;
+    alarm_phase = -1;
+    flag_lag = 0;
+    alarm_rise_due = -1;
+    alarm_fall_due = -1;
+  end
+
+  // The monitor samples its alarm request at each rising edge of mon_clk, which comes every fourth
+  // edge, so a request changed three edges ahead of edge e - 1 shows in the capture register at e.
+  always @(posedge clk) begin
+    if (edge_count == alarm_rise_due - 3) vt_monitor_stimulus_pkg::alarm_request = 1'b1;
+    if (edge_count == alarm_fall_due - 3) vt_monitor_stimulus_pkg::alarm_request = 1'b0;
+    if (edge_count == alarm_rise_due - 1) rise_before = vt_monitor_stimulus_pkg::alarm_rise_ns;
+    if (edge_count == alarm_rise_due) begin
+      if (vt_monitor_stimulus_pkg::alarm_rise_ns == rise_before) begin
+        bench_error($sformatf("the alarm due for capture at edge %0d did not rise one edge before", alarm_rise_due));
+      end
+      alarm_edge = edge_count;
+    end
+
+    // the captured alarm may be high up to a monitor cycle and a capture after the request falls,
+    // and the monitor stands still in reset
+    if (vt_monitor_stimulus_pkg::alarm_request || !rst_n) begin
+      alarm_hold = 12;
+    end else if (alarm_hold > 0) begin
+      alarm_hold--;
+    end
+    if (alarm_hold > 0 && run_possible) seen_allowed = 1'b1;
+  end
+
   // The tasks are static methods of a class so that Verilator keeps them out of
   // line. Inlined into every caller they made the bench take minutes to compile.
   class bench;
@@ -330,6 +374,7 @@
             @(posedge clk);
           end
         end
+        if (i == 0 && words[i][31:28] == OP_START) run_possible = 1'b1;
         cfg_valid <= 1'b1;
         cfg_data <= words[i];
         cfg_last <= (i == last_index);
@@ -430,6 +475,24 @@
         bench_error($sformatf("STATUS %h: bit 12 set in a run that logs no failing word", value));
       end
       failing_read = (value[12] === 1'b1);
+
+      // bit 13 is set at the edge that ends the cycle of a read showing the alarm in a run
+      if (seen_due && value[13] !== 1'b1) begin
+        bench_error($sformatf("STATUS %h: bit 13 clear after an alarm in this run", value));
+      end
+      if (!seen_allowed && value[13] !== 1'b0) begin
+        bench_error($sformatf("STATUS %h: bit 13 set with no alarm during a run", value));
+      end
+      if (value[13] === 1'b1 || (value[3] === 1'b1 && value[0] === 1'b1)) seen_due = 1'b1;
+      if (value[0] === 1'b0) run_possible = 1'b0;
+    endfunction
+
+    // an accepted START clears bits 12 and 13; an alarm already high may set bit 13 again at once
+    static function automatic void run_started();
+      failing_read = 1'b0;
+      seen_due = 1'b0;
+      seen_allowed = (alarm_hold > 0);
+      run_possible = 1'b1;
     endfunction
 
     static task automatic check_reg(logic [7:0] address, logic [31:0] expected);
@@ -494,6 +557,10 @@
       rsp_ends.delete();
       rsp_edges.delete();
       failing_read = 1'b0;
+      seen_due = 1'b0;
+      seen_allowed = 1'b0;
+      run_possible = 1'b0;
+      alarm_phase = -1;
       reset_total++;
     endtask
 
@@ -663,7 +730,7 @@
 
     static task automatic start_run(logic [31:0] expected);
       simple("START", '{header(OP_START, 0, 0, 0)}, OP_START, expected[23:16], expected[15:0]);
-      if (expected[23:16] == ST_OK) failing_read = 1'b0;
+      if (expected[23:16] == ST_OK) run_started();
     endtask
 
     static task automatic stop_run();
@@ -1119,10 +1186,19 @@
       end
       read_reg(REG_STATUS, status);
       if (!status[3]) bench_error($sformatf("STATUS %h: no alarm flag while the alarm is high", status));
+      if (!status[13]) bench_error($sformatf("STATUS %h: no alarm seen while the alarm holds the run", status));
       read_reg(REG_MONITOR_STATUS, value);
       if (!value[15]) bench_error($sformatf("MONITOR_STATUS %h: no alarm while the alarm is high", value));
       clear_alarm();
       resume_check(20);
+
+      // bit 13 outlasts the alarm and a refused START
+      read_reg(REG_STATUS, status);
+      if (status[3] || !status[13] || !status[0]) begin
+        bench_error($sformatf("STATUS %h: expected the alarm seen and gone, the run on", status));
+      end
+      simple("START during a run", '{header(OP_START, 0, 0, 0)}, OP_START, ST_BUSY, 0);
+      check_reg(REG_STATUS, status);
       $display("FIGURE alarm_halt_cycles %0d", alarm_figure);
       if (alarm_figure > 6 || alarm_figure < 0) bench_error($sformatf("alarm to halt %0d cycles, at most 6", alarm_figure));
 
@@ -1158,12 +1234,13 @@
       end
 
       wait_run_end(20000, status);
+      if (!status[13]) bench_error($sformatf("STATUS %h: the run ended without its alarm seen", status));
       read_log_count(count);
       if (count != scenario_results) bench_error($sformatf("RESULT_COUNT %0d, expected %0d", count, scenario_results));
       check_log(count, 1'b0);
       check_failing_flag(count);
 
-      // no entry starts while the alarm is high
+      // no entry starts while the alarm is high, though the run that START began sees it
       load_scenario("alarm_start");
       configure();
       plan_run();
@@ -1176,6 +1253,7 @@
         if (status[7:4] != 4'd0 || !status[0]) begin
           bench_error($sformatf("STATUS %h: an entry started under the alarm", status));
         end
+        if (!status[13]) bench_error($sformatf("STATUS %h: no alarm seen in a run started under the alarm", status));
       end
       for (int e = 0; e < scenario_entries; e++) begin
         if (first_shift[e] >= 0) bench_error($sformatf("entry %0d shifted under the alarm", e));
@@ -1679,6 +1757,39 @@
       write_settings();
       run_scenario(6000, 1'b1, 0);
       fill_log();
+      full_schedule();
+    endtask
+
+    // the first entry 128 times, the longest schedule, whose count alone sets the count's top bit
+    static task automatic full_schedule();
+      logic [31:0] words [$];
+      int intervals;
+      load_scenario("refusal_good");
+      configure();
+      intervals = entry_intervals[0];
+      words = {};
+      for (int i = 0; i < intervals; i++) words.push_back(expected_words[entry_expected[0] + i]);
+      for (int e = 0; e < MAX_ENTRIES; e++) begin
+        entry_domain[e] = entry_domain[0];
+        entry_first[e] = entry_first[0];
+        entry_intervals[e] = intervals;
+        entry_weight[e] = entry_weight[0];
+        entry_patterns[e] = entry_patterns[0];
+        entry_end[e] = END_NORMAL;
+        entry_expected[e] = e * intervals;
+        schedule_words[2 * e] = schedule_words[0];
+        schedule_words[2 * e + 1] = schedule_words[1];
+        for (int i = 0; i < intervals; i++) begin
+          expected_words[e * intervals + i] = words[i];
+          expected_words[e * intervals + i][22:16] = 7'(e);
+        end
+      end
+      scenario_entries = MAX_ENTRIES;
+      scenario_count = MAX_ENTRIES;
+      scenario_results = MAX_ENTRIES * intervals;
+      write_schedule();
+      write_reg(REG_SCHEDULE_COUNT, 32'(scenario_count), ST_OK);
+      run_scenario(40000, 1'b1, 0);
     endtask
 
     // only early ends and results whose content is not judged
@@ -1937,7 +2048,7 @@
       started = edge_count;
       receive(response, 2000);
       same_words("START", response, '{scenario_start_response});
-      failing_read = 1'b0;
+      run_started();
     endtask
 
     // a packet of one word, taken at edge target
@@ -2620,6 +2731,414 @@
       write_reg(REG_MONITOR_CONTROL, 32'd0, ST_OK);
     endtask
 
+    // the mon_clk phase since the last reset, from an alarm raised and cleared with no run active
+    static task automatic learn_alarm_phase();
+      raise_alarm();
+      alarm_phase = int'(alarm_edge % 4);
+      clear_alarm();
+      wait_cycles(12);
+    endtask
+
+    // first edge from edge from on at which the capture register can take a new alarm level
+    static function automatic longint capture_edge(longint from);
+      longint e;
+      e = from;
+      while (int'(e % 4) != alarm_phase) e++;
+      return e;
+    endfunction
+
+    // first edge from edge from on at which the register behind bit 3 can take a new alarm level
+    static function automatic longint flag_edge(longint from);
+      return capture_edge(from - flag_lag) + flag_lag;
+    endfunction
+
+    // alarm captured high from edge rise (none if negative) and low again from edge fall
+    static task automatic schedule_alarm(longint rise, longint fall);
+      if ((rise >= 0 && (capture_edge(rise) != rise || rise - 3 <= edge_count)) || capture_edge(fall) != fall
+          || fall - 3 <= edge_count || fall <= rise) begin
+        bench_error($sformatf("alarm from edge %0d to %0d cannot be placed at edge %0d, phase %0d", rise, fall,
+                              edge_count, alarm_phase));
+      end
+      alarm_rise_due = rise;
+      alarm_fall_due = fall;
+    endtask
+
+    static task automatic check_seen(bit expected, string what);
+      logic [31:0] value;
+      read_reg(REG_STATUS, value);
+      if (value[13] !== expected) bench_error($sformatf("STATUS %h %s: bit 13 should be %0d", value, what, expected));
+    endtask
+
+    // bits of a STATUS value where mask is 1
+    static function automatic void expect_status(string what, logic [31:0] value, logic [31:0] mask,
+                                                 logic [31:0] expected);
+      if ((value & mask) !== (expected & mask)) begin
+        bench_error($sformatf("STATUS %h %s: bits %h should read %h", value, what, mask, expected & mask));
+      end
+    endfunction
+
+    static task automatic read_value(logic [31:0] response [$], output logic [31:0] value);
+      value = 32'hxxxxxxxx;
+      if (response.size() == 2 && response[0] == status_word(OP_READ_REG, ST_OK, 1)) begin
+        value = response[1];
+      end else begin
+        same_words("STATUS read", response, '{status_word(OP_READ_REG, ST_OK, 1), 32'd0});
+      end
+    endtask
+
+    // STATUS read that acts in the cycle ending at edge act
+    static task automatic status_at(longint act, output logic [31:0] value);
+      longint taken;
+      logic [31:0] response [$];
+      packet_at(header(OP_READ_REG, 0, 0, {1'b0, REG_STATUS}), act - PACKET_EDGES, taken, response);
+      read_value(response, value);
+      note_status(value);
+    endtask
+
+    // START taken at edge target
+    static task automatic start_at(longint target, output longint started);
+      logic [31:0] response [$];
+      plan_run();
+      if (edge_count >= target) bench_error($sformatf("START due at edge %0d, already at %0d", target, edge_count));
+      while (edge_count < target - 1) @(posedge clk);
+      send('{header(OP_START, 0, 0, 0)}, 0, -1, 1'b1);
+      started = edge_count;
+      if (started != target) bench_error($sformatf("START due at edge %0d taken at %0d", target, started));
+      receive(response, 2000);
+      same_words("START", response, '{scenario_start_response});
+      run_started();
+    endtask
+
+    // STOP taken at edge stop and a STATUS read that acts in the cycle ending at edge act
+    static task automatic stop_and_status(longint stop, longint act, output logic [31:0] value);
+      logic [31:0] response [$];
+      if (edge_count >= stop || act - PACKET_EDGES <= stop) bench_error($sformatf("STOP at %0d and read at %0d", stop, act));
+      while (edge_count < stop - 1) @(posedge clk);
+      send('{header(OP_STOP, 0, 0, 0)}, 0, -1, 1'b1);
+      if (edge_count != stop) bench_error($sformatf("STOP due at edge %0d taken at %0d", stop, edge_count));
+      while (edge_count < act - PACKET_EDGES - 1) @(posedge clk);
+      send('{header(OP_READ_REG, 0, 0, {1'b0, REG_STATUS})}, 0, -1, 1'b1);
+      if (edge_count != act - PACKET_EDGES) begin
+        bench_error($sformatf("STATUS read due at edge %0d taken at %0d", act - PACKET_EDGES, edge_count));
+      end
+      receive(response, 2000);
+      same_words("STOP", response, '{status_word(OP_STOP, ST_OK, 0)});
+      if (response_edge != stop + PACKET_EDGES + 1) begin
+        bench_error($sformatf("STOP taken at edge %0d answered at %0d", stop, response_edge));
+      end
+      receive(response, 2000);
+      if (response_edge != act + 1) bench_error($sformatf("STATUS read due to act at edge %0d answered at %0d", act, response_edge));
+      read_value(response, value);
+      note_status(value);
+    endtask
+
+    static function automatic string end_name(int how);
+      return (how == END_NORMAL) ? "ended normally" : (how == END_TIMEOUT) ? "ended by the timeout" : "ended by STOP";
+    endfunction
+
+    // the end of the first entry's run, normal, by STOP or by the acknowledge timeout
+    static task automatic close_run(int how);
+      logic [31:0] status;
+      int count;
+      if (how == END_NORMAL) begin
+        finish_first(3000);
+        return;
+      end
+      if (how == END_MAY_STOP) begin
+        wait_cycles(8);
+        drop_plans(0);
+        quiet_required[0] = 1'b1;
+      end
+      wait_run_end(3000, status);
+      drop_plans(0);
+      read_log_count(count);
+      if (count != 1) bench_error($sformatf("RESULT_COUNT %0d after an early end, expected 1", count));
+      check_log(count, 1'b0);
+      check_failing_flag(count);
+      if (how == END_MAY_STOP && (!status[2] || status[11:8] != 4'd0)) bench_error($sformatf("STATUS %h: expected a stopped run", status));
+      if (how == END_TIMEOUT && (status[2] || status[11:8] != 4'b0001)) bench_error($sformatf("STATUS %h: expected the timeout of domain 0", status));
+
+      // the aborted engine waits out the acknowledge bound before it starts again
+      wait_cycles(300);
+    endtask
+
+    // the edge at which bit 0 falls, counted from START, found by reads from edge from on; STOP is taken
+    // stop_lead edges after START
+    static task automatic end_edge(int how, int from, int stop_lead, output int lead);
+      longint started;
+      logic [31:0] value;
+      int offset;
+      int found;
+      found = -1;
+      offset = 0;
+      while (found < 0 && offset < 40) begin
+        start_now(started);
+        if (how == END_MAY_STOP) begin
+          stop_and_status(started + stop_lead, started + from + offset, value);
+        end else begin
+          status_at(started + from + offset, value);
+        end
+        close_run(how);
+        if (value[0] === 1'b0) begin
+          if (offset == 0) bench_error($sformatf("STATUS %h: run over before the first read, %0d edges after START", value, from));
+          found = from + offset - 1;
+        end
+        offset++;
+      end
+      if (found < 0) bench_error($sformatf("no read showed the end of a run %s", end_name(how)));
+      lead = found;
+    endtask
+
+    // An alarm taken by the register behind bit 3 at edge f + alarm_at against the last edge f of a
+    // run, with a STATUS read that acts in the cycle ending at f + read_at. Bit 13 is set at the edge
+    // after that if bit 0 is still 1 before it.
+    static task automatic meet_end(int how, int lead, int stop_lead, int alarm_at, int read_at);
+      longint started;
+      longint last;
+      logic [31:0] value;
+      logic [31:0] expected;
+      bit sets;
+      string what;
+      start_at(flag_edge(edge_count + 8 + lead + alarm_at) - lead - alarm_at, started);
+      last = started + lead;
+      schedule_alarm(last + alarm_at - flag_lag, last + alarm_at - flag_lag + 8);
+      if (how == END_MAY_STOP) begin
+        stop_and_status(started + stop_lead, last + read_at, value);
+      end else begin
+        status_at(last + read_at, value);
+      end
+      sets = (alarm_at + 1 <= 0);
+      expected = 32'd0;
+      expected[0] = (read_at <= 0);
+      expected[1] = (read_at > 0);
+      expected[2] = (read_at > 0 && how == END_MAY_STOP);
+      expected[3] = (read_at - 1 >= alarm_at);
+      expected[13] = sets && (alarm_at + 1 <= read_at - 1);
+      what = $sformatf("read %0d edges after the last edge of a run %s, alarm flag raised %0d edges after it", read_at,
+                       end_name(how), alarm_at);
+      expect_status(what, value, 32'h200F, expected);
+      close_run(how);
+      check_seen(sets, $sformatf("after a run %s with the alarm flag raised %0d edges after its last edge", end_name(how),
+                                 alarm_at));
+      if (verbose) $display("%s: STATUS %h", what, value);
+    endtask
+
+    static task automatic test_alarm_seen();
+      logic [31:0] value;
+      logic [31:0] response [$];
+      longint started;
+      longint rise;
+      longint target;
+      longint reach;
+      longint seen;
+      int step;
+      int threshold;
+      int rise_lead;
+      logic [31:0] expected;
+      int start_lead;
+      int normal_lead;
+      int stop_lead;
+      int stopped_lead;
+      int timeout_lead;
+      default_acknowledge();
+      reset_and_resync(8);
+      check_reset_values();
+      cfg_gap_percent = 0;
+      rsp_ready_percent = 100;
+
+      // with no run active bit 3 follows the alarm and bit 13 stays 0
+      learn_alarm_phase();
+      schedule_alarm(capture_edge(edge_count + 8), capture_edge(edge_count + 8) + 24);
+      wait_cycles(14);
+      read_reg(REG_STATUS, value);
+      expect_status("under an alarm with no run", value, 32'hFFFF_FFFF, 32'h8);
+      wait_cycles(30);
+      check_reg(REG_STATUS, 32'd0);
+
+      // one entry of one interval on domain 0, passing; with no alarm the bit stays 0
+      load_scenario("refusal_good");
+      configure();
+      first_entry_only();
+      start_now(started);
+      start_lead = int'(response_edge - 1 - started);
+      finish_first(3000);
+      close_lead = close_edge[0][0] - started;
+      check_seen(1'b0, "after a run with no alarm");
+
+      // The alarm's setting edge against a read: bit 13 steps one read after bit 3. The register behind
+      // bit 3 takes the alarm flag_lag edges after the capture edge.
+      step = -1;
+      for (int offset = -1; offset <= 4; offset++) begin
+        start_now(started);
+        rise = capture_edge(started + close_lead / 2);
+        schedule_alarm(rise, rise + 8);
+        status_at(rise + offset, value);
+        if (value[3] === 1'b1 && step < 0) step = offset;
+        if (value[0] !== 1'b1 || value[13] !== (step >= 0 && offset > step)) begin
+          bench_error($sformatf("STATUS %h read in the cycle ending %0d edges after the alarm's capture, bit 3 seen from %0d",
+                                value, offset, step));
+        end
+        finish_first(3000);
+        check_seen(1'b1, "after the alarm fell in a run");
+      end
+      if (step < 1) bench_error($sformatf("bit 3 shows the alarm %0d edges after its capture", step));
+      flag_lag = step - 1;
+      $display("STATUS bit 3 shows an alarm in the read ending %0d edges after its capture, bit 13 one read later", step);
+
+      // a refused START leaves the bit set, an accepted one clears it; the entry is refused on each
+      // domain in turn for a chain length of 0
+      write_reg(REG_SCHEDULE_COUNT, 32'd0, ST_OK);
+      simple("START with no entries", '{header(OP_START, 0, 0, 0)}, OP_START, 8'h10, 0);
+      check_seen(1'b1, "after a refused START");
+      write_reg(REG_SCHEDULE_COUNT, 32'd1, ST_OK);
+      for (int d = 0; d < DOMAINS; d++) begin
+        write_mem(TARGET_SCHEDULE, 0, '{{schedule_words[0][31:2], 2'(d)}, schedule_words[1]}, 2, ST_OK, 2);
+        write_reg(REG_CHAIN_LENGTH + 8'(d), 32'd0, ST_OK);
+        simple($sformatf("START with domain %0d's chain length 0", d), '{header(OP_START, 0, 0, 0)}, OP_START, 8'h11, 0);
+      end
+      write_mem(TARGET_SCHEDULE, 0, '{schedule_words[0], schedule_words[1]}, 2, ST_OK, 2);
+      write_settings();
+      check_seen(1'b1, "after STARTs refused for a chain length of 0");
+      start_now(started);
+      check_seen(1'b0, "right after START");
+      finish_first(3000);
+      check_seen(1'b0, "after a run with no alarm");
+
+      // START after a run that set the bit, with the alarm flag falling some edges from the edge before
+      // START's status word is taken. Bit 0 rises a few edges ahead of that word, and the sweep finds the
+      // edge: the bit must be 0 after START where the flag falls at or before it, and 1 where it falls
+      // later, since the clear comes with bit 0's rise and the alarm sets the bit from the next edge on.
+      threshold = 1000;
+      for (int late = -8; late <= 1; late++) begin
+        start_now(started);
+        schedule_alarm(capture_edge(started + close_lead / 2), capture_edge(started + close_lead / 2) + 8);
+        finish_first(3000);
+        target = flag_edge(edge_count + 40 + start_lead + late) - start_lead - late;
+        schedule_alarm(capture_edge(edge_count + 8), target + start_lead + late - flag_lag);
+        wait_cycles(12);
+        check_seen(1'b1, "under an alarm after a run that saw one");
+        start_at(target, started);
+        if (response_edge - 1 != started + start_lead) begin
+          bench_error($sformatf("START answered at edge %0d, expected %0d", response_edge, started + start_lead + 1));
+        end
+        read_reg(REG_STATUS, value);
+        if (value[13] === 1'b1 && threshold == 1000) threshold = late;
+        if (value[13] !== (late >= threshold) || value[0] !== 1'b1) begin
+          bench_error($sformatf("STATUS %h after START with the alarm flag falling %0d edges from its status word", value,
+                                late));
+        end
+        finish_first(3000);
+        check_seen(value[13], "at the end of a run started under the alarm");
+      end
+      if (threshold == 1000 || threshold == -8) bench_error("START's clear not found inside the sweep");
+      rise_lead = start_lead + threshold - 1;
+      $display("bit 0 rises %0d edges after START is taken, %0d edges before its status word is taken", rise_lead,
+               start_lead + 1 - rise_lead);
+      if (rise_lead <= 0 || rise_lead > start_lead) begin
+        bench_error($sformatf("bit 0 rises %0d edges after START, outside the packet", rise_lead));
+      end
+
+      // a read right behind START under an alarm that holds across it
+      start_now(started);
+      schedule_alarm(capture_edge(started + close_lead / 2), capture_edge(started + close_lead / 2) + 8);
+      finish_first(3000);
+      schedule_alarm(capture_edge(edge_count + 8), capture_edge(edge_count + 400));
+      wait_cycles(12);
+      plan_run();
+      send('{header(OP_START, 0, 0, 0)}, 0, -1, 1'b1);
+      started = edge_count;
+      send('{header(OP_READ_REG, 0, 0, {1'b0, REG_STATUS})}, 0, -1, 1'b1);
+      receive(response, 2000);
+      same_words("START", response, '{scenario_start_response});
+      run_started();
+      receive(response, 2000);
+      read_value(response, value);
+      note_status(value);
+      expected = 32'h9;
+      expected[13] = (response_edge - 2 >= started + rise_lead + 1);
+      expect_status($sformatf("read acting %0d edges after bit 0 rose under the alarm", response_edge - 1 - started - rise_lead),
+                    value, 32'h200F, expected);
+      check_seen(1'b1, "under the alarm in a run");
+      wait_cycles(400);
+      finish_first(3000);
+
+      // the last edge of a run ended normally, by STOP and by the acknowledge timeout
+      end_edge(END_NORMAL, int'(close_lead), 0, normal_lead);
+      stop_lead = int'(close_lead / 2);
+      withdraw_allowed[0] = 1'b1;
+      entry_end[0] = END_MAY_STOP;
+      end_edge(END_MAY_STOP, stop_lead + PACKET_EDGES + 1, stop_lead, stopped_lead);
+      ack_mode[0] = ACK_NEVER;
+      entry_end[0] = END_TIMEOUT;
+      write_reg(REG_ACK_TIMEOUT, 32'd256, ST_OK);
+      start_now(started);
+      close_run(END_TIMEOUT);
+      timeout_lead = int'(request_fall_edge[0] - started);
+      end_edge(END_TIMEOUT, timeout_lead - 2, 0, timeout_lead);
+      $display("runs end %0d edges after START, %0d after STOP, %0d after START with the timeout", normal_lead,
+               stopped_lead - stop_lead, timeout_lead);
+      for (int how = 0; how < 3; how++) begin
+        int lead;
+        ack_mode[0] = (how == END_TIMEOUT) ? ACK_NEVER : ACK_NORMAL;
+        entry_end[0] = how;
+        lead = (how == END_NORMAL) ? normal_lead : (how == END_MAY_STOP) ? stopped_lead : timeout_lead;
+        meet_end(how, lead, stop_lead, -1, 0);
+        meet_end(how, lead, stop_lead, -1, 1);
+        meet_end(how, lead, stop_lead, 0, 1);
+        meet_end(how, lead, stop_lead, -2, 1);
+      end
+      ack_mode[0] = ACK_NORMAL;
+      entry_end[0] = END_NORMAL;
+      withdraw_allowed[0] = 1'b0;
+      write_reg(REG_ACK_TIMEOUT, 32'(scenario_ack_timeout), ST_OK);
+
+      // reset reaching the units at the setting edge, and one edge after it, with the bit 0 before
+      for (int lead = 1; lead <= 2; lead++) begin
+        start_now(started);
+        rise = capture_edge(started + close_lead / 2);
+        reach = rise + flag_lag + lead;
+        schedule_alarm(rise, rise + 8);
+        while (edge_count < reach - 3) @(posedge clk);
+        apply_reset(8);
+        send('{header(OP_READ_REG, 0, 0, {1'b0, REG_STATUS})}, 0, -1, 1'b1);
+        send('{header(OP_READ_REG, 0, 0, {1'b0, REG_STATUS})}, 0, -1, 1'b1);
+        receive(response, 2000);
+        same_words("first packet after reset", response, '{status_word(OP_NOP, ST_DROPPED, 0)});
+        receive(response, 2000);
+        read_value(response, value);
+        note_status(value);
+        expect_status($sformatf("right after a reset that reached the units %0d edges after the alarm flag rose", lead),
+                      value, 32'hFFFF_FFF7, 32'd0);
+        wait_cycles(300);
+        check_reset_values();
+        write_settings();
+        learn_alarm_phase();
+        check_seen(1'b0, "after an alarm with no run, following a reset");
+        start_now(started);
+        finish_first(3000);
+        check_seen(1'b0, "after a run with no alarm, following a reset");
+      end
+
+      // every code and select bit of MONITOR_STATUS at 0 and at 1
+      vt_monitor_stimulus_pkg::code_value[0] = 12'h5A5;
+      vt_monitor_stimulus_pkg::code_value[3] = 12'hA5A;
+      write_reg(REG_MONITOR_CONTROL, 32'h1, ST_OK);
+      wait_code(2'd0, 12'h5A5, 600, seen);
+      if (seen < 0) bench_error("code 5A5 of select 0 not read within 600 cycles");
+      write_reg(REG_MONITOR_CONTROL, 32'h7, ST_OK);
+      wait_code(2'd3, 12'hA5A, 600, seen);
+      if (seen < 0) bench_error("code A5A of select 3 not read within 600 cycles");
+      write_reg(REG_MONITOR_CONTROL, 32'h0, ST_OK);
+
+      // the bit set and read, then reset
+      start_now(started);
+      schedule_alarm(capture_edge(started + close_lead / 2), capture_edge(started + close_lead / 2) + 8);
+      finish_first(3000);
+      check_seen(1'b1, "after a run that saw the alarm");
+      reset_and_resync(8);
+      check_reset_values();
+    endtask
+
   endclass
 
   // main
@@ -2675,6 +3194,10 @@
         watchdog_edges = 90000;
         bench::test_failing();
       end
+      "alarm_seen": begin
+        watchdog_edges = 90000;
+        bench::test_alarm_seen();
+      end
       default: begin
         bench_error($sformatf("no test %s", test_name));
       end
