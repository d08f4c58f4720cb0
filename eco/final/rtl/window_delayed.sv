// Delayed coincidence window that pairs prompt singles with singles delayed by the offset.
module window_delayed
  import budgie_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,
  input  logic [11:0]         window_bins,
  input  logic [4:0]          separation,
  input  logic [3:0]          tof_shift,
  input  logic [12:0]         delay_offset,
  input  logic                key_valid,
  input  logic [KEY_W-1:0]    key,
  input  logic                accept,
  input  logic [SINGLE_W-1:0] single_in,
  input  logic                port_busy,   // a prompt event takes the port two cycles from now
  output logic                ev_valid,
  output logic [EVENT_W-1:0]  ev_data,
  output logic                events,
  output logic [3:0]          event_drops,
  output logic                overflow      // a single pushed out of the full delay buffer
);

  localparam int ENTRIES = 16;
  localparam int INDEX_W = 4;
  localparam int DIFF_W = 13;
  localparam int ORDER_W = ENTRIES * (ENTRIES - 1) / 2;
  localparam int LAST_WAIT = 2;  // a queued event at this wait that does not leave now would be late
  localparam logic [12:0] OFFSET_LIMIT = 13'd6400;

  // SELECTION HELPERS
  function automatic logic [ENTRIES-1:0] oldest_of(input logic [ENTRIES-1:0] candidates,
                                                   input logic [ENTRIES-1:0] age [ENTRIES]);
    logic [ENTRIES-1:0] result;
    for (int i = 0; i < ENTRIES; i++) begin
      logic beaten;
      beaten = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        beaten |= candidates[j] && age[j][i];
      end
      result[i] = candidates[i] && !beaten;
    end
    return result;
  endfunction

  function automatic logic [ENTRIES-1:0] lowest_of(input logic [ENTRIES-1:0] candidates);
    logic [ENTRIES-1:0] result;
    logic taken;
    taken = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      result[i] = candidates[i] && !taken;
      taken |= candidates[i];
    end
    return result;
  endfunction

  function automatic logic [INDEX_W-1:0] index_of(input logic [ENTRIES-1:0] onehot);
    logic [INDEX_W-1:0] result;
    result = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (onehot[i]) begin
        result |= INDEX_W'(i);
      end
    end
    return result;
  endfunction

  function automatic logic [4:0] ones_of(input logic [ENTRIES-1:0] bits);
    logic [4:0] result;
    result = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      result += 5'(bits[i]);
    end
    return result;
  endfunction

  // The queue limit only asks whether a count reaches three.
  function automatic logic [1:0] up_to_three(input logic [ENTRIES-1:0] bits);
    logic [1:0] result;
    result = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (bits[i] && result != 2'd3) begin
        result = result + 2'd1;
      end
    end
    return result;
  endfunction

  function automatic logic exactly_one(input logic [ENTRIES-1:0] bits);
    logic seen;
    logic twice;
    seen = 1'b0;
    twice = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      twice |= seen && bits[i];
      seen |= bits[i];
    end
    return seen && !twice;
  endfunction

  // Bit of the age order for entries i < j, set when entry i entered first.
  function automatic int order_bit(input int i, input int j);
    return i * (2 * ENTRIES - i - 1) / 2 + j - i - 1;
  endfunction

  function automatic logic separated(input logic [MODULE_W-1:0] a, input logic [MODULE_W-1:0] b,
                                     input logic [4:0] minimum);
    logic [MODULE_W-1:0] distance;
    logic [MODULE_W:0] ring;
    distance = a - b;
    ring = distance[MODULE_W-1] ? 6'd32 - 6'(distance) : 6'(distance);
    return ring >= 6'(minimum);
  endfunction

  // Key a at or after key b, taken modulo 2^34 as the prompt window does.
  function automatic logic not_before(input logic [KEY_W-1:0] a, input logic [KEY_W-1:0] b);
    return !key_difference_negative(b, a);
  endfunction

  // The sign of the prompt key less the delayed key, from their lower bits alone, because a
  // partner is at most 4,095 bins away.
  function automatic logic at_or_after(input logic [KEY_W-1:0] prompt_key, input logic [KEY_W-1:0] delayed_key);
    return !(prompt_key[DIFF_W-1] ^ delayed_key[DIFF_W-1]
             ^ (prompt_key[DIFF_W-2:0] < delayed_key[DIFF_W-2:0]));
  endfunction

  // SETTINGS
  logic [12:0] offset;
  logic [13:0] hold_bins;

  assign offset = delay_offset > OFFSET_LIMIT ? OFFSET_LIMIT : delay_offset;
  assign hold_bins = 14'(offset) + 14'(window_bins);

  // DELAY LINE
  logic                line_release;
  logic [SINGLE_W-1:0] line_single;
  logic [KEY_W-1:0]    line_release_key;
  logic                line_pushed_out;
  logic                line_delayed_valid;
  logic [KEY_W-1:0]    line_delayed_time;

  window_delay_line #(
    .DEPTH(32)
  ) u_line (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush         (flush),
    .now_valid     (key_valid),
    .now_key       (key),
    .offset        (offset),
    .hold_bins     (hold_bins),
    .push          (accept),
    .push_single   (single_in),
    .release_valid (line_release),
    .release_single(line_single),
    .release_key   (line_release_key),
    .pushed_out    (line_pushed_out),
    .delayed_valid (line_delayed_valid),
    .delayed_time  (line_delayed_time)
  );

  // PROBE AND DELAYED TIME
  // Every later probe carries a delayed key at or after the delayed time, so an entry that the
  // delayed time has passed by more than the window can have no further partner.
  logic                probe_valid;
  logic [SINGLE_W-1:0] probe_single;
  logic [KEY_W-1:0]    probe_key;
  logic                delayed_valid;
  logic [KEY_W-1:0]    delayed_time;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_valid <= 1'b0;
      delayed_valid <= 1'b0;
      overflow <= 1'b0;
    end else begin
      probe_valid <= line_release;
      delayed_valid <= line_delayed_valid;
      overflow <= line_pushed_out;
    end
  end

  // The probe registers load in every cycle, because they are read only beside probe_valid.
  always_ff @(posedge clk) begin
    probe_single <= line_single;
    probe_key <= line_release_key;
    delayed_time <= line_delayed_time;
  end

  // ENTRY STATE
  // An entry is closed exactly while it is pending, because a close that keeps no event frees it.
  logic [ENTRIES-1:0]  valid;
  logic [ENTRIES-1:0]  pending;
  logic [ENTRIES-1:0]  lead;
  logic [ENTRIES-1:0]  partner_ok;    // the first partner had no other and lies at or before
  logic [1:0]          count [ENTRIES];
  logic [DIFF_W-1:0]   partner_key [ENTRIES];  // lower bits of the first partner's delayed key
  logic [1:0]          wait_cycles [ENTRIES];
  logic [3:0]          lead_shift [ENTRIES];
  logic [SINGLE_W-1:0] single [ENTRIES];
  logic [SINGLE_W-1:0] partner_single [ENTRIES];
  logic [ORDER_W-1:0]  order;
  logic [ENTRIES-1:0]  older [ENTRIES];  // older[j][i]: entry j entered before entry i
  logic                leaving_valid [3];
  logic [INDEX_W-1:0]  leaving_index [3];
  logic [ENTRIES-1:0]  previous_slot;

  // Each pair of entries keeps one order bit, as one of them always entered first.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (j < i) begin
          older[j][i] = order[order_bit(j, i)];
        end else if (j > i) begin
          older[j][i] = !order[order_bit(i, j)];
        end else begin
          older[j][i] = 1'b0;
        end
      end
    end
  end

  // COMPARE STAGE
  // Partners lie within the window on either side of the delayed key, as the prompt window counts
  // partners before and after a single. The bounds are shared, so each entry needs only
  // comparisons.
  logic                decide_accept;
  logic [SINGLE_W-1:0] decide_single;
  logic [3:0]          decide_tof_shift;
  logic                decide_probe;
  logic [SINGLE_W-1:0] decide_probe_single;
  logic [DIFF_W-1:0]   decide_probe_key;
  logic [ENTRIES-1:0]  decide_partner;
  logic [ENTRIES-1:0]  decide_close;
  logic [ENTRIES-1:0]  decide_after;
  logic                decide_partner_previous;
  logic                decide_close_previous;
  logic                decide_after_previous;
  logic [KEY_W-1:0]    near_low;
  logic [KEY_W-1:0]    near_high;
  logic [KEY_W-1:0]    close_bound;
  logic [ENTRIES-1:0]  compare_partner;
  logic [ENTRIES-1:0]  compare_close;
  logic [ENTRIES-1:0]  compare_after;
  logic                compare_partner_previous;
  logic                compare_close_previous;
  logic                compare_after_previous;

  assign near_low = probe_key - KEY_W'(window_bins);
  assign near_high = probe_key + KEY_W'(window_bins);
  assign close_bound = delayed_time - KEY_W'(window_bins) - KEY_W'(1);

  // An entry closes once the delayed time is after its key by more than the window but by less
  // than half the key range.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      compare_partner[i] = probe_valid && not_before(single_key(single[i]), near_low)
                           && not_before(near_high, single_key(single[i]))
                           && separated(single_module(probe_single), single_module(single[i]), separation);
      compare_close[i] = delayed_valid && not_before(delayed_time, single_key(single[i]))
                         && not_before(close_bound, single_key(single[i]));
      compare_after[i] = at_or_after(single_key(single[i]), probe_key);
    end
    compare_partner_previous = probe_valid && decide_accept
                               && not_before(single_key(decide_single), near_low)
                               && not_before(near_high, single_key(decide_single))
                               && separated(single_module(probe_single), single_module(decide_single), separation);
    compare_close_previous = delayed_valid && decide_accept
                             && not_before(delayed_time, single_key(decide_single))
                             && not_before(close_bound, single_key(decide_single));
    compare_after_previous = at_or_after(single_key(decide_single), probe_key);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_accept <= 1'b0;
      decide_probe <= 1'b0;
      decide_partner <= '0;
      decide_close <= '0;
      decide_partner_previous <= 1'b0;
      decide_close_previous <= 1'b0;
    end else begin
      decide_accept <= accept && !flush;
      decide_probe <= probe_valid && !flush;
      decide_partner <= compare_partner;
      decide_close <= compare_close;
      decide_partner_previous <= compare_partner_previous;
      decide_close_previous <= compare_close_previous;
    end
  end

  // These load in every cycle, because each is read only beside decide_accept or decide_probe.
  always_ff @(posedge clk) begin
    decide_tof_shift <= tof_shift;
    decide_single <= single_in;
    decide_probe_single <= probe_single;
    decide_probe_key <= probe_key[DIFF_W-1:0];
    decide_after <= compare_after;
    decide_after_previous <= compare_after_previous;
  end

  // SELECT STAGE
  // Prompt events go first; a queued event that has waited its last cycle is dropped.
  logic [ENTRIES-1:0]  queued;
  logic [ENTRIES-1:0]  selected;
  logic [ENTRIES-1:0]  late;
  logic                send;
  logic [1:0]          queue_after;
  logic [INDEX_W-1:0]  send_index;
  logic [SINGLE_W-1:0] prompt_single;
  logic [SINGLE_W-1:0] delayed_single;
  logic [DIFF_W-1:0]   send_partner_key;
  logic [1:0]          send_wait;
  logic                delayed_first;
  logic signed [DIFF_W-1:0] tof_full;
  logic signed [DIFF_W-1:0] tof_shifted;
  logic [6:0]          tof;

  assign queued = valid & lead;
  assign selected = port_busy || flush ? '0 : oldest_of(queued, older);
  assign send = |selected;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      late[i] = queued[i] && !selected[i] && wait_cycles[i] == 2'(LAST_WAIT);
    end
  end

  assign queue_after = up_to_three(queued & ~selected & ~late);

  assign send_index = index_of(selected);
  assign prompt_single = single[send_index];
  assign delayed_single = partner_single[send_index];
  assign send_partner_key = partner_key[send_index];
  assign send_wait = wait_cycles[send_index];

  // Lower module first. With equal modules the delayed single goes first unless its delayed key
  // equals the prompt key, where the prompt single entered first. The difference is taken in the
  // order of the event, so no negation follows it.
  assign delayed_first = single_module(delayed_single) < single_module(prompt_single)
                         || single_module(delayed_single) == single_module(prompt_single)
                            && send_partner_key != prompt_single[KEY_LSB +: DIFF_W];
  assign tof_full = delayed_first ? $signed(prompt_single[KEY_LSB +: DIFF_W] - send_partner_key)
                                  : $signed(send_partner_key - prompt_single[KEY_LSB +: DIFF_W]);
  assign tof_shifted = tof_full >>> lead_shift[send_index];

  always_comb begin
    if (tof_shifted > 13'sd63) begin
      tof = 7'd63;
    end else if (tof_shifted < -13'sd64) begin
      tof = 7'h40;
    end else begin
      tof = tof_shifted[6:0];
    end
  end

  // EVICTION
  logic [ENTRIES-1:0] start_free;
  logic [ENTRIES-1:0] evictable;
  logic [ENTRIES-1:0] victim;
  logic [ENTRIES-1:0] alive;
  logic [ENTRIES-1:0] allocate_slot;
  logic               any_free;
  logic               allocate;

  assign start_free = ~valid;
  assign any_free = |start_free;
  assign evictable = valid & ~pending;
  assign victim = decide_accept && !any_free ? oldest_of(evictable, older) : '0;
  assign allocate = decide_accept && (any_free || |evictable);
  assign allocate_slot = !allocate ? '0 : any_free ? lowest_of(start_free) : victim;
  assign alive = valid & ~victim;

  // PROBE COUNTS AND DECISIONS
  // The probe is applied before the closes of the same cycle, because the delayed time can be
  // past a prompt entry that is still within the window of this probe. A pair also needs the
  // delayed single at or before the prompt single, so that each pair of singles counts once,
  // as in the prompt window.
  logic [ENTRIES-1:0] partner;
  logic [ENTRIES-1:0] closing;
  logic [ENTRIES-1:0] after_now;
  logic               probe_ok;
  logic [ENTRIES-1:0] pair;
  logic [ENTRIES-1:0] keep;
  logic [ENTRIES-1:0] drop;
  logic [ENTRIES-1:0] leaving_now;
  logic [ENTRIES-1:0] free_now;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      partner[i] = alive[i] && decide_probe && (previous_slot[i] ? decide_partner_previous : decide_partner[i]);
      closing[i] = alive[i] && !pending[i] && (previous_slot[i] ? decide_close_previous : decide_close[i]);
      after_now[i] = previous_slot[i] ? decide_after_previous : decide_after[i];
    end
  end

  assign probe_ok = exactly_one(partner);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic only_one;
      logic first_ok;
      only_one = count[i] == 2'd1 && !partner[i] || count[i] == 2'd0 && partner[i];
      first_ok = count[i] == 2'd0 ? probe_ok && after_now[i] : partner_ok[i];
      pair[i] = closing[i] && only_one && first_ok;
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic [ENTRIES-1:0] earlier_pairs;
      for (int j = 0; j < ENTRIES; j++) begin
        earlier_pairs[j] = pair[j] && older[j][i];
      end
      keep[i] = pair[i] && 3'(up_to_three(earlier_pairs)) + 3'(queue_after) < 3'd3;
      drop[i] = pair[i] && !keep[i];
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      leaving_now[i] = leaving_valid[2] && leaving_index[2] == INDEX_W'(i);
      free_now[i] = alive[i] && ((closing[i] && !keep[i]) || late[i] || leaving_now[i]);
    end
  end

  // ENTRY UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      pending <= '0;
      lead <= '0;
      partner_ok <= '0;
      previous_slot <= '0;
      order <= '0;
      for (int k = 0; k < 3; k++) begin
        leaving_valid[k] <= 1'b0;
      end
      for (int i = 0; i < ENTRIES; i++) begin
        count[i] <= 2'd0;
        wait_cycles[i] <= 2'd0;
      end
    end else if (flush) begin
      valid <= '0;
      pending <= '0;
      lead <= '0;
      previous_slot <= '0;
      for (int k = 0; k < 3; k++) begin
        leaving_valid[k] <= 1'b0;
      end
    end else begin
      previous_slot <= allocate_slot;
      leaving_valid[0] <= send;
      leaving_valid[1] <= leaving_valid[0];
      leaving_valid[2] <= leaving_valid[1];
      for (int i = 0; i < ENTRIES; i++) begin
        if (allocate_slot[i]) begin
          valid[i] <= 1'b1;
          pending[i] <= 1'b0;
          lead[i] <= 1'b0;
          partner_ok[i] <= 1'b0;
          count[i] <= 2'd0;
          wait_cycles[i] <= 2'd0;
        end else if (free_now[i]) begin
          valid[i] <= 1'b0;
          pending[i] <= 1'b0;
          lead[i] <= 1'b0;
        end else if (valid[i]) begin
          if (keep[i]) begin
            pending[i] <= 1'b1;
            lead[i] <= 1'b1;
            wait_cycles[i] <= 2'd0;
          end else if (selected[i]) begin
            lead[i] <= 1'b0;
          end else if (lead[i]) begin
            wait_cycles[i] <= wait_cycles[i] + 2'd1;
          end
          if (partner[i]) begin
            if (count[i] == 2'd0) begin
              partner_ok[i] <= probe_ok && after_now[i];
            end
            if (count[i] != 2'd2) begin
              count[i] <= count[i] + 2'd1;
            end
          end
        end
      end
      for (int i = 0; i < ENTRIES; i++) begin
        for (int j = i + 1; j < ENTRIES; j++) begin
          if (allocate_slot[j]) begin
            order[order_bit(i, j)] <= 1'b1;
          end else if (allocate_slot[i]) begin
            order[order_bit(i, j)] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    leaving_index[0] <= send_index;
    leaving_index[1] <= leaving_index[0];
    leaving_index[2] <= leaving_index[1];
    for (int i = 0; i < ENTRIES; i++) begin
      if (allocate_slot[i]) begin
        single[i] <= decide_single;
      end else if (partner[i] && count[i] == 2'd0) begin
        partner_single[i] <= decide_probe_single;
        partner_key[i] <= decide_probe_key;
      end
      if (keep[i]) begin
        lead_shift[i] <= decide_tof_shift;
      end
    end
  end

  // EVENT OUTPUT
  // Drops are counted one cycle after their decision, which keeps the count off the decision path.
  // A dropped pair has just closed and a late event closed earlier, so one register holds both.
  logic [2:0]         ev_age;  // cycles from the close at the comparators to this register
  logic [ENTRIES-1:0] lost_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
      ev_age <= 3'd0;
      lost_last <= '0;
      event_drops <= '0;
    end else begin
      ev_valid <= send;
      ev_age <= 3'd3 + 3'(send_wait);
      lost_last <= flush ? '0 : drop | late;
      event_drops <= 4'(ones_of(lost_last));
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      ev_data[EVENT_W-1] <= 1'b1;
      ev_data[EVENT_W-2 -: 7] <= tof;
      ev_data[2*SINGLE_W-1:SINGLE_W] <= delayed_first ? prompt_single : delayed_single;
      ev_data[SINGLE_W-1:0] <= delayed_first ? delayed_single : prompt_single;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(ev_valid && ev_age > 3'd5));

  assign events = ev_valid;

endmodule
