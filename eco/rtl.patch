diff -ruN a/rtl/lander_lane.sv b/rtl/lander_lane.sv
--- a/rtl/lander_lane.sv
+++ b/rtl/lander_lane.sv
@@ -26,6 +26,7 @@
   input  logic position_fresh,
   input  logic [3:0] sweep_kp,
   input  logic [3:0] sweep_ki,
+  input  logic [9:0] sweep_clamp,
 
   output logic [63:0] sample,
   output logic sample_first,
@@ -252,6 +253,7 @@
   // first position reaches it, so the previous slot's last group keeps its own.
   logic [3:0] kp_latched;
   logic [3:0] ki_latched;
+  logic [9:0] clamp_latched;
   logic [3:0] kp;
   logic [3:0] ki;
   logic signed [27:0] error_scaled;
@@ -266,6 +268,7 @@
     if (first_stage[7]) begin
       kp_latched <= sweep_kp;
       ki_latched <= sweep_ki;
+      clamp_latched <= sweep_clamp;
     end
   end
 
@@ -274,17 +277,34 @@
     loop_intg_q <= error_scaled >>> ki;
   end
 
-  // Stage 4: drift update
-  // The proportional term only moves on here, so that a clamp on it can later
-  // take this stage with a whole cycle.
+  // Stage 4: clamp and drift update
+  // The clamp stage is one stage behind the gains, so the limit that the
+  // gains stage latches with them is already the new sweep's when the
+  // sweep's first position arrives here. A limit of zero turns the clamp off.
+  logic signed [27:0] clamp_high;
+  logic signed [27:0] clamp_low;
+  logic signed [27:0] loop_prop_clamped;
   logic signed [27:0] loop_prop_next_q;
   logic [27:0] loop_sum;
   logic [27:0] drift_next;
 
+  assign clamp_high = {8'd0, clamp_latched, 10'd0};
+  assign clamp_low = -clamp_high;
+
+  always_comb begin
+    loop_prop_clamped = loop_prop_q;
+    if (clamp_latched != 10'd0 && loop_prop_q > clamp_high) begin
+      loop_prop_clamped = clamp_high;
+    end
+    if (clamp_latched != 10'd0 && loop_prop_q < clamp_low) begin
+      loop_prop_clamped = clamp_low;
+    end
+  end
+
   assign drift_next = update_stage[8] ? drift_ring[4] + loop_intg_q : drift_ring[4];
 
   always_ff @(posedge context_clock) begin
-    loop_prop_next_q <= loop_prop_q;
+    loop_prop_next_q <= loop_prop_clamped;
     loop_sum <= frequency_ring[4] + drift_ring[4];
   end
 
diff -ruN a/rtl/lander_lane_detector.sv b/rtl/lander_lane_detector.sv
--- a/rtl/lander_lane_detector.sv
+++ b/rtl/lander_lane_detector.sv
@@ -22,6 +22,7 @@
   input  logic [2:0] sweep_tag,
   input  logic [3:0] sweep_kp,
   input  logic [3:0] sweep_ki,
+  input  logic [9:0] sweep_clamp,
   input  logic [7:0] sweep_coherence,
   input  logic [15:0] sweep_dtx,
 
@@ -82,6 +83,7 @@
     .position_fresh(position_fresh),
     .sweep_kp(sweep_kp),
     .sweep_ki(sweep_ki),
+    .sweep_clamp(sweep_clamp),
     .sample(sample),
     .sample_first(sample_first),
     .sample_used(sample_used),
diff -ruN a/rtl/lander_pucch.sv b/rtl/lander_pucch.sv
--- a/rtl/lander_pucch.sv
+++ b/rtl/lander_pucch.sv
@@ -68,6 +68,7 @@
   logic [15:0] reg_dtx;
   logic [3:0] reg_kp;
   logic [3:0] reg_ki;
+  logic [9:0] clamp_limit;
 
   // Slot close and banks
   logic slot_closed;
@@ -149,6 +150,7 @@
   logic [2:0] sweep_tag;
   logic [3:0] sweep_kp;
   logic [3:0] sweep_ki;
+  logic [9:0] sweep_clamp;
   logic [7:0] sweep_coherence;
   logic [15:0] sweep_dtx;
 
@@ -172,6 +174,7 @@
     .reg_dtx(reg_dtx),
     .reg_kp(reg_kp),
     .reg_ki(reg_ki),
+    .clamp_limit(clamp_limit),
     .reserve_ok(reserve_ok),
     .last_ok(last_ok),
     .bank_free(bank_free),
@@ -195,6 +198,7 @@
     .sweep_tag(sweep_tag),
     .sweep_kp(sweep_kp),
     .sweep_ki(sweep_ki),
+    .sweep_clamp(sweep_clamp),
     .sweep_coherence(sweep_coherence),
     .sweep_dtx(sweep_dtx)
   );
@@ -227,6 +231,7 @@
     .sweep_tag(sweep_tag),
     .sweep_kp(sweep_kp),
     .sweep_ki(sweep_ki),
+    .sweep_clamp(sweep_clamp),
     .sweep_coherence(sweep_coherence),
     .sweep_dtx(sweep_dtx),
     .report_valid(report_valid),
@@ -352,7 +357,8 @@
     .reg_coherence(reg_coherence),
     .reg_dtx(reg_dtx),
     .reg_kp(reg_kp),
-    .reg_ki(reg_ki)
+    .reg_ki(reg_ki),
+    .clamp_limit(clamp_limit)
   );
 
 endmodule
