module coinc_window_tb;
  import budgie_pkg::*;

  localparam int ENTRIES = 16;
  localparam longint KEY_SPAN = 64'h4_0000_0000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic flush = 1'b0;
  logic [11:0] window_bins = 12'd256;
  logic [9:0] energy_low = 10'd0;
  logic [9:0] energy_high = 10'd1023;
  logic [4:0] separation = 5'd8;
  logic [3:0] tof_shift = 4'd4;
  logic in_valid = 1'b0;
  logic [SINGLE_W-1:0] in_single = '0;
  logic tick_valid = 1'b0;
  logic [KEY_W-1:0] tick_key = '0;
  logic window_valid;
  logic [EVENT_W-1:0] window_data;
  logic port_valid;
  logic [EVENT_W-1:0] port_data;
  logic energy_reject;
  logic window_overflow;
  logic [4:0] multiples;
  logic events;
  logic [3:0] event_drops;
  logic [4:0] held;

  always #4 clk = ~clk;

  coinc_window dut (
    .clk, .rst_n, .flush, .window_bins, .energy_low, .energy_high, .separation, .tof_shift,
    .in_valid, .in_single, .tick_valid, .tick_key,
    .ev_valid(window_valid), .ev_data(window_data),
    .energy_reject, .window_overflow, .multiples, .events, .event_drops, .held
  );

  event_out port (
    .clk, .rst_n, .flush, .in_valid(window_valid), .in_data(window_data),
    .ev_valid(port_valid), .ev_data(port_data)
  );

  // REFERENCE MODEL
  // Entries are kept in arrival order and refer to each other by arrival number, not by slot.
  typedef struct {
    int id;
    logic [SINGLE_W-1:0] single;
    int count;
    int first;
    bit first_later;
    bit closed;
    bit pending;
    bit lead;
    bit voided;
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
  int next_id;
  bit staged;
  bit staged_key_valid;
  bit staged_accept;
  logic [KEY_W-1:0] staged_key;
  logic [SINGLE_W-1:0] staged_single;
  int staged_cycle;
  int staged_shift;
  expected_t expected_window[int];
  expected_t expected_port[int];

  longint count_reject;
  longint count_overflow;
  longint count_multiples;
  longint count_events;
  longint count_drops;
  longint count_flushed;
  longint seen_reject;
  longint seen_overflow;
  longint seen_multiples;
  longint seen_events;
  longint seen_drops;
  longint seen_flushed;
  int errors;
  bit shift_changes = 1'b0;
  int dropped_newcomers;
  int voided_by_eviction;
  int cycle;
  int port_events;
  int worst_latency;

  function automatic longint key_distance(logic [KEY_W-1:0] newer, logic [KEY_W-1:0] older_key);
    return longint'(KEY_W'(newer - older_key));
  endfunction

  function automatic bit is_near(logic [KEY_W-1:0] newer, logic [KEY_W-1:0] older_key);
    return key_distance(newer, older_key) <= longint'(window_bins);
  endfunction

  function automatic bit is_far(logic [KEY_W-1:0] newer, logic [KEY_W-1:0] older_key);
    longint distance;
    distance = key_distance(newer, older_key);
    return distance > longint'(window_bins) && distance < KEY_SPAN / 2;
  endfunction

  function automatic int ring_separation(int a, int b);
    int distance;
    distance = a > b ? a - b : b - a;
    return distance > 16 ? 32 - distance : distance;
  endfunction

  function automatic int find(int id);
    foreach (window[i]) begin
      if (window[i].id == id) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic logic [EVENT_W-1:0] make_event(logic [SINGLE_W-1:0] earlier, logic [SINGLE_W-1:0] later,
                                                    int shift);
    logic [SINGLE_W-1:0] first_single;
    logic [SINGLE_W-1:0] second_single;
    longint tof;
    longint key_first;
    longint key_second;
    if (single_module(later) < single_module(earlier)) begin
      first_single = later;
      second_single = earlier;
    end else begin
      first_single = earlier;
      second_single = later;
    end
    key_first = longint'(single_key(first_single));
    key_second = longint'(single_key(second_single));
    tof = key_second - key_first;
    if (tof > KEY_SPAN / 2) tof -= KEY_SPAN;
    if (tof < -KEY_SPAN / 2) tof += KEY_SPAN;
    tof = tof >>> shift;
    if (tof > 63) tof = 63;
    if (tof < -64) tof = -64;
    return {1'b0, 7'(tof), second_single, first_single};
  endfunction

  // Event port: the oldest queued lead is sent; its pair is freed after the port cycle.
  task automatic model_port(int now, output int queue_after);
    int chosen;
    int chosen_id;
    chosen = -1;
    chosen_id = 0;
    queue_after = 0;
    foreach (window[i]) begin
      if (window[i].lead && (chosen < 0 || window[i].id < chosen_id)) begin
        chosen = i;
        chosen_id = window[i].id;
      end
    end
    foreach (window[i]) begin
      if (window[i].lead && i != chosen) begin
        queue_after++;
        window[i].waited++;
      end
    end
    if (chosen >= 0) begin
      expected_t item;
      int mate;
      mate = find(window[chosen].first);
      window[chosen].lead = 1'b0;
      if (mate < 0) begin
        $error("model: lead %0d has no mate", chosen_id);
        errors++;
      end else begin
        item.data = make_event(window[mate].single, window[chosen].single, window[chosen].shift);
        item.close_cycle = window[chosen].close_cycle;
        expected_window[now + 1] = item;
        expected_port[now + 2] = item;
        count_events++;
        window[chosen].leave_at = now + 3;
        window[mate].leave_at = now + 3;
      end
    end
  endtask

  task automatic model_decide(int now, logic [KEY_W-1:0] key, bit accept, logic [SINGLE_W-1:0] single,
                              int start_live, int queue_after);
    bit closing[$];
    bit multiple_id[int];
    bit free_mark[$];
    bit pair_mark[$];
    int pair_ids[$];
    int partner_ids[$];
    int victim_id;
    bit room;
    victim_id = -1;
    room = 1'b1;

    // eviction comes first, from the state at the start of the cycle
    if (accept && start_live >= ENTRIES) begin
      count_overflow++;
      foreach (window[i]) begin
        if (!window[i].pending) begin
          victim_id = window[i].id;
          break;
        end
      end
      if (victim_id < 0) begin
        dropped_newcomers++;
        room = 1'b0;
      end else begin
        window.delete(find(victim_id));
        for (int i = window.size() - 1; i >= 0; i--) begin
          if (!window[i].pending && window[i].count == 1 && window[i].first == victim_id) begin
            if (window[i].closed) begin
              window.delete(i);
            end else begin
              voided_by_eviction++;
              window[i].voided = 1'b1;
            end
          end
        end
      end
    end

    foreach (window[i]) begin
      closing.push_back(!window[i].closed && is_far(key, single_key(window[i].single)));
      free_mark.push_back(1'b0);
      pair_mark.push_back(1'b0);
      if (closing[i] && window[i].count >= 2) begin
        multiple_id[window[i].id] = 1'b1;
      end
    end

    // closes, all at once
    foreach (window[i]) begin
      if (closing[i]) begin
        if (window[i].count == 0) begin
          free_mark[i] = 1'b1;
        end else if (window[i].count >= 2) begin
          free_mark[i] = 1'b1;
          count_multiples++;
        end else if (window[i].voided) begin
          free_mark[i] = 1'b1;
        end else if (window[i].first_later) begin
          window[i].closed = 1'b1;
        end else begin
          int mate;
          mate = find(window[i].first);
          if (mate >= 0 && window[mate].count == 1 && window[mate].first_later
              && window[mate].first == window[i].id && !window[mate].voided) begin
            pair_mark[i] = 1'b1;
            pair_ids.push_back(window[i].id);
          end else begin
            free_mark[i] = 1'b1;
          end
        end
      end
    end

    // pairs take the free port cycles in arrival order of their later member
    pair_ids.sort();
    foreach (pair_ids[k]) begin
      int lead_index;
      int mate;
      lead_index = find(pair_ids[k]);
      mate = find(window[lead_index].first);
      if (k < 3 - queue_after) begin
        window[lead_index].closed = 1'b1;
        window[lead_index].pending = 1'b1;
        window[lead_index].lead = 1'b1;
        window[lead_index].waited = 0;
        window[lead_index].close_cycle = now - 1;
        window[lead_index].shift = staged_shift;
        window[mate].closed = 1'b1;
        window[mate].pending = 1'b1;
      end else begin
        count_drops++;
        free_mark[lead_index] = 1'b1;
        free_mark[mate] = 1'b1;
      end
    end

    foreach (window[i]) begin
      if (!window[i].pending && window[i].count == 1 && multiple_id.exists(window[i].first)) begin
        if (window[i].closed) free_mark[i] = 1'b1;
        else window[i].voided = 1'b1;
      end
    end

    // newcomer partners among the open entries
    if (accept && room) begin
      foreach (window[i]) begin
        if (!closing[i] && !window[i].closed && is_near(key, single_key(window[i].single))
            && ring_separation(single_module(single), single_module(window[i].single)) >= separation) begin
          partner_ids.push_back(window[i].id);
        end
      end
    end

    for (int i = window.size() - 1; i >= 0; i--) begin
      if (free_mark[i]) window.delete(i);
    end

    if (!accept || !room) return;

    begin
      entry_t fresh;
      fresh.id = next_id++;
      fresh.single = single;
      fresh.count = partner_ids.size() > 2 ? 2 : partner_ids.size();
      fresh.first = partner_ids.size() > 0 ? partner_ids[0] : -1;
      fresh.first_later = 1'b0;
      fresh.closed = 1'b0;
      fresh.pending = 1'b0;
      fresh.lead = 1'b0;
      fresh.voided = 1'b0;
      fresh.waited = 0;
      fresh.close_cycle = 0;
      fresh.leave_at = -1;
      foreach (partner_ids[k]) begin
        int index;
        index = find(partner_ids[k]);
        if (window[index].count == 0) begin
          window[index].first = fresh.id;
          window[index].first_later = 1'b1;
        end
        if (window[index].count < 2) window[index].count++;
      end
      window.push_back(fresh);
    end
  endtask

  // One clock cycle of the reference, called with the inputs that the window sees in it.
  // Optional trace of inputs, settings and port events for an outside reference.
  int trace = 0;

  task automatic trace_cycle(int now);
    if (trace == 0) return;
    $fdisplay(trace, "C %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %h %0d %h", now, flush, window_bins, energy_low,
              energy_high, separation, tof_shift, in_valid, tick_valid, 0, in_single, 0, tick_key);
  endtask

  task automatic model_cycle(int now);
    bit key_valid;
    logic [KEY_W-1:0] key;
    bit accept;
    int start_live;
    int queue_after;
    trace_cycle(now);
    if (flush) begin
      int expected_held;
      // The event chosen in the last cycle is in the window register now and is dropped at the port.
      expected_held = (staged && staged_accept ? 1 : 0) + (in_valid ? 1 : 0);
      foreach (window[i]) begin
        if (window[i].leave_at < 0 || window[i].leave_at == now + 2) expected_held++;
      end
      if (expected_port.exists(now + 1)) begin
        expected_port.delete(now + 1);
        count_events--;
      end
      count_flushed += expected_held;
      window.delete();
      staged = 1'b0;
      return;
    end
    start_live = window.size();
    model_port(now, queue_after);
    if (staged && staged_key_valid) begin
      model_decide(now, staged_key, staged_accept, staged_single, start_live, queue_after);
    end
    for (int i = window.size() - 1; i >= 0; i--) begin
      if (window[i].leave_at == now) window.delete(i);
    end
    key_valid = in_valid || tick_valid;
    key = in_valid ? single_key(in_single) : tick_key;
    accept = in_valid && single_energy(in_single) >= energy_low && single_energy(in_single) <= energy_high;
    if (in_valid && !accept) count_reject++;
    staged = 1'b1;
    staged_key_valid = key_valid;
    staged_key = key;
    staged_accept = accept;
    staged_single = in_single;
    staged_cycle = now;
    staged_shift = tof_shift;
  endtask

  // CHECKS AT EACH EDGE
  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      if (energy_reject) seen_reject++;
      if (window_overflow) seen_overflow++;
      seen_multiples += multiples;
      if (events) seen_events++;
      seen_drops += event_drops;
      if (flush) seen_flushed += held;
      if (window_valid !== expected_window.exists(cycle)) begin
        $error("cycle %0d: window valid %b, expected %b", cycle, window_valid, expected_window.exists(cycle));
        errors++;
      end else if (window_valid && window_data !== expected_window[cycle].data) begin
        $error("cycle %0d: window event %h, expected %h", cycle, window_data, expected_window[cycle].data);
        errors++;
      end
      if (port_valid !== expected_port.exists(cycle)) begin
        $error("cycle %0d: port valid %b, expected %b", cycle, port_valid, expected_port.exists(cycle));
        errors++;
      end else if (port_valid) begin
        int latency;
        latency = cycle - expected_port[cycle].close_cycle;
        if (port_data !== expected_port[cycle].data) begin
          $error("cycle %0d: port event %h, expected %h", cycle, port_data, expected_port[cycle].data);
          errors++;
        end
        if (latency > 6) begin
          $error("cycle %0d: event left %0d cycles after its close", cycle, latency);
          errors++;
        end
        if (latency > worst_latency) worst_latency = latency;
        port_events++;
        if (trace != 0) $fdisplay(trace, "E %0d %h", cycle, port_data);
      end
      expected_window.delete(cycle);
      expected_port.delete(cycle);
    end
  end

  // STIMULUS
  logic [KEY_W-1:0] now_key;

  function automatic logic [SINGLE_W-1:0] make_single(logic [KEY_W-1:0] key, int module_id, int energy);
    return {key, 10'(energy), 11'($urandom_range(0, 2047)), 5'(module_id)};
  endfunction

  task automatic idle_inputs();
    in_valid = 1'b0;
    tick_valid = 1'b0;
    flush = 1'b0;
  endtask

  // Drive one cycle: inputs change after the edge, the model runs on them, then the next edge.
  task automatic step();
    model_cycle(cycle);
    @(posedge clk);
    #1;
    idle_inputs();
  endtask

  task automatic send_single(logic [KEY_W-1:0] key, int module_id, int energy = 500);
    in_valid = 1'b1;
    in_single = make_single(key, module_id, energy);
    step();
  endtask

  task automatic send_tick(logic [KEY_W-1:0] key);
    tick_valid = 1'b1;
    tick_key = key;
    step();
  endtask

  task automatic drain(int cycles);
    repeat (cycles) step();
  endtask

  task automatic check_totals(string name);
    if (seen_reject != count_reject || seen_overflow != count_overflow || seen_multiples != count_multiples
        || seen_events != count_events || seen_drops != count_drops || seen_flushed != count_flushed) begin
      $error("%s: counters reject %0d/%0d overflow %0d/%0d multiples %0d/%0d events %0d/%0d drops %0d/%0d flushed %0d/%0d (seen/model)",
             name, seen_reject, count_reject, seen_overflow, count_overflow, seen_multiples, count_multiples,
             seen_events, count_events, seen_drops, count_drops, seen_flushed, count_flushed);
      errors++;
    end
    $display("%s: reject %0d overflow %0d multiples %0d events %0d drops %0d flushed %0d worst latency %0d",
             name, seen_reject, seen_overflow, seen_multiples, seen_events, seen_drops, seen_flushed, worst_latency);
  endtask

  task automatic reset_counts();
    count_reject = 0; count_overflow = 0; count_multiples = 0; count_events = 0; count_drops = 0; count_flushed = 0;
    seen_reject = 0; seen_overflow = 0; seen_multiples = 0; seen_events = 0; seen_drops = 0; seen_flushed = 0;
    worst_latency = 0;
  endtask

  task automatic flush_window();
    flush = 1'b1;
    step();
    drain(2);
  endtask

  task automatic expect_counts(string name, longint multiples_wanted, longint events_wanted, longint drops_wanted);
    if (seen_multiples != multiples_wanted || seen_events != events_wanted || seen_drops != drops_wanted) begin
      $error("%s: multiples %0d events %0d drops %0d, wanted %0d %0d %0d", name, seen_multiples, seen_events,
             seen_drops, multiples_wanted, events_wanted, drops_wanted);
      errors++;
    end
  endtask

  // Directed: the pair (A, B) must wait for B's close, where C turns B into a multiple.
  task automatic case_late_multiple(bit with_single, int x_module, int c_module);
    logic [KEY_W-1:0] base;
    reset_counts();
    window_bins = 12'd256;
    separation = 5'd8;
    base = now_key;
    send_single(base, 0);
    send_single(base + 192, 16);
    if (with_single) begin
      send_single(base + 288, x_module);
    end else begin
      send_tick(base + 288);
    end
    send_single(base + 416, c_module);
    send_tick(base + 2000);
    send_tick(base + 4000);
    drain(8);
    now_key = base + 5000;
  endtask

  // Directed: A closes waiting for B, then the window is widened so that C reaches A's key as well.
  // C must partner B alone, so B is the one multiple, A is freed with it and C is voided.
  task automatic case_widened_while_waiting();
    logic [KEY_W-1:0] base;
    reset_counts();
    window_bins = 12'd256;
    separation = 5'd8;
    base = now_key;
    send_single(base, 0);
    send_single(base + 200, 16);
    send_tick(base + 300);
    // The reference decides a key one cycle after its input with the width of that cycle, so the
    // width changes only once the tick is decided.
    drain(1);
    window_bins = 12'd4095;
    send_single(base + 400, 8);
    send_tick(base + 4400);
    send_tick(base + 9000);
    drain(8);
    if (held != 0) begin
      $error("widened while waiting: %0d entries still held", held);
      errors++;
    end
    window_bins = 12'd256;
    now_key = base + 10000;
  endtask

  // Directed: four pairs close in one cycle, the port takes one event per cycle.
  task automatic case_burst();
    logic [KEY_W-1:0] base;
    int modules[8] = '{0, 16, 4, 20, 8, 24, 12, 28};
    reset_counts();
    window_bins = 12'd256;
    separation = 5'd13;
    base = now_key;
    foreach (modules[k]) begin
      send_single(base + 8 * k, modules[k]);
    end
    send_single(base + 1280, 2);
    drain(10);
    now_key = base + 4000;
    separation = 5'd8;
  endtask

  // Directed: one pair closed by a tick, then a flush that many cycles later. Offsets 0 and 1 catch
  // the pair before its port cycle, 2 finds the event in the window register and 3 in the port.
  task automatic case_flush_near_close(int offset);
    logic [KEY_W-1:0] base;
    window_bins = 12'd256;
    separation = 5'd8;
    base = now_key;
    send_single(base, 0);
    send_single(base + 100, 16);
    send_tick(base + 1000);
    drain(offset);
    flush = 1'b1;
    step();
    drain(8);
    now_key = base + 2000;
  endtask

  // Random sorted stream; gap sets the density and so the coincidence and overflow rate.
  task automatic random_run(int cycles, int gap, int burst_percent, int tick_percent, int idle_percent,
                            int flush_permille);
    repeat (cycles) begin
      int pick;
      pick = $urandom_range(0, 99);
      if ($urandom_range(0, 99) < burst_percent) begin
        now_key = now_key + KEY_W'($urandom_range(0, 8));
      end else begin
        now_key = now_key + KEY_W'($urandom_range(0, gap));
      end
      if (shift_changes) tof_shift = 4'($urandom_range(0, 15));
      if ($urandom_range(0, 999) < flush_permille) begin
        flush = 1'b1;
        if ($urandom_range(0, 1)) begin
          in_valid = 1'b1;
          in_single = make_single(now_key, $urandom_range(0, 31), $urandom_range(0, 1023));
        end
      end else if (pick < idle_percent) begin
      end else if (pick < idle_percent + tick_percent) begin
        tick_valid = 1'b1;
        tick_key = now_key;
      end else begin
        in_valid = 1'b1;
        in_single = make_single(now_key, $urandom_range(0, 31), $urandom_range(0, 1023));
        if ($urandom_range(0, 9) == 0) begin
          tick_valid = 1'b1;
          tick_key = now_key - KEY_W'($urandom_range(0, 3));
        end
      end
      step();
    end
    drain(12);
  endtask

  // Clusters of opposite-module pairs: with S = 15 only the partners across the ring match,
  // so many events close together and the window fills with pending pairs.
  task automatic cluster_run(int clusters);
    repeat (clusters) begin
      int members[$];
      int pairs;
      pairs = $urandom_range(1, 8);
      for (int k = 0; k < 8; k++) begin
        if (members.size() < 2 * pairs) begin
          members.push_back(2 * k);
          members.push_back(2 * k + 16);
        end
      end
      members.shuffle();
      foreach (members[k]) begin
        now_key = now_key + KEY_W'($urandom_range(0, 8));
        in_valid = 1'b1;
        in_single = make_single(now_key, members[k], 500);
        if ($urandom_range(0, 4) == 0) step();
        in_valid = 1'b1;
        step();
      end
      now_key = now_key + KEY_W'($urandom_range(0, 3) == 0 ? $urandom_range(0, 300) : $urandom_range(257, 700));
      if ($urandom_range(0, 2) == 0) begin
        send_tick(now_key);
      end
    end
    drain(12);
  endtask

  initial begin
    int seed;
    string trace_name;
    errors = 0;
    dropped_newcomers = 0;
    voided_by_eviction = 0;
    cycle = 0;
    next_id = 0;
    staged = 1'b0;
    port_events = 0;
    seed = 0;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if ($value$plusargs("trace=%s", trace_name)) trace = $fopen(trace_name, "w");
    now_key = 34'h3_FFFF_F000;
    reset_counts();
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    case_late_multiple(1'b0, 0, 1);
    check_totals("late multiple, tick");
    expect_counts("late multiple, tick", 1, 0, 0);

    // X (module 12) fails separation with B and with C (module 8).
    case_late_multiple(1'b1, 12, 8);
    check_totals("late multiple, single X");
    expect_counts("late multiple, single X", 1, 0, 0);

    // With C on module 1 every module of X partners B or C, so C becomes a second multiple.
    case_late_multiple(1'b1, 20, 1);
    check_totals("late multiple, single X partnering C");
    expect_counts("late multiple, single X partnering C", 2, 0, 0);

    case_widened_while_waiting();
    check_totals("widened while waiting");
    expect_counts("widened while waiting", 1, 0, 0);

    reset_counts();
    for (int offset = 0; offset < 6; offset++) begin
      case_flush_near_close(offset);
    end
    check_totals("flush near a close");
    expect_counts("flush near a close", 0, 3, 0);
    if (seen_flushed != 6) begin
      $error("flush near a close: %0d singles flushed, wanted 6", seen_flushed);
      errors++;
    end

    case_burst();
    check_totals("four pairs in one close");
    expect_counts("four pairs in one close", 0, 3, 1);
    if (worst_latency != 6) begin
      $error("four pairs: worst latency %0d, wanted 6", worst_latency);
      errors++;
    end

    flush_window();

    reset_counts();
    energy_low = 10'd100;
    energy_high = 10'd900;
    random_run(6000, 400, 10, 10, 20, 0);
    check_totals("sparse");

    reset_counts();
    window_bins = 12'd1000;
    separation = 5'd12;
    tof_shift = 4'd0;
    random_run(6000, 1200, 30, 5, 5, 0);
    check_totals("bursts");

    reset_counts();
    window_bins = 12'd4095;
    separation = 5'd3;
    tof_shift = 4'd7;
    energy_low = 10'd0;
    energy_high = 10'd1023;
    random_run(6000, 3000, 40, 5, 5, 0);
    check_totals("wide window");

    reset_counts();
    window_bins = 12'd300;
    separation = 5'd16;
    shift_changes = 1'b1;
    random_run(8000, 500, 20, 10, 10, 10);
    check_totals("with flushes, TOF shift changing");
    shift_changes = 1'b0;
    tof_shift = 4'd2;

    reset_counts();
    window_bins = 12'd64;
    separation = 5'd0;
    random_run(6000, 100, 10, 5, 10, 0);
    check_totals("narrow, no separation");

    reset_counts();
    window_bins = 12'd256;
    separation = 5'd8;
    tof_shift = 4'd4;
    random_run(6000, 40, 0, 5, 5, 0);
    check_totals("crowded");

    reset_counts();
    separation = 5'd15;
    cluster_run(1500);
    check_totals("pair clusters");
    $display("pair clusters: %0d newcomers found every entry pending, %0d entries lost their evicted only partner",
             dropped_newcomers, voided_by_eviction);
    if (seen_drops == 0 || seen_overflow == 0 || voided_by_eviction == 0) begin
      $error("pair clusters: a drop, overflow or eviction case was not exercised");
      errors++;
    end
    if (dropped_newcomers != 0) begin
      $error("pair clusters: the reference found a full window with every entry in an event");
      errors++;
    end

    if (port_events == 0) begin
      $error("no event reached the port");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS coinc_window_tb seed %0d, %0d events at the port", seed, port_events);
    end else begin
      $error("FAIL coinc_window_tb seed %0d: %0d errors", seed, errors);
    end
    $finish;
  end

endmodule
