diff -ru a/tb/fwd_engine_tb.sv b/tb/fwd_engine_tb.sv
--- a/tb/fwd_engine_tb.sv
+++ b/tb/fwd_engine_tb.sv
@@ -19,7 +19,7 @@
   localparam logic [11:0] RUN_COUNT_ADDRESS = 12'h020;
   localparam logic [11:0] HOLD_COUNT_ADDRESS = 12'h024;
   localparam logic [11:0] BATCH_COUNT_ADDRESS = 12'h028;
-  localparam logic [31:0] ID_VALUE = 32'h4657_0102;
+  localparam logic [31:0] ID_VALUE = 32'h4657_0103;
   localparam logic [31:0] OUTPUT_VALID = 32'h0000_0008;
   localparam logic [31:0] PROFILE_VALID = 32'h0000_0010;
   localparam int HOLD_LIMIT = 20000;
@@ -558,6 +558,7 @@
     bit settled;
     bit acknowledged;
     bit next_pready;
+    handshake_t handshake_before;
     string access;
     if (pready_checks && s_apb_pready !== expected_pready) begin
       access = s_apb_pwrite ? "a write to" : "a read of";
@@ -590,6 +591,7 @@
       if (!settled)
         settle_edges++;
       next_pready = 1'b0;
+      handshake_before = handshake;
       case (handshake)
         HANDSHAKE_IDLE:
           if (s_apb_psel && !expected_pready) begin
@@ -605,12 +607,19 @@
             handshake = HANDSHAKE_REQUEST;
           end
         default:
-          if (acknowledged) begin
+          if (acknowledged && s_apb_psel && s_apb_penable) begin
             handshake_request = 1'b0;
             next_pready = 1'b1;
             handshake = HANDSHAKE_IDLE;
           end
       endcase
+
+      // a waiting transfer seen out of its access cycle is abandoned, and this edge leaves the apb side idle even
+      // where it is the setup cycle of the next transfer, so that one is taken up at the edge after
+      if (handshake_before != HANDSHAKE_IDLE && !(s_apb_psel && s_apb_penable)) begin
+        handshake_request = 1'b0;
+        handshake = HANDSHAKE_IDLE;
+      end
       expected_pready = next_pready;
     end
   end
@@ -1439,6 +1448,198 @@
     check_registers();
   endtask
 
