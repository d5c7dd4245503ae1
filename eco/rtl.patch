--- a/rtl/lbist_top.sv
+++ b/rtl/lbist_top.sv
@@ -176,6 +176,7 @@
   logic [3:0]       timeout_aborted;
   logic [7:0]       entries_finished;
   logic [8:0]       result_count;
+  logic             run_failed;
   logic [15:0]      monitor_status;
   logic [5:0]       budget;
   logic [7:0]       schedule_count;
@@ -199,6 +200,7 @@
     .timeout_aborted (timeout_aborted),
     .entries_finished(entries_finished),
     .result_count    (result_count),
+    .run_failed      (run_failed),
     .monitor_status  (monitor_status),
     .budget          (budget),
     .schedule_count  (schedule_count),
@@ -306,6 +308,7 @@
     .write_address(logger_address),
     .write_data   (logger_data),
     .result_count (result_count),
+    .failed       (run_failed),
     .idle         (logger_idle)
   );
 
--- a/rtl/top_pkg.sv
+++ b/rtl/top_pkg.sv
@@ -42,7 +42,7 @@
   localparam logic [7:0] REG_CHAIN_LENGTH2   = 8'h12;
   localparam logic [7:0] REG_CHAIN_LENGTH3   = 8'h13;
 
-  localparam logic [31:0] ID_VALUE = 32'h4C42_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4C42_0002;
 
   // record layout: 24 records of 20 words in each record SRAM
   localparam int RECORD_WORDS     = 20;
--- a/rtl/top_registers.sv
+++ b/rtl/top_registers.sv
@@ -19,6 +19,7 @@
   input  logic [3:0]       timeout_aborted,
   input  logic [7:0]       entries_finished,
   input  logic [8:0]       result_count,
+  input  logic             run_failed,
   input  logic [15:0]      monitor_status,
 
   // settings
@@ -91,7 +92,7 @@
 
   // read
   logic [31:0] status_word;
-  assign status_word = {8'd0, entries_finished, 4'd0, timeout_aborted, engine_busy, alarm, run_stopped, run_ended, run_active};
+  assign status_word = {8'd0, entries_finished, 3'd0, run_failed, timeout_aborted, engine_busy, alarm, run_stopped, run_ended, run_active};
 
   always_comb begin
     case (address)
--- a/rtl/top_result_logger.sv
+++ b/rtl/top_result_logger.sv
@@ -14,6 +14,7 @@
   output logic [31:0]      write_data,
 
   output logic [8:0]       result_count,
+  output logic             failed,
   output logic             idle
 );
 
@@ -69,10 +70,24 @@
     end
   end
 
+  // a word with a fail field other than zero, since the run started
+  logic failed_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      failed_q <= 1'b0;
+    end else if (run_start) begin
+      failed_q <= 1'b0;
+    end else if (pop && queue_q[head_q][7:0] != 8'd0) begin
+      failed_q <= 1'b1;
+    end
+  end
+
   assign write         = pop;
   assign write_address = result_count_q[7:0];
   assign write_data    = {6'd0, queue_q[head_q]};
   assign result_count  = result_count_q;
+  assign failed        = failed_q;
   assign idle          = count_q == 4'd0;
 
 endmodule
