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
  localparam int DEPTH = 32;
  localparam int SLOT_W = 5;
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

  function automatic logic [SLOT_W-1:0] slot_of(input logic [DEPTH-1:0] onehot);
    logic [SLOT_W-1:0] result;
    result = '0;
    for (int j = 0; j < DEPTH; j++) begin
      if (onehot[j]) begin
        result |= SLOT_W'(j);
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

  // None, one, or two and more set bits.
  function automatic logic [1:0] up_to_two(input logic [DEPTH-1:0] bits);
    logic seen;
    logic twice;
    seen = 1'b0;
    twice = 1'b0;
    for (int j = 0; j < DEPTH; j++) begin
      twice |= seen && bits[j];
      seen |= bits[j];
    end
    return twice ? 2'd2 : {1'b0, seen};
  endfunction

  // Bit of the age order for entries i < j, set when entry i entered first.
  function automatic int order_bit(input int i, input int j);
    return i * (2 * ENTRIES - i - 1) / 2 + j - i - 1;
  endfunction

  // Key a at or after key b, taken modulo 2^34 as the prompt window does.
  function automatic logic not_before(input logic [KEY_W-1:0] a, input logic [KEY_W-1:0] b);
    return !key_difference_negative(b, a);
  endfunction

  // The sign of the prompt key less the delayed key, from their lower bits alone, because a
  // partner is at most 4,095 bins away.
  function automatic logic at_or_after(input logic [DIFF_W-1:0] prompt_key, input logic [DIFF_W-1:0] delayed_key);
    return !(prompt_key[DIFF_W-1] ^ delayed_key[DIFF_W-1] ^ (prompt_key[DIFF_W-2:0] < delayed_key[DIFF_W-2:0]));
  endfunction

  // Modules a and b are separated by at least S when (a - S - b) mod 32 lies in [0, 32 - 2S].
  function automatic logic separated(input logic [MODULE_W-1:0] base, input logic [MODULE_W-1:0] other,
                                     input logic [MODULE_W:0] reach);
    logic [MODULE_W-1:0] turn;
    turn = base - other;
    return {1'b0, turn} <= reach;
  endfunction

  // SETTINGS
  logic [12:0]         offset;
  logic                separable;
  logic [MODULE_W-1:0] module_base;
  logic [MODULE_W:0]   module_span;

  assign offset = delay_offset > OFFSET_LIMIT ? OFFSET_LIMIT : delay_offset;

  assign separable = separation <= 5'd16;
  assign module_base = single_module(single_in) - MODULE_W'(separation);
  assign module_span = 6'd32 - {separation, 1'b0};

  // DELAY LINE
  // Every accepted single is compared with the delayed singles held in the line as it arrives, so
  // that the partners before a prompt single are known when it enters the window.
  logic [SLOT_W-1:0]   line_slot;
  logic                line_pushed_out;
  logic [DEPTH-1:0]    line_partner;
  logic [SLOT_W-1:0]   line_read_slot;
  logic [SINGLE_W-1:0] line_read_single;

  window_delay_line #(
    .DEPTH(DEPTH)
  ) u_line (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (flush),
    .now_valid    (key_valid),
    .now_key      (key),
    .offset       (offset),
    .window_bins  (window_bins),
    .separation   (separation),
    .push         (accept),
    .push_single  (single_in),
    .push_slot    (line_slot),
    .pushed_out   (line_pushed_out),
    .partner      (line_partner),
    .read_slot    (line_read_slot),
    .read_single  (line_read_single)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= line_pushed_out;
    end
  end

  // ENTRY STATE
  // An entry is closed exactly while it is pending, because a close that keeps no event frees it.
  logic [ENTRIES-1:0]  valid;
  logic [ENTRIES-1:0]  pending;
  logic [ENTRIES-1:0]  lead;
  logic [ENTRIES-1:0]  partner_ok;    // first partner from the line, at or before this key, no other prompt partner
  logic [ENTRIES-1:0]  partner_live;  // the partner's line slot still holds it
  logic [1:0]          count [ENTRIES];
  logic [SLOT_W-1:0]   partner_slot [ENTRIES];
  logic [DIFF_W-1:0]   partner_key [ENTRIES];  // lower bits of the partner's delayed key
  logic [1:0]          wait_cycles [ENTRIES];
  logic [3:0]          lead_shift [ENTRIES];
  logic [SINGLE_W-1:0] single [ENTRIES];
  logic [SINGLE_W-1:0] partner_single [ENTRIES];
  logic [DEPTH-1:0]    claimed;  // the line single has a prompt partner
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
  // The new single is also a delayed single for the entries. Their keys are at or before its own,
  // so only the lower bound of the window is tested. It adds to the partner counts but never pairs
  // with an entry, because an entry pairs only with singles that reached the line before it.
  logic                decide_accept;
  logic [SINGLE_W-1:0] decide_single;
  logic [SLOT_W-1:0]   decide_slot;
  logic [3:0]          decide_tof_shift;
  logic [DEPTH-1:0]    decide_line_partner;
  logic [ENTRIES-1:0]  decide_partner;
  logic [ENTRIES-1:0]  decide_close;
  logic                decide_partner_previous;
  logic                decide_close_previous;
  logic [KEY_W-1:0]    near_low;
  logic [KEY_W-1:0]    close_bound;
  logic [ENTRIES-1:0]  compare_partner;
  logic [ENTRIES-1:0]  compare_close;
  logic                compare_partner_previous;
  logic                compare_close_previous;

  assign near_low = key + KEY_W'(offset) - KEY_W'(window_bins);
  assign close_bound = key - KEY_W'(window_bins) - KEY_W'(1);

  // An entry closes once a key is after its own by more than the window but by less than half the
  // key range.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      compare_partner[i] = accept && not_before(single_key(single[i]), near_low)
                           && separable
                           && separated(module_base, single_module(single[i]), module_span);
      compare_close[i] = key_valid && not_before(key, single_key(single[i]))
                         && not_before(close_bound, single_key(single[i]));
    end
    compare_partner_previous = accept && decide_accept && not_before(single_key(decide_single), near_low)
                               && separable && separated(module_base, single_module(decide_single), module_span);
    compare_close_previous = key_valid && decide_accept && not_before(key, single_key(decide_single))
                             && not_before(close_bound, single_key(decide_single));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_accept <= 1'b0;
      decide_line_partner <= '0;
      decide_partner <= '0;
      decide_close <= '0;
      decide_partner_previous <= 1'b0;
      decide_close_previous <= 1'b0;
    end else begin
      decide_accept <= accept && !flush;
      decide_line_partner <= line_partner;
      decide_partner <= compare_partner;
      decide_close <= compare_close;
      decide_partner_previous <= compare_partner_previous;
      decide_close_previous <= compare_close_previous;
    end
  end

  // These load in every cycle, because each is read only beside decide_accept.
  always_ff @(posedge clk) begin
    decide_tof_shift <= tof_shift;
    decide_single <= single_in;
    decide_slot <= line_slot;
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

  // NEWCOMER
  // Its first partner is read from the line when it has exactly one. The line single must have had
  // no other prompt partner so far, and a later one clears partner_ok again.
  logic [1:0]          new_count;
  logic [DIFF_W-1:0]   new_partner_key;
  logic                new_partner_ok;

  assign new_count = up_to_two(decide_line_partner);
  assign line_read_slot = slot_of(decide_line_partner);
  assign new_partner_key = line_read_single[KEY_LSB +: DIFF_W] + DIFF_W'(offset);
  assign new_partner_ok = new_count == 2'd1 && !claimed[line_read_slot]
                          && at_or_after(decide_single[KEY_LSB +: DIFF_W], new_partner_key);

  // DECISIONS AT CLOSE
  // Every partner of an entry has arrived before the key that closes it, so the pair is decided on
  // the counts alone. A partner pushed out of the line takes no part. One that was released already
  // has all its prompt partners, so a later single in its slot must not clear the pair.
  logic [ENTRIES-1:0] partner;
  logic [ENTRIES-1:0] closing;
  logic [ENTRIES-1:0] taken_again;
  logic [ENTRIES-1:0] overwritten;
  logic [ENTRIES-1:0] pair;
  logic [ENTRIES-1:0] keep;
  logic [ENTRIES-1:0] drop;
  logic [ENTRIES-1:0] leaving_now;
  logic [ENTRIES-1:0] free_now;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      partner[i] = alive[i] && (previous_slot[i] ? decide_partner_previous : decide_partner[i]);
      closing[i] = alive[i] && !pending[i] && (previous_slot[i] ? decide_close_previous : decide_close[i]);
      taken_again[i] = partner_live[i] && decide_line_partner[partner_slot[i]];
      overwritten[i] = accept && line_slot == partner_slot[i];
      pair[i] = closing[i] && count[i] == 2'd1 && partner_ok[i];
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
      partner_live <= '0;
      claimed <= '0;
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
      for (int j = 0; j < DEPTH; j++) begin
        if (decide_accept && decide_slot == SLOT_W'(j)) begin
          claimed[j] <= |partner;
        end else if (decide_line_partner[j]) begin
          claimed[j] <= 1'b1;
        end
      end
      for (int i = 0; i < ENTRIES; i++) begin
        if (allocate_slot[i]) begin
          valid[i] <= 1'b1;
          pending[i] <= 1'b0;
          lead[i] <= 1'b0;
          count[i] <= new_count;
          partner_ok[i] <= new_partner_ok && !(line_pushed_out && line_slot == line_read_slot);
          partner_live[i] <= !(accept && line_slot == line_read_slot);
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
          if (partner[i] && count[i] != 2'd2) begin
            count[i] <= count[i] + 2'd1;
          end
          if (taken_again[i] || overwritten[i] && line_pushed_out) begin
            partner_ok[i] <= 1'b0;
          end
          if (overwritten[i]) begin
            partner_live[i] <= 1'b0;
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
        partner_single[i] <= line_read_single;
        partner_key[i] <= new_partner_key;
        partner_slot[i] <= line_read_slot;
      end
      if (keep[i]) begin
        lead_shift[i] <= decide_tof_shift;
      end
    end
  end

  // EVENT OUTPUT
  // Drops are counted one cycle after their decision, which keeps the count off the decision path.
  // A dropped pair has just closed and a late event closed earlier, so one register holds both.
  logic [2:0]         ev_age;  // cycles from the closing key at the window input to this register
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

  // The port register in event_out adds one cycle, so five here is the six-cycle limit.
  assert property (@(posedge clk) disable iff (!rst_n) !(ev_valid && ev_age > 3'd5));

  assign events = ev_valid;

endmodule
