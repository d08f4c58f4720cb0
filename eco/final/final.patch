diff -ruN a/rtl/budgie_cp.sv b/rtl/budgie_cp.sv
--- a/rtl/budgie_cp.sv	2026-12-24 00:55:10.637161623 +0000
+++ b/rtl/budgie_cp.sv	2026-12-24 00:55:10.642835256 +0000
@@ -59,8 +59,17 @@
   logic cfg_logic_rst_n;
   logic cfg_phase;
   logic common_hold;
-  logic core_release;
-  logic core_rst_n;
+  // core reset copies: time base, registers and event port, merge, prompt window, delayed window,
+  // then each lane's heap, then each lane's skids and arbiter
+  localparam int RELEASE_TIME_BASE = 0;
+  localparam int RELEASE_REGISTERS = 1;
+  localparam int RELEASE_MERGE = 2;
+  localparam int RELEASE_WINDOW = 3;
+  localparam int RELEASE_DELAYED = 4;
+  localparam int RELEASE_HEAP = 5;
+  localparam int RELEASE_FRONT = RELEASE_HEAP + LANES;
+  localparam int RELEASE_COPIES = RELEASE_FRONT + LANES;
+  logic [RELEASE_COPIES-1:0] core_rst_n;
 
   // Only a reset of both domains together stops clk_cfg, so either reset alone keeps the other side clocked.
   reset_sync u_common_reset_sync (
@@ -124,15 +133,18 @@
     end
   end
 
-  always_ff @(posedge clk_core or negedge common_rst_n) begin
-    if (!common_rst_n) begin
-      core_release <= 1'b0;
-    end else begin
-      core_release <= core_sync_rst_n && !common_hold;
-    end
-  end
-
-  assign core_rst_n = test_mode ? rst_core_n : core_release;
+  // Each unit takes its own copy of the core reset release, placed beside its loads.
+  core_reset_release #(
+    .COPIES(RELEASE_COPIES)
+  ) u_core_release (
+    .clk       (clk_core),
+    .clear_n   (common_rst_n),
+    .rst_in_n  (core_sync_rst_n),
+    .hold      (common_hold),
+    .test_mode (test_mode),
+    .test_rst_n(rst_core_n),
+    .rst_out_n (core_rst_n)
+  );
 
   // CONFIGURATION
   logic [11:0] window_bins;
@@ -140,6 +152,7 @@
   logic [9:0]  energy_high;
   logic [4:0]  separation;
   logic [3:0]  tof_shift;
+  logic [12:0] delay_offset;
   logic        core_req;
   logic        core_we;
   logic [5:0]  core_addr;
@@ -175,6 +188,7 @@
     .energy_high  (energy_high),
     .separation   (separation),
     .tof_shift    (tof_shift),
+    .delay_offset (delay_offset),
     .core_req     (core_req),
     .core_we      (core_we),
     .core_addr    (core_addr),
