// Sixteen-entry coincidence window that pairs singles with exactly one partner into events.
module coinc_window
  import budgie_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,
  input  logic [11:0]         window_bins,
  input  logic [9:0]          energy_low,
  input  logic [9:0]          energy_high,
  input  logic [4:0]          separation,
  input  logic [3:0]          tof_shift,
  input  logic                in_valid,
  input  logic [SINGLE_W-1:0] in_single,
  input  logic                tick_valid,
  input  logic [KEY_W-1:0]    tick_key,
  output logic                ev_valid,
  output logic [EVENT_W-1:0]  ev_data,
  output logic                energy_reject,
  output logic                window_overflow,
  output logic [4:0]          multiples,
  output logic                events,
  output logic [3:0]          event_drops,
  output logic [4:0]          held
);

  localparam int ENTRIES = 16;
  localparam int INDEX_W = 4;
  localparam int DIFF_W = 12;

  // ENTRY STATE
  logic [ENTRIES-1:0]  valid;
  logic [ENTRIES-1:0]  closed;       // closed, now waiting for a later partner or in an event
  logic [ENTRIES-1:0]  pending;      // member of an event not yet sent
  logic [ENTRIES-1:0]  lead;         // later member of a pending event
  logic [ENTRIES-1:0]  voided;
  logic [ENTRIES-1:0]  first_later;  // the first partner entered after this entry
  logic [1:0]          count [ENTRIES];
  logic [INDEX_W-1:0]  first [ENTRIES];
  logic [DIFF_W-1:0]   diff [ENTRIES];  // key distance to the first partner, kept for a newcomer only
  logic [1:0]          wait_cycles [ENTRIES];
  logic [3:0]          lead_shift [ENTRIES];  // TOF shift in force when the pair closed
  logic [SINGLE_W-1:0] single [ENTRIES];
  logic [ENTRIES-1:0]  older [ENTRIES];  // older[j][i]: entry j entered before entry i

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

  // Near marks a partner in time and far closes the older entry. Near splits the subtraction at
  // the window width, so the upper bits need only equality tests against the new key and against
  // the new key's upper part less one (a borrow).
  function automatic logic [1:0] reach(input logic [KEY_W-1:0] newer,
                                       input logic [KEY_W-DIFF_W-1:0] newer_upper_less,
                                       input logic [KEY_W-1:0] older_key, input logic [11:0] width);
    logic [DIFF_W:0] lower;
    logic upper_match;
    logic near;
    logic [KEY_W-1:0] distance;
    lower = {1'b0, newer[DIFF_W-1:0]} - {1'b0, older_key[DIFF_W-1:0]};
    upper_match = lower[DIFF_W] ? newer_upper_less == older_key[KEY_W-1:DIFF_W]
                                : newer[KEY_W-1:DIFF_W] == older_key[KEY_W-1:DIFF_W];
    near = upper_match && lower[DIFF_W-1:0] <= width;
    distance = newer - older_key;
    return {!distance[KEY_W-1] && !near, near};
  endfunction

  function automatic logic separated(input logic [MODULE_W-1:0] a, input logic [MODULE_W-1:0] b,
                                     input logic [4:0] minimum);
    logic [MODULE_W-1:0] distance;
    logic [MODULE_W:0] ring;
    distance = a - b;
    ring = distance[MODULE_W-1] ? 6'd32 - 6'(distance) : 6'(distance);
    return ring >= 6'(minimum);
  endfunction

  // COMPARE STAGE
  logic                  decide_accept;
  logic [SINGLE_W-1:0]   decide_single;
  logic [3:0]            decide_tof_shift;
  logic [ENTRIES-1:0]    decide_partner;
  logic [ENTRIES-1:0]    decide_close;
  logic [DIFF_W-1:0]     decide_diff [ENTRIES];
  logic                  decide_partner_previous;
  logic                  decide_close_previous;
  logic [DIFF_W-1:0]     decide_diff_previous;
  logic [ENTRIES-1:0]    previous_slot;

  logic [KEY_W-1:0]      compare_key;
  logic [KEY_W-DIFF_W-1:0] compare_key_upper_less;
  logic                  compare_key_valid;
  logic                  compare_energy_ok;
  logic                  compare_accept;
  logic [ENTRIES-1:0]    compare_partner;
  logic [ENTRIES-1:0]    compare_close;
  logic                  compare_partner_previous;
  logic                  compare_close_previous;

  // A tick and a single together only happen with the tick at or before the single.
  assign compare_key = in_valid ? single_key(in_single) : tick_key;
  assign compare_key_upper_less = compare_key[KEY_W-1:DIFF_W] - 1'b1;
  assign compare_key_valid = (in_valid || tick_valid) && !flush;
  assign compare_energy_ok = single_energy(in_single) >= energy_low && single_energy(in_single) <= energy_high;
  assign compare_accept = in_valid && compare_energy_ok && !flush;

  always_comb begin
    logic [1:0] outcome;
    for (int i = 0; i < ENTRIES; i++) begin
      outcome = reach(compare_key, compare_key_upper_less, single_key(single[i]), window_bins);
      compare_close[i] = compare_key_valid && outcome[1];
      compare_partner[i] = compare_accept && outcome[0]
                           && separated(single_module(in_single), single_module(single[i]), separation);
    end
    outcome = reach(compare_key, compare_key_upper_less, single_key(decide_single), window_bins);
    compare_close_previous = compare_key_valid && outcome[1];
    compare_partner_previous = compare_accept && outcome[0]
                               && separated(single_module(in_single), single_module(decide_single), separation);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_accept <= 1'b0;
      decide_partner <= '0;
      decide_close <= '0;
      decide_partner_previous <= 1'b0;
      decide_close_previous <= 1'b0;
    end else begin
      decide_accept <= compare_accept;
      decide_partner <= compare_partner;
      decide_close <= compare_close;
      decide_partner_previous <= compare_partner_previous && decide_accept;
      decide_close_previous <= compare_close_previous && decide_accept;
    end
  end

  always_ff @(posedge clk) begin
    decide_tof_shift <= tof_shift;
    if (compare_accept) begin
      decide_single <= in_single;
    end
    if (compare_accept) begin
      for (int i = 0; i < ENTRIES; i++) begin
        decide_diff[i] <= compare_key[DIFF_W-1:0] - single[i][KEY_LSB +: DIFF_W];
      end
      decide_diff_previous <= compare_key[DIFF_W-1:0] - decide_single[KEY_LSB +: DIFF_W];
    end
  end

  // SELECT STAGE
  logic [ENTRIES-1:0]  queued;
  logic [ENTRIES-1:0]  selected;
  logic [ENTRIES-1:0]  leaving [3];  // members of sent events, freed after the port cycle
  logic                send;
  logic [2:0]          queue_after;
  logic [INDEX_W-1:0]  send_index;
  logic [INDEX_W-1:0]  mate_index;
  logic [SINGLE_W-1:0] later_single;
  logic [SINGLE_W-1:0] earlier_single;
  logic [DIFF_W-1:0]   send_diff;
  logic [1:0]          send_wait;
  logic                later_first;
  logic signed [DIFF_W:0] tof_full;
  logic signed [DIFF_W:0] tof_shifted;
  logic [6:0]          tof;

  assign queued = valid & lead;
  assign selected = oldest_of(queued, older);
  assign send = |queued && !flush;
  assign queue_after = 3'(ones_of(queued)) - 3'(|queued);

  assign send_index = index_of(selected);
  assign mate_index = first[send_index];
  assign later_single = single[send_index];
  assign earlier_single = single[mate_index];
  assign send_diff = diff[send_index];
  assign send_wait = wait_cycles[send_index];

  // The event lists the lower module first; on equal modules the earlier single comes first.
  assign later_first = single_module(later_single) < single_module(earlier_single);
  assign tof_full = later_first ? -$signed({1'b0, send_diff}) : $signed({1'b0, send_diff});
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
  // The newcomer takes a slot that was free at the start of the cycle. Without one it evicts the
  // oldest entry that is not in an event, before any decision or partner test of this cycle.
  // At most six events are queued or leaving, so twelve entries at most are out of reach.
  logic [ENTRIES-1:0] start_free;
  logic [ENTRIES-1:0] evictable;
  logic [ENTRIES-1:0] victim;
  logic [ENTRIES-1:0] alive;
  logic [ENTRIES-1:0] void_evicted;
  logic [ENTRIES-1:0] allocate_slot;
  logic               any_free;
  logic               allocate;
  logic [INDEX_W-1:0] allocate_index;

  assign start_free = ~valid;
  assign any_free = |start_free;
  assign evictable = valid & ~pending;
  assign victim = decide_accept && !any_free ? oldest_of(evictable, older) : '0;
  assign allocate = decide_accept;
  assign allocate_slot = !allocate ? '0 : any_free ? lowest_of(start_free) : victim;
  assign allocate_index = index_of(allocate_slot);
  assign alive = valid & ~victim;

  assert property (@(posedge clk) disable iff (!rst_n) !(decide_accept && !any_free && evictable == '0));

  // The victim is the oldest entry out of an event, so an entry that waits for a later partner is
  // never a victim's dependent. A dependent that closes now fails its pair test on the victim's
  // absence alone, so the voiding below only matters from the next cycle on.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      void_evicted[i] = alive[i] && !pending[i] && count[i] == 2'd1 && victim[first[i]];
    end
  end


  // DECISIONS AT CLOSE
  logic [ENTRIES-1:0] partner;
  logic [ENTRIES-1:0] closing;
  logic [DIFF_W-1:0]  diff_now [ENTRIES];
  logic [ENTRIES-1:0] multiple;
  logic [ENTRIES-1:0] waits;
  logic [ENTRIES-1:0] pair;
  logic [ENTRIES-1:0] keep;
  logic [ENTRIES-1:0] drop;
  logic [ENTRIES-1:0] mate_keep;
  logic [ENTRIES-1:0] mate_drop;
  logic [ENTRIES-1:0] void_multiple;
  logic [ENTRIES-1:0] free_now;

  // A closed entry takes no partners. Its key can come back within reach when the window is
  // widened while it waits, and a count raised to two after its close would never be decided.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      partner[i] = alive[i] && !closed[i] && (previous_slot[i] ? decide_partner_previous : decide_partner[i]);
      closing[i] = alive[i] && !closed[i] && (previous_slot[i] ? decide_close_previous : decide_close[i]);
      diff_now[i] = previous_slot[i] ? decide_diff_previous : decide_diff[i];
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic mate_ready;
      mate_ready = alive[first[i]] && count[first[i]] == 2'd1 && first_later[first[i]]
                   && !voided[first[i]] && first[first[i]] == INDEX_W'(i);
      multiple[i] = closing[i] && count[i] == 2'd2;
      waits[i] = closing[i] && count[i] == 2'd1 && !voided[i] && first_later[i];
      pair[i] = closing[i] && count[i] == 2'd1 && !voided[i] && !first_later[i] && mate_ready;
    end
  end

  // Pairs of this close take the port cycles left after the queued events, oldest first; the
  // rest are dropped now because they could not reach the port within six cycles.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic [1:0] ahead;  // older pairs of this close, counted up to three
      ahead = '0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (pair[j] && older[j][i] && ahead != 2'd3) begin
          ahead = ahead + 2'd1;
        end
      end
      keep[i] = pair[i] && 3'(ahead) + queue_after < 3'd3;
      drop[i] = pair[i] && !keep[i];
    end
  end

  always_comb begin
    mate_keep = '0;
    mate_drop = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (keep[i]) begin
        mate_keep[first[i]] = 1'b1;
      end
      if (drop[i]) begin
        mate_drop[first[i]] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      void_multiple[i] = alive[i] && !pending[i] && count[i] == 2'd1 && multiple[first[i]];
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic undecided;
      logic waiting_voided;
      undecided = closing[i] && !waits[i] && !pair[i];
      waiting_voided = (closed[i] || waits[i]) && !pending[i] && (void_multiple[i] || void_evicted[i]);
      free_now[i] = alive[i] && (undecided || waiting_voided || drop[i] || mate_drop[i] || leaving[2][i]);
    end
  end

  // NEWCOMER
  // The first partner and its distance are ORs over the partners, which is enough because they are
  // only read when there is exactly one.
  logic [1:0]         new_count;
  logic [INDEX_W-1:0] new_first;
  logic [DIFF_W-1:0]  new_diff;

  always_comb begin
    logic [4:0] partners;
    partners = ones_of(partner);
    new_count = partners >= 5'd2 ? 2'd2 : partners[1:0];
    new_first = '0;
    new_diff = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (partner[i]) begin
        new_first |= INDEX_W'(i);
        new_diff |= diff_now[i];
      end
    end
  end

  // ENTRY UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      closed <= '0;
      pending <= '0;
      lead <= '0;
      voided <= '0;
      first_later <= '0;
      previous_slot <= '0;
      for (int k = 0; k < 3; k++) begin
        leaving[k] <= '0;
      end
      for (int i = 0; i < ENTRIES; i++) begin
        count[i] <= 2'd0;
        first[i] <= '0;
        wait_cycles[i] <= 2'd0;
        older[i] <= '0;
      end
    end else if (flush) begin
      valid <= '0;
      pending <= '0;
      lead <= '0;
      previous_slot <= '0;
      for (int k = 0; k < 3; k++) begin
        leaving[k] <= '0;
      end
    end else begin
      previous_slot <= allocate_slot;
      leaving[0] <= send ? selected | (ENTRIES'(1) << mate_index) : '0;
      leaving[1] <= leaving[0];
      leaving[2] <= leaving[1];
      for (int i = 0; i < ENTRIES; i++) begin
        if (allocate_slot[i]) begin
          valid[i] <= 1'b1;
          closed[i] <= 1'b0;
          pending[i] <= 1'b0;
          lead[i] <= 1'b0;
          voided[i] <= 1'b0;
          first_later[i] <= 1'b0;
          count[i] <= new_count;
          first[i] <= new_first;
          wait_cycles[i] <= 2'd0;
        end else begin
          // Only valid waits for the frees; the other fields of a freed entry are rewritten when
          // it is allocated again.
          if (free_now[i]) begin
            valid[i] <= 1'b0;
          end
          if (closing[i]) begin
            closed[i] <= 1'b1;
          end
          if (keep[i] || mate_keep[i]) begin
            pending[i] <= 1'b1;
          end
          if (keep[i]) begin
            lead[i] <= 1'b1;
            wait_cycles[i] <= 2'd0;
          end else if (selected[i]) begin
            lead[i] <= 1'b0;
          end else if (lead[i]) begin
            wait_cycles[i] <= wait_cycles[i] + 2'd1;
          end
          if (void_multiple[i] || void_evicted[i]) begin
            voided[i] <= 1'b1;
          end
          if (partner[i] && allocate) begin
            if (count[i] == 2'd0) begin
              first[i] <= allocate_index;
              first_later[i] <= 1'b1;
            end
            if (count[i] != 2'd2) begin
              count[i] <= count[i] + 2'd1;
            end
          end
        end
        if (allocate_slot[i]) begin
          older[i] <= '0;
        end else if (allocate) begin
          older[i] <= older[i] | allocate_slot;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (allocate_slot[i]) begin
        single[i] <= decide_single;
        diff[i] <= new_diff;
      end
      if (keep[i]) begin
        lead_shift[i] <= decide_tof_shift;
      end
    end
  end

  // EVENT OUTPUT
  logic [2:0] ev_age;  // cycles from the closing key at the window input to this register

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
      ev_age <= 3'd0;
    end else begin
      ev_valid <= send;
      ev_age <= 3'd3 + 3'(send_wait);
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      ev_data[EVENT_W-1] <= 1'b0;
      ev_data[EVENT_W-2 -: 7] <= tof;
      ev_data[2*SINGLE_W-1:SINGLE_W] <= later_first ? earlier_single : later_single;
      ev_data[SINGLE_W-1:0] <= later_first ? later_single : earlier_single;
    end
  end

  // The port register in event_out adds one cycle, so five here is the six-cycle limit.
  assert property (@(posedge clk) disable iff (!rst_n) !(ev_valid && ev_age > 3'd5));

  // COUNTER PULSES
  // Drops are counted one cycle after their decision, which keeps the count off the decision path.
  logic [ENTRIES-1:0] dropped_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_last <= '0;
    end else begin
      dropped_last <= flush ? '0 : drop;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_reject <= 1'b0;
      window_overflow <= 1'b0;
      multiples <= '0;
      event_drops <= '0;
    end else begin
      energy_reject <= in_valid && !compare_energy_ok && !flush;
      window_overflow <= decide_accept && !any_free && !flush;
      multiples <= flush ? 5'd0 : ones_of(multiple);
      event_drops <= 4'(ones_of(dropped_last));
    end
  end

  // The port register drops an event that is still in ev_valid when a flush starts.
  assign events = ev_valid && !flush;

  // FLUSH ACCOUNTING
  // Members of an event in the port register or already sent are not counted. The event in this
  // unit's own output register is dropped at the port, so its members count with the rest.
  assign held = ones_of(valid & ~leaving[1] & ~leaving[2]) + 5'(decide_accept) + 5'(in_valid);

endmodule
