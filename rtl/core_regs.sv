// Core-side register access: run bit, marker lag, time-base load and the counter bank.
module core_regs #(
  parameter int LANES = 2,
  parameter int MULTIPLES_W = 5,
  parameter int EVENT_DROPS_W = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         cfg_phase,

  input  logic                         core_req,
  input  logic                         core_we,
  input  logic [5:0]                   core_addr,
  input  logic [31:0]                  core_wdata,
  output logic                         core_ack,
  output logic [31:0]                  core_rdata,

  output logic                         run,
  output logic [6:0]                   lag,
  output logic                         time_load,
  output logic [24:0]                  time_load_value,
  input  logic [24:0]                  time_base,
  input  logic                         time_valid,
  input  logic                         lanes_ready,
  input  logic                         initialising,

  input  logic [15:0]                  accepted,
  input  logic [LANES-1:0]             arbiter_late,
  input  logic [LANES-1:0]             heap_late,
  input  logic                         energy_reject,
  input  logic                         window_overflow,
  input  logic [MULTIPLES_W-1:0]       multiples,
  input  logic                         events,
  input  logic [EVENT_DROPS_W-1:0]     event_drops,

  input  logic                         flush,
  input  logic                         flushing,
  input  logic [15:0][1:0]             skid_held,
  input  logic [LANES-1:0][11:0]       heap_held,
  input  logic [7:0]                   merge_held,
  input  logic [4:0]                   window_held
);

  // WORD ADDRESSES
  localparam logic [5:0] WORD_CTRL = 6'h01;
  localparam logic [5:0] WORD_TIME_BASE = 6'h02;
  localparam logic [5:0] WORD_LAG = 6'h03;
  localparam logic [5:0] WORD_COUNTER_FIRST = 6'h10;

  // COUNTER INDICES
  localparam int SINGLES_IN = 0;
  localparam int LATE_LANE0 = 1;
  localparam int LATE_LANE1 = 2;
  localparam int ENERGY_REJECT = 3;
  localparam int WINDOW_OVERFLOW = 4;
  localparam int MULTIPLES = 5;
  localparam int EVENTS = 6;
  localparam int EVENT_DROPS = 7;
  localparam int FLUSHED = 8;
  localparam int COUNTERS = 9;
  localparam int INCREMENT_W = 13;

  logic act;
  logic write_act;
  logic [31:0] read_value;

  assign act = core_req && !cfg_phase;
  assign write_act = act && core_we;

  // CONTROL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      lag <= 7'd32;
    end else if (write_act) begin
      if (core_addr == WORD_CTRL) begin
        run <= core_wdata[0];
      end
      if (core_addr == WORD_LAG) begin
        lag <= core_wdata[6:0];
      end
    end
  end

  assign time_load = write_act && core_addr == WORD_TIME_BASE;
  assign time_load_value = core_wdata[24:0];

  // INCREMENT CAPTURE
  logic [15:0] accepted_q;
  logic [LANES-1:0] arbiter_late_q;
  logic [LANES-1:0] heap_late_q;
  logic energy_reject_q;
  logic window_overflow_q;
  logic [MULTIPLES_W-1:0] multiples_q;
  logic events_q;
  logic [EVENT_DROPS_W-1:0] event_drops_q;
  logic flush_q;
  logic [15:0][1:0] skid_held_q;
  logic [LANES-1:0][11:0] heap_held_q;
  logic [7:0] merge_held_q;
  logic [4:0] window_held_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_q <= '0;
      arbiter_late_q <= '0;
      heap_late_q <= '0;
      energy_reject_q <= 1'b0;
      window_overflow_q <= 1'b0;
      multiples_q <= '0;
      events_q <= 1'b0;
      event_drops_q <= '0;
      flush_q <= 1'b0;
    end else begin
      accepted_q <= accepted;
      arbiter_late_q <= arbiter_late;
      heap_late_q <= heap_late;
      energy_reject_q <= energy_reject;
      window_overflow_q <= window_overflow;
      multiples_q <= multiples;
      events_q <= events;
      event_drops_q <= event_drops;
      flush_q <= flush;
    end
  end

  // Skids and heaps report their contents in the flush cycle itself. The merge and the window are
  // emptied in every flushing cycle, and each such cycle reports what it dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_held_q <= '0;
      heap_held_q <= '0;
      merge_held_q <= '0;
      window_held_q <= '0;
    end else begin
      if (flush) begin
        skid_held_q <= skid_held;
        heap_held_q <= heap_held;
      end
      merge_held_q <= flushing ? merge_held : '0;
      window_held_q <= flushing ? window_held : '0;
    end
  end

  // SUMS
  logic [4:0] accepted_count;
  logic [INCREMENT_W-1:0] flushed_count;
  logic [INCREMENT_W-1:0] flushed_sum;

  always_comb begin
    flushed_sum = INCREMENT_W'(merge_held_q) + INCREMENT_W'(window_held_q);
    if (flush_q) begin
      for (int k = 0; k < 16; k++) begin
        flushed_sum = flushed_sum + INCREMENT_W'(skid_held_q[k]);
      end
      for (int l = 0; l < LANES; l++) begin
        flushed_sum = flushed_sum + INCREMENT_W'(heap_held_q[l]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_count <= '0;
      flushed_count <= '0;
    end else begin
      accepted_count <= 5'($countones(accepted_q));
      flushed_count <= flushed_sum;
    end
  end

  // COUNTER BANK
  logic [COUNTERS-1:0][INCREMENT_W-1:0] increment;
  logic [COUNTERS-1:0][31:0] counter;

  always_comb begin
    increment = '0;
    increment[SINGLES_IN] = INCREMENT_W'(accepted_count);
    increment[LATE_LANE0] = INCREMENT_W'(arbiter_late_q[0]) + INCREMENT_W'(heap_late_q[0]);
    if (LANES > 1) begin
      increment[LATE_LANE1] = INCREMENT_W'(arbiter_late_q[LANES-1]) + INCREMENT_W'(heap_late_q[LANES-1]);
    end
    increment[ENERGY_REJECT] = INCREMENT_W'(energy_reject_q);
    increment[WINDOW_OVERFLOW] = INCREMENT_W'(window_overflow_q);
    increment[MULTIPLES] = INCREMENT_W'(multiples_q);
    increment[EVENTS] = INCREMENT_W'(events_q);
    increment[EVENT_DROPS] = INCREMENT_W'(event_drops_q);
    increment[FLUSHED] = flushed_count;
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    if (index == LATE_LANE1 && LANES < 2) begin : g_absent
      assign counter[index] = '0;
    end else begin : g_present
      logic [31:0] value;
      logic [32:0] total;
      logic clear;

      assign total = {1'b0, value} + 33'(increment[index]);
      assign clear = write_act && core_addr == WORD_COUNTER_FIRST + 6'(index);

      // A clear in the same cycle as an increment wins and the increment is lost.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else if (clear) begin
          value <= '0;
        end else begin
          value <= total[32] ? '1 : total[31:0];
        end
      end

      assign counter[index] = value;
    end
  end

  // READ MUX
  always_comb begin
    read_value = '0;
    if (core_addr == WORD_CTRL) begin
      read_value[3:0] = {initialising, lanes_ready, time_valid, run};
    end else if (core_addr == WORD_TIME_BASE) begin
      read_value[24:0] = time_base;
    end else if (core_addr == WORD_LAG) begin
      read_value[6:0] = lag;
    end else if (core_addr >= WORD_COUNTER_FIRST && core_addr < WORD_COUNTER_FIRST + 6'(COUNTERS)) begin
      read_value = counter[core_addr - WORD_COUNTER_FIRST];
    end
  end

  // RESPONSE
  // cfg reads these flops, so the reset clears them on a clk_core edge rather than asynchronously.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
      core_rdata <= '0;
    end else if (!cfg_phase) begin
      core_ack <= core_req;
      core_rdata <= act && !core_we ? read_value : '0;
    end
  end

endmodule