@@ -209,7 +223,7 @@
     .LANES(LANES)
   ) u_time_base (
     .clk           (clk_core),
-    .rst_n         (core_rst_n),
+    .rst_n         (core_rst_n[RELEASE_TIME_BASE]),
     .run           (run),
     .lag           (lag),
     .load          (time_load),
@@ -241,7 +255,7 @@
   for (genvar k = 0; k < SECTORS; k++) begin : g_sector
     sector_skid u_skid (
       .clk      (clk_core),
-      .rst_n    (core_rst_n),
+      .rst_n    (core_rst_n[RELEASE_FRONT + k / SECTORS_PER_LANE]),
       .flush    (flush),
       .accept_en(accept_en),
       .sl_valid (sl_valid[k]),
@@ -274,7 +288,7 @@
       .SECTORS(SECTORS_PER_LANE)
     ) u_arbiter (
       .clk           (clk_core),
-      .rst_n         (core_rst_n),
+      .rst_n         (core_rst_n[RELEASE_FRONT + l]),
       .slot          (lane_slot[l]),
       .skip          (merge_nearly_full[l]),
       .running       (running),
@@ -293,7 +307,7 @@
 
     heap_lane u_heap (
       .clk           (clk_core),
-      .rst_n         (core_rst_n),
+      .rst_n         (core_rst_n[RELEASE_HEAP + l]),
       .init_start    (init_start),
       .init_busy     (lane_init_busy[l]),
       .ready         (lane_ready[l]),
@@ -321,7 +335,7 @@
     .LANES(LANES)
   ) u_merge (
     .clk        (clk_core),
-    .rst_n      (core_rst_n),
+    .rst_n      (core_rst_n[RELEASE_MERGE]),
     .flush      (flushing),
     .in_valid   (heap_out_valid),
     .in_token   (heap_out_token),
@@ -342,16 +356,23 @@
   logic               events;
   logic [3:0]         event_drops;
   logic [4:0]         window_held;
+  logic               delayed_valid;
+  logic [EVENT_W-1:0] delayed_data;
+  logic               delayed_events;
+  logic [3:0]         delayed_drops;
+  logic               delayed_overflow;
 
   coinc_window u_window (
     .clk            (clk_core),
-    .rst_n          (core_rst_n),
+    .rst_n          (core_rst_n[RELEASE_WINDOW]),
+    .delayed_rst_n  (core_rst_n[RELEASE_DELAYED]),
     .flush          (flushing),
     .window_bins    (window_bins),
     .energy_low     (energy_low),
     .energy_high    (energy_high),
     .separation     (separation),
     .tof_shift      (tof_shift),
+    .delay_offset   (delay_offset),
     .in_valid       (merge_valid),
     .in_single      (merge_single),
     .tick_valid     (tick_valid),
@@ -363,17 +384,24 @@
     .multiples      (multiples),
     .events         (events),
     .event_drops    (event_drops),
-    .held           (window_held)
+    .held           (window_held),
+    .delayed_valid  (delayed_valid),
+    .delayed_data   (delayed_data),
+    .delayed_events (delayed_events),
+    .delayed_drops  (delayed_drops),
+    .delayed_overflow(delayed_overflow)
   );
 
   logic event_valid;
 
   event_out u_event_out (
     .clk     (clk_core),
-    .rst_n   (core_rst_n),
+    .rst_n   (core_rst_n[RELEASE_REGISTERS]),
     .flush   (flushing),
     .in_valid(window_ev_valid),
     .in_data (window_ev_data),
+    .delayed_valid(delayed_valid),
+    .delayed_data(delayed_data),
     .ev_valid(event_valid),
     .ev_data (ev_data)
   );
@@ -384,10 +412,11 @@
   core_regs #(
     .LANES        (LANES),
     .MULTIPLES_W  ($bits(multiples)),
-    .EVENT_DROPS_W($bits(event_drops))
+    .EVENT_DROPS_W($bits(event_drops)),
+    .DELAYED_DROPS_W($bits(delayed_drops))
   ) u_core_regs (
     .clk            (clk_core),
-    .rst_n          (core_rst_n),
+    .rst_n          (core_rst_n[RELEASE_REGISTERS]),
     .cfg_phase      (cfg_phase),
     .core_req       (core_req),
     .core_we        (core_we),
@@ -411,6 +440,9 @@
     .multiples      (multiples),
     .events         (events),
     .event_drops    (event_drops),
+    .delayed_events (delayed_events),
+    .delayed_drops  (delayed_drops),
+    .delayed_overflow(delayed_overflow),
     .flush          (flush),
     .flushing       (flushing),
     .skid_held      (skid_held),
diff -ruN a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv	2026-12-24 00:55:10.637271740 +0000
+++ b/rtl/cfg_regs.sv	2026-12-24 00:55:10.642652093 +0000
@@ -29,6 +29,7 @@
   output logic [9:0]  energy_high,
   output logic [4:0]  separation,
   output logic [3:0]  tof_shift,
+  output logic [12:0] delay_offset,
 
   output logic        core_req,
   output logic        core_we,
@@ -54,7 +55,7 @@
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
   localparam logic [15:0] ID_CODE = 16'hBC01;
-  localparam logic [7:0] REVISION = 8'd0;
+  localparam logic [7:0] REVISION = 8'd1;
 
   // ADDRESS DECODE
   function automatic logic is_local(input logic [5:0] word);
@@ -200,6 +201,7 @@
       WORD_ENERGY:     local_rdata = {6'd0, energy_high, 6'd0, energy_low};
       WORD_SEPARATION: local_rdata[4:0] = separation;
       WORD_TOF_SHIFT:  local_rdata[3:0] = tof_shift;
+      WORD_DELAY_OFFSET: local_rdata[12:0] = delay_offset;
       default:         local_rdata = '0;
     endcase
   end
@@ -213,6 +215,7 @@
       energy_high <= 10'd1023;
       separation <= 5'd8;
       tof_shift <= 4'd4;
+      delay_offset <= 13'd3200;
     end else if (write_to_local) begin
       case (write_word)
         WORD_WINDOW: window_bins <= write_data[11:0];
@@ -222,6 +225,7 @@
         end
         WORD_SEPARATION: separation <= write_data[4:0];
         WORD_TOF_SHIFT: tof_shift <= write_data[3:0];
+        WORD_DELAY_OFFSET: delay_offset <= write_data[12:0];
         default: ;
       endcase
     end
diff -ruN a/rtl/coinc_window.sv b/rtl/coinc_window.sv
--- a/rtl/coinc_window.sv	2026-12-24 00:55:10.637357591 +0000
+++ b/rtl/coinc_window.sv	2026-12-24 00:55:10.641511884 +0000
@@ -4,12 +4,14 @@
 (
   input  logic                clk,
   input  logic                rst_n,
+  input  logic                delayed_rst_n,
   input  logic                flush,
   input  logic [11:0]         window_bins,
   input  logic [9:0]          energy_low,
   input  logic [9:0]          energy_high,
   input  logic [4:0]          separation,
   input  logic [3:0]          tof_shift,
+  input  logic [12:0]         delay_offset,
   input  logic                in_valid,
   input  logic [SINGLE_W-1:0] in_single,
   input  logic                tick_valid,
@@ -21,7 +23,12 @@
   output logic [4:0]          multiples,
   output logic                events,
   output logic [3:0]          event_drops,
-  output logic [4:0]          held
+  output logic [4:0]          held,
+  output logic                delayed_valid,
+  output logic [EVENT_W-1:0]  delayed_data,
+  output logic                delayed_events,
+  output logic [3:0]          delayed_drops,
+  output logic                delayed_overflow
 );
 
   localparam int ENTRIES = 16;
@@ -519,6 +526,32 @@
   // The port register drops an event that is still in ev_valid when a flush starts.
   assign events = ev_valid && !flush;
 
+  // DELAYED WINDOW
+  logic delayed_sent;
+
+  window_delayed u_delayed (
+    .clk         (clk),
+    .rst_n       (delayed_rst_n),
+    .flush       (flush),
+    .window_bins (window_bins),
+    .separation  (separation),
+    .tof_shift   (tof_shift),
+    .delay_offset(delay_offset),
+    .key_valid   (compare_key_valid),
+    .key         (compare_key),
+    .accept      (compare_accept),
+    .single_in   (in_single),
+    .port_busy   (send),
+    .ev_valid    (delayed_valid),
+    .ev_data     (delayed_data),
+    .events      (delayed_sent),
+    .event_drops (delayed_drops),
+    .overflow    (delayed_overflow)
+  );
+
+  // The port register drops a delayed event that is still in delayed_valid when a flush starts.
+  assign delayed_events = delayed_sent && !flush;
+
   // FLUSH ACCOUNTING
   // Members of an event in the port register or already sent are not counted. The event in this
   // unit's own output register is dropped at the port, so its members count with the rest.
diff -ruN a/rtl/core_regs.sv b/rtl/core_regs.sv
--- a/rtl/core_regs.sv	2026-12-24 00:55:10.637408146 +0000
+++ b/rtl/core_regs.sv	2026-12-24 00:55:10.641747636 +0000
@@ -2,7 +2,8 @@
 module core_regs #(
   parameter int LANES = 2,
   parameter int MULTIPLES_W = 5,
-  parameter int EVENT_DROPS_W = 2
+  parameter int EVENT_DROPS_W = 2,
+  parameter int DELAYED_DROPS_W = 4
 ) (
   input  logic                         clk,
   input  logic                         rst_n,
@@ -32,6 +33,9 @@
   input  logic [MULTIPLES_W-1:0]       multiples,
   input  logic                         events,
   input  logic [EVENT_DROPS_W-1:0]     event_drops,
+  input  logic                         delayed_events,
+  input  logic [DELAYED_DROPS_W-1:0]   delayed_drops,
+  input  logic                         delayed_overflow,
 
   input  logic                         flush,
   input  logic                         flushing,
@@ -57,7 +61,9 @@
   localparam int EVENTS = 6;
   localparam int EVENT_DROPS = 7;
   localparam int FLUSHED = 8;
-  localparam int COUNTERS = 9;
+  localparam int DELAYED_EVENTS = 9;
+  localparam int DELAYED_DROPS = 10;
+  localparam int COUNTERS = 11;
   localparam int INCREMENT_W = 13;
 
   logic act;
@@ -94,6 +100,9 @@
   logic [MULTIPLES_W-1:0] multiples_q;
   logic events_q;
   logic [EVENT_DROPS_W-1:0] event_drops_q;
+  logic delayed_events_q;
+  logic [DELAYED_DROPS_W-1:0] delayed_drops_q;
+  logic delayed_overflow_q;
   logic flush_q;
   logic [15:0][1:0] skid_held_q;
   logic [LANES-1:0][11:0] heap_held_q;
@@ -110,6 +119,9 @@
       multiples_q <= '0;
       events_q <= 1'b0;
       event_drops_q <= '0;
+      delayed_events_q <= 1'b0;
+      delayed_drops_q <= '0;
+      delayed_overflow_q <= 1'b0;
       flush_q <= 1'b0;
     end else begin
       accepted_q <= accepted;
@@ -120,6 +132,9 @@
       multiples_q <= multiples;
       events_q <= events;
       event_drops_q <= event_drops;
+      delayed_events_q <= delayed_events;
+      delayed_drops_q <= delayed_drops;
+      delayed_overflow_q <= delayed_overflow;
       flush_q <= flush;
     end
   end
@@ -181,11 +196,13 @@
       increment[LATE_LANE1] = INCREMENT_W'(arbiter_late_q[LANES-1]) + INCREMENT_W'(heap_late_q[LANES-1]);
     end
     increment[ENERGY_REJECT] = INCREMENT_W'(energy_reject_q);
-    increment[WINDOW_OVERFLOW] = INCREMENT_W'(window_overflow_q);
+    increment[WINDOW_OVERFLOW] = INCREMENT_W'(window_overflow_q) + INCREMENT_W'(delayed_overflow_q);
     increment[MULTIPLES] = INCREMENT_W'(multiples_q);
     increment[EVENTS] = INCREMENT_W'(events_q);
     increment[EVENT_DROPS] = INCREMENT_W'(event_drops_q);
     increment[FLUSHED] = flushed_count;
+    increment[DELAYED_EVENTS] = INCREMENT_W'(delayed_events_q);
+    increment[DELAYED_DROPS] = INCREMENT_W'(delayed_drops_q);
   end
 
   for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
diff -ruN a/rtl/event_out.sv b/rtl/event_out.sv
--- a/rtl/event_out.sv	2026-12-24 00:55:10.637456597 +0000
+++ b/rtl/event_out.sv	2026-12-24 00:55:10.641863664 +0000
@@ -7,6 +7,8 @@
   input  logic               flush,
   input  logic               in_valid,
   input  logic [EVENT_W-1:0] in_data,
+  input  logic               delayed_valid,
+  input  logic [EVENT_W-1:0] delayed_data,
   output logic               ev_valid,
   output logic [EVENT_W-1:0] ev_data
 );
@@ -17,7 +19,7 @@
     if (!rst_n) begin
       ev_valid <= 1'b0;
     end else begin
-      ev_valid <= in_valid && !flush;
+      ev_valid <= (in_valid || delayed_valid) && !flush;
     end
   end
 
@@ -25,7 +27,12 @@
   always_ff @(posedge clk) begin
     if (in_valid) begin
       ev_data <= {1'b0, in_data[EVENT_W-2:0]};
+    end else if (delayed_valid) begin
+      ev_data <= {1'b1, delayed_data[EVENT_W-2:0]};
     end
   end
 
+  // The delayed window leaves the port to prompt events, so the two never arrive together.
+  assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && delayed_valid));
+
 endmodule
diff -ruN a/rtl/heap_lane.sv b/rtl/heap_lane.sv
--- a/rtl/heap_lane.sv	2026-12-24 00:55:10.637498606 +0000
+++ b/rtl/heap_lane.sv	2026-12-24 00:55:10.642016170 +0000
@@ -36,6 +36,8 @@
   logic       ready_q;
   logic       init_busy_q;
   logic [8:0] init_count_q;
+  logic       init_node_q [0:FLOP_NODES-1];     // copies of init_busy_q, one beside each flop node
+  logic       init_level_q [0:DEPTH-FLOP_LEVELS-1];  // and one beside each SRAM level's ports
   logic       entry_q;
 
   // DESCENT PIPELINE
@@ -124,6 +126,30 @@
     end
   end
 
+  // INIT COPIES
+  // The clear of the flop levels and the SRAM words reaches about 2,000 registers and the ports of
+  // twelve banks, so each node and each level takes a copy of init_busy_q that is placed beside it.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      init_node_q <= '{default: 1'b0};
+      init_level_q <= '{default: 1'b0};
+    end else if (init_start) begin
+      init_node_q <= '{default: 1'b1};
+      init_level_q <= '{default: 1'b1};
+    end else if (init_busy_q && &init_count_q) begin
+      init_node_q <= '{default: 1'b0};
+      init_level_q <= '{default: 1'b0};
+    end
+  end
+
+  for (genvar n = 0; n < FLOP_NODES; n++) begin : g_init_node
+    assert property (@(posedge clk) disable iff (!rst_n) init_node_q[n] == init_busy_q);
+  end
+
+  for (genvar L = FLOP_LEVELS; L < DEPTH; L++) begin : g_init_level
+    assert property (@(posedge clk) disable iff (!rst_n) init_level_q[L - FLOP_LEVELS] == init_busy_q);
+  end
+
   // ENTRY AND SCHEDULE
   // Reads and register loads follow the schedule alone, so a token that has stopped still reads
   // its way down; only the writes look at the outcome.
