module window_delayed_tb;
  import budgie_pkg::*;

  localparam int ENTRIES = 16;
  localparam int LINE_DEPTH = 32;
  localparam longint KEY_SPAN = 64'h4_0000_0000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic flush = 1'b0;
  logic [11:0] window_bins = 12'd256;
  logic [4:0] separation = 5'd8;
  logic [3:0] tof_shift = 4'd4;
  logic [12:0] delay_offset = 13'd3200;
  logic key_valid = 1'b0;
  logic [KEY_W-1:0] key = '0;
  logic accept = 1'b0;
  logic [SINGLE_W-1:0] single_in = '0;
  logic port_busy = 1'b0;
  logic ev_valid;
  logic [EVENT_W-1:0] ev_data;
  logic events;
  logic [3:0] event_drops;
  logic overflow;

  always #4 clk = ~clk;

  window_delayed dut (.*);

  // REFERENCE MODEL
  // Prompt entries refer to their delayed partner by value, so no slot numbers appear here.
  typedef struct {
    int id;
    logic [SINGLE_W-1:0] single;
    int count;
    logic [SINGLE_W-1:0] partner_single;
    bit partner_ok;
    longint diff;
    bit closed;
    bit pending;
    bit lead;
    int waited;
    int close_cycle;
    int leave_at;
    int shift;
  } entry_t;

  typedef struct {
    logic [EVENT_W-1:0] data;
    int close_cycle;
  } expected_t;

  entry_t window[$];
  logic [SINGLE_W-1:0] line[$];
  int next_id = 0;
  bit time_valid = 1'b0;
  logic [KEY_W-1:0] time_key;
  // per cycle: released probe, delayed time, accepted single
  bit probe_at[int];
  logic [SINGLE_W-1:0] probe_single_at[int];
  bit delayed_valid_at[int];
  logic [KEY_W-1:0] delayed_time_at[int];
  bit accept_at[int];
  logic [SINGLE_W-1:0] single_at[int];
  expected_t expected[int];
  int shift_at[int];
  bit port_busy_seen[int];
  bit overflow_at[int];

  longint count_events;
  longint count_drops;
  longint seen_events;
  longint seen_drops;
  int errors = 0;
  bit shift_changes = 1'b0;
  int cycle = 0;
  int worst_latency = 0;
  int busy_drops = 0;
  int pushed_out = 0;
  longint total_events = 0;

  function automatic int offset_bins();
    return delay_offset > 6400 ? 6400 : int'(delay_offset);
  endfunction

  function automatic longint signed_distance(logic [KEY_W-1:0] a, logic [KEY_W-1:0] b);
    longint distance;
    distance = longint'(KEY_W'(a - b));
    if (distance >= KEY_SPAN / 2) distance -= KEY_SPAN;
    return distance;
  endfunction

  function automatic int ring_separation(int a, int b);
    int distance;
    distance = a > b ? a - b : b - a;
    return distance > 16 ? 32 - distance : distance;
  endfunction

  function automatic int find(int id);
    foreach (window[i]) begin
      if (window[i].id == id) return i;
    end
    return -1;
  endfunction

  function automatic logic [EVENT_W-1:0] make_event(logic [SINGLE_W-1:0] prompt, logic [SINGLE_W-1:0] delayed,
                                                    longint diff, int shift);
    longint tof;
    // diff is the prompt key less the delayed key, never negative in a pair
    if (single_module(delayed) < single_module(prompt) || single_module(delayed) == single_module(prompt) && diff != 0) begin
      tof = diff >>> shift;
      if (tof > 63) tof = 63;
      if (tof < -64) tof = -64;
      return {1'b1, 7'(tof), prompt, delayed};
    end
    tof = -diff;
    tof = tof >>> shift;
    if (tof > 63) tof = 63;
    if (tof < -64) tof = -64;
    return {1'b1, 7'(tof), delayed, prompt};
  endfunction

  // The window at the decision stage of cycle now.
  task automatic model_window(int now);
    int start_live;
    int chosen;
    int queue_after;
    int victim_id;
    bit room;
    int pair_ids[$];
    start_live = window.size();

    // port
    chosen = -1;
    foreach (window[i]) begin
      if (window[i].lead && !port_busy && (chosen < 0 || window[i].id < window[chosen].id)) chosen = i;
    end
    queue_after = 0;
    for (int i = window.size() - 1; i >= 0; i--) begin
      if (window[i].lead && i != chosen) begin
        if (window[i].waited == 2) begin
          count_drops++;
          if (port_busy) busy_drops++;
          window[i].leave_at = now;
          window[i].lead = 1'b0;
        end else begin
          window[i].waited++;
          queue_after++;
        end
      end
    end
    if (chosen >= 0) begin
      expected_t item;
      item.data = make_event(window[chosen].single, window[chosen].partner_single, window[chosen].diff,
                             window[chosen].shift);
      item.close_cycle = window[chosen].close_cycle;
      expected[now + 1] = item;
      count_events++;
      window[chosen].lead = 1'b0;
      window[chosen].leave_at = now + 3;
    end

    // eviction from the start of the cycle
    room = 1'b1;
    victim_id = -1;
    if (accept_at.exists(now - 1) && start_live >= ENTRIES) begin
      foreach (window[i]) begin
        if (!window[i].pending) begin
          victim_id = window[i].id;
          break;
        end
      end
      if (victim_id < 0) room = 1'b0;
      else window.delete(find(victim_id));
    end

    // probe released two cycles ago, applied before the closes
    if (probe_at.exists(now - 2)) begin
      logic [SINGLE_W-1:0] probe;
      logic [KEY_W-1:0] probe_key;
      int partners[$];
      probe = probe_single_at[now - 2];
      probe_key = single_key(probe) + KEY_W'(offset_bins());
      foreach (window[i]) begin
        longint distance;
        distance = signed_distance(single_key(window[i].single), probe_key);
        if (distance >= -longint'(window_bins) && distance <= longint'(window_bins)
            && ring_separation(single_module(probe), single_module(window[i].single)) >= separation) begin
          partners.push_back(i);
        end
      end
      foreach (partners[k]) begin
        int i;
        i = partners[k];
        if (window[i].count == 0) begin
          window[i].partner_single = probe;
          window[i].partner_ok = partners.size() == 1 && signed_distance(single_key(window[i].single), probe_key) >= 0;
          window[i].diff = signed_distance(single_key(window[i].single), probe_key);
        end
        if (window[i].count < 2) window[i].count++;
      end
    end

    // closes by the delayed time of two cycles ago
    if (delayed_valid_at.exists(now - 2)) begin
      foreach (window[i]) begin
        longint distance;
        distance = longint'(KEY_W'(delayed_time_at[now - 2] - single_key(window[i].single)));
        if (!window[i].closed && distance > longint'(window_bins) && distance < KEY_SPAN / 2 && window[i].leave_at < 0) begin
          window[i].closed = 1'b1;
          if (window[i].count == 1 && window[i].partner_ok) begin
            pair_ids.push_back(window[i].id);
          end else begin
            window[i].leave_at = now;
          end
        end
      end
    end
    pair_ids.sort();
    foreach (pair_ids[k]) begin
      int i;
      i = find(pair_ids[k]);
      if (k + queue_after < 3) begin
        window[i].pending = 1'b1;
        window[i].lead = 1'b1;
        window[i].waited = 0;
        window[i].close_cycle = now - 1;
        window[i].shift = shift_at[now - 1];
      end else begin
        count_drops++;
        window[i].leave_at = now;
      end
    end

    for (int i = window.size() - 1; i >= 0; i--) begin
      if (window[i].leave_at == now) window.delete(i);
    end

    // newcomer
    if (accept_at.exists(now - 1) && room) begin
      entry_t fresh;
      fresh.id = next_id++;
      fresh.single = single_at[now - 1];
      fresh.count = 0;
      fresh.partner_single = '0;
      fresh.partner_ok = 1'b0;
      fresh.diff = 0;
      fresh.closed = 1'b0;
      fresh.pending = 1'b0;
      fresh.lead = 1'b0;
      fresh.waited = 0;
      fresh.close_cycle = 0;
      fresh.leave_at = -1;
      window.push_back(fresh);
    end
  endtask

  // The delay line in cycle now.
  task automatic model_line(int now);
    bit released;
    logic [KEY_W-1:0] after;
    if (key_valid) begin
      time_valid = 1'b1;
      time_key = key;
    end
    released = 1'b0;
    if (line.size() > 0) begin
      longint age;
      age = longint'(KEY_W'(time_key - single_key(line[0])));
      if (time_valid && age < KEY_SPAN / 2 && age > offset_bins() + window_bins) begin
        probe_at[now] = 1'b1;
        probe_single_at[now] = line.pop_front();
        released = 1'b1;
      end
    end
    if (accept) begin
      // a single that finds the buffer full pushes out the oldest, which makes no probe
      if (line.size() == LINE_DEPTH) begin
        void'(line.pop_front());
        overflow_at[now + 1] = 1'b1;
        pushed_out++;
      end
      line.push_back(single_in);
      accept_at[now] = 1'b1;
      single_at[now] = single_in;
    end
    if (time_valid) begin
      after = line.size() > 0 ? single_key(line[0]) : time_key;
      delayed_valid_at[now] = 1'b1;
      delayed_time_at[now] = after + KEY_W'(offset_bins());
    end
  endtask

  task automatic model_cycle(int now);
    shift_at[now] = tof_shift;
    if (flush) begin
      window.delete();
      line.delete();
      time_valid = 1'b0;
      probe_at.delete();
      delayed_valid_at.delete();
      accept_at.delete();
      return;
    end
    model_window(now);
    model_line(now);
  endtask

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      if (events) seen_events++;
      seen_drops += event_drops;
      if (ev_valid !== expected.exists(cycle)) begin
        $error("cycle %0d: ev_valid %b, expected %b", cycle, ev_valid, expected.exists(cycle));
        errors++;
      end else if (ev_valid) begin
        int latency;
        latency = cycle + 1 - expected[cycle].close_cycle;
        if (ev_data !== expected[cycle].data) begin
          $error("cycle %0d: event %h, expected %h", cycle, ev_data, expected[cycle].data);
          errors++;
        end
        if (latency > 6) begin
          $error("cycle %0d: delayed event would reach the port %0d cycles after its close", cycle, latency);
          errors++;
        end
        if (latency > worst_latency) worst_latency = latency;
      end
      if (ev_valid && port_busy_seen[cycle - 1]) begin
        $error("cycle %0d: delayed event chosen while a prompt event held the port", cycle);
        errors++;
      end
      if (overflow !== overflow_at.exists(cycle)) begin
        $error("cycle %0d: overflow %b, expected %b", cycle, overflow, bit'(overflow_at.exists(cycle)));
        errors++;
      end
      expected.delete(cycle);
      overflow_at.delete(cycle);
    end
  end

  // STIMULUS
  logic [KEY_W-1:0] now_key;

  function automatic logic [SINGLE_W-1:0] make_single(logic [KEY_W-1:0] single_key_value, int module_id);
    return {single_key_value, 10'($urandom_range(0, 1023)), 11'($urandom_range(0, 2047)), 5'(module_id)};
  endfunction

  task automatic step();
    port_busy_seen[cycle] = port_busy;
    model_cycle(cycle);
    @(posedge clk);
    #1;
    key_valid = 1'b0;
    accept = 1'b0;
    flush = 1'b0;
    port_busy = 1'b0;
  endtask

  task automatic random_run(int cycles, int gap, int burst_percent, int single_percent, int busy_percent,
                            int flush_permille);
    repeat (cycles) begin
      int pick;
      if ($urandom_range(0, 99) < burst_percent) now_key = now_key + KEY_W'($urandom_range(0, 8));
      else now_key = now_key + KEY_W'($urandom_range(0, gap));
      pick = $urandom_range(0, 99);
      port_busy = $urandom_range(0, 99) < busy_percent;
      if (shift_changes) tof_shift = 4'($urandom_range(0, 15));
      if ($urandom_range(0, 999) < flush_permille) begin
        flush = 1'b1;
      end else if (pick < single_percent) begin
        key_valid = 1'b1;
        key = now_key;
        single_in = make_single(now_key, $urandom_range(0, 31));
        accept = $urandom_range(0, 9) != 0;
      end else if (pick < single_percent + 15) begin
        key_valid = 1'b1;
        key = now_key;
      end
      step();
    end
    repeat (40) step();
  endtask

  // Pairs of opposite modules, each single followed by the offset copy of its partner, so that
  // delayed events close in bursts against a busy port.
  task automatic pair_bursts(int bursts);
    repeat (bursts) begin
      int modules[$];
      for (int k = 0; k < 8; k++) modules.push_back(2 * k);
      modules.shuffle();
      for (int k = 0; k < 4; k++) begin
        now_key = now_key + KEY_W'($urandom_range(0, 4));
        key_valid = 1'b1;
        key = now_key;
        single_in = make_single(now_key, modules[k]);
        accept = 1'b1;
        port_busy = $urandom_range(0, 1);
        step();
      end
      now_key = now_key + KEY_W'(offset_bins() + 5);
      for (int k = 0; k < 4; k++) begin
        now_key = now_key + KEY_W'($urandom_range(0, 4));
        key_valid = 1'b1;
        key = now_key;
        single_in = make_single(now_key, modules[k] + 16);
        accept = 1'b1;
        port_busy = $urandom_range(0, 1);
        step();
      end
      now_key = now_key + KEY_W'($urandom_range(200, 400));
      repeat ($urandom_range(0, 3)) begin
        key_valid = 1'b1;
        key = now_key;
        port_busy = $urandom_range(0, 1);
        step();
      end
    end
    repeat (40) step();
  endtask

  task automatic reset_counts();
    total_events += seen_events;
    count_events = 0;
    count_drops = 0;
    seen_events = 0;
    seen_drops = 0;
    busy_drops = 0;
    pushed_out = 0;
    worst_latency = 0;
  endtask

  task automatic check_totals(string name);
    if (seen_events != count_events || seen_drops != count_drops) begin
      $error("%s: events %0d/%0d drops %0d/%0d (seen/model)", name, seen_events, count_events, seen_drops,
             count_drops);
      errors++;
    end
    $display("%s: events %0d drops %0d (%0d behind prompt events) pushed out %0d worst latency %0d", name,
             seen_events, seen_drops, busy_drops, pushed_out, worst_latency);
  endtask

  initial begin
    int seed;
    seed = 0;
    count_events = 0;
    count_drops = 0;
    seen_events = 0;
    seen_drops = 0;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    now_key = 34'h3_FFFF_C000;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    random_run(6000, 600, 20, 60, 20, 0);
    check_totals("default offset");

    reset_counts();
    window_bins = 12'd128;
    delay_offset = 13'd6400;
    separation = 5'd14;
    tof_shift = 4'd0;
    pair_bursts(600);
    check_totals("bursts, W 2 ns, offset 100 ns");
    if (seen_drops == 0 || busy_drops == 0) begin
      $error("bursts: no drop behind prompt events was exercised");
      errors++;
    end

    reset_counts();
    window_bins = 12'd4095;
    delay_offset = 13'd8000;
    separation = 5'd4;
    tof_shift = 4'd6;
    shift_changes = 1'b1;
    random_run(6000, 14000, 30, 70, 30, 5);
    shift_changes = 1'b0;
    check_totals("wide window, offset clamped, flushes, TOF shift changing");

    reset_counts();
    window_bins = 12'd200;
    delay_offset = 13'd100;
    separation = 5'd4;
    tof_shift = 4'd2;
    random_run(6000, 700, 10, 80, 10, 0);
    check_totals("offset below the window");

    // Without a separation, singles of one module pair and the earlier key goes first
    reset_counts();
    window_bins = 12'd256;
    delay_offset = 13'd3200;
    separation = 5'd0;
    tof_shift = 4'd4;
    random_run(3000, 600, 20, 60, 20, 0);
    check_totals("no separation");

    reset_counts();
    window_bins = 12'd4095;
    delay_offset = 13'd6400;
    separation = 5'd8;
    random_run(3000, 20, 0, 90, 10, 0);
    check_totals("dense stream, full delay buffer");
    if (pushed_out == 0) begin
      $error("the full delay buffer was not exercised");
      errors++;
    end

    if (total_events < 1000) begin
      $error("only %0d delayed events", total_events);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS window_delayed_tb seed %0d", seed);
    end else begin
      $error("FAIL window_delayed_tb seed %0d: %0d errors", seed, errors);
    end
    $finish;
  end

endmodule
