module lane_arbiter_tb #(
  parameter int SECTORS = 8
);
  import budgie_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic slot = 1'b0;
  logic skip = 1'b0;
  logic running = 1'b0;
  logic markers_only = 1'b0;
  logic [COARSE_W-1:0] time_base = '0;
  logic [KEY_W-1:0] marker_key = '0;
  logic [KEY_W-1:0] last_key = '0;
  logic last_key_valid = 1'b0;
  logic [SECTORS-1:0] sector_valid;
  logic [SECTORS*SINGLE_W-1:0] sector_data;
  logic [SECTORS-1:0] take;
  logic token_valid;
  logic [TOKEN_W-1:0] token;
  logic late_drop;

  always #4 clk = ~clk;

  lane_arbiter #(.SECTORS(SECTORS)) dut (.*);

  // SECTOR QUEUES
  logic [SINGLE_W-1:0] sector_queue [SECTORS][$];

  always_comb begin
    for (int k = 0; k < SECTORS; k++) begin
      sector_valid[k] = sector_queue[k].size() > 0;
      sector_data[k*SINGLE_W +: SINGLE_W] = sector_valid[k] ? sector_queue[k][0] : '0;
    end
  end

  // REFERENCE
  int last_pick = SECTORS - 1;
  bit expect_token = 1'b0;
  logic [TOKEN_W-1:0] expect_value;
  int expect_sector;
  bit expect_late;
  localparam longint REACH_BEHIND = (1 << 23) + 16384;
  int errors = 0;
  int singles = 0;
  int markers = 0;
  int lates = 0;
  int skipped = 0;
  int last_late = 0;
  int ahead_late = 0;
  int behind_late = 0;
  int behind_near = 0;
  int first_late = 0;
  int first_near = 0;
  int bound_slots = 0;
  int held_off = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      bit consume;
      consume = expect_token && slot;

      // A staged single is judged in its slot: late when it is before the last key, or when its coarse key
      // lies more than 256 cycles ahead of the time base, or more than 2^23 + 16,384 cycles behind it, with or
      // without a last key
      if (consume && expect_sector >= 0) begin
        logic [KEY_W-1:0] key;
        logic [COARSE_W-1:0] behind;
        longint reach;
        key = expect_value[KEY_LSB +: KEY_W];
        behind = time_base - key[KEY_W-1:FINE_W];
        reach = REACH_BEHIND;
        expect_late = 1'b1;
        if (last_key_valid && key != last_key && KEY_W'(last_key - key) < 34'h2_0000_0000) begin
          last_late++;
        end else if (behind >= (1 << COARSE_W) - 256) begin
          expect_late = 1'b0;
        end else if (behind > (1 << 24)) begin
          ahead_late++;
        end else if (behind > reach) begin
          if (last_key_valid) behind_late++;
          else first_late++;
        end else begin
          expect_late = 1'b0;
          if (behind > reach - 64) begin
            if (last_key_valid) behind_near++;
            else first_near++;
          end
        end
        if (expect_late) begin
          expect_value = {KIND_MARKER, marker_key, 26'd0};
        end
      end
      if (token_valid !== consume) begin
        $error("token_valid %b, expected %b", token_valid, consume);
        errors++;
      end
      if (consume) begin
        if (token !== expect_value) begin
          $error("token %h, expected %h", token, expect_value);
          errors++;
        end
        if (late_drop !== expect_late) begin
          $error("late_drop %b, expected %b", late_drop, expect_late);
          errors++;
        end
        if (take !== (expect_sector >= 0 ? SECTORS'(1) << expect_sector : '0)) begin
          $error("take %b, expected sector %0d", take, expect_sector);
          errors++;
        end
        if (expect_sector >= 0) begin
          void'(sector_queue[expect_sector].pop_front());
          last_pick = expect_sector;
        end
        if (expect_late) lates++;
        else if (expect_sector >= 0) singles++;
        else markers++;
      end else if (take !== '0 || late_drop !== 1'b0) begin
        $error("take %b or late_drop %b outside a slot", take, late_drop);
        errors++;
      end

      // the choice for the next slot, from this cycle's inputs
      expect_token = running && !slot && !skip;
      if (running && !slot && skip) skipped++;
      if (running && !slot && !skip && markers_only) held_off++;
      expect_sector = -1;
      for (int step = 1; step <= SECTORS && !markers_only; step++) begin
        int k;
        k = (last_pick + step) % SECTORS;
        if (expect_sector < 0 && sector_queue[k].size() > 0) expect_sector = k;
      end
      expect_late = 1'b0;
      if (expect_sector >= 0) begin
        expect_value = {KIND_SINGLE, sector_queue[expect_sector][0]};
      end else begin
        expect_value = {KIND_MARKER, marker_key, 26'd0};
      end
    end
  end

  initial begin
    int seed;
    int load;
    load = 4;
    seed = 0;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b1;
    last_key = 34'h3_FFFF_0000;
    repeat (20000) begin
      if ($urandom_range(0, 499) == 0) load = $urandom_range(1, 40);
      @(posedge clk);
      #1;
      if ($urandom_range(0, 99) == 0) running = !running;
      slot = running ? !slot : 1'b0;
      skip = $urandom_range(0, 7) == 0;
      marker_key = marker_key + 34'd512;
      if ($urandom_range(0, 3) == 0) begin
        last_key = last_key + KEY_W'($urandom_range(0, 400));
        last_key_valid = $urandom_range(0, 19) != 0;
      end
      if ($urandom_range(0, 199) == 0) markers_only = !markers_only;

      // Mostly within reach of the time base, now and then at the bounds or far behind or ahead
      case ($urandom_range(0, 39))
        0: time_base = last_key[KEY_W-1:FINE_W] + COARSE_W'(REACH_BEHIND) + COARSE_W'($urandom_range(0, 48)) - 24;
        1: time_base = last_key[KEY_W-1:FINE_W] - COARSE_W'($urandom_range(250, 262));
        2: time_base = last_key[KEY_W-1:FINE_W] + COARSE_W'($urandom);
        3, 4: begin
          time_base = last_key[KEY_W-1:FINE_W] + COARSE_W'(REACH_BEHIND) + COARSE_W'($urandom_range(0, 48)) - 24;
          last_key_valid = 1'b0;
        end
        default: time_base = last_key[KEY_W-1:FINE_W] + COARSE_W'($urandom_range(0, 4000));
      endcase

      // Now and then a staged single meets its slot exactly at or next to a bound
      if (slot && expect_token && expect_sector >= 0 && $urandom_range(0, 3) == 0) begin
        logic [COARSE_W-1:0] key_time;
        key_time = expect_value[KEY_LSB+FINE_W +: COARSE_W];
        case ($urandom_range(0, 5))
          0: begin
            time_base = key_time + COARSE_W'(REACH_BEHIND);
            last_key_valid = 1'b0;
          end
          1: begin
            time_base = key_time + COARSE_W'(REACH_BEHIND + 1);
            last_key_valid = 1'b0;
          end
          2: time_base = key_time + COARSE_W'(REACH_BEHIND);
          3: time_base = key_time + COARSE_W'(REACH_BEHIND + 1);
          4: time_base = key_time - COARSE_W'(256);
          default: time_base = key_time - COARSE_W'(257);
        endcase
        bound_slots++;
      end

      for (int k = 0; k < SECTORS; k++) begin
        if (sector_queue[k].size() < 2 && $urandom_range(0, load) == 0) begin
          logic [KEY_W-1:0] key;
          key = last_key + KEY_W'($urandom_range(0, 3000)) - KEY_W'(200);
          sector_queue[k].push_back({key, 26'($urandom)});
        end
      end
    end
    @(posedge clk);
    if (singles == 0 || markers == 0 || last_late == 0 || ahead_late == 0 || behind_late == 0 || behind_near == 0
        || first_late == 0 || first_near == 0 || skipped == 0 || held_off == 0) begin
      $error("a case was not exercised: %0d singles, %0d markers, %0d before the last key, %0d ahead, %0d behind (%0d sent near that bound), %0d behind before a last key (%0d sent near that bound), %0d skipped, %0d held off",
             singles, markers, last_late, ahead_late, behind_late, behind_near, first_late, first_near, skipped, held_off);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS lane_arbiter_tb SECTORS %0d: %0d singles, %0d markers, %0d late (%0d before the last key, %0d ahead of the time base, %0d behind it, %0d behind it before a last key), %0d sent within 64 cycles of a bound behind, %0d slots at a bound, %0d skipped slots, %0d marker-only slots",
               SECTORS, singles, markers, lates, last_late, ahead_late, behind_late, first_late, behind_near + first_near, bound_slots, skipped, held_off);
    end else begin
      $error("FAIL lane_arbiter_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
