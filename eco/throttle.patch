# ==============================================================================
# throttle.patch
# Throttle input, phase and status bit of the ECO revision
# ==============================================================================

--- a/rtl/osc_ctrl.sv
+++ b/rtl/osc_ctrl.sv
@@ -11,6 +11,7 @@
   // advance inputs
   input  logic       inv_ready,
   input  logic       out_full,
+  input  logic       throttle_pin,
 
   // return skid head
   input  logic       rx_valid,
@@ -19,6 +20,7 @@
   // decision
   output logic       advance,
   output logic       throttle_ok,
+  output logic       throttle_in,
 
   // beat positions by stage
   output logic [5:1] stage_valid,
@@ -27,6 +29,22 @@
 );
 
   logic ready_ok;
+  logic throttle_phase;
+
+  // ----------------------------------------------------------------------------
+  // Throttle
+  // ----------------------------------------------------------------------------
+
+  // The pin is sampled in every cycle, so these stay on the ungated clock
+  always_ff @(posedge clk) begin
+    if (core_rst) begin
+      throttle_in    <= 1'b0;
+      throttle_phase <= 1'b0;
+    end else begin
+      throttle_in    <= throttle_pin;
+      throttle_phase <= throttle_in & !throttle_phase;
+    end
+  end
 
   // ----------------------------------------------------------------------------
   // Advance decision
@@ -35,7 +53,7 @@
   // inv_ready reaches advance through gates only, and advance fans out to
   // every lane clock gate and macro select, so nothing else joins this cone.
   assign ready_ok    = inv_ready | !out_full;
-  assign throttle_ok = 1'b1;
+  assign throttle_ok = !throttle_in | throttle_phase;
 
   assign advance = ready_ok & throttle_ok;
 
--- a/rtl/osc_regs.sv
+++ b/rtl/osc_regs.sv
@@ -15,6 +15,7 @@
   input  logic        overrun_event,
   input  logic        tag_event,
   input  logic        lost_event,
+  input  logic        throttle_in,
   output logic [31:0] offsets,
   output logic        wt_we,
   output logic [1:0]  wt_sel,
@@ -48,22 +49,19 @@
   logic       status_overrun;
   logic       status_tag;
   logic       status_lost;
-  logic       status_throttled;
+  logic       status_throttle;
   logic [2:0] status_events;
   logic [2:0] status_bits;
-  logic [2:0] status_clear;
+  logic [3:0] status_clear;
   logic       status_enable;
   logic       status_clk;
 
-  // Reserved for the throttle status of a later revision
-  assign status_throttled = 1'b0;
-
   // Events come from registers at their sources, one cycle after the event.
   // STATUS shows them at once, so reads match an immediate update.
   assign status_events = {lost_event, tag_event, overrun_event};
   assign status_bits   = {status_lost, status_tag, status_overrun} | status_events;
-  assign status_clear  = status_write ? acc_wdata[2:0] : 3'd0;
-  assign status_enable = core_rst || (|status_events) || status_write;
+  assign status_clear  = status_write ? acc_wdata[3:0] : 4'd0;
+  assign status_enable = core_rst || (|status_events) || throttle_in || status_write;
 
   osc_clock_gate u_status_gate (
     .clk         (clk),
@@ -72,16 +70,19 @@
     .gated_clk   (status_clk)
   );
 
-  // An event of the clearing cycle is still pending, so it survives
+  // An event of the clearing cycle is still pending, so it survives.
+  // throttle_in is a register already, so THROTTLE shows from the next cycle.
   always_ff @(posedge status_clk) begin
     if (core_rst) begin
-      status_overrun <= 1'b0;
-      status_tag     <= 1'b0;
-      status_lost    <= 1'b0;
+      status_overrun  <= 1'b0;
+      status_tag      <= 1'b0;
+      status_lost     <= 1'b0;
+      status_throttle <= 1'b0;
     end else begin
-      status_overrun <= status_bits[0] && !status_clear[0];
-      status_tag     <= status_bits[1] && !status_clear[1];
-      status_lost    <= status_bits[2] && !status_clear[2];
+      status_overrun  <= status_bits[0] && !status_clear[0];
+      status_tag      <= status_bits[1] && !status_clear[1];
+      status_lost     <= status_bits[2] && !status_clear[2];
+      status_throttle <= throttle_in || (status_throttle && !status_clear[3]);
     end
   end
 
@@ -146,7 +147,7 @@
     acc_rdata = 32'd0;
     if (!acc_we) begin
       case (acc_addr)
-        ADDR_STATUS: acc_rdata = {28'd0, status_throttled, status_bits};
+        ADDR_STATUS: acc_rdata = {28'd0, status_throttle, status_bits};
         ADDR_OFFSET: acc_rdata = offsets;
         ADDR_WADDR:  acc_rdata = {weight_address_valid, 20'd0, weight_address};
         default:     acc_rdata = 32'd0;
--- a/rtl/osc_slice.sv
+++ b/rtl/osc_slice.sv
@@ -176,6 +176,7 @@
   logic [1:0]  wt_sel;
   logic [8:0]  wt_addr;
   logic [31:0] wt_data;
+  logic        throttle_in;
 
   osc_regport u_regport (
     .clk       (clk),
@@ -209,6 +210,7 @@
     .overrun_event (overrun_event),
     .tag_event     (tag_event),
     .lost_event    (lost_event),
+    .throttle_in   (throttle_in),
     .offsets       (offsets),
     .wt_we         (wt_we),
     .wt_sel        (wt_sel),
@@ -232,10 +234,12 @@
     .test_mode       (test_mode),
     .inv_ready       (inv_ready),
     .out_full        (out_full),
+    .throttle_pin    (spare_in[0]),
     .rx_valid        (rx_valid),
     .rx_position     (rx_position),
     .advance         (advance),
     .throttle_ok     (throttle_ok),
+    .throttle_in     (throttle_in),
     .stage_valid     (stage_valid),
     .stage1_position (stage1_position),
     .stage5_position (stage5_position)
