--- a/rtl/haboob_egress.sv
+++ b/rtl/haboob_egress.sv
@@ -71,17 +71,20 @@
   logic [4:0]         error_delay;
   logic [COUNT_W-1:0] summary_runs;
   logic               summary_error;
+  logic [7:0]         summary_sequence;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       error_delay <= '0;
       summary_runs <= '0;
       summary_error <= 1'b0;
+      summary_sequence <= '0;
     end else begin
       error_delay <= {error_delay[3:0], protocol_error};
       if (end_delay[2]) begin
         summary_runs <= '0;
         summary_error <= error_delay[4];
+        summary_sequence <= summary_sequence + 8'd1;
       end else begin
         summary_runs <= summary_runs + COUNT_W'(run_delay[2]);
         summary_error <= summary_error | error_delay[4];
@@ -95,7 +98,7 @@
   logic [ELEM_W-1:0] write_data;
   logic [ELEM_W-1:0] summary_data;
 
-  assign summary_data = {{(ELEM_W - COUNT_W - 1){1'b0}}, summary_error, summary_runs};
+  assign summary_data = {{(ELEM_W - COUNT_W - 9){1'b0}}, summary_sequence, summary_error, summary_runs};
   assign write_valid = run_delay[2] | end_delay[2];
   assign write_last = end_delay[2];
   assign write_data = end_delay[2] ? summary_data : {result, index_delay[2]};
