diff -ru a/model/fwd_model.py b/model/fwd_model.py
--- a/model/fwd_model.py
+++ b/model/fwd_model.py
@@ -92,6 +92,8 @@
         self.products = [0] * 4
         self.complete = False
         self.error = False
+        # PROFILE_VALID: the last load that started ended with the exact beat count
+        self.valid = False
         self._columns = None
 
     def _fill(self, words):
@@ -128,6 +130,7 @@
         except StopIteration:
             pass
         self.complete = len(beats) >= expected
+        self.valid = ended and len(beats) == expected
         if ended and len(beats) != expected:
             self.error = True
 
@@ -253,6 +256,7 @@
             "opcode_error": self.opcode_error,
             # every word has left when a run returns, because the model has no output back-pressure
             "output_valid": False,
+            "profile_valid": self.profile.valid,
             "width": self.profile.width,
             "row_pairs": self.row_pairs,
             "run_cycles": self.run_cycles,
diff -ru a/tb/fwd_engine_tb.sv b/tb/fwd_engine_tb.sv
--- a/tb/fwd_engine_tb.sv
+++ b/tb/fwd_engine_tb.sv
@@ -19,8 +19,9 @@
   localparam logic [11:0] RUN_COUNT_ADDRESS = 12'h020;
   localparam logic [11:0] HOLD_COUNT_ADDRESS = 12'h024;
   localparam logic [11:0] BATCH_COUNT_ADDRESS = 12'h028;
-  localparam logic [31:0] ID_VALUE = 32'h4657_0101;
+  localparam logic [31:0] ID_VALUE = 32'h4657_0102;
   localparam logic [31:0] OUTPUT_VALID = 32'h0000_0008;
+  localparam logic [31:0] PROFILE_VALID = 32'h0000_0010;
   localparam int HOLD_LIMIT = 20000;
 
   typedef enum int {GAP_NONE, GAP_INSIDE, GAP_LATE_BATCH_END} gap_mode_t;
@@ -30,6 +31,7 @@
   real core_period = 1.25;
   real apb_period = 5.018;
   realtime core_edge_time = 0.0;
+  realtime core_step = 0.0;
   realtime apb_edge_time = 0.0;
   logic core_clk = 1'b0;
   logic pclk = 1'b0;
@@ -42,6 +44,7 @@
     void'($value$plusargs("period_ns=%f", core_period));
     #(core_period / 2.0);
     forever begin
+      core_step = $realtime - core_edge_time;
       core_edge_time = $realtime;
       core_clk = 1'b1;
       half = core_period / 2.0;
@@ -195,6 +198,43 @@
   int results_taken = 0;
   int batches_taken = 0;
 
+  // profile packets taken since the last core reset. A load starts after the edge that took its header and no
+  // later than the edge that takes its first data beat. It ends no earlier than the edge that takes the last beat
+  // it writes, which is the tlast beat or the last expected one of a long packet.
+  typedef struct {
+    longint header;
+    longint first;
+    longint last;
+    longint ended;
+    int width;
+    int beats;
+    int expected;
+    bit exact;
+    int words_before;
+  } load_t;
+  load_t loads[$];
+  bit base_valid = 1'b0;
+  int base_width = 1;
+  bit input_profile = 1'b0;
+  int input_words = 0;
+  int capture_words = 0;
+  int core_resets = 0;
+  longint input_release = 0;
+
+  // STATUS reads by what PROFILE_VALID had to be
+  typedef enum int {VALID_LOADING, VALID_LOADED, VALID_UNLOADED, VALID_OPEN} valid_kind_t;
+  int valid_reads[4] = '{default: 0};
+  int valid_waiting_reads = 0;
+  int aimed_reads = 0;
+  int aimed_misses = 0;
+
+  // STATUS reads are checked for PROFILE_VALID here, in one place, because Verilator inlines apb_access at each
+  // of its many calls and the check would be copied into every one
+  logic [31:0] status_read;
+  event status_taken;
+  always @(status_taken)
+    check_profile_valid(status_read);
+
   // apb master
   bit apb_busy = 1'b0;
   string apb_context = "";
@@ -240,6 +280,126 @@
       status_low_reads++;
   endfunction
 
