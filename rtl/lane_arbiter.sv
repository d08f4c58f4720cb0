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
  localparam int REACH_AHEAD = 256;        // cycles, for a time base loaded up to 2 us late
  localparam int REACH_FIRST = 1 << 22;    // cycles behind, while the lane has emitted no key

  logic [INDEX_W-1:0]  last_pick;
  logic                staged;
  logic [TOKEN_W-1:0]  staged_token;
  logic [SECTORS-1:0]  staged_take;
  logic [INDEX_W-1:0]  staged_index;
  logic                staged_late;
  logic                staged_unchecked;

  logic                prepare;
  logic                consume;
  logic                found;
  logic                offered;
  logic [INDEX_W-1:0]  pick;
  logic [SINGLE_W-1:0] pick_single;
  logic                pick_late;

  // The token is formed in the cycle before the slot so that the lane sees a register.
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

  assign pick_late = last_key_valid && key_before(single_key(pick_single), last_key);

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
      staged_late <= offered && pick_late;
      staged_unchecked <= !last_key_valid;
      staged_take <= offered ? SECTORS'(1) << pick : '0;
      if (offered && !pick_late) begin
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

  // ENTRY BOUND
  // The last-key check above keeps the order for every key that lies less than half a wrap behind the last
  // emitted key. Two bounds on the time base keep out the keys that it would take the wrong way round. A coarse
  // key from 257 to 2^24 + 256 cycles ahead of the time base (modulo 2^25) is late: the time base bounds every
  // legal key from above, and the last emitted key trails it by less than 2^24 - 256 cycles, so no key that
  // this lets in is half a wrap from that key. Until the lane has emitted a key since INIT there is no last
  // key, and a single more than 2^22 cycles behind the time base is late, so that what the lane holds stays
  // within reach of its refresh. Both are judged on the staged single in its slot, so one comparison serves
  // the lane, away from the sector select.
  logic [COARSE_W-1:0] span;
  logic                staged_far;

  assign span = time_base + COARSE_W'(REACH_AHEAD) - staged_token[KEY_LSB+FINE_W +: COARSE_W];
  assign staged_far = token_kind(staged_token) == KIND_SINGLE
                      && (span[COARSE_W-1] || (staged_unchecked && span > COARSE_W'(REACH_AHEAD + REACH_FIRST)));

  assign token_valid = consume;
  assign token = staged_far ? {KIND_MARKER, marker_key, {KEY_LSB{1'b0}}} : staged_token;
  assign take = consume ? staged_take : '0;
  assign late_drop = consume && (staged_late || staged_far);

endmodule
