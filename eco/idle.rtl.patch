--- a/rtl/u3a.sv
+++ b/rtl/u3a.sv
@@ -218,6 +218,7 @@
   logic         tx_unacked;
   logic         hub_rx_busy;
   logic         quiet;
+  logic         config_busy;
   logic         local_valid;
   logic [95:0]  local_header;
   logic         local_ready;
@@ -278,7 +279,10 @@
 
   // clock unit
   // a reset of any domain also ends idle, so that the gated logic sees it
-  assign wake = rx_busy | credit_restart;
+  // A configuration request is out of quiet between the control queue and
+  // the reply queue, so it holds the clocks awake like a word in transport
+  // receive.
+  assign wake = rx_busy | credit_restart | config_busy;
 
   /* verilator lint_off PINCONNECTEMPTY */
   u3a_clock clock_unit (
@@ -779,6 +783,7 @@
     .cfg_req_header  (cfg_req_header),
     .cfg_free        (cfg_free),
     .local_valid     (local_valid),
+    .busy            (config_busy),
     .local_header    (local_header),
     .local_ready     (local_ready),
     .ls_req_valid    (ls_req_valid),
--- a/rtl/u3a_clock.sv
+++ b/rtl/u3a_clock.sv
@@ -30,6 +30,7 @@
   logic       stretch;
   logic       idle_next;
   logic       idle_request;
+  logic [1:0] settle;
 
   // root
   u3a_clock_mux root_mux (
@@ -112,7 +113,19 @@
   end
 
   // idle, decided two cycles ahead of the gates like the enables
-  assign idle_request = idle_req & ~wake;
+  // idle_req is decoded from quiet two CLK_LL edges after quiet is sampled,
+  // so it is taken only once two CLK_LL edges have passed since wake fell.
+  // Otherwise a short packet can hand its work to another domain after wake
+  // falls and before quiet shows it, and the gates close on a stale request.
+  always_ff @(posedge clk_tp_free) begin
+    if (wake) begin
+      settle <= 2'd2;
+    end else if (ll_en & (settle != 2'd0)) begin
+      settle <= settle - 2'd1;
+    end
+  end
+
+  assign idle_request = idle_req & ~wake & (settle == 2'd0);
 
   always_ff @(posedge clk_tp_free) begin
     idle_next <= idle_request;
--- a/rtl/u3a_config.sv
+++ b/rtl/u3a_config.sv
@@ -21,6 +21,7 @@
   output logic [2:0]  cfg_free,
 
   output logic        local_valid,
+  output logic        busy,
   output logic [95:0] local_header,
   input  logic        local_ready,
 
@@ -426,4 +427,7 @@
     end
   end
 
+  // a request from the control queue is held here until its reply is written
+  assign busy = transport_valid | read_valid | transport_reply_valid | ls_report_valid;
+
 endmodule
