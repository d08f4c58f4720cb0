module lane_merge_tb #(
  parameter int LANES = 2,
  parameter int FIFO_DEPTH = 64
);
  import budgie_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic flush = 1'b0;
  logic [LANES-1:0] in_valid = '0;
  logic [LANES*TOKEN_W-1:0] in_token = '0;
  logic [LANES-1:0] nearly_full;
  logic out_valid;
  logic [SINGLE_W-1:0] out_single;
  logic tick_valid;
  logic [KEY_W-1:0] tick_key;
  logic [7:0] held;

  always #4 clk = ~clk;

  lane_merge #(.LANES(LANES), .FIFO_DEPTH(FIFO_DEPTH)) dut (.*);

  // REFERENCE
  logic [TOKEN_W-1:0] fifo [LANES][$];
  int lane_singles [LANES];
  bit expect_out = 1'b0;
  logic [SINGLE_W-1:0] expect_single;
  bit expect_tick = 1'b0;
  logic [KEY_W-1:0] expect_tick_key;
  bit expect_nearly_full [LANES];
  logic [KEY_W-1:0] last_out_key;
  bit last_out_key_valid = 1'b0;
  int sent_singles = 0;
  int merged_singles = 0;
  int flushed_singles = 0;
  int ticks = 0;
  int collapses = 0;
  int double_pops = 0;
  int full_cycles = 0;
  int most = 0;
  int errors = 0;

  function automatic bit is_marker(logic [TOKEN_W-1:0] token);
    return token_kind(token) == KIND_MARKER;
  endfunction

  function automatic bit key_le(logic [TOKEN_W-1:0] a, logic [TOKEN_W-1:0] b);
    return KEY_W'(token_key(b) - token_key(a)) < 34'h2_0000_0000;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      bit retire [2];
      bit emit [2];
      int present;
      logic [TOKEN_W-1:0] next_token [2];
      bit next_present [2];

      // outputs registered from the previous cycle
      if (out_valid !== expect_out || (out_valid && out_single !== expect_single)) begin
        $error("out %b %h, expected %b %h", out_valid, out_single, expect_out, expect_single);
        errors++;
      end
      if (tick_valid !== expect_tick || (tick_valid && tick_key !== expect_tick_key)) begin
        $error("tick %b %h, expected %b %h", tick_valid, tick_key, expect_tick, expect_tick_key);
        errors++;
      end
      for (int l = 0; l < LANES; l++) begin
        if (nearly_full[l] !== expect_nearly_full[l]) begin
          $error("lane %0d nearly_full %b, expected %b", l, nearly_full[l], expect_nearly_full[l]);
          errors++;
        end
      end
      if (out_valid) begin
        if (last_out_key_valid && !(KEY_W'(single_key(out_single) - last_out_key) < 34'h2_0000_0000)) begin
          $error("output out of order: %h after %h", single_key(out_single), last_out_key);
          errors++;
        end
        last_out_key = single_key(out_single);
        last_out_key_valid = 1'b1;
        merged_singles++;
      end
      if (tick_valid) ticks++;

      if (flush) begin
        int wanted;
        wanted = 0;
        for (int l = 0; l < LANES; l++) begin
          wanted += lane_singles[l];
          if (in_valid[l] && token_kind(in_token[l*TOKEN_W +: TOKEN_W]) == KIND_SINGLE) wanted++;
          fifo[l].delete();
          lane_singles[l] = 0;
          expect_nearly_full[l] = 1'b0;
        end
        if (held !== 8'(wanted)) begin
          $error("held %0d, expected %0d", held, wanted);
          errors++;
        end
        flushed_singles += wanted;
        expect_out = 1'b0;
        expect_tick = 1'b0;
        last_out_key_valid = 1'b0;
      end else begin
        // decision on the FIFO contents at the start of this cycle
        for (int l = 0; l < 2; l++) begin
          retire[l] = 1'b0;
          emit[l] = 1'b0;
        end
        present = 0;
        for (int l = 0; l < LANES; l++) begin
          if (fifo[l].size() > 0) present++;
        end
        if (present == LANES) begin
          for (int l = 0; l < LANES; l++) begin
            retire[l] = is_marker(fifo[l][0]) && (LANES == 1 || key_le(fifo[l][0], fifo[1 - l][0]));
            next_present[l] = retire[l] ? fifo[l].size() > 1 : 1'b1;
            next_token[l] = next_present[l] ? fifo[l][retire[l] ? 1 : 0] : '0;
          end
          if (LANES == 1) begin
            emit[0] = next_present[0] && !is_marker(next_token[0]);
          end else if (next_present[0] && next_present[1]) begin
            if (key_le(next_token[0], next_token[1])) emit[0] = !is_marker(next_token[0]);
            else emit[1] = !is_marker(next_token[1]);
          end
        end
        expect_tick = retire[0] || retire[1];
        if (expect_tick) expect_tick_key = retire[0] ? token_key(fifo[0][0]) : token_key(fifo[1][0]);
        expect_out = emit[0] || emit[1];
        if (expect_out) expect_single = emit[0] ? next_token[0][SINGLE_W-1:0] : next_token[1][SINGLE_W-1:0];
        for (int l = 0; l < LANES; l++) begin
          int size_before;
          bit appended;
          size_before = fifo[l].size();
          appended = 1'b0;
          if (retire[l]) void'(fifo[l].pop_front());
          if (emit[l]) begin
            void'(fifo[l].pop_front());
            lane_singles[l]--;
          end
          if (retire[l] && emit[l]) double_pops++;
          if (in_valid[l]) begin
            logic [TOKEN_W-1:0] token;
            token = in_token[l*TOKEN_W +: TOKEN_W];
            if (size_before == FIFO_DEPTH) begin
              $error("lane %0d: token arrived at a full FIFO", l);
              errors++;
            end
            if (is_marker(token) && size_before >= 2 && is_marker(fifo[l][$])) begin
              fifo[l][$] = token;
              collapses++;
            end else begin
              fifo[l].push_back(token);
              appended = 1'b1;
              if (!is_marker(token)) lane_singles[l]++;
            end
          end
          if (fifo[l].size() > most) most = fifo[l].size();
          if (fifo[l].size() >= FIFO_DEPTH - 4) full_cycles++;
          expect_nearly_full[l] = size_before + (appended ? 1 : 0) >= FIFO_DEPTH - 4;
        end
      end
    end
  end

  // LANE SOURCES
  // A lane samples nearly_full in the cycle before its slot; the heap's token reaches the merge four
  // cycles after that sample.
  logic [KEY_W-1:0] lane_key [LANES];
  bit lane_slot [LANES];
  bit lane_planned [LANES][$];
  int lane_stall [LANES];

  initial begin
    int seed;
    seed = 0;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int l = 0; l < LANES; l++) begin
      lane_key[l] = 34'h3_FFFF_8000;
      lane_slot[l] = l[0];
      lane_stall[l] = 0;
      lane_singles[l] = 0;
      expect_nearly_full[l] = 1'b0;
      repeat (4) lane_planned[l].push_back(1'b0);
    end
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (30000) begin
      @(posedge clk);
      #1;
      flush = $urandom_range(0, 2999) == 0;
      for (int l = 0; l < LANES; l++) begin
        bit send;
        lane_slot[l] = !lane_slot[l];
        if (lane_stall[l] > 0) lane_stall[l]--;
        else if ($urandom_range(0, 199) == 0) lane_stall[l] = $urandom_range(1, 300);
        lane_planned[l].push_back(!lane_slot[l] && !nearly_full[l] && lane_stall[l] == 0);
        send = lane_planned[l].pop_front();
        in_valid[l] = send;
        if (send) begin
          logic [TOKEN_W-1:0] token;
          lane_key[l] = lane_key[l] + KEY_W'($urandom_range(0, 3) == 0 ? 0 : $urandom_range(0, 700));
          if ($urandom_range(0, 2) == 0) begin
            token = {KIND_MARKER, lane_key[l], 26'd0};
          end else begin
            token = {KIND_SINGLE, lane_key[l], 26'($urandom)};
            sent_singles++;
          end
          in_token[l*TOKEN_W +: TOKEN_W] = token;
        end
      end
    end
    @(posedge clk);
    #1;
    in_valid = '0;
    repeat (FIFO_DEPTH * 4) @(posedge clk);
    #1;
    if (merged_singles + flushed_singles + lane_singles[0] + (LANES > 1 ? lane_singles[LANES-1] : 0) != sent_singles) begin
      $error("singles: %0d sent, %0d merged, %0d flushed, %0d left", sent_singles, merged_singles, flushed_singles,
             lane_singles[0] + (LANES > 1 ? lane_singles[LANES-1] : 0));
      errors++;
    end
    // With one lane every token leaves in the cycle after it arrives, so the FIFO never holds two.
    if (flushed_singles == 0 || (LANES == 2 && (collapses == 0 || double_pops == 0 || full_cycles == 0))) begin
      $error("a case was not exercised: %0d collapses, %0d double pops, %0d nearly full, %0d flushed", collapses,
             double_pops, full_cycles, flushed_singles);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS lane_merge_tb LANES %0d depth %0d: %0d singles merged, %0d ticks, %0d collapses, %0d double pops, most %0d queued",
               LANES, FIFO_DEPTH, merged_singles, ticks, collapses, double_pops, most);
    end else begin
      $error("FAIL lane_merge_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
