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
  input  logic [LANES*34-1:0] lane_last_key,
  input  logic [LANES-1:0] lane_last_valid,
  input  logic [LANES-1:0] lane_entry_valid,  // a token enters the lane
  input  logic [LANES*25-1:0] lane_entry_time, // its coarse key
  input  logic             skids_empty,

  output logic [24:0]      time_base,
  output logic             time_valid,
  output logic [33:0]      marker_key,
  output logic             accept_en,     // state is RUNNING, one cycle ahead of running
  output logic             running,       // the lanes run slots
  output logic             markers_only,  // slots outside RUNNING and STOPPING take no singles
  output logic             flush,
  output logic             flushing,      // from the load edge to the end of the flush
  output logic             init_start,
  output logic             lanes_ready,
  output logic             initialising
);

  typedef enum logic [2:0] {
    STOPPED  = 3'd0,
    FLUSH    = 3'd1,
    INIT     = 3'd2,
    RUNNING  = 3'd3,
    STOPPING = 3'd4
  } run_state_t;

  localparam int INIT_GUARD = 3;  // cycles before the lanes' busy and ready flags are trusted
  localparam int STOP_GUARD = 3;  // cycles for the last transfer to reach a skid buffer

  run_state_t state;
  run_state_t next_state;
  logic [4:0] step_timer;
  logic lanes_initialised;
  logic refresh_en;
  logic take_en;
  logic skids_empty_q;
  logic init_done;
  logic flush_done;
  logic [24:0] time_base_next;
  logic [24:0] marker_coarse;
  logic [LANES-1:0] entry_q;
  logic [LANES*25-1:0] entry_time_q;
  logic [LANES-1:0] lane_due;
  logic refresh_due;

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
      // The lanes take what the skid buffers still hold before they stop, so no single waits
      // there through a pause.
      RUNNING: begin
        if (!run) begin
          next_state = STOPPING;
        end
      end
      STOPPING: begin
        if (run) begin
          next_state = RUNNING;
        end else if (step_timer == '0 && skids_empty_q) begin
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
      end else if (next_state == STOPPING && state != STOPPING) begin
        step_timer <= 5'(STOP_GUARD);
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

  // REFRESH WHILE STOPPED
  // Keys are compared modulo 2^34, so nothing the lanes hold may fall half a wrap (2^24 cycles)
  // behind the time base. A lane's floor is its last emitted key or, until it has emitted one since
  // INIT, the oldest coarse key that has entered it since INIT, or the time base at the end of INIT
  // if none is older. While a floor lies 2^23 cycles back, the stopped lanes run marker slots, so
  // each held token leaves about 2^23 cycles after its key. Floors up to 8,192 cycles ahead are not
  // due, a margin over the 256 cycles by which a single's key can lead the time base. Entering keys
  // are registered first and compared in the next cycle, which is before any stop can start a
  // refresh.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_q <= '0;
    end else begin
      entry_q <= lane_entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_time_q <= lane_entry_time;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_due
    logic [24:0] entry_floor;
    logic [24:0] entry_time;
    logic [24:0] entry_lead;
    logic [24:0] floor;
    logic [24:0] age;

    // While the floor is in use it lies less than 2^23 + 32,768 cycles behind the time base, and an
    // entering key at most 2^23 + 16,384 behind or 256 ahead, so their difference is less than half
    // a wrap (2^24) and its sign decides which is older.
    assign entry_time = entry_time_q[l*25 +: 25];
    assign entry_lead = entry_floor - entry_time;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_floor <= '0;
      end else if (init_done) begin
        entry_floor <= time_base;
      end else if (entry_q[l] && entry_lead != '0 && !entry_lead[24]) begin
        entry_floor <= entry_time;
      end
    end

    assign floor = lane_last_valid[l] ? lane_last_key[l*34+9 +: 25] : entry_floor;
    assign age = time_base - floor;
    assign lane_due[l] = (age[24] || age[23]) && !(&age[24:13]);
  end

  assign refresh_due = |lane_due;

  // CONTROL OUTPUTS
  // The skids register sl_ready from accept_en, so sl_ready is never high outside RUNNING. The
  // lanes run one cycle behind their enables, in RUNNING, STOPPING and a refresh.
  // The merge and the window are emptied in every flushing cycle from the load edge on, so nothing
  // they hold moves on. Skids and heaps are emptied in the flush cycle, once the lanes have settled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_en <= 1'b0;
      running <= 1'b0;
      flush <= 1'b0;
      flushing <= 1'b0;
      init_start <= 1'b0;
      refresh_en <= 1'b0;
      take_en <= 1'b0;
      skids_empty_q <= 1'b1;
    end else begin
      accept_en <= next_state == RUNNING;
      take_en <= next_state == RUNNING || next_state == STOPPING;
      skids_empty_q <= skids_empty;
      refresh_en <= next_state == STOPPED && state == STOPPED && lanes_initialised && refresh_due;
      running <= take_en || refresh_en;
      flush <= flush_done;
      flushing <= next_state == FLUSH || flush_done;
      init_start <= next_state == INIT && state != INIT;
    end
  end

  // A slot in a refresh, or in the cycle after the lanes stop taking singles, carries a marker.
  // A single taken after a load would be judged against the new time base.
  assign markers_only = !take_en;

  assign lanes_ready = state == RUNNING;
  assign initialising = state == FLUSH || state == INIT;

endmodule
