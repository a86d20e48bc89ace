--- a/rtl/bpu_config_sync.sv
+++ b/rtl/bpu_config_sync.sv
@@ -25,7 +25,7 @@
   input  logic        stat_redirect
 );
 
-  localparam config_t CONFIG_RESET = '{l2_credits: 4'd4, runahead: 5'd8, prefetch: 1'b1, predict: 1'b1};
+  localparam config_t CONFIG_RESET = '{l2_disable: 1'b0, l2_credits: 4'd4, runahead: 5'd8, prefetch: 1'b1, predict: 1'b1};
 
   logic        ring_request;
   logic        ring_ack;
--- a/rtl/bpu_l2_lookup.sv
+++ b/rtl/bpu_l2_lookup.sv
@@ -4,6 +4,9 @@
 // predicts the block from the entries that will refill L1, and L2d writes the
 // queue, resumes the lookup and refills L1. A result whose block was flushed
 // by a redirect still refills L1 but is neither queued nor resumed.
+// With l2_disable set when the block starts, the grant reads no macro and
+// L2b clears the captured valid bits, so L2d queues a miss entry as for a
+// real L2 miss.
 module bpu_l2_lookup
   import bpu_pkg::*;
 (
@@ -11,6 +14,7 @@
   input  logic                 rst_n,
   input  logic                 scan_en,
   input  logic                 kill,
+  input  logic                 l2_disable,
 
   // Missed block from P2
   input  logic                 start,
@@ -23,6 +27,7 @@
   output logic                 l2_req,
   output logic [7:0]           l2_row,
   input  logic                 l2_grant,
+  output logic                 l2_no_read,
   input  logic [7:0][127:0]    l2_rdata,
 
   // L2c result into the prediction register
@@ -80,15 +85,21 @@
     end
   end
 
+  // The switch is taken with the block and carried with it, so a change of
+  // the core's copy never splits a lookup in flight.
+  logic a_disable;
+
   always_ff @(posedge clk) begin
     if (start) begin
       a_context <= start_context;
+      a_disable <= l2_disable;
     end
   end
 
   // Row line[8:1], half line[0]
   assign l2_req = a_valid;
   assign l2_row = a_context.address[12:5];
+  assign l2_no_read = a_disable;
 
   // L2b: half-row select and capture
   logic b_valid;
@@ -107,8 +118,11 @@
     end
   end
 
+  logic b_disable;
+
   always_ff @(posedge clk) begin
     b_context <= a_context;
+    b_disable <= a_disable;
   end
 
   for (genvar j = 0; j < 8; j++) begin : g_capture
@@ -124,6 +138,9 @@
 
     always_ff @(posedge capture_clk[j]) begin
       stored <= b_context.address[4] ? l2_rdata[j][127:64] : l2_rdata[j][63:0];
+      if (b_disable) begin
+        stored.valid <= 1'b0;
+      end
     end
 
     assign captured[j] = stored;
--- a/rtl/bpu_pkg.sv
+++ b/rtl/bpu_pkg.sv
@@ -98,6 +98,7 @@
 
   // Core-domain configuration
   typedef struct packed {
+    logic l2_disable;
     logic [3:0] l2_credits;
     logic [4:0] runahead;
     logic prefetch;
--- a/rtl/bpu_ring_node.sv
+++ b/rtl/bpu_ring_node.sv
@@ -15,7 +15,7 @@
   input  logic [63:0] ring_status
 );
 
-  localparam config_t CONFIG_RESET = '{l2_credits: 4'd4, runahead: 5'd8, prefetch: 1'b1, predict: 1'b1};
+  localparam config_t CONFIG_RESET = '{l2_disable: 1'b0, l2_credits: 4'd4, runahead: 5'd8, prefetch: 1'b1, predict: 1'b1};
 
   localparam logic [1:0] STATE_IDLE = 2'd0;
   localparam logic [1:0] STATE_HOP = 2'd1;
@@ -39,7 +39,7 @@
   always_comb begin
     read_data = 8'h00;
     case (header_address)
-      ADDRESS_CONTROL: read_data = {6'd0, registers.prefetch, registers.predict};
+      ADDRESS_CONTROL: read_data = {5'd0, registers.l2_disable, registers.prefetch, registers.predict};
       ADDRESS_RUNAHEAD: read_data = {3'd0, registers.runahead};
       ADDRESS_L2_CREDITS: read_data = {4'd0, registers.l2_credits};
       default: begin
@@ -60,6 +60,7 @@
         ADDRESS_CONTROL: begin
           registers_next.predict = ring_in[0];
           registers_next.prefetch = ring_in[1];
+          registers_next.l2_disable = ring_in[2];
         end
         ADDRESS_RUNAHEAD: registers_next.runahead = ring_in[4:0];
         ADDRESS_L2_CREDITS: registers_next.l2_credits = ring_in[3:0];
--- a/rtl/bpu_sram_arbiter.sv
+++ b/rtl/bpu_sram_arbiter.sv
@@ -21,6 +21,7 @@
   input  logic                  l2_req,
   input  logic [7:0]            l2_row,
   output logic                  l2_grant,
+  input  logic                  l2_no_read,
 
   // L1 refill from the L2 pipeline
   input  logic [3:0]            refill_valid,
@@ -278,7 +279,7 @@
         l2_we[j] = 1'b1;
         l2_addr[j] = l2_write_row;
       end else if (l2_grant) begin
-        l2_ce[j] = 1'b1;
+        l2_ce[j] = !l2_no_read;
       end else if (write_go && (write_way == 3'(j))) begin
         l2_ce[j] = 1'b1;
         l2_addr[j] = write_line[8:1];
--- a/rtl/trumpeter_bpu.sv
+++ b/rtl/trumpeter_bpu.sv
@@ -149,6 +149,7 @@
   logic l2_req;
   logic [7:0] l2_row;
   logic l2_grant;
+  logic l2_no_read;
   logic [3:0] refill_valid;
   logic [7:0] refill_set;
   btb_entry_t [3:0] refill_entry;
@@ -183,6 +184,7 @@
     .l2_req         (l2_req),
     .l2_row         (l2_row),
     .l2_grant       (l2_grant),
+    .l2_no_read     (l2_no_read),
     .refill_valid   (refill_valid),
     .refill_set     (refill_set),
     .refill_entry   (refill_entry),
@@ -299,6 +301,7 @@
     .rst_n           (core_rst_n),
     .scan_en         (scan_en),
     .kill            (l2_kill),
+    .l2_disable      (cfg.l2_disable),
     .start           (l2_start),
     .start_address   (l2_start_address),
     .start_first     (l2_start_first),
@@ -307,6 +310,7 @@
     .l2_req          (l2_req),
     .l2_row          (l2_row),
     .l2_grant        (l2_grant),
+    .l2_no_read      (l2_no_read),
     .l2_rdata        (l2_rdata),
     .entry_valid     (l2_entry_valid),
     .entry           (l2_entry),
