--- a/rtl/dpc_filter.sv
+++ b/rtl/dpc_filter.sv
@@ -8,7 +8,8 @@
   input  logic [127:0]           in_data,
   input  logic [4*TAPS*10-1:0]   coef,       // a(p,k) at [10*(p*TAPS+k) +: 10]
   output logic                   out_valid,
-  output logic [127:0]           out_data
+  output logic [127:0]           out_data,
+  output logic                   out_clip    // any lane's out_q takes a clamped sample
 );
 
   // Some lane outputs stay unused: lane 7 feeds no later tap, the wrap comes from lanes 9-TAPS to 7 only, and lane 0 alone drives out_valid.
@@ -17,6 +18,7 @@
   logic [7:0][11:0] wrap;
   logic [7:0]       lane_valid;
   /* verilator lint_on UNUSEDSIGNAL */
+  logic [7:0]       lane_clip;
 
   // LANE SLICES
   for (genvar i = 0; i < 8; i++) begin : g_lane
@@ -43,11 +45,15 @@
       .tap_out    (tap[i]),
       .wrap_out   (wrap[i]),
       .out_valid  (lane_valid[i]),
-      .out_sample (out_data[16*i +: 16])
+      .out_sample (out_data[16*i +: 16]),
+      .out_clip   (lane_clip[i])
     );
   end
 
   // VALID OUTPUT
   assign out_valid = lane_valid[0];
 
+  // SATURATION
+  assign out_clip = |lane_clip;
+
 endmodule
--- a/rtl/dpc_lane.sv
+++ b/rtl/dpc_lane.sv
@@ -11,7 +11,8 @@
   output logic [11:0]             tap_out,    // h(n) of the sample in in_q
   output logic [11:0]             wrap_out,   // h(n) of the sample in hist_q
   output logic                    out_valid,
-  output logic [15:0]             out_sample
+  output logic [15:0]             out_sample,
+  output logic                    out_clip     // out_q takes a clamped sample
 );
 
   localparam int WIDTH = 25;
@@ -25,6 +26,7 @@
   logic [WIDTH-1:1]           sum_q;      // bit 0 cannot reach the result
   logic [WIDTH-1:1]           carry_q;
   logic [15:0]                fin_q;
+  logic                       sat_q;      // fin_q was clamped
   logic [15:0]                out_q;
   logic [4:0]                 valid_q;    // one bit per stage
 
@@ -122,6 +124,7 @@
 
   always_ff @(posedge clk) begin
     fin_q <= result;
+    sat_q <= overflow;
   end
 
   // OUTPUT STAGE
@@ -145,4 +148,7 @@
   assign out_valid = valid_q[4];
   assign out_sample = out_q;
 
+  // A clip counts on the edge that loads out_q, so it is qualified by valid_q[3] and not by out_valid.
+  assign out_clip = sat_q && valid_q[3];
+
 endmodule
--- a/rtl/dpc_ring.sv
+++ b/rtl/dpc_ring.sv
@@ -31,7 +31,8 @@
   input  logic [5:0]   st_active_set,
   input  logic [7:0]   st_updates,
   input  logic [7:0]   st_voids,
-  input  logic [3:0]   st_void_cause
+  input  logic [3:0]   st_void_cause,
+  input  logic         st_clip
 );
 
   localparam logic [7:0] ADDR_ID         = 8'h00;
@@ -51,6 +52,7 @@
   localparam logic [1:0] OP_READ = 2'd1;
 
   typedef struct packed {
+    logic        sat_clear;
     logic        correct_en;
     logic        adapt_en;
     logic [11:0] interval;
@@ -61,6 +63,7 @@
   } config_t;
 
   typedef struct packed {
+    logic        saturated;
     logic [3:0]  void_cause;
     logic [7:0]  voids;
     logic [7:0]  updates;
@@ -298,7 +301,7 @@
         ADDR_STEP: read_value[5:0] = step_q;
         ADDR_COEF_INDEX: read_value[5:0] = coef_index_q;
         ADDR_COEF_CMD: read_value[2:0] = {cmd_refused_q, cmd_done_q, coef_busy};
-        ADDR_STATUS: read_value = {status_copy_q.voids, status_copy_q.updates, 2'b00, status_copy_q.active_set, 5'b00000, cfg_pending_q, status_copy_q.loaded, core_ready_sync};
+        ADDR_STATUS: read_value = {status_copy_q.voids, status_copy_q.updates, 2'b00, status_copy_q.active_set, 4'b0000, status_copy_q.saturated, cfg_pending_q, status_copy_q.loaded, core_ready_sync};
         ADDR_VOID_CAUSE: read_value[3:0] = status_copy_q.void_cause;
         default: read_value = '0;
       endcase
@@ -629,13 +632,29 @@
     end
   end
 
+  // SATURATION CLEAR REQUEST
+  // A request rides in the next bundle and is dropped once that bundle is launched. A reset of either
+  // side drops it, so the bundle sent after a reset never clears the flag.
+  logic        sat_clear_q;
+  logic        cfg_launch;
+
+  always_ff @(posedge ring_clk) begin
+    if (ring_rst || !core_ready_sync) begin
+      sat_clear_q <= 1'b0;
+    end else if (write_ctrl && write_data[2]) begin
+      sat_clear_q <= 1'b1;
+    end else if (cfg_launch) begin
+      sat_clear_q <= 1'b0;
+    end
+  end
+
   // CONFIG HANDSHAKE, RING SIDE
   // A configuration is pending after a ring reset and while the core is in reset, so both resend it.
-  logic        cfg_launch;
   logic        cfg_hold_clk;
   config_t     config_value;
 
   assign config_value = '{
+    sat_clear:  sat_clear_q,
     correct_en: ctrl_correct_q,
     adapt_en:   ctrl_adapt_q,
     interval:   interval_q,
@@ -770,6 +789,20 @@
     end
   end
 
+  // SATURATION FLAG
+  // A clip on the edge that takes a clearing bundle is kept, so the set wins over the clear.
+  logic        saturated_q;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      saturated_q <= 1'b0;
+    end else if (st_clip) begin
+      saturated_q <= 1'b1;
+    end else if (cfg_take && cfg_hold_q.sat_clear) begin
+      saturated_q <= 1'b0;
+    end
+  end
+
   // COEF HANDSHAKE, CORE SIDE
   // A request that falls while the command runs was abandoned by a ring reset, so the result is dropped without an acknowledge.
   logic        coef_armed_q;
@@ -859,6 +892,7 @@
   assign status_take = status_req_sync && status_armed_q && !status_ack_q;
 
   assign status_value = '{
+    saturated:  saturated_q,
     void_cause: st_void_cause,
     voids:      st_voids,
     updates:    st_updates,
--- a/rtl/nukus_dpc.sv
+++ b/rtl/nukus_dpc.sv
@@ -73,6 +73,7 @@
   logic [7:0]   st_updates;
   logic [7:0]   st_voids;
   logic [3:0]   st_void_cause;
+  logic         clip;
 
   dpc_ring #(
     .TAPS (TAPS)
@@ -103,7 +104,8 @@
     .st_active_set  (seq_active_set),
     .st_updates     (st_updates),
     .st_voids       (st_voids),
-    .st_void_cause  (st_void_cause)
+    .st_void_cause  (st_void_cause),
+    .st_clip        (clip)
   );
 
   // CORRECTION FILTER
@@ -118,7 +120,8 @@
     .in_data   (tx_data),
     .coef      (coef),
     .out_valid (dac_valid),
-    .out_data  (dac_data)
+    .out_data  (dac_data),
+    .out_clip  (clip)
   );
 
   // SEQUENCER
