diff -ru a/rtl/fwd_apb.sv b/rtl/fwd_apb.sv
--- a/rtl/fwd_apb.sv
+++ b/rtl/fwd_apb.sv
@@ -29,7 +29,7 @@
   input  logic [5:0]  profile_w
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h46570102;
+  localparam logic [31:0] IDENTIFIER = 32'h46570103;
 
   typedef enum logic [1:0] {
     APB_IDLE,
@@ -42,6 +42,7 @@
   logic [1:0]  settle_count;
   logic        settled;
   logic        setup;
+  logic        access;
   logic [9:0]  index;
   logic        request;
   logic [2:0]  request_select;
@@ -78,6 +79,7 @@
 
   // a transfer whose setup cycle fell inside the reset is taken up in its access cycle
   assign setup = s_apb_psel & ~s_apb_pready & (apb_state == APB_IDLE);
+  assign access = s_apb_psel & s_apb_penable;
   assign index = s_apb_paddr[11:2];
   assign access_snapshot = ~s_apb_pwrite & ((index == 10'd1) | ((index >= 10'd4) & (index <= 10'd10)));
   assign access_control = s_apb_pwrite & (index == 10'd2);
@@ -129,7 +131,7 @@
           end
         end
         default: begin
-          if (ack_pclk) begin
+          if (ack_pclk & access) begin
             request <= 1'b0;
             s_apb_pready <= 1'b1;
             s_apb_prdata <= request_control ? 32'd0 : snapshot;
@@ -137,6 +139,13 @@
           end
         end
       endcase
+
+      // until an apb reset takes hold the master may drop a waiting transfer and begin the next, so a transfer that
+      // leaves its access cycle abandons its crossing and completes nothing
+      if (~access & (apb_state != APB_IDLE)) begin
+        request <= 1'b0;
+        apb_state <= APB_IDLE;
+      end
     end
   end
 
