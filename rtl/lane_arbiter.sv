// Round-robin choice of one sector single or a time marker for each lane slot.
module lane_arbiter
  import budgie_pkg::*;
#(
  parameter int SECTORS = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         slot,
  input  logic                         skip,
  input  logic                         running,
  input  logic                         markers_only,
  input  logic [COARSE_W-1:0]          time_base,
  input  logic [KEY_W-1:0]             marker_key,
  input  logic [KEY_W-1:0]             last_key,
  input  logic                         last_key_valid,
  input  logic [SECTORS-1:0]           sector_valid,
  input  logic [SECTORS*SINGLE_W-1:0]  sector_data,
  output logic [SECTORS-1:0]           take,
  output logic                         token_valid,
  output logic [TOKEN_W-1:0]           token,
  output logic                         late_drop
);

  localparam int INDEX_W = $clog2(SECTORS);
  localparam int REACH_AHEAD = 256;                // cycles, for a time base loaded up to 2 us late
  localparam int REACH_BEHIND = (1 << 23) + 16384; // cycles, a stopped lane's refresh interval and two refreshes

  logic [INDEX_W-1:0]  last_pick;
  logic                staged;
  logic [TOKEN_W-1:0]  staged_token;
  logic [SECTORS-1:0]  staged_take;
  logic [INDEX_W-1:0]  staged_index;

  logic                prepare;
  logic                consume;
  logic                found;
  logic                offered;
  logic [INDEX_W-1:0]  pick;
  logic [SINGLE_W-1:0] pick_single;

  // The token is staged in the cycle before the slot and judged in the slot.
  // The skid keeps the single until the slot itself, which keeps a flush count exact.
  assign prepare = running && !slot && !skip;
  assign consume = staged && slot;

  // ROUND-ROBIN PICK
  always_comb begin
    logic found_after;
    logic [INDEX_W-1:0] pick_after;
    logic [INDEX_W-1:0] pick_first;
    found_after = 1'b0;
    found = 1'b0;
    pick_after = '0;
    pick_first = '0;
    for (int k = SECTORS - 1; k >= 0; k--) begin
      if (sector_valid[k]) begin
        found = 1'b1;
        pick_first = INDEX_W'(k);
        if (INDEX_W'(k) > last_pick) begin
          found_after = 1'b1;
          pick_after = INDEX_W'(k);
        end
      end
    end
    pick = found_after ? pick_after : pick_first;
  end

  assign pick_single = sector_data[pick*SINGLE_W +: SINGLE_W];
  assign offered = found && !markers_only;

  // STAGED TOKEN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged <= 1'b0;
    end else begin
      staged <= prepare;
    end
  end

  always_ff @(posedge clk) begin
    if (prepare) begin
      staged_index <= pick;
      staged_take <= offered ? SECTORS'(1) << pick : '0;
      if (offered) begin
        staged_token <= {KIND_SINGLE, pick_single};
      end else begin
        staged_token <= {KIND_MARKER, marker_key, {KEY_LSB{1'b0}}};
      end
    end
  end

  // POINTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pick <= INDEX_W'(SECTORS - 1);
    end else if (consume && staged_take != '0) begin
      last_pick <= staged_index;
    end
  end

  // ENTRY CHECK
  // A single is late when its key is before the lane's last emitted key, or when its coarse key lies
  // outside the reach of the time base, modulo 2^25. The reach keeps every key that the lane holds
  // well inside half a wrap of every other, so no comparison goes the wrong way round, and it is wide
  // enough that a lane standing still until its refresh loses no single that it could sort. The
  // reach is the same before and after the lane's first emitted key since INIT. The check is made on
  // the staged single in its slot, away from the sector select.
  logic                staged_single;
  logic                staged_before;
  logic [COARSE_W-1:0] span;
  logic                staged_far;
  logic                staged_late;

  assign staged_single = token_kind(staged_token) == KIND_SINGLE;
  assign staged_before = last_key_valid && key_before(token_key(staged_token), last_key);
  assign span = time_base + COARSE_W'(REACH_AHEAD) - staged_token[KEY_LSB+FINE_W +: COARSE_W];
  assign staged_far = span > COARSE_W'(REACH_AHEAD + REACH_BEHIND);
  assign staged_late = staged_single && (staged_before || staged_far);

  assign token_valid = consume;
  assign token = staged_late ? {KIND_MARKER, marker_key, {KEY_LSB{1'b0}}} : staged_token;
  assign take = consume ? staged_take : '0;
  assign late_drop = consume && staged_late;

endmodule
