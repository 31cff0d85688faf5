diff --git a/rtl/haboob.sv b/rtl/haboob.sv
--- a/rtl/haboob.sv
+++ b/rtl/haboob.sv
@@ -284,6 +284,7 @@
     .lane_end(lane_end),
     .lane_index(lane_index),
     .result(result),
+    .protocol_error(cnt_protocol),
     .out_valid(out_valid),
     .out_data(out_data),
     .out_last(out_last),
diff --git a/rtl/haboob_egress.sv b/rtl/haboob_egress.sv
--- a/rtl/haboob_egress.sv
+++ b/rtl/haboob_egress.sv
@@ -10,6 +10,7 @@
   input  logic                         lane_end,
   input  logic [INDEX_W-1:0]           lane_index,
   input  logic [LANES-1:0][BF16_W-1:0] result,
+  input  logic                         protocol_error,
   output logic                         out_valid,
   output logic [ELEM_W-1:0]            out_data,
   output logic                         out_last,
@@ -65,14 +66,39 @@
     index_delay[2] <= index_delay[1];
   end
 
+  // Collective summary for the terminator. A protocol error pulse comes one cycle after its pop,
+  // so five more stages put it level with that pop's entry write.
+  logic [4:0]         error_delay;
+  logic [COUNT_W-1:0] summary_runs;
+  logic               summary_error;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      error_delay <= '0;
+      summary_runs <= '0;
+      summary_error <= 1'b0;
+    end else begin
+      error_delay <= {error_delay[3:0], protocol_error};
+      if (end_delay[2]) begin
+        summary_runs <= '0;
+        summary_error <= error_delay[4];
+      end else begin
+        summary_runs <= summary_runs + COUNT_W'(run_delay[2]);
+        summary_error <= summary_error | error_delay[4];
+      end
+    end
+  end
+
   // cycle 6: entry written
   logic              write_valid;
   logic              write_last;
   logic [ELEM_W-1:0] write_data;
+  logic [ELEM_W-1:0] summary_data;
 
+  assign summary_data = {{(ELEM_W - COUNT_W - 1){1'b0}}, summary_error, summary_runs};
   assign write_valid = run_delay[2] | end_delay[2];
   assign write_last = end_delay[2];
-  assign write_data = end_delay[2] ? '0 : {result, index_delay[2]};
+  assign write_data = end_delay[2] ? summary_data : {result, index_delay[2]};
   assign cnt_run = run_delay[2];
 
   // storage pointers, one wrap bit
