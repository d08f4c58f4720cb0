// Random token streams through one heap lane, checked against a sequential replace-top heap.
module heap_lane_tb;

  localparam int NODES = 2047;
  localparam int DEPTH = 11;
  localparam logic [1:0] KIND_EMPTY = 2'b00;
  localparam logic [1:0] KIND_MARKER = 2'b01;
  localparam logic [1:0] KIND_SINGLE = 2'b10;
  localparam logic [33:0] SLOT_BINS = 34'd1024;   // 16 ns of 15.625 ps bins
  localparam int CYCLE_LIMIT = 200000;

  typedef logic [61:0] token_t;

  typedef struct {
    bit     late;
    token_t value;
  } event_t;

  // DUT
  logic        clk = 1'b0;
  logic        rst_n;
  logic        init_start;
  logic        init_busy;
  logic        ready;
  logic        slot;
  logic        running;
  logic        token_valid;
  token_t      token;
  logic        out_valid;
  token_t      out_token;
  logic        late_drop;
  logic [33:0] last_key;
  logic        last_key_valid;
  logic [11:0] held;

  heap_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .init_start(init_start),
    .init_busy(init_busy),
    .ready(ready),
    .slot(slot),
    .running(running),
    .token_valid(token_valid),
    .token(token),
    .out_valid(out_valid),
    .out_token(out_token),
    .late_drop(late_drop),
    .last_key(last_key),
    .last_key_valid(last_key_valid),
    .held(held)
  );

  always #4 clk = !clk;

  // REFERENCE HEAP
  token_t      model_heap [0:NODES-1];
  logic [33:0] model_last_key;
  bit          model_last_valid;
  int          model_held;
  event_t      expected [$];
  int          written [0:DEPTH-1];
  int          previous_written [0:DEPTH-1];

  // COVERAGE AND SCORE
  int forward_count [1:DEPTH-1];
  int leaf_count;
  int tie_count;
  int stay_tie_count;
  int root_tie_count;
  int late_count;
  int late_marker_count;
  int output_count;
  int marker_count;
  int skip_count;
  int pause_count;
  int state_checks;
  int error_count;
  int cycle;
  int previous_take_cycle;

  function automatic bit is_empty(token_t value);
    return value[61:60] != KIND_MARKER && value[61:60] != KIND_SINGLE;
  endfunction

  function automatic logic [33:0] key_of(token_t value);
    return value[59:26];
  endfunction

  // gap = (b - a) mod 2^34; a is before b when the gap is below 2^33
  function automatic logic [33:0] key_gap(logic [33:0] a, logic [33:0] b);
    logic [34:0] wide;
    wide = {1'b0, b} + {1'b0, ~a} + 35'd1;
    return wide[33:0];
  endfunction

  function automatic bit at_or_before(token_t a, token_t b);
    if (is_empty(a)) begin
      return 1'b1;
    end
    if (is_empty(b)) begin
      return 1'b0;
    end
    return key_gap(key_of(a), key_of(b)) < 34'h2_0000_0000;
  endfunction

  function automatic bit key_strictly_before(logic [33:0] a, logic [33:0] b);
    logic [33:0] gap;
    gap = key_gap(a, b);
    return gap != 34'd0 && gap < 34'h2_0000_0000;
  endfunction

  task automatic model_clear();
    for (int i = 0; i < NODES; i++) begin
      model_heap[i] = '0;
    end
    for (int level = 0; level < DEPTH; level++) begin
      previous_written[level] = -1;
    end
    model_last_valid = 1'b0;
    model_last_key = '0;
    model_held = 0;
  endtask

  task automatic model_take(token_t value, bit adjacent);
    token_t emitted;
    int node;
    int left;
    int right;
    int child;

    for (int level = 0; level < DEPTH; level++) begin
      written[level] = -1;
    end

    if (!is_empty(model_heap[0]) && key_of(value) == key_of(model_heap[0])) begin
      root_tie_count++;
    end
    if (at_or_before(value, model_heap[0])) begin
      emitted = value;
    end else begin
      emitted = model_heap[0];
      model_held += int'(value[61:60] == KIND_SINGLE) - int'(emitted[61:60] == KIND_SINGLE);
      node = 0;
      for (int level = 0; level < DEPTH; level++) begin
        written[level] = node;
        if (level == DEPTH - 1) begin
          model_heap[node] = value;
          leaf_count++;
          break;
        end
        left = 2 * node + 1;
        right = left + 1;
        if (adjacent && previous_written[level+1] >= 0 && (previous_written[level+1] - 1) / 2 == node) begin
          forward_count[level+1]++;
        end
        if (at_or_before(value, model_heap[left]) && at_or_before(value, model_heap[right])) begin
          if (key_of(value) == key_of(model_heap[left]) || key_of(value) == key_of(model_heap[right])) begin
            stay_tie_count++;
          end
          model_heap[node] = value;
          break;
        end
        if (!is_empty(model_heap[left]) && key_of(model_heap[left]) == key_of(model_heap[right])) begin
          tie_count++;
        end
        child = at_or_before(model_heap[left], model_heap[right]) ? left : right;
        model_heap[node] = model_heap[child];
        node = child;
      end
    end
    previous_written = written;

    // output filter
    if (!is_empty(emitted)) begin
      if (model_last_valid && key_strictly_before(key_of(emitted), model_last_key)) begin
        if (emitted[61:60] == KIND_SINGLE) begin
          expected.push_back('{late: 1'b1, value: emitted});
        end else begin
          late_marker_count++;
        end
      end else begin
        expected.push_back('{late: 1'b0, value: emitted});
        model_last_key = key_of(emitted);
        model_last_valid = 1'b1;
      end
    end
  endtask

  // STIMULUS
  logic [33:0] now;
  int          jitter;
  int          quantum;
  int          marker_percent;
  int          skip_percent;
  int          pause_percent;
  int          pause_left;
  int          burst_left;
  bit          streaming;
  bit          flat;
  logic [33:0] flat_key;

  function automatic token_t make_single(logic [33:0] key);
    return {KIND_SINGLE, key, 10'($urandom), 11'($urandom), 5'($urandom)};
  endfunction

  function automatic token_t make_marker(logic [33:0] key);
    return {KIND_MARKER, key, 26'd0};
  endfunction

  function automatic token_t next_token();
    logic [33:0] key;
    int lag;
    if (flat) begin
      return make_single(flat_key);
    end
    if (burst_left > 0) begin
      // runs of equal keys follow one path down and hit the forwarding cases
      burst_left--;
      return make_single(now & ~34'(quantum - 1));
    end
    if (($urandom % 100) < marker_percent) begin
      lag = 500_000 + $urandom % 4_000_000;
      return make_marker(now - 34'(lag));
    end
    if (($urandom % 200) == 0) begin
      burst_left = 2 + $urandom % 6;
    end
    key = now - 34'($urandom % jitter);
    return make_single(key & ~34'(quantum - 1));
  endfunction

  task automatic check_outputs();
    event_t head;
    if (out_valid && late_drop) begin
      $error("out_valid and late_drop in the same cycle");
      error_count++;
    end
    if (out_valid || late_drop) begin
      if (expected.size() == 0) begin
        $error("cycle %0d: unexpected %s", cycle, out_valid ? "output" : "late drop");
        error_count++;
      end else begin
        head = expected.pop_front();
        if (late_drop && !head.late) begin
          $error("cycle %0d: late drop, expected output %h", cycle, head.value);
          error_count++;
        end else if (out_valid && head.late) begin
          $error("cycle %0d: output %h, expected late drop of %h", cycle, out_token, head.value);
          error_count++;
        end else if (out_valid && out_token !== head.value) begin
          $error("cycle %0d: output %h, expected %h", cycle, out_token, head.value);
          error_count++;
        end else if (out_valid) begin
          output_count++;
          marker_count += int'(out_token[61:60] == KIND_MARKER);
        end else begin
          late_count++;
        end
      end
    end
  endtask

  // Inputs change on the falling edge, so the model sees each token exactly when the lane takes it.
  always @(negedge clk) begin
    token_t chosen;
    cycle++;
    if (rst_n) begin
      check_outputs();
      if (slot && held !== 12'(model_held)) begin
        $error("cycle %0d: held %0d, expected %0d", cycle, held, model_held);
        error_count++;
      end
      token_valid = 1'b0;
      if (slot) begin
        if (($urandom % 100) < skip_percent) begin
          skip_count++;
        end else begin
          chosen = next_token();
          token = chosen;
          token_valid = 1'b1;
          model_take(chosen, previous_take_cycle == cycle - 2);
          previous_take_cycle = cycle;
        end
        now += SLOT_BINS;
      end
      if (!streaming) begin
        pause_left = 0;
      end else if (pause_left > 0) begin
        pause_left--;
        running = pause_left == 0;
      end else if (running && ($urandom % 1000) < pause_percent) begin
        pause_left = 1 + $urandom % 7;
        pause_count++;
        running = 1'b0;
      end
    end
    if (cycle > CYCLE_LIMIT) begin
      $error("watchdog: %0d cycles", cycle);
      $finish;
    end
  end

  // STATE CHECK
  `define HEAP_BANK(level, side, size) \
    word_of(dut.g_level[level].g_bank[side].size.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word])

  // undo the wrapper's pin order
  function automatic token_t word_of(logic [63:0] pins);
    logic [63:0] word;
    word = {pins[1:0], pins[63:2]};
    return word[61:0];
  endfunction

  function automatic token_t lane_node(int level, int node);
    int word;
    word = node / 2;
    if (level < 5) begin
      return dut.heap_q[(1 << level) - 1 + node];
    end
    case (2 * level + node % 2)
      10: return `HEAP_BANK(5, 0, g_small);
      11: return `HEAP_BANK(5, 1, g_small);
      12: return `HEAP_BANK(6, 0, g_small);
      13: return `HEAP_BANK(6, 1, g_small);
      14: return `HEAP_BANK(7, 0, g_small);
      15: return `HEAP_BANK(7, 1, g_small);
      16: return `HEAP_BANK(8, 0, g_medium);
      17: return `HEAP_BANK(8, 1, g_medium);
      18: return `HEAP_BANK(9, 0, g_medium);
      19: return `HEAP_BANK(9, 1, g_medium);
      20: return `HEAP_BANK(10, 0, g_large);
      default: return `HEAP_BANK(10, 1, g_large);
    endcase
  endfunction

  // Every node of the lane must match the model once the writes in flight have landed.
  task automatic compare_state();
    int level;
    int mismatches;
    level = 0;
    mismatches = 0;
    for (int i = 0; i < NODES; i++) begin
      if (i + 1 == 2 << level) begin
        level++;
      end
      if (lane_node(level, i + 1 - (1 << level)) !== model_heap[i]) begin
        mismatches++;
        if (mismatches <= 5) begin
          $error("level %0d node %0d holds %h, expected %h", level, i + 1 - (1 << level),
                 lane_node(level, i + 1 - (1 << level)), model_heap[i]);
        end
      end
    end
    error_count += mismatches;
    state_checks++;
  endtask

  task automatic checkpoint();
    #1;
    streaming = 1'b0;
    running = 1'b0;
    wait_falling(20);
    compare_state();
    #1;
    running = 1'b1;
    streaming = 1'b1;
  endtask

  task automatic wait_falling(int count);
    repeat (count) @(negedge clk);
  endtask

  // Run init with the lane stopped; tokens still in flight are abandoned by the lane and the model.
  task automatic initialise(int settle);
    #1;
    streaming = 1'b0;
    running = 1'b0;
    wait_falling(settle);
    #1;
    init_start = 1'b1;
    @(negedge clk);
    #1;
    init_start = 1'b0;
    expected.delete();
    model_clear();
    previous_take_cycle = -10;
    @(negedge clk);
    if (ready || !init_busy) begin
      $error("init did not start");
      error_count++;
    end
    wait_falling(510);
    if (ready) begin
      $error("ready before 512 init cycles");
      error_count++;
    end
    while (!ready) begin
      @(negedge clk);
    end
    if (last_key_valid || held != 0) begin
      $error("init left last_key_valid %0d held %0d", last_key_valid, held);
      error_count++;
    end
    #1;
    running = 1'b1;
    streaming = 1'b1;
  endtask

  task automatic stream(int slots);
    int taken;
    taken = 0;
    while (taken < slots) begin
      @(negedge clk);
      if (slot) begin
        taken++;
      end
    end
  endtask

  task automatic drain();
    #1;
    streaming = 1'b0;
    running = 1'b0;
    wait_falling(40);
    if (expected.size() != 0) begin
      $error("%0d expected results never appeared", expected.size());
      error_count++;
    end
    compare_state();
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    rst_n = 1'b0;
    init_start = 1'b0;
    running = 1'b0;
    token_valid = 1'b0;
    token = '0;
    cycle = 0;
    error_count = 0;
    burst_left = 0;
    pause_left = 0;
    streaming = 1'b0;
    flat = 1'b0;
    now = 34'h3_FFC0_0000;
    model_clear();
    wait_falling(3);
    rst_n = 1'b1;
    wait_falling(2);

    // steady stream across the key wrap, no late singles
    jitter = 1_500_000;
    quantum = 1;
    marker_percent = 15;
    skip_percent = 3;
    pause_percent = 4;
    initialise(1);
    stream(5000);
    checkpoint();

    // coarse keys: ties between children, then between the token and a child
    quantum = 1 << 16;
    stream(3000);
    checkpoint();
    quantum = 1 << 20;
    stream(3000);
    checkpoint();
    // one key for longer than the heap holds: the root ties with the token
    quantum = 1;
    marker_percent = 0;
    flat = 1'b1;
    flat_key = now;
    stream(3000);
    checkpoint();
    flat = 1'b0;
    marker_percent = 15;

    // disorder beyond the heap capacity: late drops
    quantum = 1;
    jitter = 6_000_000;
    stream(3000);
    checkpoint();

    // re-init with tokens in flight at several depths
    jitter = 1_000_000;
    for (int settle = 0; settle < 3; settle++) begin
      initialise(settle);
      stream(2500);
    end
    drain();
    if (last_key !== model_last_key || last_key_valid !== model_last_valid) begin
      $error("last_key %h/%0d, expected %h/%0d", last_key, last_key_valid, model_last_key, model_last_valid);
      error_count++;
    end

    $display("cycles %0d", cycle);
    $display("outputs %0d markers %0d late drops %0d late markers %0d skips %0d pauses %0d", output_count,
             marker_count, late_count, late_marker_count, skip_count, pause_count);
    $display("leaf placements %0d ties: root %0d children %0d stay %0d, state checks %0d", leaf_count,
             root_tie_count, tie_count, stay_tie_count, state_checks);
    for (int level = 1; level < DEPTH; level++) begin
      $display("forwarded into level %0d: %0d", level, forward_count[level]);
      if (forward_count[level] == 0) begin
        $error("no forwarding case at level %0d", level);
        error_count++;
      end
    end
    if (leaf_count == 0 || tie_count == 0 || stay_tie_count == 0 || root_tie_count == 0 || late_count == 0 ||
        late_marker_count == 0 || output_count < 5000 || state_checks < 6) begin
      $error("stream missed a case");
      error_count++;
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
