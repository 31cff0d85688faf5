--- a/rtl/haboob_head_staging.sv
+++ b/rtl/haboob_head_staging.sv
@@ -35,6 +35,7 @@
   // the macros stay idle while scan shifts
   haboob_key_queue u_key_queue (
     .clk(clk),
+    .scan_en(scan_en),
     .wen(kq_wen && !scan_en),
     .waddr(kq_waddr),
     .wdata(kq_wdata),
--- a/rtl/haboob_key_queue.sv
+++ b/rtl/haboob_key_queue.sv
@@ -2,6 +2,7 @@
   import haboob_pkg::*;
 (
   input  logic clk,
+  input  logic scan_en,
   input  logic wen,
   input  logic [SLOT_W-1:0] waddr,
   input  logic [KEY_W-1:0] wdata,
@@ -14,16 +15,34 @@
 
   logic [WORD_W-1:0] word_in;
   logic [WORD_W-1:0] word_out;
+  logic read_clk;
+  logic write_clk;
 
   assign word_in = {{(WORD_W - KEY_W){1'b0}}, wdata};
   assign rdata = word_out[KEY_W-1:0];
 
+  // each macro clock runs only in a cycle that reads or writes; the macro holds rdata_out and its
+  // contents when its enable is low, so the gates change no function
+  haboob_clock_gate u_read_gate (
+    .clk(clk),
+    .enable(ren),
+    .scan_en(scan_en),
+    .gclk(read_clk)
+  );
+
+  haboob_clock_gate u_write_gate (
+    .clk(clk),
+    .enable(wen),
+    .scan_en(scan_en),
+    .gclk(write_clk)
+  );
+
   fakeregfile_64x64 u_regfile (
-    .rclk(clk),
+    .rclk(read_clk),
     .ren_in(ren),
     .raddr_in(raddr),
     .rdata_out(word_out),
-    .wclk(clk),
+    .wclk(write_clk),
     .wen_in(wen),
     .waddr_in(waddr),
     .wdata_in(word_in),
--- a/rtl/haboob_value_ram.sv
+++ b/rtl/haboob_value_ram.sv
@@ -1,5 +1,6 @@
 module haboob_value_ram (
   input  logic clk,
+  input  logic scan_en,
   input  logic ce,
   input  logic we,
   input  logic [7:0] addr,
@@ -7,8 +8,19 @@
   output logic [127:0] rdata
 );
 
-  fakeram_256x128 u_ram (
+  logic ram_clk;
+
+  // the macro clock runs only in a cycle that reads or writes; the macro holds rd_out and its
+  // contents when ce is low, so the gate changes no function
+  haboob_clock_gate u_gate (
     .clk(clk),
+    .enable(ce),
+    .scan_en(scan_en),
+    .gclk(ram_clk)
+  );
+
+  fakeram_256x128 u_ram (
+    .clk(ram_clk),
     .ce_in(ce),
     .we_in(we),
     .addr_in(addr),
--- a/rtl/haboob_value_read.sv
+++ b/rtl/haboob_value_read.sv
@@ -61,6 +61,7 @@
   for (genvar b = 0; b < BANKS; b++) begin : g_bank
     haboob_value_ram u_low (
       .clk(clk),
+      .scan_en(scan_en),
       .ce(ram_ce[b]),
       .we(ram_we[b]),
       .addr(ram_addr[b]),
@@ -70,6 +71,7 @@
 
     haboob_value_ram u_high (
       .clk(clk),
+      .scan_en(scan_en),
       .ce(ram_ce[b]),
       .we(ram_we[b]),
       .addr(ram_addr[b]),
