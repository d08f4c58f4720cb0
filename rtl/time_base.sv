// Time base, run state machine, flush and lane initialisation sequencing, marker key.
module time_base #(
  parameter int LANES = 2,
  parameter int FLUSH_CYCLES = 16
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             run,
  input  logic [6:0]       lag,
  input  logic             load,
  input  logic [24:0]      load_value,

  input  logic [LANES-1:0] lane_ready,
  input  logic [LANES-1:0] lane_init_busy,

  output logic [24:0]      time_base,
  output logic             time_valid,
  output logic [33:0]      marker_key,
  output logic             accept_en,     // state is RUNNING, one cycle ahead of running
  output logic             running,
  output logic             flush,
  output logic             flushing,      // from the load edge to the end of the flush
  output logic             init_start,
  output logic             lanes_ready,
  output logic             initialising
);

  typedef enum logic [1:0] {
    STOPPED = 2'd0,
    FLUSH   = 2'd1,
    INIT    = 2'd2,
    RUNNING = 2'd3
  } run_state_t;

  localparam int INIT_GUARD = 3;  // cycles before the lanes' busy and ready flags are trusted

  run_state_t state;
  run_state_t next_state;
  logic [4:0] step_timer;
  logic lanes_initialised;
  logic init_done;
  logic flush_done;
  logic [24:0] time_base_next;
  logic [24:0] marker_coarse;

  // TIME BASE
  assign time_base_next = load ? load_value : time_base + 25'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_base <= '0;
      time_valid <= 1'b0;
      marker_coarse <= '0;
    end else begin
      time_base <= time_base_next;
      marker_coarse <= time_base_next - 25'(lag);
      if (load) begin
        time_valid <= 1'b1;
      end
    end
  end

  assign marker_key = {marker_coarse, 9'd0};

  // RUN STATE MACHINE
  assign flush_done = state == FLUSH && step_timer == '0 && !(|lane_init_busy) && !load;
  assign init_done = state == INIT && step_timer == '0 && (&lane_ready) && !(|lane_init_busy);

  always_comb begin
    next_state = state;
    case (state)
      STOPPED: begin
        if (run && time_valid) begin
          next_state = lanes_initialised ? RUNNING : INIT;
        end
      end
      // The flush re-initialises the heaps, so it always ends in INIT.
      FLUSH: begin
        if (flush_done) begin
          next_state = INIT;
        end
      end
      INIT: begin
        if (init_done) begin
          next_state = run ? RUNNING : STOPPED;
        end
      end
      RUNNING: begin
        if (!run) begin
          next_state = STOPPED;
        end
      end
      default: next_state = STOPPED;
    endcase
    if (load) begin
      next_state = FLUSH;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STOPPED;
      step_timer <= '0;
      lanes_initialised <= 1'b0;
    end else begin
      state <= next_state;

      if (load) begin
        step_timer <= 5'(FLUSH_CYCLES - 1);
      end else if (next_state == INIT && state != INIT) begin
        step_timer <= 5'(INIT_GUARD);
      end else if (step_timer != '0) begin
        step_timer <= step_timer - 5'd1;
      end

      if (load) begin
        lanes_initialised <= 1'b0;
      end else if (init_done) begin
        lanes_initialised <= 1'b1;
      end
    end
  end

  // CONTROL OUTPUTS
  // The skids register sl_ready from accept_en, so running follows accept_en by one cycle and
  // sl_ready is never high outside RUNNING.
  // The merge and the window are emptied in every flushing cycle from the load edge on, so nothing
  // they hold moves on. Skids and heaps are emptied in the flush cycle, once the lanes have settled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_en <= 1'b0;
      running <= 1'b0;
      flush <= 1'b0;
      flushing <= 1'b0;
      init_start <= 1'b0;
    end else begin
      accept_en <= next_state == RUNNING;
      running <= accept_en;
      flush <= flush_done;
      flushing <= next_state == FLUSH || flush_done;
      init_start <= next_state == INIT && state != INIT;
    end
  end

  assign lanes_ready = state == RUNNING;
  assign initialising = state == FLUSH || state == INIT;

endmodule
