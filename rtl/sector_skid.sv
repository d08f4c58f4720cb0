// Two-entry skid buffer between a sector link and its lane arbiter.
module sector_skid
  import budgie_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,
  input  logic                accept_en,
  input  logic                sl_valid,
  input  logic [SINGLE_W-1:0] sl_data,
  output logic                sl_ready,
  output logic                out_valid,
  output logic [SINGLE_W-1:0] out_data,
  input  logic                out_take,
  output logic [1:0]          held
);

  logic [SINGLE_W-1:0] head_single;
  logic [SINGLE_W-1:0] tail_single;
  logic [1:0]          count;
  logic [1:0]          count_next;
  logic                push;
  logic                pop;

  assign push = sl_valid && sl_ready;
  assign pop = out_take && count != 2'd0;
  assign count_next = count + 2'(push) - 2'(pop);

  // A single accepted in a flush cycle is dropped with the others, so it is counted here.
  assign held = count + 2'(push);

  assign out_valid = count != 2'd0;
  assign out_data = head_single;

  // READY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sl_ready <= 1'b0;
    end else begin
      sl_ready <= accept_en && !flush && count_next < 2'd2;
    end
  end

  // OCCUPANCY
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else if (flush) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (push && (count == 2'd0 || (count == 2'd1 && pop))) begin
      head_single <= sl_data;
    end else if (pop && count == 2'd2) begin
      head_single <= tail_single;
    end
  end

  always_ff @(posedge clk) begin
    if (push && count == 2'd1 && !pop) begin
      tail_single <= sl_data;
    end
  end

endmodule
