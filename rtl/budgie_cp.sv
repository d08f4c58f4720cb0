// Budgie-CP coincidence sorter top level.
module budgie_cp
  import budgie_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  input  logic                       rst_cfg_n,
  input  logic                       test_mode,

  input  logic                       scan_en,
  input  logic [15:0]                scan_in,
  output logic [15:0]                scan_out,

  input  logic [SECTORS-1:0]         sl_valid,
  output logic [SECTORS-1:0]         sl_ready,
  input  logic [SECTORS*SINGLE_W-1:0] sl_data,

  output logic                       ev_valid,
  output logic [EVENT_W-1:0]         ev_data,

  output logic                       clk_cfg_out,
  input  logic [7:0]                 s_axi_awaddr,
  input  logic                       s_axi_awvalid,
  output logic                       s_axi_awready,
  input  logic [31:0]                s_axi_wdata,
  input  logic [3:0]                 s_axi_wstrb,
  input  logic                       s_axi_wvalid,
  output logic                       s_axi_wready,
  output logic [1:0]                 s_axi_bresp,
  output logic                       s_axi_bvalid,
  input  logic                       s_axi_bready,
  input  logic [7:0]                 s_axi_araddr,
  input  logic                       s_axi_arvalid,
  output logic                       s_axi_arready,
  output logic [31:0]                s_axi_rdata,
  output logic [1:0]                 s_axi_rresp,
  output logic                       s_axi_rvalid,
  input  logic                       s_axi_rready
);

  localparam int SECTORS_PER_LANE = SECTORS / LANES;

  if (LANES != 1 && LANES != 2) begin : g_lanes_check
    $error("budgie_cp: LANES must be 1 or 2");
  end

  // SCAN
  // The chains are stitched after placement, so the outputs are tied low here.
  assign scan_out = '0;

  // CLOCKS AND RESETS
  logic clk_cfg;
  logic common_rst_n;
  logic core_sync_rst_n;
  logic cfg_rst_n;
  logic cfg_release;
  logic cfg_logic_rst_n;
  logic cfg_phase;
  logic common_hold;
  logic core_release;
  logic core_rst_n;

  // Only a reset of both domains together stops clk_cfg, so either reset alone keeps the other side clocked.
  reset_sync u_common_reset_sync (
    .clk      (clk_core),
    .rst_in_n (rst_core_n | rst_cfg_n),
    .test_mode(test_mode),
    .rst_out_n(common_rst_n)
  );

  reset_sync u_core_reset_sync (
    .clk      (clk_core),
    .rst_in_n (rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_sync_rst_n)
  );

  reset_sync u_cfg_reset_sync (
    .clk      (clk_cfg),
    .rst_in_n (rst_cfg_n),
    .test_mode(test_mode),
    .rst_out_n(cfg_rst_n)
  );

  // The release flops of both domains sample their synchroniser, so a reset of one domain alone
  // reaches its logic on an edge of its own clock and the other domain sees it only as a timed
  // path. A common reset, which stops clk_cfg, clears both release flops directly.
  always_ff @(posedge clk_cfg or negedge common_rst_n) begin
    if (!common_rst_n) begin
      cfg_release <= 1'b0;
    end else begin
      cfg_release <= cfg_rst_n;
    end
  end

  assign cfg_logic_rst_n = test_mode ? rst_cfg_n : cfg_release;

  always_ff @(posedge clk_core or negedge common_rst_n) begin
    if (!common_rst_n) begin
      cfg_phase <= 1'b0;
    end else begin
      cfg_phase <= !cfg_phase;
    end
  end

  clock_gate u_cfg_clock_gate (
    .clk        (clk_core),
    .enable     (cfg_phase),
    .test_enable(scan_en),
    .gated_clk  (clk_cfg)
  );

  assign clk_cfg_out = clk_cfg;

  // After a reset of both domains the core waits for the cfg domain, whose request flops are
  // cleared only on clk_cfg edges once that clock has restarted.
  always_ff @(posedge clk_core or negedge common_rst_n) begin
    if (!common_rst_n) begin
      common_hold <= 1'b1;
    end else if (cfg_logic_rst_n) begin
      common_hold <= 1'b0;
    end
  end

  always_ff @(posedge clk_core or negedge common_rst_n) begin
    if (!common_rst_n) begin
      core_release <= 1'b0;
    end else begin
      core_release <= core_sync_rst_n && !common_hold;
    end
  end

  assign core_rst_n = test_mode ? rst_core_n : core_release;

  // CONFIGURATION
  logic [11:0] window_bins;
  logic [9:0]  energy_low;
  logic [9:0]  energy_high;
  logic [4:0]  separation;
  logic [3:0]  tof_shift;
  logic        core_req;
  logic        core_we;
  logic [5:0]  core_addr;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;

  cfg_regs #(
    .LANES(LANES)
  ) u_cfg_regs (
    .clk          (clk_cfg),
    .rst_n        (cfg_logic_rst_n),
    .port_rst_n   (cfg_rst_n),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .window_bins  (window_bins),
    .energy_low   (energy_low),
    .energy_high  (energy_high),
    .separation   (separation),
    .tof_shift    (tof_shift),
    .core_req     (core_req),
    .core_we      (core_we),
    .core_addr    (core_addr),
    .core_wdata   (core_wdata),
    .core_ack     (core_ack),
    .core_rdata   (core_rdata)
  );

  // RUN CONTROL
  logic             run;
  logic [6:0]       lag;
  logic             time_load;
  logic [24:0]      time_load_value;
  logic [24:0]      time_base;
  logic             time_valid;
  logic [KEY_W-1:0] marker_key;
  logic             accept_en;
  logic             running;
  logic             markers_only;
  logic             flush;
  logic             flushing;
  logic             init_start;
  logic             lanes_ready;
  logic             initialising;
  logic [LANES-1:0] lane_ready;
  logic [LANES-1:0] lane_init_busy;
  logic [LANES*KEY_W-1:0] heap_last_key;
  logic [LANES-1:0] heap_last_key_valid;
  logic [LANES-1:0] arbiter_token_valid;
  logic [LANES*TOKEN_W-1:0] arbiter_token;
  logic [LANES*COARSE_W-1:0] arbiter_token_time;
  logic [SECTORS-1:0] skid_valid;

  time_base #(
    .LANES(LANES)
  ) u_time_base (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .run           (run),
    .lag           (lag),
    .load          (time_load),
    .load_value    (time_load_value),
    .lane_ready    (lane_ready),
    .lane_init_busy(lane_init_busy),
    .lane_last_key (heap_last_key),
    .lane_last_valid(heap_last_key_valid),
    .lane_entry_valid(arbiter_token_valid),
    .lane_entry_time(arbiter_token_time),
    .skids_empty   (!(|skid_valid)),
    .time_base     (time_base),
    .time_valid    (time_valid),
    .marker_key    (marker_key),
    .accept_en     (accept_en),
    .running       (running),
    .markers_only  (markers_only),
    .flush         (flush),
    .flushing      (flushing),
    .init_start    (init_start),
    .lanes_ready   (lanes_ready),
    .initialising  (initialising)
  );

  // SECTOR SKIDS
  logic [SECTORS-1:0]          skid_ready;
  logic [SECTORS*SINGLE_W-1:0] skid_data;
  logic [SECTORS-1:0]          skid_take;
  logic [SECTORS-1:0][1:0]     skid_held;

  for (genvar k = 0; k < SECTORS; k++) begin : g_sector
    sector_skid u_skid (
      .clk      (clk_core),
      .rst_n    (core_rst_n),
      .flush    (flush),
      .accept_en(accept_en),
      .sl_valid (sl_valid[k]),
      .sl_data  (sl_data[k*SINGLE_W +: SINGLE_W]),
      .sl_ready (skid_ready[k]),
      .out_valid(skid_valid[k]),
      .out_data (skid_data[k*SINGLE_W +: SINGLE_W]),
      .out_take (skid_take[k]),
      .held     (skid_held[k])
    );
  end

  // The core logic enters reset on the clk_core edge after rst_core_n falls, so the port is also held
  // low from the synchroniser and no link transfers on that edge.
  assign sl_ready = skid_ready & {SECTORS{core_sync_rst_n}};

  // HEAP LANES
  logic [LANES-1:0]         merge_nearly_full;
  logic [LANES-1:0]         lane_slot;
  logic [LANES-1:0]         arbiter_late;
  logic [LANES-1:0]         heap_out_valid;
  logic [LANES*TOKEN_W-1:0] heap_out_token;
  logic [LANES-1:0]         heap_late;
  logic [LANES-1:0][11:0]   heap_held;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign arbiter_token_time[l*COARSE_W +: COARSE_W] = arbiter_token[l*TOKEN_W + KEY_LSB + FINE_W +: COARSE_W];

    lane_arbiter #(
      .SECTORS(SECTORS_PER_LANE)
    ) u_arbiter (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .slot          (lane_slot[l]),
      .skip          (merge_nearly_full[l]),
      .running       (running),
      .markers_only  (markers_only),
      .time_base     (time_base),
      .marker_key    (marker_key),
      .last_key      (heap_last_key[l*KEY_W +: KEY_W]),
      .last_key_valid(heap_last_key_valid[l]),
      .sector_valid  (skid_valid[l*SECTORS_PER_LANE +: SECTORS_PER_LANE]),
      .sector_data   (skid_data[l*SECTORS_PER_LANE*SINGLE_W +: SECTORS_PER_LANE*SINGLE_W]),
      .take          (skid_take[l*SECTORS_PER_LANE +: SECTORS_PER_LANE]),
      .token_valid   (arbiter_token_valid[l]),
      .token         (arbiter_token[l*TOKEN_W +: TOKEN_W]),
      .late_drop     (arbiter_late[l])
    );

    heap_lane u_heap (
      .clk           (clk_core),
      .rst_n         (core_rst_n),
      .init_start    (init_start),
      .init_busy     (lane_init_busy[l]),
      .ready         (lane_ready[l]),
      .slot          (lane_slot[l]),
      .running       (running),
      .token_valid   (arbiter_token_valid[l]),
      .token         (arbiter_token[l*TOKEN_W +: TOKEN_W]),
      .out_valid     (heap_out_valid[l]),
      .out_token     (heap_out_token[l*TOKEN_W +: TOKEN_W]),
      .late_drop     (heap_late[l]),
      .last_key      (heap_last_key[l*KEY_W +: KEY_W]),
      .last_key_valid(heap_last_key_valid[l]),
      .held          (heap_held[l])
    );
  end

  // MERGE
  logic                merge_valid;
  logic [SINGLE_W-1:0] merge_single;
  logic                tick_valid;
  logic [KEY_W-1:0]    tick_key;
  logic [7:0]          merge_held;

  lane_merge #(
    .LANES(LANES)
  ) u_merge (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .flush      (flushing),
    .in_valid   (heap_out_valid),
    .in_token   (heap_out_token),
    .nearly_full(merge_nearly_full),
    .out_valid  (merge_valid),
    .out_single (merge_single),
    .tick_valid (tick_valid),
    .tick_key   (tick_key),
    .held       (merge_held)
  );

  // WINDOW AND EVENT PORT
  logic               window_ev_valid;
  logic [EVENT_W-1:0] window_ev_data;
  logic               energy_reject;
  logic               window_overflow;
  logic [4:0]         multiples;
  logic               events;
  logic [3:0]         event_drops;
  logic [4:0]         window_held;

  coinc_window u_window (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .flush          (flushing),
    .window_bins    (window_bins),
    .energy_low     (energy_low),
    .energy_high    (energy_high),
    .separation     (separation),
    .tof_shift      (tof_shift),
    .in_valid       (merge_valid),
    .in_single      (merge_single),
    .tick_valid     (tick_valid),
    .tick_key       (tick_key),
    .ev_valid       (window_ev_valid),
    .ev_data        (window_ev_data),
    .energy_reject  (energy_reject),
    .window_overflow(window_overflow),
    .multiples      (multiples),
    .events         (events),
    .event_drops    (event_drops),
    .held           (window_held)
  );

  logic event_valid;

  event_out u_event_out (
    .clk     (clk_core),
    .rst_n   (core_rst_n),
    .flush   (flushing),
    .in_valid(window_ev_valid),
    .in_data (window_ev_data),
    .ev_valid(event_valid),
    .ev_data (ev_data)
  );

  assign ev_valid = event_valid && core_sync_rst_n;

  // REGISTERS AND COUNTERS
  core_regs #(
    .LANES        (LANES),
    .MULTIPLES_W  ($bits(multiples)),
    .EVENT_DROPS_W($bits(event_drops))
  ) u_core_regs (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .cfg_phase      (cfg_phase),
    .core_req       (core_req),
    .core_we        (core_we),
    .core_addr      (core_addr),
    .core_wdata     (core_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .run            (run),
    .lag            (lag),
    .time_load      (time_load),
    .time_load_value(time_load_value),
    .time_base      (time_base),
    .time_valid     (time_valid),
    .lanes_ready    (lanes_ready),
    .initialising   (initialising),
    .accepted       (sl_valid & skid_ready),
    .arbiter_late   (arbiter_late),
    .heap_late      (heap_late),
    .energy_reject  (energy_reject),
    .window_overflow(window_overflow),
    .multiples      (multiples),
    .events         (events),
    .event_drops    (event_drops),
    .flush          (flush),
    .flushing       (flushing),
    .skid_held      (skid_held),
    .heap_held      (heap_held),
    .merge_held     (merge_held),
    .window_held    (window_held)
  );

endmodule
