// Register map, single format and coincidence rules that the top-level testbench checks against.
package budgie_tb_pkg;

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_TIME_BASE = 8'h08;
  localparam logic [7:0] ADDR_LAG = 8'h0C;
  localparam logic [7:0] ADDR_WINDOW = 8'h10;
  localparam logic [7:0] ADDR_ENERGY = 8'h14;
  localparam logic [7:0] ADDR_SEPARATION = 8'h18;
  localparam logic [7:0] ADDR_TOF_SHIFT = 8'h1C;
  localparam logic [7:0] ADDR_DELAY_OFFSET = 8'h20;

  localparam int COUNTERS = 11;
  localparam int SINGLES_IN = 0;
  localparam int LATE_LANE0 = 1;
  localparam int LATE_LANE1 = 2;
  localparam int ENERGY_REJECT = 3;
  localparam int WINDOW_OVERFLOW = 4;
  localparam int MULTIPLES = 5;
  localparam int EVENTS = 6;
  localparam int EVENT_DROPS = 7;
  localparam int FLUSHED = 8;
  localparam int DELAYED_EVENTS = 9;
  localparam int DELAYED_DROPS = 10;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [31:0] CTRL_RUN = 32'h1;
  localparam logic [31:0] CTRL_TIME_VALID = 32'h2;
  localparam logic [31:0] CTRL_LANES_READY = 32'h4;
  localparam logic [31:0] CTRL_INITIALISING = 32'h8;

  localparam int LAG_RESET = 32;
  localparam int LAG_LARGEST = 127;

  function automatic logic [7:0] counter_address(int index);
    return 8'h40 + 8'(4 * index);
  endfunction

  function automatic string counter_name(int index);
    case (index)
      SINGLES_IN: return "SINGLES_IN";
      LATE_LANE0: return "LATE_LANE0";
      LATE_LANE1: return "LATE_LANE1";
      ENERGY_REJECT: return "ENERGY_REJECT";
      WINDOW_OVERFLOW: return "WINDOW_OVERFLOW";
      MULTIPLES: return "MULTIPLES";
      EVENTS: return "EVENTS";
      EVENT_DROPS: return "EVENT_DROPS";
      FLUSHED: return "FLUSHED";
      DELAYED_EVENTS: return "DELAYED_EVENTS";
      default: return "DELAYED_DROPS";
    endcase
  endfunction

  // SINGLES AND KEYS
  localparam longint KEY_MODULUS = 64'h4_0000_0000;
  localparam int FINE_BINS = 512;
  localparam longint TIME_MODULUS = 64'h200_0000;
  localparam int SECTOR_COUNT = 16;
  localparam int HEAP_SLOTS = 2047;
  localparam int WINDOW_ENTRIES = 16;

  localparam int TAG_NORMAL = 0;
  localparam int TAG_LATE = 1;

  function automatic logic [59:0] pack_single(logic [33:0] key, int energy, int crystal, int module_id);
    logic [9:0] energy_bits;
    logic [10:0] crystal_bits;
    logic [4:0] module_bits;
    energy_bits = energy[9:0];
    crystal_bits = crystal[10:0];
    module_bits = module_id[4:0];
    return {key, energy_bits, crystal_bits, module_bits};
  endfunction

  function automatic logic [33:0] single_key(logic [59:0] single);
    return single[59:26];
  endfunction

  function automatic int single_energy(logic [59:0] single);
    return int'(single[25:16]);
  endfunction

  function automatic int single_module(logic [59:0] single);
    return int'(single[4:0]);
  endfunction

  // Signed distance from earlier to later with keys taken modulo 2^34.
  function automatic longint key_distance(logic [33:0] later, logic [33:0] earlier);
    logic [33:0] difference;
    difference = later - earlier;
    if (difference[33]) begin
      return longint'({30'b0, difference}) - KEY_MODULUS;
    end
    return longint'({30'b0, difference});
  endfunction

  // LANE ENTRY
  // A single is late at entry when its coarse time lies more than 256 cycles ahead of the time base, or more than
  // 2^23 + 16,384 cycles behind it, taken modulo 2^25, whether or not its lane has emitted a key since INIT. Within
  // that reach only the lane's last emitted key bounds it from behind, and that bound is left to the runs.
  localparam longint ENTRY_AHEAD = 256;
  localparam longint ENTRY_BEHIND = 64'h80_4000;  // 2^23 + 16,384 cycles

  // A stopped block refreshes its lanes once the floor of either lies 2^23 cycles behind the time base. The floor is
  // the lane's last emitted key or, until it has emitted one since INIT, the oldest coarse key that entered it since
  // INIT, or the time base at the end of INIT if none is older.
  localparam longint REFRESH_AGE = 64'h80_0000;  // 2^23 cycles

  // Signed distance in cycles from a time base to the coarse time of a key.
  function automatic longint coarse_offset(logic [33:0] key, longint time_base);
    longint difference;
    difference = (longint'(key[33:9]) - time_base) % TIME_MODULUS;
    if (difference < 0) begin
      difference += TIME_MODULUS;
    end
    if (difference >= TIME_MODULUS / 2) begin
      difference -= TIME_MODULUS;
    end
    return difference;
  endfunction

  function automatic bit outside_entry_span(logic [33:0] key, longint time_base);
    longint offset;
    offset = coarse_offset(key, time_base);
    return offset > ENTRY_AHEAD || offset < -ENTRY_BEHIND;
  endfunction

  function automatic int ring_separation(int a, int b);
    int difference;
    difference = (a > b) ? a - b : b - a;
    return (difference > 16) ? 32 - difference : difference;
  endfunction

  // SETTINGS
  typedef struct packed {
    logic [11:0] window;
    logic [9:0] energy_low;
    logic [9:0] energy_high;
    logic [4:0] separation;
    logic [3:0] tof_shift;
  } settings_t;

  localparam settings_t DEFAULT_SETTINGS = '{
    window: 12'd256,
    energy_low: 10'd0,
    energy_high: 10'd1023,
    separation: 5'd8,
    tof_shift: 4'd4
  };

  function automatic settings_t make_settings(int window, int energy_low, int energy_high, int separation,
                                              int tof_shift);
    settings_t value;
    value.window = window[11:0];
    value.energy_low = energy_low[9:0];
    value.energy_high = energy_high[9:0];
    value.separation = separation[4:0];
    value.tof_shift = tof_shift[3:0];
    return value;
  endfunction

  // TOF field: the key difference shifted down and held to the 7-bit signed range.
  function automatic logic [6:0] saturated_tof(longint difference, int tof_shift);
    longint shifted;
    shifted = difference >>> tof_shift;
    if (shifted > 63) begin
      shifted = 63;
    end
    if (shifted < -64) begin
      shifted = -64;
    end
    return shifted[6:0];
  endfunction

  function automatic logic [127:0] make_event(logic [59:0] earlier, logic [59:0] later, int tof_shift);
    logic [59:0] first;
    logic [59:0] second;
    longint difference;
    logic [6:0] tof;
    if (single_module(later) < single_module(earlier)) begin
      first = later;
      second = earlier;
    end else begin
      first = earlier;
      second = later;
    end
    difference = key_distance(single_key(second), single_key(first));
    tof = saturated_tof(difference, tof_shift);
    return {1'b0, tof, second, first};
  endfunction

  // DELAYED EVENTS
  localparam int OFFSET_RESET = 3200;
  localparam int OFFSET_LIMIT = 6400;
  localparam int DELAY_BUFFER_ENTRIES = 32;

  function automatic int effective_offset(int offset);
    return (offset > OFFSET_LIMIT) ? OFFSET_LIMIT : offset;
  endfunction

  // The delayed member takes part with its key plus the offset, in the TOF as in the pair rule.
  function automatic logic [127:0] make_delayed_event(logic [59:0] prompt, logic [59:0] delayed, int offset,
                                                      int tof_shift);
    logic [33:0] prompt_key;
    logic [33:0] delayed_key;
    bit delayed_first;
    longint difference;
    logic [6:0] tof;
    prompt_key = single_key(prompt);
    delayed_key = single_key(delayed) + 34'(effective_offset(offset));
    if (single_module(delayed) != single_module(prompt)) begin
      delayed_first = single_module(delayed) < single_module(prompt);
    end else begin
      delayed_first = key_distance(prompt_key, delayed_key) > 0;
    end
    if (delayed_first) begin
      difference = key_distance(prompt_key, delayed_key);
    end else begin
      difference = key_distance(delayed_key, prompt_key);
    end
    tof = saturated_tof(difference, tof_shift);
    return delayed_first ? {1'b1, tof, prompt, delayed} : {1'b1, tof, delayed, prompt};
  endfunction

  function automatic string describe_event(logic [127:0] value);
    return $sformatf("first key %h module %0d energy %0d, second key %h module %0d energy %0d, tof %0d, flag %0d",
                     value[59:26], value[4:0], value[25:16], value[119:86], value[64:60], value[85:76],
                     $signed(value[126:120]), value[127]);
  endfunction

  // RANDOM SOURCE
  // A private generator keeps the stimulus identical in every simulator and independent of $urandom seeding.
  class random_source;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ seed;
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int limit);
      bit [63:0] value;
      if (limit <= 1) begin
        return 0;
      end
      value = next();
      return int'(value[62:31] % 32'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction
  endclass

  // WINDOW MODEL
  localparam int ENTRY_IDLE = 0;
  localparam int ENTRY_OPEN = 1;
  localparam int ENTRY_WAITING = 2;
  localparam int ENTRY_FREED = 3;
  localparam int ENTRY_EVICTED = 4;

  // Applies the window rules to a set of singles taken in key order; settings change at given keys.
  class window_model;
    settings_t epoch_settings[$];
    logic [33:0] epoch_start[$];

    logic [59:0] stream[$];
    int stream_epoch[$];
    logic [127:0] events[$];
    int multiples;
    int energy_reject;
    int overflow;
    int peak_occupancy;
    int open_at_epoch_change;

    int partner_count[$];
    int first_partner[$];
    int state[$];
    int occupied[$];

    function void clear();
      stream.delete();
      stream_epoch.delete();
      events.delete();
      partner_count.delete();
      first_partner.delete();
      state.delete();
      occupied.delete();
      multiples = 0;
      energy_reject = 0;
      overflow = 0;
      peak_occupancy = 0;
      open_at_epoch_change = 0;
    endfunction

    function void release_entry(int index);
      state[index] = ENTRY_FREED;
      foreach (occupied[i]) begin
        if (occupied[i] == index) begin
          occupied.delete(i);
          break;
        end
      end
    endfunction

    // Waiting entries whose only partner became a multiple or was evicted are voided and freed.
    function void release_dependents(int index);
      int waiting[$];
      foreach (occupied[i]) begin
        if (state[occupied[i]] == ENTRY_WAITING && first_partner[occupied[i]] == index) begin
          waiting.push_back(occupied[i]);
        end
      end
      foreach (waiting[i]) begin
        release_entry(waiting[i]);
      end
    endfunction

    function void decide(int index, settings_t settings);
      int partner;
      if (partner_count[index] == 0) begin
        release_entry(index);
      end else if (partner_count[index] >= 2) begin
        multiples++;
        release_entry(index);
        release_dependents(index);
      end else begin
        partner = first_partner[index];
        if (partner > index) begin
          state[index] = ENTRY_WAITING;
        end else if (state[partner] == ENTRY_WAITING && partner_count[partner] == 1
                     && first_partner[partner] == index) begin
          events.push_back(make_event(stream[partner], stream[index], int'(settings.tof_shift)));
          release_entry(partner);
          release_entry(index);
        end else begin
          release_entry(index);
        end
      end
    endfunction

    function void close_due(logic [33:0] time_key, bit everything, settings_t settings);
      int due[$];
      longint age;
      foreach (occupied[i]) begin
        if (state[occupied[i]] == ENTRY_OPEN) begin
          age = key_distance(time_key, single_key(stream[occupied[i]]));
          if (everything || age > longint'(settings.window)) begin
            due.push_back(occupied[i]);
          end
        end
      end
      foreach (due[i]) begin
        decide(due[i], settings);
      end
    endfunction

    // Equal keys from the two lanes leave the merge lane 0 first; within a lane keys are never equal.
    function void evaluate(logic [59:0] singles[$], int lanes[$]);
      bit [63:0] order[$];
      logic [33:0] origin;
      logic [33:0] relative;
      int epoch;
      settings_t settings;
      int previous_epoch;
      clear();
      if (epoch_settings.size() == 0) begin
        epoch_settings.push_back(DEFAULT_SETTINGS);
      end
      if (singles.size() == 0) begin
        return;
      end

      // Sort by key relative to a point well before the first single, so the modular order is kept.
      origin = single_key(singles[0]) - 34'h1_0000_0000;
      foreach (singles[i]) begin
        relative = single_key(singles[i]) - origin;
        order.push_back({9'b0, relative, 1'(lanes[i]), 20'(i)});
      end
      order.sort();
      foreach (order[i]) begin
        bit [63:0] entry;
        int index;
        entry = order[i];
        index = int'(entry[19:0]);
        stream.push_back(singles[index]);
        epoch = 0;
        foreach (epoch_start[j]) begin
          if (key_distance(single_key(singles[index]), epoch_start[j]) >= 0) begin
            epoch = j + 1;
          end
        end
        stream_epoch.push_back(epoch);
        partner_count.push_back(0);
        first_partner.push_back(-1);
        state.push_back(ENTRY_IDLE);
      end

      // Walk the sorted stream; ticks in the gap before a settings change close what is open under the old settings
      previous_epoch = stream_epoch[0];
      foreach (stream[n]) begin
        while (previous_epoch < stream_epoch[n]) begin
          close_due(epoch_start[previous_epoch], 1'b0, epoch_settings[previous_epoch]);
          if (occupied.size() != 0) begin
            open_at_epoch_change++;
          end
          previous_epoch++;
        end
        settings = epoch_settings[stream_epoch[n]];
        close_due(single_key(stream[n]), 1'b0, settings);
        if (single_energy(stream[n]) < int'(settings.energy_low)
            || single_energy(stream[n]) > int'(settings.energy_high)) begin
          energy_reject++;
          state[n] = ENTRY_FREED;
          continue;
        end
        if (occupied.size() >= WINDOW_ENTRIES) begin
          overflow++;
          state[occupied[0]] = ENTRY_EVICTED;
          begin
            int evicted;
            evicted = occupied[0];
            occupied.delete(0);
            release_dependents(evicted);
          end
        end
        foreach (occupied[i]) begin
          int entry;
          entry = occupied[i];
          if (key_distance(single_key(stream[n]), single_key(stream[entry])) <= longint'(settings.window)
              && ring_separation(single_module(stream[n]), single_module(stream[entry]))
                 >= int'(settings.separation)) begin
            if (partner_count[entry] == 0) begin
              first_partner[entry] = n;
            end
            if (partner_count[entry] < 2) begin
              partner_count[entry]++;
            end
            if (partner_count[n] == 0) begin
              first_partner[n] = entry;
            end
            if (partner_count[n] < 2) begin
              partner_count[n]++;
            end
          end
        end
        occupied.push_back(n);
        state[n] = ENTRY_OPEN;
        if (occupied.size() > peak_occupancy) begin
          peak_occupancy = occupied.size();
        end
      end
      close_due(single_key(stream[stream.size() - 1]), 1'b1, epoch_settings[stream_epoch[stream.size() - 1]]);
    endfunction
  endclass

  // DELAYED WINDOW MODEL
  localparam int DELAYED_REQUIRED = 0;   // must reach the port
  localparam int DELAYED_CONTENDED = 1;  // decided, but other events close near it and may take the port
  localparam int DELAYED_UNCERTAIN = 2;  // the rules leave open whether the pair is decided at all

  // Applies the delayed-window rules to the stream that the prompt model has sorted. A prompt single pairs with a
  // delayed single whose key plus the offset lies at or before it and within W, under the separation rule. The
  // delay buffer holds each single for the offset plus W and pushes out its oldest single when a new one finds it
  // full.
  class delayed_model;
    int epoch_offset[$];
    longint port_span;

    logic [127:0] events[$];
    int category[$];
    int prompt_member[$];
    int delayed_member[$];
    int pushed_out;
    int required;
    int contended;
    int uncertain;

    longint relative[$];
    bit accepted[$];
    int pushed_by[$];

    function new();
      port_span = 3 * FINE_BINS;
    endfunction

    function int lower_bound(longint value);
      int low;
      int high;
      int middle;
      low = 0;
      high = relative.size();
      while (low < high) begin
        middle = (low + high) / 2;
        if (relative[middle] < value) begin
          low = middle + 1;
        end else begin
          high = middle;
        end
      end
      return low;
    endfunction

    function int offset_of(window_model prompt, int index);
      int epoch;
      epoch = prompt.stream_epoch[index];
      return effective_offset(epoch < epoch_offset.size() ? epoch_offset[epoch] : OFFSET_RESET);
    endfunction

    function void evaluate(window_model prompt);
      settings_t settings;
      int offset;
      longint width;
      int held[$];
      int count_prompt[$];
      int count_delayed[$];
      int before_prompt[$];
      int before_delayed[$];
      bit doubtful_prompt[$];
      bit doubtful_delayed[$];
      int pair_prompt[$];
      int pair_delayed[$];
      longint pair_distance[$];
      longint closes[$];
      int index_of [logic [59:0]];

      events.delete();
      category.delete();
      prompt_member.delete();
      delayed_member.delete();
      relative.delete();
      accepted.delete();
      pushed_by.delete();
      pushed_out = 0;
      required = 0;
      contended = 0;
      uncertain = 0;
      if (prompt.stream.size() == 0) begin
        return;
      end

      foreach (prompt.stream[n]) begin
        settings = prompt.epoch_settings[prompt.stream_epoch[n]];
        relative.push_back(key_distance(single_key(prompt.stream[n]), single_key(prompt.stream[0])));
        accepted.push_back(single_energy(prompt.stream[n]) >= int'(settings.energy_low)
                           && single_energy(prompt.stream[n]) <= int'(settings.energy_high));
        pushed_by.push_back(-1);
        count_prompt.push_back(0);
        count_delayed.push_back(0);
        before_prompt.push_back(0);
        before_delayed.push_back(0);
        doubtful_prompt.push_back(1'b0);
        doubtful_delayed.push_back(1'b0);
        index_of[prompt.stream[n]] = n;
      end

      // Delay buffer
      foreach (prompt.stream[n]) begin
        if (!accepted[n]) begin
          continue;
        end
        settings = prompt.epoch_settings[prompt.stream_epoch[n]];
        width = longint'(offset_of(prompt, n)) + longint'(settings.window);
        while (held.size() != 0 && relative[n] - relative[held[0]] > width) begin
          void'(held.pop_front());
        end
        if (held.size() == DELAY_BUFFER_ENTRIES) begin
          pushed_by[held[0]] = n;
          pushed_out++;
          void'(held.pop_front());
        end
        held.push_back(n);
      end

      // Partners on both sides of each delayed key
      foreach (prompt.stream[p]) begin
        int first;
        int crowd;
        if (!accepted[p]) begin
          continue;
        end
        settings = prompt.epoch_settings[prompt.stream_epoch[p]];
        offset = offset_of(prompt, p);
        width = longint'(settings.window);
        first = lower_bound(relative[p] - longint'(offset) - width);
        for (int q = first; q < relative.size() && relative[q] + longint'(offset) <= relative[p] + width; q++) begin
          longint distance;
          if (q == p || !accepted[q]
              || ring_separation(single_module(prompt.stream[p]), single_module(prompt.stream[q]))
                 < int'(settings.separation)) begin
            continue;
          end
          // A single pushed out long before its delayed key came near takes no part at all
          if (pushed_by[q] >= 0 && relative[pushed_by[q]] < relative[q] + longint'(offset) - width) begin
            continue;
          end
          distance = relative[p] - relative[q] - longint'(offset);
          count_prompt[p]++;
          count_delayed[q]++;
          if (pushed_by[q] >= 0 || prompt.stream_epoch[q] != prompt.stream_epoch[p]
              || (distance == 0 && (offset == 0 || single_module(prompt.stream[p]) == single_module(prompt.stream[q])))) begin
            doubtful_prompt[p] = 1'b1;
            doubtful_delayed[q] = 1'b1;
          end
          if (distance >= 0) begin
            before_prompt[p]++;
            before_delayed[q]++;
            pair_prompt.push_back(p);
            pair_delayed.push_back(q);
            pair_distance.push_back(distance);
          end
        end

        // Sixteen entries fill with singles or delayed singles bunched around the pair
        crowd = lower_bound(relative[p] + 2 * width + 1) - lower_bound(relative[p] - 2 * width);
        if (crowd > WINDOW_ENTRIES - 4) begin
          doubtful_prompt[p] = 1'b1;
        end
        crowd = lower_bound(relative[p] - longint'(offset) + 2 * width + 1)
                - lower_bound(relative[p] - longint'(offset) - 2 * width);
        if (crowd > WINDOW_ENTRIES - 4) begin
          doubtful_prompt[p] = 1'b1;
        end
      end

      // Pairs whose members have one partner each
      foreach (pair_prompt[k]) begin
        int p;
        int q;
        p = pair_prompt[k];
        q = pair_delayed[k];
        if (before_prompt[p] != 1 || before_delayed[q] != 1) begin
          continue;
        end
        settings = prompt.epoch_settings[prompt.stream_epoch[p]];
        events.push_back(make_delayed_event(prompt.stream[p], prompt.stream[q], offset_of(prompt, p),
                                            int'(settings.tof_shift)));
        prompt_member.push_back(p);
        delayed_member.push_back(q);
        if (count_prompt[p] == 1 && count_delayed[q] == 1 && !doubtful_prompt[p] && !doubtful_delayed[q]) begin
          category.push_back(DELAYED_REQUIRED);
        end else begin
          category.push_back(DELAYED_UNCERTAIN);
        end
      end

      // Events that close near each other share the port, three of them within the 6-cycle bound
      foreach (prompt.events[e]) begin
        int later;
        later = index_of[prompt.events[e][59:0]];
        if (index_of[prompt.events[e][119:60]] > later) begin
          later = index_of[prompt.events[e][119:60]];
        end
        closes.push_back(relative[later] + longint'(prompt.epoch_settings[prompt.stream_epoch[later]].window));
      end
      foreach (events[e]) begin
        closes.push_back(relative[prompt_member[e]]
                         + longint'(prompt.epoch_settings[prompt.stream_epoch[prompt_member[e]]].window));
      end
      foreach (events[e]) begin
        int nearby;
        longint close;
        close = closes[prompt.events.size() + e];
        nearby = 0;
        foreach (closes[c]) begin
          if (closes[c] >= close - port_span && closes[c] <= close + port_span) begin
            nearby++;
          end
        end
        if (category[e] == DELAYED_REQUIRED && nearby > 3) begin
          category[e] = DELAYED_CONTENDED;
        end
        case (category[e])
          DELAYED_REQUIRED: required++;
          DELAYED_CONTENDED: contended++;
          default: uncertain++;
        endcase
      end
    endfunction
  endclass

endpackage
