// Two-way merge of the sorted lane streams into one single stream and time ticks.
module lane_merge
  import budgie_pkg::*;
#(
  parameter int LANES = 2,
  parameter int FIFO_DEPTH = 64  // a power of two, at least 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      flush,
  input  logic [LANES-1:0]          in_valid,
  input  logic [LANES*TOKEN_W-1:0]  in_token,
  output logic [LANES-1:0]          nearly_full,
  output logic                      out_valid,
  output logic [SINGLE_W-1:0]       out_single,
  output logic                      tick_valid,
  output logic [KEY_W-1:0]          tick_key,
  output logic [7:0]                held
);

  localparam int POINTER_W = $clog2(FIFO_DEPTH);
  localparam int COUNT_W = POINTER_W + 1;
  localparam int NEARLY_FULL = FIFO_DEPTH - 4;
  localparam int ROWS = FIFO_DEPTH / 2;
  localparam int ROW_W = POINTER_W - 1;
  localparam int WORD_W = SINGLE_W + 1;  // marker flag and payload

  // FIFO heads as seen by the decision
  logic [TOKEN_W-1:0] head [LANES];
  logic [TOKEN_W-1:0] second [LANES];
  logic [TOKEN_W-1:0] following [LANES];
  logic [LANES-1:0]   has_head;
  logic [LANES-1:0]   has_second;
  logic [LANES-1:0]   retire;
  logic [LANES-1:0]   emit;
  logic [1:0]         pops [LANES];
  logic [6:0]         lane_singles [LANES];
  logic [LANES-1:0]   arriving_single;

  // LANE FIFOS
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [WORD_W-1:0]    even_bank [ROWS];
    logic [WORD_W-1:0]    odd_bank [ROWS];
    logic [ROW_W-1:0]     even_row;
    logic [ROW_W-1:0]     odd_row;
    logic [WORD_W-1:0]    even_word;
    logic [WORD_W-1:0]    odd_word;
    logic [WORD_W-1:0]    head_word;
    logic [WORD_W-1:0]    second_word;
    logic [WORD_W-1:0]    following_word;
    logic [POINTER_W-1:0] read_pointer;
    logic [POINTER_W-1:0] write_pointer;
    logic [COUNT_W-1:0]   count;
    logic [COUNT_W-1:0]   count_next;
    logic                 tail_marker;
    logic [6:0]           singles;
    logic [TOKEN_W-1:0]   token;
    logic                 token_marker;
    logic                 token_single;
    logic                 collapse;
    logic                 append;
    logic [POINTER_W-1:0] write_index;

    assign token = in_token[l*TOKEN_W +: TOKEN_W];
    assign token_marker = in_valid[l] && token_kind(token) == KIND_MARKER;
    assign token_single = in_valid[l] && token_kind(token) == KIND_SINGLE;

    // A marker behind a marker tail overwrites it. With two or more entries the tail is never
    // popped in this cycle: only a head marker retires, and a marker is never emitted.
    assign collapse = token_marker && tail_marker && count >= COUNT_W'(2);
    assign append = (token_marker || token_single) && !collapse;
    assign write_index = collapse ? write_pointer - POINTER_W'(1) : write_pointer;

    // Entry i sits in bank i[0] at row i/2, which makes the head and the entry behind it one read
    // of each bank. A stored word keeps a marker flag in place of the kind, as only markers and
    // singles are stored.
    assign odd_row = read_pointer[POINTER_W-1:1];
    assign even_row = odd_row + ROW_W'(read_pointer[0]);
    assign even_word = even_bank[even_row];
    assign odd_word = odd_bank[odd_row];
    assign head_word = read_pointer[0] ? odd_word : even_word;
    assign second_word = read_pointer[0] ? even_word : odd_word;
    assign head[l] = {!head_word[SINGLE_W], head_word};
    assign second[l] = {!second_word[SINGLE_W], second_word};

    // The entry that stands first once this cycle's retirement is done, selected from the banks
    // directly rather than from the swapped head and second.
    assign following_word = read_pointer[0] != retire[l] ? odd_word : even_word;
    assign following[l] = {!following_word[SINGLE_W], following_word};

    assign has_head[l] = count != '0;
    assign has_second[l] = count >= COUNT_W'(2);
    assign count_next = count + COUNT_W'(append) - COUNT_W'(pops[l]);
    assign lane_singles[l] = singles;
    assign arriving_single[l] = token_single;

    always_ff @(posedge clk) begin
      if ((token_marker || token_single) && !write_index[0]) begin
        even_bank[write_index[POINTER_W-1:1]] <= {token_marker, token[SINGLE_W-1:0]};
      end
      if ((token_marker || token_single) && write_index[0]) begin
        odd_bank[write_index[POINTER_W-1:1]] <= {token_marker, token[SINGLE_W-1:0]};
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_pointer <= '0;
        write_pointer <= '0;
        count <= '0;
        tail_marker <= 1'b0;
        singles <= '0;
        nearly_full[l] <= 1'b0;
      end else if (flush) begin
        read_pointer <= '0;
        write_pointer <= '0;
        count <= '0;
        tail_marker <= 1'b0;
        singles <= '0;
        nearly_full[l] <= 1'b0;
      end else begin
        read_pointer <= read_pointer + POINTER_W'(pops[l]);
        if (append) begin
          write_pointer <= write_pointer + POINTER_W'(1);
        end
        if (token_marker || token_single) begin
          tail_marker <= token_marker;
        end
        count <= count_next;
        singles <= singles + 7'(token_single) - 7'(emit[l]);
        nearly_full[l] <= count + COUNT_W'(append) >= COUNT_W'(NEARLY_FULL);
      end
    end

    // Nearly full leaves this cycle's pops out, which keeps the merge decision off its path.
    // Arrival at a full FIFO means the nearly-full margin is too small for the lane pipeline.
    assert property (@(posedge clk) disable iff (!rst_n) !(append && count == COUNT_W'(FIFO_DEPTH)));
  end

  // DECISION
  logic                emit_valid;
  logic [SINGLE_W-1:0] emit_single;
  logic                tick_now;
  logic [KEY_W-1:0]    tick_now_key;

  if (LANES == 1) begin : g_single_lane
    logic [TOKEN_W-1:0] next_token;
    logic               next_present;

    assign retire[0] = has_head[0] && token_kind(head[0]) == KIND_MARKER;
    assign next_token = following[0];
    assign next_present = retire[0] ? has_second[0] : has_head[0];
    assign emit[0] = next_present && token_kind(next_token) == KIND_SINGLE;
    assign emit_single = next_token[SINGLE_W-1:0];
    assign tick_now_key = token_key(head[0]);
  end else begin : g_two_lanes
    logic both;
    logic head0_le_head1;
    logic head1_le_head0;
    logic second0_le_head1;
    logic head0_le_second1;
    logic second0_le_second1;
    logic [TOKEN_W-1:0] next_token [2];
    logic [1:0] next_present;
    logic lane0_first;
    logic pick0;
    logic pick1;

    assign both = has_head[0] && has_head[1];

    // All four head orderings are compared in parallel, then selected by the retirements.
    assign head0_le_head1 = token_le(head[0], head[1]);
    assign head1_le_head0 = token_le(head[1], head[0]);
    assign second0_le_head1 = token_le(second[0], head[1]);
    assign head0_le_second1 = token_le(head[0], second[1]);
    assign second0_le_second1 = token_le(second[0], second[1]);

    assign retire[0] = both && token_kind(head[0]) == KIND_MARKER && head0_le_head1;
    assign retire[1] = both && token_kind(head[1]) == KIND_MARKER && head1_le_head0;

    for (genvar l = 0; l < 2; l++) begin : g_next
      assign next_token[l] = following[l];
      assign next_present[l] = retire[l] ? has_second[l] : has_head[l];
    end

    always_comb begin
      case (retire)
        2'b00: lane0_first = head0_le_head1;
        2'b01: lane0_first = second0_le_head1;
        2'b10: lane0_first = head0_le_second1;
        default: lane0_first = second0_le_second1;
      endcase
    end

    assign pick0 = both && next_present == 2'b11 && lane0_first;
    assign pick1 = both && next_present == 2'b11 && !lane0_first;
    assign emit[0] = pick0 && token_kind(next_token[0]) == KIND_SINGLE;
    assign emit[1] = pick1 && token_kind(next_token[1]) == KIND_SINGLE;
    assign emit_single = emit[1] ? next_token[1][SINGLE_W-1:0] : next_token[0][SINGLE_W-1:0];
    assign tick_now_key = retire[0] ? token_key(head[0]) : token_key(head[1]);
  end

  assign emit_valid = |emit;
  assign tick_now = |retire;

  for (genvar l = 0; l < LANES; l++) begin : g_pops
    assign pops[l] = 2'(retire[l]) + 2'(emit[l]);
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      tick_valid <= 1'b0;
    end else begin
      out_valid <= emit_valid && !flush;
      tick_valid <= tick_now && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_valid) begin
      out_single <= emit_single;
    end
    if (tick_now) begin
      tick_key <= tick_now_key;
    end
  end

  // FLUSH ACCOUNTING
  always_comb begin
    held = '0;
    for (int l = 0; l < LANES; l++) begin
      held = held + 8'(lane_singles[l]) + 8'(arriving_single[l]);
    end
  end

endmodule
