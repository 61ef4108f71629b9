diff -ru a/rtl/fwd_apb.sv b/rtl/fwd_apb.sv
--- a/rtl/fwd_apb.sv
+++ b/rtl/fwd_apb.sv
@@ -24,10 +24,12 @@
   input  logic        hold,
   input  logic        busy,
   input  logic        output_valid,
+  input  logic        load_start,
+  input  logic        load_busy,
   input  logic [5:0]  profile_w
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h46570101;
+  localparam logic [31:0] IDENTIFIER = 32'h46570102;
 
   typedef enum logic [1:0] {
     APB_IDLE,
@@ -70,6 +72,8 @@
   logic [31:0] batch_count;
   logic        profile_error;
   logic        opcode_error;
+  logic        profile_good;
+  logic        profile_valid;
   logic        clear;
 
   // a transfer whose setup cycle fell inside the reset is taken up in its access cycle
@@ -180,7 +184,7 @@
   end
 
   // snapshot, held while the acknowledge is up
-  assign status_value = {10'd0, profile_w, 12'd0, output_valid, opcode_error, profile_error, busy};
+  assign status_value = {10'd0, profile_w, 11'd0, profile_valid, output_valid, opcode_error, profile_error, busy};
   assign counter_value[0] = status_value;
   assign counter_value[1] = seq_count;
   assign counter_value[2] = residue_count;
@@ -221,4 +225,22 @@
     end
   end
 
+  // the profile in use is complete: the last load that started has ended without a profile error. A load sets
+  // the flag at its start and a profile error clears it, and load_busy masks it until the load ends. Neither an
+  // APB reset nor a CONTROL clear changes it.
+  always_ff @(posedge core_clk) begin
+    if (core_reset) begin
+      profile_good <= 1'b0;
+    end else if (load_start) begin
+      profile_good <= 1'b1;
+    end else if (ev_profile_error) begin
+      profile_good <= 1'b0;
+    end
+  end
+
+  assign profile_valid = profile_good & ~load_busy;
+
+  // a profile error ends a load, so the flag never reads 1 between the error and the end of the load
+  assert property (@(posedge core_clk) disable iff (core_reset) !(ev_profile_error & ~load_busy));
+
 endmodule
diff -ru a/rtl/fwd_engine.sv b/rtl/fwd_engine.sv
--- a/rtl/fwd_engine.sv
+++ b/rtl/fwd_engine.sv
@@ -625,6 +625,8 @@
     .hold             (hold),
     .busy             (busy),
     .output_valid     (m_axis_tvalid),
+    .load_start       (load_start),
+    .load_busy        (load_busy),
     .profile_w        (profile_w)
   );
 