+  // how the master leaves a transfer that presetn falls in
+  typedef enum int {LEAVE_DROP, LEAVE_DROP_SELECT, LEAVE_NEXT, LEAVE_KEEP} leave_t;
+
+  // a read of HOLD_COUNT or a CONTROL clear with presetn low for four pclk cycles from the middle of the given quarter
+  // of a cycle after its setup cycle. At the fall a dropping master lowers psel and penable, lowers psel alone and
+  // lets penable lag until the next setup cycle, or starts the setup cycle of the next read at once by lowering
+  // penable and changing the address. The next read is of next_address. The wait states and value are those of the
+  // access that completes. Edges are counted from the end of the first setup cycle: the first that sees presetn low,
+  // the first that sees it high again and the end of the setup cycle of the access that completes.
+  task automatic access_across_reset(input bit write, input int quarter, input leave_t leave,
+                                     input logic [11:0] next_address, output int low_edge, output int high_edge,
+                                     output int setup_edge, output int waits, output logic [31:0] value,
+                                     output bit error);
+    realtime start;
+    realtime fall;
+    realtime rise;
+    value = '0;
+    error = 1'b0;
+    waits = 0;
+    setup_edge = 0;
+    wait (!apb_busy && handshake == HANDSHAKE_IDLE && settle_edges == 3 && acknowledge_seen == 3'b000
+          && request_seen == 3'b000 && !handshake_acknowledge && guard_edges == 15);
+    @(negedge pclk);
+    apb_busy = 1'b1;
+    s_apb_psel = 1'b1;
+    s_apb_penable = 1'b0;
+    s_apb_pwrite = write;
+    s_apb_paddr = write ? CONTROL_ADDRESS : HOLD_COUNT_ADDRESS;
+    s_apb_pwdata = write ? 32'h1 : $urandom;
+    @(posedge pclk);
+    start = $realtime;
+    fork
+      begin
+        #(apb_period * (quarter + 0.5) / 4.0);
+        fall = $realtime;
+        presetn = 1'b0;
+        #(apb_period * 4);
+        rise = $realtime;
+        presetn = 1'b1;
+      end
+      begin
+        // access cycle, unless a dropping master has left the transfer by then
+        if (quarter >= 2 || leave == LEAVE_KEEP) begin
+          @(negedge pclk);
+          s_apb_penable = 1'b1;
+        end
+
+        // dropped, then the next read. The address, direction and data of a dropped transfer stay on the bus until
+        // the next read, because the engine takes them at the edge after the setup cycle.
+        if (leave != LEAVE_KEEP) begin
+          wait (!presetn);
+          if (leave == LEAVE_NEXT) begin
+            s_apb_penable = 1'b0;
+            s_apb_pwrite = 1'b0;
+            s_apb_paddr = next_address;
+          end else begin
+            s_apb_psel = 1'b0;
+            if (leave == LEAVE_DROP)
+              s_apb_penable = 1'b0;
+            @(posedge pclk);
+            @(negedge pclk);
+            s_apb_psel = 1'b1;
+            s_apb_penable = 1'b0;
+            s_apb_pwrite = 1'b0;
+            s_apb_paddr = next_address;
+          end
+          @(posedge pclk);
+          setup_edge = int'(($realtime - start) / apb_period);
+          @(negedge pclk);
+          s_apb_penable = 1'b1;
+        end
+
+        forever begin
+          @(posedge pclk);
+          if (s_apb_pready) begin
+            value = s_apb_prdata;
+            error = s_apb_pslverr;
+            break;
+          end
+          waits++;
+          if (waits > APB_WAIT_LIMIT) begin
+            fail($sformatf("apb access across an apb reset in quarter %0d never completed", quarter));
+            break;
+          end
+        end
+        @(negedge pclk);
+        s_apb_psel = 1'b0;
+        s_apb_penable = 1'b0;
+        s_apb_pwrite = 1'b0;
+        s_apb_paddr = 12'($urandom);
+        s_apb_pwdata = $urandom;
+      end
+    join
+    low_edge = int'($ceil((fall - start) / apb_period));
+    high_edge = int'($ceil((rise - start) / apb_period));
+    apb_busy = 1'b0;
+    idle_cycles = 0;
+  endtask
+
+  // presetn falling in each quarter pclk cycle from the end of the setup cycle of a snapshot read or CONTROL clear to
+  // its s_apb_pready, on an idle engine. The reset takes hold at the third edge that sees presetn low. A kept transfer
+  // whose s_apb_pready is due before that completes with four wait states, and any other kept transfer is taken up
+  // again at the first edge out of reset, the third that sees presetn high. A dropped transfer is abandoned at the
+  // first edge that sees presetn low and never completes, and the next read is taken up at the first edge out of
+  // reset. A request taken up out of reset rises once the apb side has been out of reset for three edges, at the
+  // sixth edge that sees presetn high, and s_apb_pready three edges after that.
+  task automatic run_reset_quarters();
+    logic [31:0] value;
+    logic [31:0] sequences;
+    logic [31:0] run_count;
+    logic [31:0] hold_count;
+    logic [31:0] hold_expected;
+    logic [11:0] next_address;
+    longint zero_before;
+    longint taken;
+    leave_t leave;
+    bit hold_read;
+    bit cleared;
+    bit clear_expected;
+    string line;
+    string clears;
+    string what;
+    bit error;
+    int low_edge;
+    int high_edge;
+    int setup_edge;
+    int waits;
+    int expected;
+
+    sequences = register_memory[1];
+    read_register(RUN_COUNT_ADDRESS, run_count);
+    for (int write = 0; write < 2; write++) begin
+      for (int style = 0; style < 4; style++) begin
+        leave = leave_t'(style);
+        case (leave)
+          LEAVE_DROP: what = " dropped";
+          LEAVE_DROP_SELECT: what = " dropped by psel alone";
+          LEAVE_NEXT: what = " dropped by the next setup cycle";
+          default: what = " kept";
+        endcase
+        what = {write ? "CONTROL clear" : "HOLD_COUNT read", what};
+        case_name = {what, " across an apb reset"};
+        next_address = write ? HOLD_COUNT_ADDRESS : SEQ_COUNT_ADDRESS;
+        hold_read = write ? leave != LEAVE_KEEP : leave == LEAVE_KEEP;
+        line = "";
+        clears = "";
+        for (int quarter = 0; quarter < 16; quarter++) begin
+          zero_before = zero_cycle;
+          access_across_reset(write, quarter, leave, next_address, low_edge, high_edge, setup_edge, waits, value,
+                              error);
+          taken = capture_cycle;
+
+          // the reset takes hold at the third edge that sees presetn low, and an access taken up again raises
+          // s_apb_pready at the ninth edge that sees presetn high
+          if (leave == LEAVE_KEEP && low_edge + 2 > 4)
+            expected = 4;
+          else
+            expected = high_edge + 8 - setup_edge;
+          line = {line, $sformatf(" %0d", waits)};
+          if (waits != expected || error)
+            fail($sformatf("%s: presetn falls in quarter %0d, %0d wait states and pslverr %0d, expected %0d wait states",
+                           case_name, quarter, waits, error, expected));
+
+          // the clear's request rises at the first edge after its setup cycle, so a drop seen at that edge leaves
+          // no effect. The counters read afterwards show whether the engine cleared them.
+          if (write) begin
+            cleared = zero_cycle != zero_before;
+            clear_expected = leave == LEAVE_KEEP || low_edge > 1;
+            clears = {clears, cleared ? " 1" : " 0"};
+            if (cleared != clear_expected)
+              fail($sformatf("%s: presetn falls in quarter %0d and the clear %s", case_name, quarter,
+                             clear_expected ? "had no effect" : "took effect"));
+            if (cleared)
+              run_count = 0;
+          end
+          if (leave != LEAVE_KEEP && !write && value !== sequences)
+            fail($sformatf("%s: presetn falls in quarter %0d and the next read, of SEQ_COUNT, returns %h, expected %h",
+                           case_name, quarter, value, sequences));
+          hold_expected = 32'(taken - zero_cycle - 1) - run_count;
+          if (hold_read && value !== hold_expected)
+            fail($sformatf("%s: presetn falls in quarter %0d and HOLD_COUNT reads %0d, expected %0d", case_name,
+                           quarter, value, hold_expected));
+          if (write && leave == LEAVE_KEEP)
+            check_cycle_counts(run_count, hold_count);
+        end
+        $display("resets: %s, presetn falling in quarters 0 to 15, wait states of the access completed:%s", what, line);
+        if (write)
+          $display("resets: %s, presetn falling in quarters 0 to 15, clears taken:%s", what, clears);
+      end
+    end
+  endtask
+
   task automatic run_resets();
     logic [31:0] value;
     logic [31:0] settled;
@@ -1687,6 +1888,8 @@
     input_gap_max = 1;
     output_stall_pct = 0;
     output_stall_max = 1;
+
+    run_reset_quarters();
   endtask
 
   task automatic expect_apb(input bit write, input logic [11:0] address, input logic [31:0] data,
