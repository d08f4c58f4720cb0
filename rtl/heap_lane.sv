// Pipelined replace-top min-heap of 2,047 tokens that sorts one lane.
module heap_lane
  import budgie_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               init_start,
  output logic               init_busy,
  output logic               ready,
  output logic               slot,
  input  logic               running,
  input  logic               token_valid,
  input  logic [TOKEN_W-1:0] token,
  output logic               out_valid,
  output logic [TOKEN_W-1:0] out_token,
  output logic               late_drop,
  output logic [KEY_W-1:0]   last_key,
  output logic               last_key_valid,
  output logic [11:0]        held
);

  localparam int DEPTH = 11;
  localparam int FLOP_LEVELS = 5;
  localparam int FLOP_NODES = (1 << FLOP_LEVELS) - 1;
  localparam int FLOP_STAGES = FLOP_LEVELS - 1;  // stages 0-3 compare in their select cycle
  localparam int EARLY = DEPTH - 2;              // stages 0-8 select their children in their own cycle
  localparam int LATE = DEPTH - 1;               // offset at which stage 9 compares
  localparam int NODE_W = DEPTH - 1;

  typedef logic [TOKEN_W-1:0] token_t;
  typedef logic [NODE_W-1:0] node_t;

  // CONTROL
  logic       phase_q;
  logic       slot_q;
  logic       ready_q;
  logic       init_busy_q;
  logic [8:0] init_count_q;
  logic       entry_q;

  // DESCENT PIPELINE
  // Offsets count cycles from entry. Tokens arrive at least two cycles apart, so token_q[j]
  // serves offsets 2j and 2j+1. Registers of index c+1 hold what stage c passes on.
  token_t token_q [0:LATE/2];
  logic   flight_q [1:LATE];        // a token entered this many cycles ago
  logic   write_q [1:DEPTH];        // level (index - 1) is written at the next edge
  logic   stay_q [1:FLOP_STAGES];
  logic   dir_q [1:FLOP_STAGES];
  token_t left_q [1:EARLY];         // children after the forward select
  token_t right_q [1:EARLY];

  // LATE LEAF
  token_t leaf_left_q;              // level 10 word captured at the macro pins
  token_t leaf_right_q;
  logic   leaf_take_left_q;         // the previous token's level 10 write replaces a captured word
  logic   leaf_take_right_q;
  node_t  leaf_node_q;
  token_t leaf_token_q;

  // FLOP LEVELS
  token_t heap_q [0:FLOP_NODES-1];  // node p of level L at (2^L - 1) + p

  // OUTPUT
  logic             emit_q;
  token_t           emit_value_q;
  logic             out_valid_q;
  token_t           out_token_q;
  logic             late_drop_q;
  logic [KEY_W-1:0] last_key_q;
  logic             last_key_valid_q;
  logic [11:0]      held_q;

  // STAGE SIGNALS
  logic   in_flight [0:LATE];
  logic   emit_token;
  logic   stage_active [0:DEPTH-1];
  node_t  stage_node [0:LATE];
  token_t raw_left [0:EARLY-1];
  token_t raw_right [0:EARLY-1];
  token_t child_left [0:EARLY-1];
  token_t child_right [0:EARLY-1];
  logic   stay [0:FLOP_STAGES-1];
  logic   dir [0:EARLY-1];

  // STAGE RESULTS
  // Outcome of stage c as seen in cycle s+c+1. The flop stages registered it; the SRAM stages
  // form it again from their registered children, and the late stage forms it in that cycle.
  node_t  result_node [0:LATE-1];
  logic   result_stay [0:LATE-1];
  logic   result_dir [0:LATE-1];
  token_t result_left [0:LATE-1];
  token_t result_right [0:LATE-1];

  // LEVEL WRITE PORTS
  logic   level_write [0:DEPTH-1];
  node_t  level_node [0:DEPTH-1];
  token_t level_value [0:DEPTH-1];

  token_t bank_left [FLOP_LEVELS:DEPTH-1];
  token_t bank_right [FLOP_LEVELS:DEPTH-1];

  // SLOT AND INIT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 1'b0;
      slot_q <= 1'b0;
      ready_q <= 1'b0;
      init_busy_q <= 1'b0;
      init_count_q <= '0;
    end else begin
      phase_q <= !phase_q;
      slot_q <= phase_q && running && ready_q && !init_start;
      if (init_start) begin
        ready_q <= 1'b0;
        init_busy_q <= 1'b1;
        init_count_q <= '0;
      end else if (init_busy_q) begin
        init_count_q <= init_count_q + 9'd1;
        if (&init_count_q) begin
          ready_q <= 1'b1;
          init_busy_q <= 1'b0;
        end
      end
    end
  end

  // ENTRY AND SCHEDULE
  // Reads and register loads follow the schedule alone, so a token that has stopped still reads
  // its way down; only the writes look at the outcome.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_q <= 1'b0;
      for (int k = 1; k <= LATE; k++) begin
        flight_q[k] <= 1'b0;
      end
      for (int k = 1; k <= DEPTH; k++) begin
        write_q[k] <= 1'b0;
      end
    end else begin
      entry_q <= slot_q && token_valid && !init_start;
      flight_q[1] <= entry_q;
      for (int k = 2; k <= LATE; k++) begin
        flight_q[k] <= flight_q[k-1];
      end
      for (int c = 0; c < DEPTH; c++) begin
        write_q[c+1] <= stage_active[c];
      end
    end
  end

  assign in_flight[0] = entry_q;
  for (genvar k = 1; k <= LATE; k++) begin : g_flight
    assign in_flight[k] = flight_q[k];
  end

  always_ff @(posedge clk) begin
    if (slot_q && token_valid) begin
      token_q[0] <= token;
    end
    for (int j = 1; j <= LATE / 2; j++) begin
      if (in_flight[2*j-1]) begin
        token_q[j] <= token_q[j-1];
      end
    end
  end

  // ROOT
  assign emit_token = token_le(token_q[0], heap_q[0]);

  // PROGRESS
  assign stage_active[0] = entry_q && !emit_token;
  assign stage_node[0] = '0;
  for (genvar c = 1; c < DEPTH; c++) begin : g_progress
    assign stage_active[c] = write_q[c] && !result_stay[c-1];
    assign stage_node[c] = {result_node[c-1][NODE_W-2:0], result_dir[c-1]};
  end

  // NODE REGISTERS
  // Stage c's node has c bits.
  assign result_node[0] = '0;
  for (genvar c = 1; c < LATE; c++) begin : g_node
    logic [c-1:0] node_q;

    always_ff @(posedge clk) begin
      if (in_flight[c]) begin
        node_q <= stage_node[c][c-1:0];
      end
    end

    assign result_node[c] = node_t'(node_q);
  end

  // FORWARD SELECTS
  // A stage's children are two of the four grandchildren of the previous stage's node. Which of
  // the four the previous token writes is registered a cycle ahead, so the forward select is a
  // register picked by the last direction bit rather than a node compare behind that bit.
  logic take_left [0:EARLY-1];
  logic take_right [0:EARLY-1];

  for (genvar c = 0; c < EARLY; c++) begin : g_take
    localparam int WAYS = (c == 0) ? 2 : 4;
    logic [WAYS-1:0] take_q;
    logic [WAYS-1:0] take_next;

    for (genvar p = 0; p < WAYS; p++) begin : g_way
      if (c < 2) begin : g_whole
        assign take_next[p] = stage_active[c+1] && stage_node[c+1][c:0] == (c + 1)'(p);
      end else begin : g_group
        assign take_next[p] = stage_active[c+1] && stage_node[c+1][c:0] == {stage_node[c-1][c-2:0], 2'(p)};
      end
    end

    always_ff @(posedge clk) begin
      take_q <= take_next;
    end

    if (c == 0) begin : g_root
      assign take_left[c] = take_q[0];
      assign take_right[c] = take_q[1];
    end else begin : g_pair
      assign take_left[c] = result_dir[c-1] ? take_q[2] : take_q[0];
      assign take_right[c] = result_dir[c-1] ? take_q[3] : take_q[1];
    end
  end

  // SELECTING STAGES
  for (genvar c = 0; c < EARLY; c++) begin : g_stage
    if (c == 0) begin : g_root_children
      assign raw_left[c] = heap_q[1];
      assign raw_right[c] = heap_q[2];
    end else if (c < FLOP_STAGES) begin : g_flop_children
      token_t     level [0:(2 << c) - 1];
      logic [c:0] left_index;

      for (genvar p = 0; p < (2 << c); p++) begin : g_node
        assign level[p] = heap_q[(2 << c) - 1 + p];
      end
      assign left_index = (c + 1)'(stage_node[c] << 1);
      assign raw_left[c] = level[left_index];
      assign raw_right[c] = level[left_index | (c + 1)'(1)];
    end else begin : g_bank_children
      assign raw_left[c] = bank_left[c+1];
      assign raw_right[c] = bank_right[c+1];
    end

    assign child_left[c] = take_left[c] ? level_value[c+1] : raw_left[c];
    assign child_right[c] = take_right[c] ? level_value[c+1] : raw_right[c];

    // An SRAM stage lets only the direction leave its read cycle, as the next address bit.
    assign dir[c] = !token_le(child_left[c], child_right[c]);
    if (c < FLOP_STAGES) begin : g_compare
      assign stay[c] = token_le(token_q[c/2], child_left[c]) && token_le(token_q[c/2], child_right[c]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < EARLY; c++) begin
      if (in_flight[c]) begin
        left_q[c+1] <= child_left[c];
        right_q[c+1] <= child_right[c];
      end
    end
    for (int c = 0; c < FLOP_STAGES; c++) begin
      if (in_flight[c]) begin
        stay_q[c+1] <= stay[c];
        dir_q[c+1] <= dir[c];
      end
    end
  end

  // STAGE OUTCOMES
  for (genvar c = 0; c < EARLY; c++) begin : g_outcome
    assign result_left[c] = left_q[c+1];
    assign result_right[c] = right_q[c+1];

    if (c < FLOP_STAGES) begin : g_registered
      assign result_stay[c] = stay_q[c+1];
      assign result_dir[c] = dir_q[c+1];
    end else begin : g_formed
      assign result_stay[c] = token_le(token_q[(c+1)/2], left_q[c+1]) && token_le(token_q[(c+1)/2], right_q[c+1]);
      assign result_dir[c] = !token_le(left_q[c+1], right_q[c+1]);
    end
  end

  // LATE STAGE
  // Stage 9 compares the captured level 10 words one cycle after their read. Whether the
  // previous token's level 10 write replaces one of them is settled a cycle ahead.
  logic leaf_hit;

  assign leaf_hit = write_q[DEPTH] && (leaf_node_q >> 1) == stage_node[LATE-1];

  always_ff @(posedge clk) begin
    if (in_flight[LATE-1]) begin
      leaf_left_q <= bank_left[DEPTH-1];
      leaf_right_q <= bank_right[DEPTH-1];
      leaf_take_left_q <= leaf_hit && !leaf_node_q[0];
      leaf_take_right_q <= leaf_hit && leaf_node_q[0];
    end
    if (in_flight[LATE]) begin
      leaf_node_q <= stage_node[LATE];
      leaf_token_q <= token_q[LATE/2];
    end
  end

  assign result_left[LATE-1] = leaf_take_left_q ? leaf_token_q : leaf_left_q;
  assign result_right[LATE-1] = leaf_take_right_q ? leaf_token_q : leaf_right_q;
  assign result_stay[LATE-1] = token_le(token_q[LATE/2], result_left[LATE-1]) &&
                               token_le(token_q[LATE/2], result_right[LATE-1]);
  assign result_dir[LATE-1] = !token_le(result_left[LATE-1], result_right[LATE-1]);

  // LEVEL WRITES
  // Level L is written at edge s+L+2 from stage L's outcome, level 10 from the in-flight register.
  for (genvar L = 0; L < DEPTH - 1; L++) begin : g_write
    assign level_write[L] = write_q[L+1];
    assign level_node[L] = result_node[L];
    assign level_value[L] = result_stay[L] ? token_q[(L+1)/2] : result_dir[L] ? result_right[L] : result_left[L];
  end

  assign level_write[DEPTH-1] = write_q[DEPTH];
  assign level_node[DEPTH-1] = leaf_node_q;
  assign level_value[DEPTH-1] = leaf_token_q;

  // FLOP LEVELS
  always_ff @(posedge clk) begin
    for (int L = 0; L < FLOP_LEVELS; L++) begin
      for (int p = 0; p < (1 << L); p++) begin
        if (init_busy_q || (level_write[L] && int'(level_node[L]) == p)) begin
          heap_q[(1 << L) - 1 + p] <= init_busy_q ? '0 : level_value[L];
        end
      end
    end
  end

  // SRAM LEVELS
  for (genvar L = FLOP_LEVELS; L < DEPTH; L++) begin : g_level
    localparam int ADDR_W = (L <= 7) ? 6 : (L <= 9) ? 8 : 9;
    logic              read_enable;
    node_t             read_word;
    logic              port_write;
    node_t             port_word;
    logic [ADDR_W-1:0] address;
    logic [63:0]       write_data;
    logic [1:0]        bank_write;
    logic [1:0][63:0]  read_data;

    assign read_enable = in_flight[L-2];
    assign read_word = {stage_node[L-2][NODE_W-2:0], dir[L-2]};
    assign port_write = init_busy_q || level_write[L];
    assign port_word = init_busy_q ? node_t'(init_count_q) : level_node[L] >> 1;
    assign address = ADDR_W'(port_write ? port_word : read_word);
    assign bank_write[0] = init_busy_q || (level_write[L] && !level_node[L][0]);
    assign bank_write[1] = init_busy_q || (level_write[L] && level_node[L][0]);
    assign write_data = init_busy_q ? '0 : {2'b00, level_value[L]};

    for (genvar side = 0; side < 2; side++) begin : g_bank
      logic enable;

      assign enable = read_enable || bank_write[side];

      if (L <= 7) begin : g_small
        sram_64x64 u_sram (
          .clk(clk),
          .en(enable),
          .we(bank_write[side]),
          .addr(address),
          .wdata(write_data),
          .rdata(read_data[side])
        );
      end else if (L <= 9) begin : g_medium
        sram_256x64 u_sram (
          .clk(clk),
          .en(enable),
          .we(bank_write[side]),
          .addr(address),
          .wdata(write_data),
          .rdata(read_data[side])
        );
      end else begin : g_large
        sram_512x64 u_sram (
          .clk(clk),
          .en(enable),
          .we(bank_write[side]),
          .addr(address),
          .wdata(write_data),
          .rdata(read_data[side])
        );
      end
    end

    assign bank_left[L] = read_data[0][TOKEN_W-1:0];
    assign bank_right[L] = read_data[1][TOKEN_W-1:0];

    // one port per bank: reads and writes fall on opposite edges
    assert property (@(posedge clk) disable iff (!rst_n) !(read_enable && level_write[L]));
  end

  // EMIT AND HELD COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_q <= 1'b0;
      held_q <= '0;
    end else begin
      emit_q <= entry_q && !init_start;
      if (init_start) begin
        held_q <= '0;
      end else if (entry_q && !emit_token) begin
        held_q <= held_q + 12'(token_kind(token_q[0]) == KIND_SINGLE) - 12'(token_kind(heap_q[0]) == KIND_SINGLE);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_q) begin
      emit_value_q <= emit_token ? token_q[0] : heap_q[0];
    end
  end

  // LATE CHECK
  logic emit_late;
  logic emit_pass;

  assign emit_late = last_key_valid_q && key_before(token_key(emit_value_q), last_key_q);
  assign emit_pass = emit_q && !token_is_empty(emit_value_q) && !emit_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      late_drop_q <= 1'b0;
      last_key_valid_q <= 1'b0;
    end else begin
      out_valid_q <= emit_pass && !init_start;
      late_drop_q <= emit_q && emit_late && token_kind(emit_value_q) == KIND_SINGLE && !init_start;
      if (init_start) begin
        last_key_valid_q <= 1'b0;
      end else if (emit_pass) begin
        last_key_valid_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit_pass) begin
      out_token_q <= emit_value_q;
      last_key_q <= token_key(emit_value_q);
    end
  end

  assign init_busy = init_busy_q;
  assign ready = ready_q;
  assign slot = slot_q;
  assign out_valid = out_valid_q;
  assign out_token = out_token_q;
  assign late_drop = late_drop_q;
  assign last_key = last_key_q;
  assign last_key_valid = last_key_valid_q;
  assign held = held_q;

endmodule
