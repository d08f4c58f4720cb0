// Delay buffer that holds accepted singles until the prompt stream is past their delayed partners.
module window_delay_line
  import budgie_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,
  input  logic                now_valid,
  input  logic [KEY_W-1:0]    now_key,
  input  logic [12:0]         offset,
  input  logic [13:0]         hold_bins,   // delay offset plus window width
  input  logic                push,
  input  logic [SINGLE_W-1:0] push_single,
  output logic                release_valid,
  output logic [SINGLE_W-1:0] release_single,
  output logic [KEY_W-1:0]    release_key,    // key of the released single plus the offset
  output logic                pushed_out,     // a new single found the buffer full and dropped the head
  output logic                delayed_valid,
  output logic [KEY_W-1:0]    delayed_time    // earliest delayed key still to come
);

  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = POINTER_W + 1;

  logic [SINGLE_W-1:0]  entry [DEPTH];
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [COUNT_W-1:0]   count;
  logic [COUNT_W-1:0]   count_after;
  logic                 time_valid;
  logic [KEY_W-1:0]     time_key;
  logic [KEY_W-1:0]     second_later;
  logic [KEY_W-1:0]     push_later;
  logic [KEY_W-1:0]     time_later;
  logic                 last_valid;
  logic [KEY_W-1:0]     last_key;
  logic [SINGLE_W-1:0]  head;
  logic [SINGLE_W-1:0]  second;
  logic [KEY_W-1:0]     age;
  logic                 due;
  logic                 full;
  logic                 advance;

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
  // A single that finds the buffer full drops the head without a probe, unless the head is due and
  // leaves in this cycle anyway.
  assign head = entry[read_pointer];
  assign second = entry[read_pointer + POINTER_W'(1)];
  assign age = time_key - single_key(head);
  assign due = time_valid && !age[KEY_W-1] && age > KEY_W'(hold_bins);
  assign full = count == COUNT_W'(DEPTH);
  assign release_valid = count != '0 && due && !flush;
  assign pushed_out = full && push && !due && !flush;
  assign advance = release_valid || pushed_out;
  assign release_single = head;

  // DELAYED TIME AFTER THIS CYCLE
  // Every candidate is offset before the choice, so the additions run beside the release test.
  assign release_key = single_key(head) + KEY_W'(offset);
  assign second_later = single_key(second) + KEY_W'(offset);
  assign push_later = single_key(push_single) + KEY_W'(offset);
  assign time_later = time_key + KEY_W'(offset);
  assign count_after = count + COUNT_W'(push) - COUNT_W'(advance);
  assign delayed_valid = time_valid && !flush;

  always_comb begin
    if (count_after == '0) begin
      delayed_time = time_later;
    end else if (advance) begin
      delayed_time = count >= COUNT_W'(2) ? second_later : push_later;
    end else begin
      delayed_time = count != '0 ? release_key : push_later;
    end
  end

  // STORAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else if (flush) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (advance) begin
        read_pointer <= read_pointer + POINTER_W'(1);
      end
      if (push) begin
        write_pointer <= write_pointer + POINTER_W'(1);
      end
      count <= count_after;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_single;
    end
  end

endmodule