@@ -324,8 +350,8 @@
   always_ff @(posedge clk) begin
     for (int L = 0; L < FLOP_LEVELS; L++) begin
       for (int p = 0; p < (1 << L); p++) begin
-        if (init_busy_q || (level_write[L] && int'(level_node[L]) == p)) begin
-          heap_q[(1 << L) - 1 + p] <= init_busy_q ? '0 : level_value[L];
+        if (init_node_q[(1 << L) - 1 + p] || (level_write[L] && int'(level_node[L]) == p)) begin
+          heap_q[(1 << L) - 1 + p] <= init_node_q[(1 << L) - 1 + p] ? '0 : level_value[L];
         end
       end
     end
@@ -345,12 +371,12 @@
 
     assign read_enable = in_flight[L-2];
     assign read_word = {stage_node[L-2][NODE_W-2:0], dir[L-2]};
-    assign port_write = init_busy_q || level_write[L];
-    assign port_word = init_busy_q ? node_t'(init_count_q) : level_node[L] >> 1;
+    assign port_write = init_level_q[L - FLOP_LEVELS] || level_write[L];
+    assign port_word = init_level_q[L - FLOP_LEVELS] ? node_t'(init_count_q) : level_node[L] >> 1;
     assign address = ADDR_W'(port_write ? port_word : read_word);
-    assign bank_write[0] = init_busy_q || (level_write[L] && !level_node[L][0]);
-    assign bank_write[1] = init_busy_q || (level_write[L] && level_node[L][0]);
-    assign write_data = init_busy_q ? '0 : {2'b00, level_value[L]};
+    assign bank_write[0] = init_level_q[L - FLOP_LEVELS] || (level_write[L] && !level_node[L][0]);
+    assign bank_write[1] = init_level_q[L - FLOP_LEVELS] || (level_write[L] && level_node[L][0]);
+    assign write_data = init_level_q[L - FLOP_LEVELS] ? '0 : {2'b00, level_value[L]};
 
     for (genvar side = 0; side < 2; side++) begin : g_bank
       logic enable;
diff -ruN a/tests/unit/coinc_window.f b/tests/unit/coinc_window.f
--- a/tests/unit/coinc_window.f	2026-12-24 00:55:10.638190253 +0000
+++ b/tests/unit/coinc_window.f	2026-12-24 00:55:10.643262197 +0000
@@ -1,4 +1,6 @@
 rtl/budgie_pkg.sv
 rtl/coinc_window.sv
+eco/final/rtl/window_delay_line.sv
+eco/final/rtl/window_delayed.sv
 rtl/event_out.sv
 tests/unit/coinc_window_tb.sv
diff -ruN a/tests/unit/coinc_window_tb.sv b/tests/unit/coinc_window_tb.sv
--- a/tests/unit/coinc_window_tb.sv	2026-12-24 00:55:10.638233754 +0000
+++ b/tests/unit/coinc_window_tb.sv	2026-12-24 00:55:10.643706651 +0000
@@ -12,6 +12,7 @@
   logic [9:0] energy_high = 10'd1023;
   logic [4:0] separation = 5'd8;
   logic [3:0] tof_shift = 4'd4;
+  logic [12:0] delay_offset = 13'd3200;
   logic in_valid = 1'b0;
   logic [SINGLE_W-1:0] in_single = '0;
   logic tick_valid = 1'b0;
@@ -26,18 +27,25 @@
   logic events;
   logic [3:0] event_drops;
   logic [4:0] held;
+  logic delayed_valid;
+  logic [EVENT_W-1:0] delayed_data;
+  logic delayed_events;
+  logic [3:0] delayed_drops;
+  logic delayed_overflow;
 
   always #4 clk = ~clk;
 
   coinc_window dut (
-    .clk, .rst_n, .flush, .window_bins, .energy_low, .energy_high, .separation, .tof_shift,
+    .clk, .rst_n, .delayed_rst_n(rst_n), .flush, .window_bins, .energy_low, .energy_high, .separation, .tof_shift,
+    .delay_offset,
     .in_valid, .in_single, .tick_valid, .tick_key,
     .ev_valid(window_valid), .ev_data(window_data),
-    .energy_reject, .window_overflow, .multiples, .events, .event_drops, .held
+    .energy_reject, .window_overflow, .multiples, .events, .event_drops, .held,
+    .delayed_valid, .delayed_data, .delayed_events, .delayed_drops, .delayed_overflow
   );
 
   event_out port (
-    .clk, .rst_n, .flush, .in_valid(window_valid), .in_data(window_data),
+    .clk, .rst_n, .flush, .in_valid(window_valid), .in_data(window_data), .delayed_valid, .delayed_data,
     .ev_valid(port_valid), .ev_data(port_data)
   );
 
@@ -89,6 +97,9 @@
   longint seen_drops;
   longint seen_flushed;
   int errors;
+  longint seen_delayed = 0;
+  longint seen_delayed_drops = 0;
+  longint port_delayed = 0;
   bit shift_changes = 1'b0;
   int dropped_newcomers;
   int voided_by_eviction;
@@ -408,7 +419,11 @@
         $error("cycle %0d: window event %h, expected %h", cycle, window_data, expected_window[cycle].data);
         errors++;
       end
-      if (port_valid !== expected_port.exists(cycle)) begin
+      if (delayed_events) seen_delayed++;
+      seen_delayed_drops += delayed_drops;
+      if (port_valid && port_data[EVENT_W-1] && !expected_port.exists(cycle)) begin
+        port_delayed++;
+      end else if (port_valid !== expected_port.exists(cycle)) begin
         $error("cycle %0d: port valid %b, expected %b", cycle, port_valid, expected_port.exists(cycle));
         errors++;
       end else if (port_valid) begin
@@ -582,6 +597,29 @@
     now_key = base + 2000;
   endtask
 
+  // Opposite-module pairs every two cycles, a fifth of the offset apart, so that each pair also meets
+  // the offset copy of an earlier pair: one prompt and two delayed events close every two cycles.
+  task automatic case_delayed_burst(int groups);
+    logic [KEY_W-1:0] base;
+    reset_counts();
+    window_bins = 12'd128;
+    separation = 5'd14;
+    delay_offset = 13'd6400;
+    base = now_key;
+    for (int k = 0; k < groups; k++) begin
+      // the module order alternates every fifth pair, so that each single of a pair finds the
+      // offset copy of the other order at or before it
+      send_single(base + 1280 * k, 2 * (k % 5) + 16 * ((k / 5) % 2));
+      send_single(base + 1280 * k + 10, 2 * (k % 5) + 16 * (1 - (k / 5) % 2));
+    end
+    send_tick(base + 1280 * groups + 8000);
+    drain(40);
+    now_key = base + 1280 * groups + 9000;
+    separation = 5'd8;
+    window_bins = 12'd256;
+    delay_offset = 13'd3200;
+  endtask
+
   // Random sorted stream; gap sets the density and so the coincidence and overflow rate.
   task automatic random_run(int cycles, int gap, int burst_percent, int tick_percent, int idle_percent,
                             int flush_permille);
@@ -705,6 +743,24 @@
 
     flush_window();
 
+    begin
+      longint delayed_before;
+      longint delayed_drops_before;
+      delayed_before = seen_delayed;
+      delayed_drops_before = seen_delayed_drops;
+      case_delayed_burst(200);
+      check_totals("prompt and delayed bursts");
+      $display("prompt and delayed bursts: %0d delayed events, %0d delayed drops", seen_delayed - delayed_before,
+               seen_delayed_drops - delayed_drops_before);
+      if (seen_drops != 0 || seen_events < 150 || seen_delayed - delayed_before < 100
+          || seen_delayed_drops - delayed_drops_before == 0) begin
+        $error("prompt and delayed bursts: prompt events must all leave and some delayed events must drop");
+        errors++;
+      end
+    end
+
+    flush_window();
+
     reset_counts();
     energy_low = 10'd100;
     energy_high = 10'd900;
@@ -764,6 +820,13 @@
       errors++;
     end
 
+    $display("delayed events: %0d from the window, %0d at the port, %0d dropped", seen_delayed, port_delayed,
+             seen_delayed_drops);
+    if (seen_delayed == 0 || seen_delayed != port_delayed) begin
+      $error("delayed events: %0d from the window, %0d at the port", seen_delayed, port_delayed);
+      errors++;
+    end
+
     if (port_events == 0) begin
       $error("no event reached the port");
       errors++;
