// Delay buffer that holds accepted singles and compares each new single with all of them.
module window_delay_line
  import budgie_pkg::*;
#(
  parameter int DEPTH = 32,
  parameter int SLOT_W = $clog2(DEPTH)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,
  input  logic                now_valid,
  input  logic [KEY_W-1:0]    now_key,
  input  logic [12:0]         offset,
  input  logic [11:0]         window_bins,
  input  logic [4:0]          separation,
  input  logic                push,
  input  logic [SINGLE_W-1:0] push_single,
  output logic [SLOT_W-1:0]   push_slot,
  output logic                pushed_out,  // a new single found the buffer full and dropped the head
  output logic [DEPTH-1:0]    partner,     // held singles whose delayed key is within the window of push_single
  input  logic [SLOT_W-1:0]   read_slot,
  output logic [SINGLE_W-1:0] read_single
);

  localparam int COUNT_W = SLOT_W + 1;
  localparam int LOW_W = 13;
  localparam int REACH_W = 19;  // key bits read by the partner comparison

  logic [SINGLE_W-1:0] entry [DEPTH];
  logic [DEPTH-1:0]    held;
  logic [SLOT_W-1:0]   read_pointer;
  logic [SLOT_W-1:0]   write_pointer;
  logic [COUNT_W-1:0]  count;
  logic                time_valid;
  logic [KEY_W-1:0]    time_key;
  logic                last_valid;
  logic [KEY_W-1:0]    last_key;
  logic [KEY_W-1:0]    age;
  logic [13:0]         hold_bins;
  logic                due;
  logic [KEY_W-1:0]    jump;
  logic                lapsed;
  logic                full;
  logic                release_head;
  logic                advance;

  // NEWEST PROMPT KEY
  assign time_valid = now_valid || last_valid;
  assign time_key = now_valid ? now_key : last_key;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (flush) begin
      last_valid <= 1'b0;
    end else if (now_valid) begin
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (now_valid) begin
      last_key <= now_key;
    end
  end

  // RELEASE AND PUSH-OUT
  // The head leaves once the prompt stream is past its delayed key by more than the window. A single
  // that finds the buffer full drops the head, unless the head is due and leaves in this cycle anyway.
  assign hold_bins = 14'(offset) + 14'(window_bins);
  assign age = time_key - single_key(entry[read_pointer]);
  assign due = time_valid && !age[KEY_W-1] && age > KEY_W'(hold_bins);
  assign full = count == COUNT_W'(DEPTH);
  assign release_head = count != '0 && due && !flush;
  assign pushed_out = full && push && !due && !flush && !lapsed;

  // A key more than the hold time past the previous one makes every held single due, and the line
  // then drops them all at once. Singles that become due otherwise leave one a cycle, and the key
  // advances by at most the hold time in each of those cycles, so no held key lies 2^19 bins or more
  // behind the newest one.
  assign jump = now_key - last_key;
  assign lapsed = now_valid && last_valid && !jump[KEY_W-1] && jump > KEY_W'(hold_bins) && !flush;
  assign advance = release_head || pushed_out;
  assign push_slot = write_pointer;

  // PARTNER COMPARISON
  // A held single pairs with the new one when its key lies within W of the new key less the offset,
  // that is, in [low, low + 2W]. The lower 13 bits are compared with low and low + 2W, and where the
  // range crosses a multiple of 2^13 the key's next bits must equal those of low or of low plus one.
  // Only 19 key bits take part, which is exact because every held key is less than 2^19 bins behind.
  logic [REACH_W-1:0]       low;
  logic [REACH_W-LOW_W-1:0] low_upper_next;
  logic [LOW_W-1:0]         span;
  logic [LOW_W-1:0]         high;
  logic                     wraps;
  logic                     separable;
  logic [MODULE_W-1:0]      module_base;
  logic [MODULE_W:0]        module_span;

  assign low = push_single[KEY_LSB +: REACH_W] - REACH_W'(offset) - REACH_W'(window_bins);
  assign low_upper_next = low[REACH_W-1:LOW_W] + 1'b1;
  assign span = {window_bins, 1'b0};
  assign {wraps, high} = {1'b0, low[LOW_W-1:0]} + {1'b0, span};

  // Modules a and b are separated by at least S when (a - S - b) mod 32 lies in [0, 32 - 2S].
  assign separable = separation <= 5'd16;
  assign module_base = single_module(push_single) - MODULE_W'(separation);
  assign module_span = 6'd32 - {separation, 1'b0};

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      logic [REACH_W-1:0]  key;
      logic                above_low;
      logic                below_high;
      logic                near;
      logic [MODULE_W-1:0] turn;
      key = entry[j][KEY_LSB +: REACH_W];
      above_low = key[LOW_W-1:0] >= low[LOW_W-1:0];
      below_high = key[LOW_W-1:0] <= high;
      if (wraps) begin
        near = above_low ? key[REACH_W-1:LOW_W] == low[REACH_W-1:LOW_W]
                         : below_high && key[REACH_W-1:LOW_W] == low_upper_next;
      end else begin
        near = above_low && below_high && key[REACH_W-1:LOW_W] == low[REACH_W-1:LOW_W];
      end
      turn = module_base - single_module(entry[j]);
      // The head that this single pushes out takes no part, because its slot is written now.
      partner[j] = push && held[j] && !lapsed && !(pushed_out && read_pointer == SLOT_W'(j)) && near
                   && separable && {1'b0, turn} <= module_span;
    end
  end

  assign read_single = entry[read_slot];

  // STORAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      held <= '0;
    end else if (flush) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      held <= '0;
    end else if (lapsed) begin
      read_pointer <= write_pointer;
      write_pointer <= write_pointer + SLOT_W'(push);
      count <= COUNT_W'(push);
      held <= DEPTH'(push) << write_pointer;
    end else begin
      if (advance) begin
        read_pointer <= read_pointer + SLOT_W'(1);
      end
      if (push) begin
        write_pointer <= write_pointer + SLOT_W'(1);
      end
      count <= count + COUNT_W'(push) - COUNT_W'(advance);
      for (int j = 0; j < DEPTH; j++) begin
        if (push && write_pointer == SLOT_W'(j)) begin
          held[j] <= 1'b1;
        end else if (advance && read_pointer == SLOT_W'(j)) begin
          held[j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_single;
    end
  end

endmodule