diff -ruN a/rtl/lander_register_file.sv b/rtl/lander_register_file.sv
--- a/rtl/lander_register_file.sv
+++ b/rtl/lander_register_file.sv
@@ -35,7 +35,8 @@
   output logic [7:0] reg_coherence,
   output logic [15:0] reg_dtx,
   output logic [3:0] reg_kp,
-  output logic [3:0] reg_ki
+  output logic [3:0] reg_ki,
+  output logic [9:0] clamp_limit
 );
 
   // Identity, with the revision byte from tie cells
@@ -43,7 +44,7 @@
   logic [31:0] identity;
 
   lander_revision #(
-    .Revision(8'h00)
+    .Revision(8'h01)
   ) revision (
     .revision(revision_byte)
   );
@@ -58,7 +59,7 @@
   localparam logic [7:0] AddressCoherence = 8'h08;
   localparam logic [7:0] AddressDtx = 8'h09;
   localparam logic [7:0] AddressLoopGains = 8'h0A;
-  localparam logic [7:0] AddressReserved = 8'h0B;
+  localparam logic [7:0] AddressClampLimit = 8'h0B;
 
   // Address decode
   logic select_user;
@@ -69,6 +70,7 @@
   logic select_coherence;
   logic select_dtx;
   logic select_loop_gains;
+  logic select_clamp_limit;
   logic known_address;
   logic writable_address;
 
@@ -80,6 +82,7 @@
   assign select_coherence = access_address == AddressCoherence;
   assign select_dtx = access_address == AddressDtx;
   assign select_loop_gains = access_address == AddressLoopGains;
+  assign select_clamp_limit = access_address == AddressClampLimit;
 
   assign writable_address = select_user
       | select_status
@@ -88,7 +91,7 @@
       | select_coherence
       | select_dtx
       | select_loop_gains
-      | (access_address == AddressReserved);
+      | select_clamp_limit;
   assign known_address = writable_address
       | (access_address == AddressId)
       | (access_address == AddressSlotCount);
@@ -199,7 +202,7 @@
 
   assign user_fresh = fresh;
 
-  // Thresholds and gains
+  // Thresholds, gains and clamp limit
   logic write_access;
 
   assign write_access = access && access_write;
@@ -210,6 +213,7 @@
       reg_dtx <= 16'd64;
       reg_kp <= 4'd2;
       reg_ki <= 4'd5;
+      clamp_limit <= 10'd0;
     end else begin
       if (write_access && select_coherence) begin
         reg_coherence <= access_data[7:0];
@@ -221,6 +225,9 @@
         reg_kp <= access_data[3:0];
         reg_ki <= access_data[7:4];
       end
+      if (write_access && select_clamp_limit) begin
+        clamp_limit <= access_data[9:0];
+      end
     end
   end
 
@@ -281,6 +288,7 @@
       AddressCoherence: access_read_data = {24'd0, reg_coherence};
       AddressDtx: access_read_data = {16'd0, reg_dtx};
       AddressLoopGains: access_read_data = {24'd0, reg_ki, reg_kp};
+      AddressClampLimit: access_read_data = {22'd0, clamp_limit};
       default: begin
         if (select_user) begin
           access_read_data = {3'd0, selected_entry};
diff -ruN a/rtl/lander_sweep_controller.sv b/rtl/lander_sweep_controller.sv
--- a/rtl/lander_sweep_controller.sv
+++ b/rtl/lander_sweep_controller.sv
@@ -26,6 +26,7 @@
   input  logic [15:0] reg_dtx,
   input  logic [3:0] reg_kp,
   input  logic [3:0] reg_ki,
+  input  logic [9:0] clamp_limit,
 
   input  logic reserve_ok,
   output logic last_ok,
@@ -53,6 +54,7 @@
   output logic [2:0] sweep_tag,
   output logic [3:0] sweep_kp,
   output logic [3:0] sweep_ki,
+  output logic [9:0] sweep_clamp,
   output logic [7:0] sweep_coherence,
   output logic [15:0] sweep_dtx
 );
@@ -137,6 +139,7 @@
       sweep_tag <= pending_tag;
       sweep_kp <= reg_kp;
       sweep_ki <= reg_ki;
+      sweep_clamp <= clamp_limit;
       sweep_coherence <= reg_coherence;
       sweep_dtx <= reg_dtx;
     end