+  function automatic int profile_beats(input int width);
+    return 3 + 8 * width + 160 * ((width + 7) / 8);
+  endfunction
+
+  // profile packets and the output words ahead of each, from the beats taken at the input
+  function automatic void track_input();
+    int index;
+    int width;
+    if (!input_in_packet) begin
+      input_profile = s_axis_tuser && s_axis_tdata[7:0] == 8'h01;
+      if (!s_axis_tuser || s_axis_tdata[7:0] == 8'h02)
+        input_words++;
+      if (input_profile) begin
+        width = int'(s_axis_tdata[13:8]) + 1;
+        loads.push_back('{header: core_cycles, first: -1, last: s_axis_tlast ? core_cycles : -1, ended: -1,
+                          width: width, beats: 1, expected: profile_beats(width), exact: 1'b0,
+                          words_before: input_words});
+      end
+    end else if (input_profile && loads.size() != 0) begin
+      index = loads.size() - 1;
+      loads[index].beats++;
+      if (loads[index].beats == 2)
+        loads[index].first = core_cycles;
+      if (loads[index].beats == loads[index].expected
+          || (s_axis_tlast && loads[index].beats < loads[index].expected)) begin
+        loads[index].last = core_cycles;
+        loads[index].exact = s_axis_tlast && loads[index].beats == loads[index].expected;
+      end
+    end
+  endfunction
+
+  // with the engine drained every load has ended, and the last one decides the bit
+  function automatic bit settled_valid();
+    return loads.size() != 0 ? loads[loads.size() - 1].exact : base_valid;
+  endfunction
+
+  function automatic void settle_loads();
+    base_valid = settled_valid();
+    if (loads.size() != 0)
+      base_width = loads[loads.size() - 1].width;
+    loads.delete();
+    input_words = words_received;
+  endfunction
+
+  function automatic logic [31:0] settled_status();
+    return register_memory[6] | (settled_valid() ? PROFILE_VALID : 32'h0);
+  endfunction
+
+  // PROFILE_VALID and W - 1 of a STATUS snapshot taken at capture_cycle. A load is known to have started once its
+  // first data beat was taken before that edge, or once W - 1 shows its width where the previous width differs.
+  // It is known to have ended once its last beat was taken and a snapshot showed busy 0, or once a word from
+  // behind it was taken.
+  function automatic void check_profile_valid(input logic [31:0] status);
+    longint taken;
+    int current;
+    int next;
+    int width;
+    int width_before;
+    bit allowed[2];
+    bit widths_open;
+    valid_kind_t kind;
+    taken = capture_cycle;
+    width = int'(status[21:16]) + 1;
+    current = -1;
+    foreach (loads[index])
+      if (loads[index].first >= 0 && loads[index].first < taken)
+        current = index;
+    next = current + 1;
+    width_before = current < 0 ? base_width : loads[current].width;
+    if (next < loads.size() && loads[next].header < taken - 1 && width == loads[next].width
+        && width != width_before) begin
+      current = next;
+      width_before = width;
+    end
+
+    allowed = '{1'b0, 1'b0};
+    if (current < 0) begin
+      allowed[base_valid] = 1'b1;
+      kind = base_valid ? VALID_LOADED : VALID_UNLOADED;
+    end else if (loads[current].last < 0 || loads[current].last >= taken) begin
+      allowed[0] = 1'b1;
+      kind = VALID_LOADING;
+    end else if (!loads[current].exact) begin
+      allowed[0] = 1'b1;
+      kind = VALID_UNLOADED;
+    end else if (!status[0] || capture_words > loads[current].words_before
+                 || (loads[current].ended >= 0 && loads[current].ended <= taken)) begin
+      allowed[1] = 1'b1;
+      kind = VALID_LOADED;
+    end else begin
+      allowed = '{1'b1, 1'b1};
+      kind = VALID_OPEN;
+    end
+    if (current >= 0 && loads[current].last >= 0 && loads[current].last < taken && !status[0]
+        && (loads[current].ended < 0 || taken < loads[current].ended))
+      loads[current].ended = taken;
+
+    // a header taken two or more edges back may have started its load, unless W - 1 shows it has not
+    next = current + 1;
+    widths_open = 1'b0;
+    if (next < loads.size() && loads[next].header < taken - 1) begin
+      if (loads[next].last != loads[next].header && width == width_before && width != loads[next].width) begin
+        valid_waiting_reads++;
+      end else begin
+        allowed[0] = 1'b1;
+        widths_open = 1'b1;
+        if (kind != VALID_LOADING && kind != VALID_UNLOADED)
+          kind = VALID_OPEN;
+      end
+    end
+    valid_reads[kind]++;
+
+    if (!allowed[status[4]])
+      fail($sformatf("%s: STATUS reads %h at core cycle %0d, PROFILE_VALID must be %0d", case_name, status, taken,
+                     !status[4]));
+    if (!widths_open && width != width_before)
+      fail($sformatf("%s: STATUS reads %h at core cycle %0d, W - 1 must be %0d", case_name, status, taken,
+                     width_before - 1));
+  endfunction
+
   // core edge: transfers, stability and the reset window
   always @(posedge core_clk) begin
     bit quiet;
@@ -253,10 +413,15 @@
       handshake_acknowledge = 1'b0;
       guard_edges = 0;
       zero_cycle = core_cycles;
+      loads.delete();
+      base_valid = 1'b0;
+      base_width = 1;
+      core_resets++;
     end else begin
       if (request_seen[2] && !handshake_acknowledge && guard_edges == 15) begin
         handshake_acknowledge = 1'b1;
         capture_cycle = core_cycles;
+        capture_words = words_received;
         if (handshake_clear)
           zero_cycle = core_cycles;
       end else if (!request_seen[2]) begin
@@ -273,6 +438,7 @@
         first_sequence_cycle = core_cycles;
         first_sequence_time = $realtime;
       end
+      track_input();
       input_in_packet = !s_axis_tlast;
     end
 
@@ -330,10 +496,10 @@
     if (!s_axis_tvalid || input_taken) begin
       s_axis_tvalid = 1'b0;
       {s_axis_tuser, s_axis_tlast, s_axis_tkeep, s_axis_tdata} = 74'({$urandom, $urandom, $urandom});
-      if (beat_queue.size() != 0) begin
+      if (beat_queue.size() != 0 && core_cycles + 1 >= input_release) begin
         if (gap_queue[0] != 0)
           gap_queue[0] = gap_queue[0] - 1;
-        else if (input_gap_pct != 0 && $urandom_range(99) < input_gap_pct)
+        else if (input_gap_pct != 0 && core_cycles + 1 != input_release && $urandom_range(99) < input_gap_pct)
           gap_queue[0] = $urandom_range(input_gap_max, 1) - 1;
         else begin
           next_beat = beat_queue.pop_front();
@@ -472,6 +638,9 @@
     $display("apb wait states (waits:transfers): immediate%s, crossing%s", immediate_line, crossing_line);
     $display("STATUS reads with m_axis_tvalid high over the access %0d, low %0d, changing %0d", status_high_reads,
              status_low_reads, status_mixed_reads);
+    $display("STATUS reads by PROFILE_VALID: %0d loading, %0d loaded, %0d unloaded, %0d either value, %0d with a load waiting",
+             valid_reads[VALID_LOADING], valid_reads[VALID_LOADED], valid_reads[VALID_UNLOADED],
+             valid_reads[VALID_OPEN], valid_waiting_reads);
     $display("FIGURE cycles %0d", core_cycles);
     if (errors == 0)
       $display("BENCH PASS");
@@ -531,6 +700,7 @@
     load_case(name);
 
     words_received = 0;
+    settle_loads();
     stall_index_queue.delete();
     stall_length_queue.delete();
     stall_cycles = 0;
@@ -594,11 +764,13 @@
   // apb master
   task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] value, output bit error, output int waits, output bit aborted);
