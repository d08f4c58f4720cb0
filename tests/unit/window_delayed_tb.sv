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
  // Entries refer to their delayed partner by its number in the line, so no slot numbers appear here.
  typedef struct {
    int id;
    logic [SINGLE_W-1:0] single;
    int count;
    int partner;
    logic [SINGLE_W-1:0] partner_single;
    bit partner_ok;
    longint diff;
    bit pending;
    bit lead;
    int waited;
    int close_cycle;
    int leave_at;
    int shift;
  } entry_t;

  typedef struct {
    int id;
    logic [SINGLE_W-1:0] single;
  } held_t;

  typedef struct {
    logic [EVENT_W-1:0] data;
    int close_cycle;
  } expected_t;

  typedef int found_t[$];

  entry_t window[$];
  held_t line[$];
  int next_id = 0;
  int next_line_id = 0;
  bit time_valid = 1'b0;
  logic [KEY_W-1:0] time_key;
  bit claimed[int];  // a line single that has a prompt partner, by its number
  logic [SINGLE_W-1:0] line_single[int];
  // per cycle: key, accepted single, its number in the line and the line singles it found
  bit key_at[int];
  logic [KEY_W-1:0] key_value_at[int];
  bit accept_at[int];
  logic [SINGLE_W-1:0] single_at[int];
  int line_id_at[int];
  found_t found_at[int];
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
  longint total_claimed_refusals = 0;  // a partner that had another prompt partner already
  longint total_taken_again = 0;       // a pair undone by a later prompt single
  longint total_later_partners = 0;    // a delayed single counted by an entry that arrived before it
  longint total_partners_pushed_out = 0;  // a pair undone because its delayed single was pushed out

  // outputs seen since the start of a directed case
  int event_cycles[$];
  logic [EVENT_W-1:0] event_log[$];
  int drop_cycles[$];
  int drop_log[$];
  int overflow_seen = 0;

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

  // A prompt single and a delayed single are partners when the delayed key lies within W of the
  // prompt key on either side and their modules are separated.
  function automatic bit partners(logic [SINGLE_W-1:0] prompt, logic [SINGLE_W-1:0] delayed);
    longint distance;
    distance = signed_distance(single_key(prompt), single_key(delayed) + KEY_W'(offset_bins()));
    return distance >= -longint'(window_bins) && distance <= longint'(window_bins)
           && ring_separation(single_module(prompt), single_module(delayed)) >= int'(separation);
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

  // The window at the decision stage of cycle now, for the key and single of the cycle before.
  task automatic model_window(int now);
    int start_live;
    int chosen;
    int queue_after;
    int victim_id;
    bit room;
    int pair_ids[$];
    found_t found;
    int found_count;
    int found_id;
    bit fresh_ok;
    longint fresh_diff;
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

    // closes by the key of the cycle before, on the partners counted up to then
    if (key_at.exists(now - 1)) begin
      foreach (window[i]) begin
        longint distance;
        distance = longint'(KEY_W'(key_value_at[now - 1] - single_key(window[i].single)));
        if (!window[i].pending && window[i].leave_at < 0 && distance > longint'(window_bins)
            && distance < KEY_SPAN / 2) begin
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

    // the single of the cycle before, as a delayed single for the entries and as a prompt single
    // for the line singles it found
    found_count = 0;
    fresh_ok = 1'b0;
    fresh_diff = 0;
    found_id = -1;
    if (accept_at.exists(now - 1)) begin
      logic [SINGLE_W-1:0] newcomer;
      bit any;
      newcomer = single_at[now - 1];
      any = 1'b0;
      foreach (window[i]) begin
        if (partners(window[i].single, newcomer)) begin
          any = 1'b1;
          if (window[i].count < 2) window[i].count++;
          if (!window[i].pending) total_later_partners++;
        end
      end
      claimed[line_id_at[now - 1]] = any;

      found = found_at[now - 1];
      found_count = found.size();
      if (found_count == 1) begin
        found_id = found[0];
        fresh_diff = signed_distance(single_key(newcomer), single_key(line_single[found_id]) + KEY_W'(offset_bins()));
        fresh_ok = !claimed[found_id] && fresh_diff >= 0;
        if (claimed[found_id] && fresh_diff >= 0) total_claimed_refusals++;
      end
      foreach (found[k]) begin
        foreach (window[i]) begin
          if (window[i].partner == found[k]) begin
            if (window[i].partner_ok && !window[i].pending) total_taken_again++;
            window[i].partner_ok = 1'b0;
          end
        end
        claimed[found[k]] = 1'b1;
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
      fresh.count = found_count > 2 ? 2 : found_count;
      fresh.partner = found_id;
      fresh.partner_single = found_id >= 0 ? line_single[found_id] : '0;
      fresh.partner_ok = fresh_ok;
      fresh.diff = fresh_diff;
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
    bit full_push;
    found_t found;
    if (key_valid) begin
      time_valid = 1'b1;
      time_key = key;
      key_at[now] = 1'b1;
      key_value_at[now] = key;
    end
    // Due singles leave before the new one is compared. None of them could be its partner, and a
    // line that holds them drops the due head rather than push out a single.
    while (line.size() > 0 && time_valid) begin
      longint age;
      age = longint'(KEY_W'(time_key - single_key(line[0].single)));
      if (age >= KEY_SPAN / 2 || age <= offset_bins() + window_bins) break;
      void'(line.pop_front());
    end
    if (accept) begin
      // a single that finds the buffer full pushes out the oldest, which takes no part
      full_push = line.size() == LINE_DEPTH;
      foreach (line[k]) begin
        if (!(full_push && k == 0) && partners(single_in, line[k].single)) begin
          found.push_back(line[k].id);
        end
      end
    end
    if (accept) begin
      held_t item;
      if (full_push) begin
        foreach (window[i]) begin
          if (window[i].partner == line[0].id) begin
            if (window[i].partner_ok && !window[i].pending) total_partners_pushed_out++;
            window[i].partner_ok = 1'b0;
          end
        end
        void'(line.pop_front());
        overflow_at[now + 1] = 1'b1;
        pushed_out++;
      end
      item.id = next_line_id++;
      item.single = single_in;
      line.push_back(item);
      line_single[item.id] = single_in;
      line_id_at[now] = item.id;
      found_at[now] = found;
      accept_at[now] = 1'b1;
      single_at[now] = single_in;
    end
  endtask

  task automatic model_cycle(int now);
    shift_at[now] = tof_shift;
    if (flush) begin
      window.delete();
      line.delete();
      time_valid = 1'b0;
      key_at.delete();
      accept_at.delete();
      found_at.delete();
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
      if (ev_valid) begin
        event_cycles.push_back(cycle);
        event_log.push_back(ev_data);
      end
      if (event_drops != 0) begin
        drop_cycles.push_back(cycle);
        drop_log.push_back(event_drops);
      end
      if (overflow) overflow_seen++;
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

  logic [SINGLE_W-1:0] last_sent;

  task automatic send_single(logic [KEY_W-1:0] single_key_value, int module_id);
    key_valid = 1'b1;
    key = single_key_value;
    single_in = make_single(single_key_value, module_id);
    last_sent = single_in;
    accept = 1'b1;
    step();
  endtask

  task automatic send_tick(logic [KEY_W-1:0] tick_key);
    key_valid = 1'b1;
    key = tick_key;
    step();
  endtask

  // A prompt single whose only delayed partner leaves the full line before the prompt single closes.
  // A partner that is due leaves as usual, and the single that takes its slot finds a partner of its
  // own, which must not undo the pair. A partner pushed out of the line takes no part in the pair.
  task automatic partner_leaves_line(bit push_out, bit single_between);
    logic [KEY_W-1:0] base;
    longint events_before;
    flush = 1'b1;
    step();
    window_bins = 12'd1000;
    delay_offset = 13'd1000;
    separation = 5'd16;
    events_before = count_events;
    base = now_key;
    send_single(base + 1000, 0);
    for (int k = 0; k < 30 - int'(single_between); k++) begin
      send_single(base + KEY_W'(1060 + 60 * k), 2);
    end
    send_single(base + 2950, 16);
    if (single_between) begin
      send_single(base + 2960, 2);
    end
    send_single(base + (push_out ? 2990 : 3010), 4);
    send_single(base + 3500, 20);
    send_tick(base + 6000);
    repeat (20) step();
    now_key = base + 7000;
    if (count_events - events_before != (push_out ? 0 : 1)) begin
      $error("partner leaves the line%s: %0d events in the model, expected %0d", push_out ? " pushed out" : "",
             count_events - events_before, push_out ? 0 : 1);
      errors++;
    end
  endtask

  // Line singles far behind the newest key, which a comparison of fewer key bits would take for
  // partners: a backlog of due singles left by keys that advance by just under the hold time, and
  // singles made due at once by a newcomer 2^19 bins ahead. Only the last single of the bunch is
  // separated from the newcomer, so that it alone would pair.
  task automatic far_line_singles(bit one_jump);
    logic [KEY_W-1:0] base;
    logic [KEY_W-1:0] last;
    longint events_before;
    flush = 1'b1;
    step();
    window_bins = 12'd4095;
    delay_offset = 13'd6400;
    separation = 5'd16;
    events_before = count_events;
    base = now_key;
    for (int k = 0; k < 32; k++) begin
      send_single(base + KEY_W'(k), k == 31 ? 0 : 2);
    end
    last = base + 31;
    if (one_jump) begin
      send_single(last + KEY_W'((1 << 19) + 6400), 16);
    end else begin
      for (int k = 1; k <= 25; k++) begin
        send_tick(last + KEY_W'(10494 * k));
      end
      send_single(last + KEY_W'((1 << 18) + 6400), 16);
    end
    send_tick(last + KEY_W'((1 << 20)));
    repeat (20) step();
    now_key = last + KEY_W'((1 << 20) + 1000);
    if (count_events != events_before) begin
      $error("far line singles: the model expects %0d events", count_events - events_before);
      errors++;
    end
  endtask

  // DIRECTED CASES
  // Each starts from a flush, with the settings given, and checks the outputs it saw against
  // events worked out by hand, beside the model.
  task automatic start_case(int window, int offset, int minimum, int shift);
    flush = 1'b1;
    step();
    window_bins = 12'(window);
    delay_offset = 13'(offset);
    separation = 5'(minimum);
    tof_shift = 4'(shift);
    event_cycles.delete();
    event_log.delete();
    drop_cycles.delete();
    drop_log.delete();
    overflow_seen = 0;
  endtask

  task automatic end_case(logic [KEY_W-1:0] last_key);
    repeat (12) step();
    now_key = last_key + KEY_W'(20000);
  endtask

  task automatic expect_outputs(string name, int wanted_events, int wanted_drops);
    int drops;
    drops = 0;
    foreach (drop_log[k]) drops += drop_log[k];
    if (event_log.size() != wanted_events || drops != wanted_drops) begin
      $error("%s: %0d events and %0d drops, expected %0d and %0d", name, event_log.size(), drops, wanted_events,
             wanted_drops);
      errors++;
    end
  endtask

  task automatic expect_event(string name, int index, logic [SINGLE_W-1:0] first, logic [SINGLE_W-1:0] second,
                              int tof);
    logic [EVENT_W-1:0] wanted;
    wanted = {1'b1, 7'(tof), second, first};
    if (index >= event_log.size()) begin
      $error("%s: no event %0d", name, index);
      errors++;
    end else if (event_log[index] !== wanted) begin
      $error("%s: event %0d is %h, expected %h", name, index, event_log[index], wanted);
      errors++;
    end
  endtask

  // Two delayed events of one close meet three prompt events of a close two cycles later. Prompt
  // events keep their port cycles, so the older delayed event takes the one free cycle between them
  // and the other is dropped.
  task automatic delayed_behind_later_prompt();
    logic [KEY_W-1:0] base;
    logic [SINGLE_W-1:0] b1;
    logic [SINGLE_W-1:0] a1;
    int cluster_keys[6] = '{64, 70, 76, 82, 88, 96};
    int cluster_modules[6] = '{4, 20, 8, 24, 12, 28};
    int close;
    start_case(128, 6400, 13, 4);
    base = now_key + KEY_W'(6400);
    send_single(base - KEY_W'(6400), 16);
    b1 = last_sent;
    send_single(base - KEY_W'(6397), 0);
    repeat (2) step();
    send_single(base + KEY_W'(6), 0);
    a1 = last_sent;
    send_single(base + KEY_W'(13), 16);
    for (int k = 0; k < 6; k++) begin
      send_single(base + KEY_W'(cluster_keys[k]), cluster_modules[k]);
    end
    close = cycle;
    send_tick(base + KEY_W'(160));
    step();
    port_busy = 1'b1;
    send_tick(base + KEY_W'(230));
    step();
    repeat (3) begin
      port_busy = 1'b1;
      step();
    end
    end_case(base + KEY_W'(230));
    expect_outputs("delayed events behind a later close", 1, 1);
    expect_event("delayed events behind a later close", 0, a1, b1, -1);
    if (event_cycles.size() > 0 && event_cycles[0] != close + 4) begin
      $error("delayed events behind a later close: event in cycle %0d after its close, expected 4",
             event_cycles[0] - close);
      errors++;
    end
  endtask

  // With an offset below W, b is a prompt partner of a before c finds b in the line, so c makes
  // no event. Without a, the prompt pair (b, c) has exactly one delayed twin, and so has a pair of
  // equal keys.
  task automatic offset_below_window_pairs();
    logic [KEY_W-1:0] base;
    logic [SINGLE_W-1:0] first;
    logic [SINGLE_W-1:0] second;
    start_case(256, 0, 8, 4);
    base = now_key;
    send_single(base, 0);
    send_single(base + KEY_W'(64), 16);
    send_single(base + KEY_W'(128), 30);
    send_tick(base + KEY_W'(400));
    end_case(base + KEY_W'(400));
    expect_outputs("offset 0, three singles", 0, 0);

    start_case(256, 0, 8, 4);
    base = now_key;
    send_single(base + KEY_W'(64), 16);
    first = last_sent;
    send_single(base + KEY_W'(128), 30);
    second = last_sent;
    send_tick(base + KEY_W'(400));
    end_case(base + KEY_W'(400));
    expect_outputs("offset 0, one prompt pair", 1, 0);
    expect_event("offset 0, one prompt pair", 0, first, second, 4);

    start_case(256, 0, 8, 4);
    base = now_key;
    send_single(base, 0);
    first = last_sent;
    send_single(base, 16);
    second = last_sent;
    send_tick(base + KEY_W'(300));
    end_case(base + KEY_W'(300));
    expect_outputs("offset 0, equal keys", 1, 0);
    expect_event("offset 0, equal keys", 0, first, second, 0);
  endtask

  // A flush with 13 singles held and a delayed event queued behind prompt events. The event is
  // neither sent nor counted, and a single 2^19 bins less the offset behind a held key finds no
  // partner. A pair after the flush is made as usual.
  task automatic flush_with_delayed_state();
    logic [KEY_W-1:0] base;
    logic [KEY_W-1:0] alias_key;
    logic [SINGLE_W-1:0] first;
    logic [SINGLE_W-1:0] second;
    start_case(256, 3200, 13, 4);
    base = now_key;
    send_single(base, 0);
    for (int k = 1; k <= 12; k++) begin
      send_single(base + KEY_W'(100 * k), k == 12 ? 0 : 10);
    end
    send_single(base + KEY_W'(3220), 16);
    send_tick(base + KEY_W'(3477));
    step();
    port_busy = 1'b1;
    step();
    flush = 1'b1;
    step();
    alias_key = base + KEY_W'(1200 + 3200) - KEY_W'(1 << 19);
    send_single(alias_key, 16);
    send_tick(alias_key + KEY_W'(300));
    repeat (12) step();
    expect_outputs("flush with a queued event and an alias key", 0, 0);

    send_single(alias_key + KEY_W'(1000), 0);
    first = last_sent;
    send_single(alias_key + KEY_W'(1000 + 3200 + 30), 16);
    second = last_sent;
    send_tick(alias_key + KEY_W'(1000 + 3200 + 330));
    end_case(alias_key + KEY_W'(5000));
    expect_outputs("pair after a flush", 1, 0);
    expect_event("pair after a flush", 0, first, second, 1);
  endtask

  // A held single leaves under the hold time in force when it becomes due, so a prompt single soon
  // after a change sees only the partners still held: H1 has left and E pairs with H2 alone. The
  // same stream long after the change follows the new setting.
  task automatic settings_change(int variant);
    string name;
    logic [KEY_W-1:0] base;
    logic [SINGLE_W-1:0] first;
    logic [SINGLE_W-1:0] second;
    int second_key;
    int leave_key;
    int tick_key;
    int prompt_key;
    int tof;
    case (variant)
      0: begin
        name = "WINDOW 256 to 1024";
        start_case(256, 3200, 8, 4);
        second_key = 500;
        leave_key = 3500;
        tick_key = 3600;
        prompt_key = 4100;
        tof = 25;
      end
      1: begin
        name = "DELAY_OFFSET 0 to 6400";
        start_case(256, 0, 8, 4);
        second_key = 100;
        leave_key = 300;
        tick_key = 320;
        prompt_key = 6550;
        tof = 3;
      end
      default: begin
        name = "offset 0 to the reset settings";
        start_case(256, 0, 8, 4);
        second_key = 200;
        leave_key = 300;
        tick_key = 310;
        prompt_key = 3450;
        tof = 3;
      end
    endcase
    base = now_key;
    send_single(base, 0);
    send_single(base + KEY_W'(second_key), 1);
    first = last_sent;
    send_tick(base + KEY_W'(leave_key));
    step();
    case (variant)
      0: window_bins = 12'd1024;
      1: delay_offset = 13'd6400;
      default: begin
        window_bins = 12'd256;
        delay_offset = 13'd3200;
        separation = 5'd8;
        tof_shift = 4'd4;
      end
    endcase
    send_tick(base + KEY_W'(tick_key));
    send_single(base + KEY_W'(prompt_key), 16);
    second = last_sent;
    send_tick(base + KEY_W'(prompt_key + 2000));
    repeat (12) step();
    expect_outputs({name, " in mid-traffic"}, 1, 0);
    expect_event({name, " in mid-traffic"}, 0, first, second, tof);

    // a key jump empties the line, and all of the stream is judged with the new setting
    event_log.delete();
    drop_log.delete();
    base = base + KEY_W'(prompt_key + 20000);
    send_single(base, 0);
    send_single(base + KEY_W'(second_key), 1);
    send_tick(base + KEY_W'(leave_key));
    step();
    send_tick(base + KEY_W'(tick_key));
    send_single(base + KEY_W'(prompt_key), 16);
    send_tick(base + KEY_W'(prompt_key + 2000));
    end_case(base + KEY_W'(prompt_key + 2000));
    expect_outputs({name, ", new setting only"}, 0, 0);
  endtask

  // A prompt single with one delayed partner, followed within W by 15 or 16 singles that have
  // none. The seventeenth single evicts the oldest entry, which then makes no event and no count.
  task automatic delayed_entries_full(int others);
    string name;
    logic [KEY_W-1:0] base;
    logic [SINGLE_W-1:0] first;
    logic [SINGLE_W-1:0] second;
    name = $sformatf("delayed window with %0d singles", others + 1);
    start_case(256, 3200, 8, 4);
    base = now_key;
    send_single(base, 0);
    first = last_sent;
    send_single(base + KEY_W'(3210), 16);
    second = last_sent;
    for (int k = 1; k <= others; k++) begin
      send_single(base + KEY_W'(3210 + 5 * k), 1 + k % 4);
    end
    send_tick(base + KEY_W'(3610));
    end_case(base + KEY_W'(3610));
    expect_outputs(name, others < 16 ? 1 : 0, 0);
    if (others < 16) expect_event(name, 0, first, second, 0);
    if (overflow_seen != 0) begin
      $error("%s: overflow pulsed %0d times", name, overflow_seen);
      errors++;
    end
  endtask

  // Eight prompt pairs of opposite modules 100 ns after the same eight pairs, so that eight delayed
  // pairs close together beside three prompt events. Five are dropped at the close, and the three
  // kept ones when their last port cycle is taken.
  task automatic eight_pairs_one_close();
    logic [KEY_W-1:0] base;
    int close;
    start_case(256, 6400, 16, 4);
    base = now_key;
    for (int k = 0; k < 16; k++) begin
      send_single(base + KEY_W'(8 * k), k / 2 + 16 * (k % 2));
    end
    for (int k = 0; k < 16; k++) begin
      send_single(base + KEY_W'(6400 + 8 * k), k / 2 + 16 * (k % 2));
    end
    close = cycle;
    send_tick(base + KEY_W'(6800));
    step();
    repeat (3) begin
      port_busy = 1'b1;
      step();
    end
    end_case(base + KEY_W'(6800));
    expect_outputs("eight pairs in one close", 0, 8);
    if (drop_log.size() != 2 || drop_log[0] != 5 || drop_log[1] != 3 || drop_cycles[0] != close + 3
        || drop_cycles[1] != close + 6) begin
      $error("eight pairs in one close: drop counts %p in cycles %p, expected 5 and 3 in cycles %0d and %0d",
             drop_log, drop_cycles, close + 3, close + 6);
      errors++;
    end
  endtask

  // TOF of delayed events from the delayed key, with both signs and at both limits. The prompt
  // single lies after the delayed key, and the sign follows the module order.
  task automatic delayed_tof();
    logic [KEY_W-1:0] base;
    logic [SINGLE_W-1:0] held_single [4];
    logic [SINGLE_W-1:0] prompt [4];
    start_case(256, 3200, 8, 4);
    base = now_key;
    for (int k = 0; k < 4; k++) begin
      if (k == 2) tof_shift = 4'd0;
      send_single(base, k % 2 == 0 ? 0 : 16);
      held_single[k] = last_sent;
      send_single(base + KEY_W'(k < 2 ? 3250 : 3400), k % 2 == 0 ? 16 : 0);
      prompt[k] = last_sent;
      send_tick(base + KEY_W'(4200));
      base = base + KEY_W'(20000);
    end
    end_case(base);
    expect_outputs("delayed TOF", 4, 0);
    expect_event("delayed TOF, positive", 0, held_single[0], prompt[0], 3);
    expect_event("delayed TOF, negative", 1, prompt[1], held_single[1], -4);
    expect_event("delayed TOF, upper limit", 2, held_single[2], prompt[2], 63);
    expect_event("delayed TOF, lower limit", 3, prompt[3], held_single[3], -64);
  endtask

  // DELAY_OFFSET above 6400 pairs at 6400.
  task automatic offset_above_limit();
    logic [KEY_W-1:0] base;
    logic [SINGLE_W-1:0] first;
    logic [SINGLE_W-1:0] second;
    start_case(256, 8000, 8, 4);
    base = now_key;
    send_single(base, 0);
    first = last_sent;
    send_single(base + KEY_W'(6410), 16);
    second = last_sent;
    send_tick(base + KEY_W'(6700));
    base = base + KEY_W'(20000);
    send_single(base, 0);
    send_tick(base + KEY_W'(4000));
    send_single(base + KEY_W'(8000), 16);
    send_tick(base + KEY_W'(8300));
    end_case(base + KEY_W'(8300));
    expect_outputs("DELAY_OFFSET 8000", 1, 0);
    expect_event("DELAY_OFFSET 8000", 0, first, second, 0);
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

    reset_counts();
    for (int variant = 0; variant < 4; variant++) begin
      partner_leaves_line(variant[0], variant[1]);
    end
    check_totals("partner leaves the line");
    if (pushed_out != 2) begin
      $error("partner leaves the line: %0d singles pushed out, expected 2", pushed_out);
      errors++;
    end

    reset_counts();
    far_line_singles(1'b0);
    far_line_singles(1'b1);
    check_totals("far line singles");

    // The line fills about as fast as it releases, so pairs form beside pushed-out singles and line
    // slots that are written again while their old single still has an open prompt partner.
    reset_counts();
    window_bins = 12'd64;
    delay_offset = 13'd6400;
    separation = 5'd4;
    random_run(6000, 400, 0, 90, 10, 0);
    check_totals("crowded line, narrow window");
    if (pushed_out == 0 || seen_events == 0) begin
      $error("crowded line: no pushed-out single or no event");
      errors++;
    end

    reset_counts();
    delayed_behind_later_prompt();
    offset_below_window_pairs();
    flush_with_delayed_state();
    for (int variant = 0; variant < 3; variant++) begin
      settings_change(variant);
    end
    delayed_entries_full(15);
    delayed_entries_full(16);
    eight_pairs_one_close();
    delayed_tof();
    offset_above_limit();
    check_totals("directed cases");

    if (total_events < 1000) begin
      $error("only %0d delayed events", total_events);
      errors++;
    end
    $display("pairs refused on a claimed partner %0d, undone by a later prompt single %0d or a push-out %0d, later partners %0d",
             total_claimed_refusals, total_taken_again, total_partners_pushed_out, total_later_partners);
    if (total_claimed_refusals == 0 || total_taken_again == 0 || total_later_partners == 0
        || total_partners_pushed_out == 0) begin
      $error("a partner rule was not exercised");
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
