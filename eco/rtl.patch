--- a/rtl/lbist_top.sv
+++ b/rtl/lbist_top.sv
@@ -168,6 +168,7 @@
     .stop               (stop)
   );
 
+  logic             run_start;
   logic             run_ended;
   logic             run_stopped;
   logic             alarm;
@@ -192,6 +193,7 @@
     .address         (register_address),
     .write_data      (register_write_data),
     .read_data       (register_read_data),
+    .run_start       (run_start),
     .run_active      (run_active),
     .run_ended       (run_ended),
     .run_stopped     (run_stopped),
@@ -212,7 +214,6 @@
 
   logic             check_read;
   logic [7:0]       check_address;
-  logic             run_start;
 
   top_start_check u_start_check (
     .clk           (clk),
--- a/rtl/top_pkg.sv
+++ b/rtl/top_pkg.sv
@@ -45,7 +45,7 @@
   // ID: block code, base layout release, then the revision that the metal layers set
   localparam logic [15:0] ID_BLOCK    = 16'h4C42;
   localparam logic [7:0]  ID_RELEASE  = 8'h02;
-  localparam logic [7:0]  ID_REVISION = 8'h00;
+  localparam logic [7:0]  ID_REVISION = 8'h01;
 
   // record layout: 24 records of 20 words in each record SRAM
   localparam int RECORD_WORDS     = 20;
--- a/rtl/top_registers.sv
+++ b/rtl/top_registers.sv
@@ -11,6 +11,7 @@
   output logic [31:0]      read_data,
 
   // status
+  input  logic             run_start,
   input  logic             run_active,
   input  logic             run_ended,
   input  logic             run_stopped,
@@ -90,6 +91,19 @@
     end
   end
 
+  // alarm seen while a run is active, since the run started
+  logic alarm_seen_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      alarm_seen_q <= 1'b0;
+    end else if (run_start) begin
+      alarm_seen_q <= 1'b0;
+    end else if (alarm && run_active) begin
+      alarm_seen_q <= 1'b1;
+    end
+  end
+
   // revision bits from tie cells
   logic [7:0] revision;
 
@@ -101,7 +115,7 @@
 
   // read
   logic [31:0] status_word;
-  assign status_word = {8'd0, entries_finished, 3'd0, run_failed, timeout_aborted, engine_busy, alarm, run_stopped, run_ended, run_active};
+  assign status_word = {8'd0, entries_finished, 2'd0, alarm_seen_q, run_failed, timeout_aborted, engine_busy, alarm, run_stopped, run_ended, run_active};
 
   always_comb begin
     case (address)