+    int resets_before;
     value = '0;
     error = 1'b0;
     waits = 0;
     aborted = 1'b0;
     @(negedge pclk);
+    resets_before = core_resets;
     apb_abort = 1'b0;
     apb_busy = 1'b1;
     access_saw_low = 1'b0;
@@ -620,8 +792,13 @@
         value = s_apb_prdata;
         error = s_apb_pslverr;
         idle_cycles = 0;
-        if (!write && !error && address[11:2] == STATUS_ADDRESS[11:2])
+        if (!write && !error && address[11:2] == STATUS_ADDRESS[11:2]) begin
           check_output_valid(value);
+          if (core_resets == resets_before) begin
+            status_read = value;
+            -> status_taken;
+          end
+        end
         break;
       end
       waits++;
@@ -676,7 +853,7 @@
     expect_register(CODE_COUNT_ADDRESS, register_memory[3], "CODE_COUNT");
     expect_register(LONG_COUNT_ADDRESS, register_memory[4], "LONG_COUNT");
     expect_register(BATCH_COUNT_ADDRESS, register_memory[5], "BATCH_COUNT");
-    expect_register(STATUS_ADDRESS, register_memory[6], "STATUS");
+    expect_register(STATUS_ADDRESS, settled_status(), "STATUS");
     check_cycle_counts(run_count, hold_count);
     $display("%s: RUN_COUNT %0d, HOLD_COUNT %0d", case_name, run_count, hold_count);
     if (run_count !== register_memory[7])
@@ -736,6 +913,263 @@
     end
   endtask
 
+  // software's wait for a load, STATUS read until busy is 0
+  task automatic read_until_idle(output logic [31:0] value);
+    for (int count = 0; count < 100; count++) begin
+      read_register(STATUS_ADDRESS, value);
+      if (!value[0])
+        return;
+    end
+    fail($sformatf("%s: STATUS busy did not fall", case_name));
+  endtask
+
+  // STATUS read back to back until done
+  task automatic watch_profile(ref bit done);
+    logic [31:0] value;
+    while (!done)
+      read_register(STATUS_ADDRESS, value);
+  endtask
+
+  // a profile packet whose words are random, as only its beat count matters to PROFILE_VALID
+  function automatic void make_profile(input int width, input int beats, ref logic [73:0] packet[$]);
+    logic [63:0] word;
+    packet.delete();
+    for (int index = 0; index < beats; index++) begin
+      word = {$urandom, $urandom};
+      if (index == 0)
+        word[15:0] = {2'b00, 6'(width - 1), 8'h01};
+      packet.push_back({1'b1, index == beats - 1, 8'hFF, word});
+    end
+  endfunction
+
+  task automatic send_beats(ref logic [73:0] packet[$]);
+    foreach (packet[index]) begin
+      beat_queue.push_back(packet[index]);
+      gap_queue.push_back(0);
+    end
+    while (beat_queue.size() != 0 || s_axis_tvalid)
+      @(posedge core_clk);
+  endtask
+
+  // a STATUS read whose capture edge is known before it starts. The request rises at the second pclk edge after
+  // the setup phase begins, and the core takes it at its third edge after that. The beat is put on the input so
+  // that it is taken offset edges ahead of the capture, so tready must be 1 by then.
+  task automatic aimed_read(input int offset, input logic [73:0] beat, output longint captured,
+                            output logic [31:0] value);
+    realtime request_time;
+    real edges;
+    longint predicted;
+    wait (!apb_busy && handshake == HANDSHAKE_IDLE && settle_edges == 3 && acknowledge_seen == 3'b000
+          && request_seen == 3'b000 && !handshake_acknowledge && guard_edges == 15);
+    forever begin
+      @(posedge pclk);
+      request_time = $realtime + 2.0 * apb_period;
+      edges = (request_time - core_edge_time) / core_step;
+      predicted = core_cycles + longint'($floor(edges)) + 3;
+      if (edges - $floor(edges) > 0.05 && edges - $floor(edges) < 0.95 && predicted - offset > core_cycles + 1)
+        break;
+    end
+    input_release = predicted - offset;
+    beat_queue.push_back(beat);
+    gap_queue.push_back(0);
+    read_register(STATUS_ADDRESS, value);
+    captured = capture_cycle;
+    aimed_reads++;
+    if (captured != predicted)
+      aimed_misses++;
+    input_release = 0;
+  endtask
+
+  // next offset to try for an edge whose sides are not yet seen one edge apart
+  function automatic int next_offset(input int lower, input int upper, input int guess);
+    if (lower == -1000 && upper == 1000)
+      return guess;
+    if (upper == 1000)
+      return lower + 4;
+    if (lower == -1000)
+      return upper - 4;
+    return (lower + upper) / 2;
+  endfunction
+
+  // PROFILE_VALID next to the edges of lone loads, with each trial aiming one read at the start and one at the end.
+  // The start edge is the one at which W - 1 takes the new value. At the end both the rise of PROFILE_VALID and the
+  // fall of busy are bracketed by reads one core edge apart.
+  task automatic run_profile_edges();
+    logic [73:0] packet[$];
+    logic [73:0] last_beat;
+    logic [31:0] value;
+    longint captured;
+    int start_before;
+    int start_after;
+    int end_before;
+    int end_after;
+    int rise_before;
+    int rise_after;
+    int offset;
+    int width;
+    int trials;
+    string start_line;
+    string end_line;
+
+    case_name = "load edges";
+    input_gap_pct = 30;
+    input_gap_max = 4;
+    output_stall_pct = 30;
+    output_stall_max = 4;
+    settle_loads();
+    make_profile(1, profile_beats(1), packet);
+    send_beats(packet);
+    read_until_idle(value);
+    if (value[4] !== 1'b1)
+      fail($sformatf("%s: STATUS reads %h after a complete load", case_name, value));
+
+    start_before = -1000;
+    start_after = 1000;
+    end_before = -1000;
+    end_after = 1000;
+    rise_before = -1000;
+    rise_after = 1000;
+    start_line = "";
+    end_line = "";
+    width = 1;
+    trials = 0;
+    while (trials < 24
+           && (start_after != start_before + 1 || end_after != end_before + 1 || rise_after != rise_before + 1)) begin
+      trials++;
+      width = width == 1 ? 2 : 1;
+      make_profile(width, profile_beats(width), packet);
+
+      // start edge, with the bit at 1 from the load before
+      aimed_read(next_offset(start_before, start_after, 6), packet.pop_front(), captured, value);
+      offset = int'(captured - loads[loads.size() - 1].header);
+      start_line = {start_line, $sformatf(" %0d:%0d/%0d", offset, value[21:16] + 1, value[4])};
+      if (int'(value[21:16]) + 1 == width) begin
+        if (offset < start_after)
+          start_after = offset;
+        if (value[4] !== 1'b0)
+          fail($sformatf("%s: STATUS reads %h %0d edges after the header, with the new W - 1", case_name, value,
+                         offset));
+      end else begin
+        if (offset > start_before)
+          start_before = offset;
+        if (value[4] !== 1'b1)
+          fail($sformatf("%s: STATUS reads %h %0d edges after the header, with the old W - 1", case_name, value,
+                         offset));
+      end
+
+      // end edge
+      last_beat = packet.pop_back();
+      send_beats(packet);
+      repeat (8) @(posedge core_clk);
+      if (rise_after != rise_before + 1)
+        offset = next_offset(rise_before, rise_after, 6);
+      else
+        offset = next_offset(end_before, end_after, rise_after);
+      aimed_read(offset, last_beat, captured, value);
+      offset = int'(captured - loads[loads.size() - 1].last);
+      end_line = {end_line, $sformatf(" %0d:%0d/%0d", offset, value[0], value[4])};
+      if (value[0] && offset > end_before)
+        end_before = offset;
+      if (!value[0] && offset < end_after)
+        end_after = offset;
+      if (!value[4] && offset > rise_before)
+        rise_before = offset;
+      if (value[4] && offset < rise_after)
+        rise_after = offset;
+      if (!value[0] && value[4] !== 1'b1)
+        fail($sformatf("%s: STATUS reads %h %0d edges after the last beat", case_name, value, offset));
+      if (rise_after <= rise_before || end_after <= end_before)
+        fail($sformatf("%s: STATUS reads %h %0d edges after the last beat, out of order with the trials before",
+                       case_name, value, offset));
+      read_until_idle(value);
+    end
+    $display("load edges: offset from the header:W/PROFILE_VALID%s", start_line);
+    $display("load edges: offset from the last beat:busy/PROFILE_VALID%s", end_line);
+    $display("load edges: %0d trials, %0d of %0d aimed reads taken at another edge", trials, aimed_misses, aimed_reads);
+    if (start_after != start_before + 1)
+      fail($sformatf("%s: no reads one edge apart on both sides of a load start (%0d, %0d)", case_name, start_before,
+                     start_after));
+    else
+      $display("load edges: load start read at %0d and %0d edges after the header", start_before, start_after);
+    if (end_after != end_before + 1 || rise_after != rise_before + 1)
+      fail($sformatf("%s: no reads one edge apart on both sides of a load end (busy %0d, %0d, PROFILE_VALID %0d, %0d)",
+                     case_name, end_before, end_after, rise_before, rise_after));
+    else
+      $display("load edges: load end read at %0d and %0d edges after the last beat, busy 1 and 0 at %0d and %0d",
+               rise_before, rise_after, end_before, end_after);
+
+    // the load ends where the loader leaves it and busy falls one edge later, so PROFILE_VALID reads 0 at the last
+    // edge but one that reads busy 1 and 1 at the last
+    if (rise_before != end_before - 1)
+      fail($sformatf("%s: PROFILE_VALID reads 0 up to %0d edges after the last beat and busy 1 up to %0d", case_name,
+                     rise_before, end_before));
+  endtask
+
+  // each step leaves the engine idle with the STATUS given
+  task automatic run_profile_errors();
+    logic [73:0] packet[$];
+    logic [31:0] value;
+    logic [31:0] expected;
+    bit done;
+    int width;
+    int beats;
+    string step;
+
+    case_name = "incomplete loads";
+    read_until_idle(expected);
+    if (expected[4] !== 1'b1 || expected[3] !== 1'b0)
+      fail($sformatf("%s: STATUS reads %h after a complete load", case_name, expected));
+    for (int index = 0; index < 10; index++) begin
+      width = 0;
+      case (index)
+        0: begin step = "a short packet"; width = 2; beats = 100; end
+        1: step = "a CONTROL clear after it";
+        2: begin step = "an opcode error after it"; make_profile(1, 3, packet); packet[0][7:0] = 8'h03; end
+        3: begin step = "a complete load"; width = 3; beats = profile_beats(3); end
+        4: begin step = "an opcode error after it"; make_profile(1, 2, packet); packet[0][7:0] = 8'hFF; end
+        5: begin step = "a long packet"; width = 3; beats = profile_beats(3) + 5; end
+        6: begin step = "a complete load with PROFILE_ERROR set"; width = 1; beats = profile_beats(1); end
+        7: begin step = "a header alone"; width = 4; beats = 1; end
+        8: begin step = "a complete load"; width = 2; beats = profile_beats(2); end
+        default: step = "a CONTROL clear after it";
+      endcase
+      if (width != 0)
+        make_profile(width, beats, packet);
+      if (index == 1 || index == 9) begin
+        control_clear();
+      end else begin
+        done = 1'b0;
+        fork
+          begin
+            send_beats(packet);
+            repeat (20) @(posedge core_clk);
+            done = 1'b1;
+          end
+          watch_profile(done);
+        join
+      end
+      read_until_idle(value);
+
+      // the expected STATUS, busy and OUTPUT_VALID 0
+      if (width != 0) begin
+        expected[22:16] = 7'(width - 1);
+        expected[4] = beats == profile_beats(width);
+        expected[1] = expected[1] | !expected[4];
+      end
+      if (index == 2 || index == 4)
+        expected[2] = 1'b1;
+      if (index == 1 || index == 9)
+        expected[2:1] = 2'b00;
+      $display("incomplete loads: STATUS %h after %s", value, step);
+      if (value !== expected)
+        fail($sformatf("%s: STATUS reads %h after %s, expected %h", case_name, value, step, expected));
+    end
+    input_gap_pct = 0;
+    input_gap_max = 1;
+    output_stall_pct = 0;
+    output_stall_max = 1;
+  endtask
+
   // runs
   task automatic run_workload();
     real cells_per_cycle;
@@ -861,11 +1295,48 @@
   endtask
 
   task automatic run_batches();
+    int phase_reads[4];
+    int phase_waiting;
+    bit done;
     output_stall_pct = 10;
     start_case("batches", GAP_LATE_BATCH_END);
     wait_drained();
     output_stall_pct = 0;
     check_registers();
+
+    // again from a core reset under 30% input gaps and stalls, with STATUS read back to back. The bit is 0 until
+    // the first load ends, stays 1 while the reload waits behind sequences and is 0 while the reload runs.
+    core_reset_pulse(4);
+    input_gap_pct = 30;
+    input_gap_max = 8;
+    output_stall_pct = 30;
+    output_stall_max = 8;
+    phase_reads = valid_reads;
+    phase_waiting = valid_waiting_reads;
+    done = 1'b0;
+    fork
+      begin
+        repeat (100) @(posedge core_clk);
+        start_case("batches");
+        wait_drained();
+        done = 1'b1;
+      end
+      watch_profile(done);
+    join
+    input_gap_pct = 0;
+    input_gap_max = 1;
+    output_stall_pct = 0;
+    output_stall_max = 1;
+    check_registers();
+    foreach (phase_reads[kind])
+      phase_reads[kind] = valid_reads[kind] - phase_reads[kind];
+    phase_waiting = valid_waiting_reads - phase_waiting;
+    $display("batches: PROFILE_VALID reads %0d loading, %0d loaded, %0d unloaded, %0d either value, %0d with a load waiting",
+             phase_reads[VALID_LOADING], phase_reads[VALID_LOADED], phase_reads[VALID_UNLOADED],
+             phase_reads[VALID_OPEN], phase_waiting);
+    if (phase_reads[VALID_LOADING] == 0 || phase_reads[VALID_LOADED] == 0 || phase_reads[VALID_UNLOADED] == 0
+        || phase_waiting == 0)
+      fail("batches: PROFILE_VALID was not read before, in and after a load and with a load waiting");
   endtask
 
   // counters read while they count, each within the words taken before and after its transfer
@@ -950,7 +1421,7 @@
     if (batches > batches_taken - batches_before || batches + batches_after + 2 < batches_taken)
       fail($sformatf("%s: BATCH_COUNT %0d, but %0d end-of-batch words were taken after the clear began and %0d after it ended",
                      case_name, batches, batches_taken - batches_before, batches_taken - batches_after));
-    expect_register(STATUS_ADDRESS, register_memory[6], "STATUS");
+    expect_register(STATUS_ADDRESS, settled_status(), "STATUS");
     check_cycle_counts(run_count, hold_count);
     if (run_count >= register_memory[7])
       fail($sformatf("%s: RUN_COUNT %0d is not below the case's %0d", case_name, run_count, register_memory[7]));
@@ -1054,7 +1525,7 @@
         end
       join
       $display("resets: STATUS read across a core reset in its cycle %0d returned %h after %h", cycle, value, settled);
-      if (error || aborted || (value !== settled && value[3] !== 1'b0))
+      if (error || aborted || (value !== settled && (value[3] !== 1'b0 || value[4] !== 1'b0)))
         fail($sformatf("STATUS read across a core reset in its cycle %0d returned %h, error %0d, after %h", cycle, value,
                        error, settled));
       read_register(STATUS_ADDRESS, value);
@@ -1173,6 +1644,49 @@
         $display("resets: CONTROL clear cut by an apb reset %0d cycles after its setup had no effect", cycle);
       check_cycle_counts(run_count, hold_count);
     end
+
+    // PROFILE_VALID over core resets after complete loads, read at the first edge at which the core may take the
+    // request (the sixteenth after the last edge in reset, rule 4 of the wait states)
+    input_gap_pct = 30;
+    input_gap_max = 8;
+    output_stall_pct = 30;
+    output_stall_max = 8;
+    for (int count = 0; count < 3; count++) begin
+      case_name = "first read after a core reset";
+      expect_register(STATUS_ADDRESS, (settled_status() & 32'h007F_0000) | PROFILE_VALID, "STATUS before the reset");
+      core_reset_pulse(4);
+      read_register(STATUS_ADDRESS, value);
+      if (capture_cycle != zero_cycle + 16)
+        fail($sformatf("%s: taken %0d edges after the reset, not at the first edge allowed", case_name,
+                       capture_cycle - zero_cycle));
+      if (value !== 32'h0)
+        fail($sformatf("%s: STATUS reads %h", case_name, value));
+      start_case("resets_small");
+      wait_drained();
+      check_registers();
+    end
+
+    // apb resets alone while results flow, with STATUS in the first access after each, whose setup phase ends at
+    // the first or second edge that sees presetn high
+    control_clear();
+    start_case("resets_traffic");
+    for (int count = 0; count < 3; count++) begin
+      wait (words_received > 0);
+      repeat ($urandom_range(600, 50)) @(posedge core_clk);
+      apb_reset_pulse(4);
+      apb_context = "first access after an apb reset in traffic";
+      apb_access(1'b0, STATUS_ADDRESS, '0, value, error, waits, aborted);
+      if (error || aborted || (waits != 8 && waits != 7) || value[4] !== 1'b1)
+        fail($sformatf("%s: STATUS reads %h with %0d wait states in the first access after an apb reset", case_name,
+                       value, waits));
+      apb_context = "";
+    end
+    wait_drained();
+    check_registers();
+    input_gap_pct = 0;
+    input_gap_max = 1;
+    output_stall_pct = 0;
+    output_stall_max = 1;
   endtask
 
   task automatic expect_apb(input bit write, input logic [11:0] address, input logic [31:0] data,
@@ -1213,8 +1727,11 @@
         end
       end
       mask = addresses[index] == STATUS_ADDRESS ? ~OUTPUT_VALID : '1;
-      if (addresses[index] == STATUS_ADDRESS && s_apb_pready && !s_apb_pslverr)
+      if (addresses[index] == STATUS_ADDRESS && s_apb_pready && !s_apb_pslverr) begin
         check_output_valid(s_apb_prdata);
+        status_read = s_apb_prdata;
+        -> status_taken;
+      end
       if ((s_apb_prdata & mask) !== (expected[index] & mask) || s_apb_pslverr)
         fail($sformatf("%s: read %0d of %h returned %h, pslverr %0d, expected %h", what, index, addresses[index],
                        s_apb_prdata, s_apb_pslverr, expected[index]));
@@ -1248,7 +1765,7 @@
     // control clears counters and sticky bits but not the profile size
     control_clear();
     case_name = "after CONTROL";
-    expect_register(STATUS_ADDRESS, register_memory[6] & 32'h007F_0000, "STATUS");
+    expect_register(STATUS_ADDRESS, settled_status() & 32'h007F_0010, "STATUS");
     expect_register(SEQ_COUNT_ADDRESS, 32'h0, "SEQ_COUNT");
     expect_register(RESIDUE_COUNT_ADDRESS, 32'h0, "RESIDUE_COUNT");
     expect_register(CODE_COUNT_ADDRESS, 32'h0, "CODE_COUNT");
@@ -1284,15 +1801,15 @@
       fail($sformatf("CONTROL reads %h, pslverr %0d", value, error));
     expect_register(ID_ADDRESS, ID_VALUE, "ID after writes");
     expect_register(SEQ_COUNT_ADDRESS, sequences, "SEQ_COUNT after writes");
-    expect_register(STATUS_ADDRESS, register_memory[6], "STATUS after writes");
+    expect_register(STATUS_ADDRESS, settled_status(), "STATUS after writes");
 
     // back-to-back reads at the rated clocks and with core_clk at half rate
     burst_addresses = {SEQ_COUNT_ADDRESS, STATUS_ADDRESS, RESIDUE_COUNT_ADDRESS, ID_ADDRESS, BATCH_COUNT_ADDRESS,
                        CODE_COUNT_ADDRESS, SEQ_COUNT_ADDRESS, LONG_COUNT_ADDRESS, RESIDUE_COUNT_ADDRESS,
                        STATUS_ADDRESS, BATCH_COUNT_ADDRESS, SEQ_COUNT_ADDRESS};
-    burst_values = {register_memory[1], register_memory[6], register_memory[2], ID_VALUE, register_memory[5],
+    burst_values = {register_memory[1], settled_status(), register_memory[2], ID_VALUE, register_memory[5],
                     register_memory[3], register_memory[1], register_memory[4], register_memory[2],
-                    register_memory[6], register_memory[5], register_memory[1]};
+                    settled_status(), register_memory[5], register_memory[1]};
     expect_burst(burst_addresses, burst_values, "back-to-back reads");
 
     // the acknowledge of a read is still falling when the next read starts, so the handshake must wait for it
@@ -1308,6 +1825,10 @@
     start_case("edges_c");
     wait_drained();
     check_registers();
+
+    // PROFILE_VALID at the edges of complete loads, then over incomplete loads, clears and opcode errors
+    run_profile_edges();
+    run_profile_errors();
   endtask
 
   initial begin
