`timescale 1ns / 1ps

module cfg_regs_tb;

  parameter int LANES = 2;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_TIME_BASE = 8'h08;
  localparam logic [7:0] ADDR_LAG = 8'h0C;
  localparam logic [7:0] ADDR_WINDOW = 8'h10;
  localparam logic [7:0] ADDR_ENERGY = 8'h14;
  localparam logic [7:0] ADDR_SEPARATION = 8'h18;
  localparam logic [7:0] ADDR_TOF_SHIFT = 8'h1C;
  localparam logic [7:0] ADDR_DELAY_OFFSET = 8'h20;
  localparam logic [7:0] ADDR_SINGLES_IN = 8'h40;
  localparam logic [7:0] ADDR_LATE_LANE0 = 8'h44;
  localparam logic [7:0] ADDR_LATE_LANE1 = 8'h48;
  localparam logic [7:0] ADDR_ENERGY_REJECT = 8'h4C;
  localparam logic [7:0] ADDR_WINDOW_OVERFLOW = 8'h50;
  localparam logic [7:0] ADDR_MULTIPLES = 8'h54;
  localparam logic [7:0] ADDR_EVENTS = 8'h58;
  localparam logic [7:0] ADDR_EVENT_DROPS = 8'h5C;
  localparam logic [7:0] ADDR_FLUSHED = 8'h60;
  localparam logic [7:0] ADDR_DELAYED_EVENTS = 8'h64;
  localparam logic [7:0] ADDR_DELAYED_DROPS = 8'h68;

  localparam int INIT_CYCLES = 512;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic cfg_phase = 1'b0;
  logic clk_cfg;
  logic core_port_n = 1'b0;
  logic cfg_port_n = 1'b0;
  logic core_rst_n;
  logic cfg_rst_n;

  always #4 clk_core = !clk_core;

  always @(posedge clk_core) begin
    cfg_phase <= !cfg_phase;
  end

  clock_gate u_gate (
    .clk        (clk_core),
    .enable     (cfg_phase),
    .test_enable(1'b0),
    .gated_clk  (clk_cfg)
  );

  reset_sync u_core_sync (
    .clk      (clk_core),
    .rst_in_n (core_port_n),
    .test_mode(1'b0),
    .rst_out_n(core_rst_n)
  );

  reset_sync u_cfg_sync (
    .clk      (clk_cfg),
    .rst_in_n (cfg_port_n),
    .test_mode(1'b0),
    .rst_out_n(cfg_rst_n)
  );

  // AXI SIGNALS
  logic [7:0]  awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b1;
  logic [7:0]  araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b1;

  // DUT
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

  logic             run;
  logic [6:0]       lag;
  logic             time_load;
  logic [24:0]      time_load_value;
  logic [24:0]      time_base;
  logic             time_valid;
  logic [33:0]      marker_key;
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

  logic [15:0]            accepted = '0;
  logic [LANES-1:0]       arbiter_late = '0;
  logic [LANES-1:0]       heap_late = '0;
  logic                   energy_reject = 1'b0;
  logic                   window_overflow = 1'b0;
  logic [4:0]             multiples = '0;
  logic                   events = 1'b0;
  logic [1:0]             event_drops = '0;
  logic [15:0][1:0]       skid_held = '0;
  logic [LANES-1:0][11:0] heap_held = '0;
  logic [7:0]             merge_held = '0;
  logic [4:0]             window_held = '0;

  cfg_regs #(
    .LANES(LANES)
  ) u_cfg_regs (
    .clk          (clk_cfg),
    .rst_n        (cfg_rst_n),
    .port_rst_n   (cfg_rst_n),
    .s_axi_awaddr (awaddr),
    .s_axi_awvalid(awvalid),
    .s_axi_awready(awready),
    .s_axi_wdata  (wdata),
    .s_axi_wstrb  (wstrb),
    .s_axi_wvalid (wvalid),
    .s_axi_wready (wready),
    .s_axi_bresp  (bresp),
    .s_axi_bvalid (bvalid),
    .s_axi_bready (bready),
    .s_axi_araddr (araddr),
    .s_axi_arvalid(arvalid),
    .s_axi_arready(arready),
    .s_axi_rdata  (rdata),
    .s_axi_rresp  (rresp),
    .s_axi_rvalid (rvalid),
    .s_axi_rready (rready),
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

  core_regs #(
    .LANES(LANES)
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
    .accepted       (accepted),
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
    .lane_last_key ('0),
    .lane_last_valid('0),
    .skids_empty   (1'b1),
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

  // LANE INITIALISATION MODEL
  int init_count;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lane_ready <= '0;
      lane_init_busy <= '0;
      init_count <= 0;
    end else if (init_start) begin
      lane_ready <= '0;
      lane_init_busy <= '1;
      init_count <= INIT_CYCLES - 1;
    end else if (init_count > 0) begin
      init_count <= init_count - 1;
    end else if (lane_init_busy[0]) begin
      lane_init_busy <= '0;
      lane_ready <= '1;
    end
  end

  // BOOKKEEPING
  int errors = 0;
  int checks = 0;
  int cfg_cycle = 0;
  int init_starts = 0;
  int flushes = 0;
  longint flushed_expected = 0;

  always @(posedge clk_cfg) begin
    cfg_cycle <= cfg_cycle + 1;
    if (core_req && !(core_addr inside {[6'h01:6'h03], [6'h10:6'h1A]})) begin
      errors++;
      $error("%0t: request for word %h reached the core", $time, core_addr);
    end
  end

  task automatic check(input logic condition, input string message);
    checks++;
    if (condition !== 1'b1) begin
      errors++;
      $error("%0t: %s", $time, message);
    end
  endtask

  // CONTINUOUS CHECKS
  int requests = 0;
  int acts = 0;

  always @(posedge clk_cfg) begin
    if (core_req && core_rst_n) begin
      requests++;
    end
  end

  always @(posedge clk_core) begin
    if (u_core_regs.act && core_rst_n) begin
      acts++;
    end
  end

  logic [6:0] lag_previous;
  logic       core_was_up = 1'b0;
  logic       take_previous = 1'b0;
  logic       refresh_previous = 1'b0;
  logic       load_previous = 1'b0;

  always @(posedge clk_core) begin
    if (core_rst_n && core_was_up) begin
      if (marker_key !== {time_base - 25'(lag_previous), 9'd0}) begin
        errors++;
        $error("%0t: marker key %h, time base %h, lag %0d", $time, marker_key, time_base, lag_previous);
      end
      if (running !== (take_previous || refresh_previous)) begin
        errors++;
        $error("%0t: running does not follow the lanes' enables by one cycle", $time);
      end
      if (markers_only !== !u_time_base.take_en) begin
        errors++;
        $error("%0t: markers_only %b while the lanes take singles %b", $time, markers_only, u_time_base.take_en);
      end
      if (accept_en !== lanes_ready) begin
        errors++;
        $error("%0t: accept_en set outside RUNNING", $time);
      end
    end
    if (core_rst_n && init_start) begin
      init_starts++;
      if (lane_init_busy != 0) begin
        errors++;
        $error("%0t: init_start while the lanes initialise", $time);
      end
    end
    if (core_rst_n && flush) begin
      flushes++;
      if (!init_start) begin
        errors++;
        $error("%0t: flush without a lane initialisation", $time);
      end
      flushed_expected += held_total();
    end
    // The merge and the window are emptied from the load edge on and report every flushing cycle.
    if (core_rst_n && flushing) begin
      flushed_expected += int'(merge_held) + int'(window_held);
    end
    if (core_rst_n && flush && (running || accept_en)) begin
      errors++;
      $error("%0t: flush while the lanes run", $time);
    end
    if (core_rst_n && core_was_up && (load_previous || flush) && !flushing) begin
      errors++;
      $error("%0t: not flushing after a load or in the flush cycle", $time);
    end
    if (core_rst_n && flushing && !initialising) begin
      errors++;
      $error("%0t: flushing outside FLUSH", $time);
    end
    load_previous <= time_load;
    lag_previous <= lag;
    core_was_up <= core_rst_n;
    take_previous <= u_time_base.take_en;
    refresh_previous <= u_time_base.refresh_en;
  end

  function automatic int held_total();
    int total;
    total = 0;
    for (int k = 0; k < 16; k++) begin
      total += int'(skid_held[k]);
    end
    for (int l = 0; l < LANES; l++) begin
      total += int'(heap_held[l]);
    end
    return total;
  endfunction

  // The held inputs change every cycle, so FLUSHED only matches if the flush cycle itself is sampled.
  always @(posedge clk_core) begin
    #1;
    for (int k = 0; k < 16; k++) begin
      skid_held[k] <= 2'($urandom_range(0, 2));
    end
    for (int l = 0; l < LANES; l++) begin
      heap_held[l] <= 12'($urandom_range(0, 2047));
    end
    merge_held <= 8'($urandom_range(0, 128));
    window_held <= 5'($urandom_range(0, 16));
  end

  // AXI MASTER
  int last_write_handshake;
  int last_read_handshake;
  int last_read_valid;

  task automatic cfg_edge();
    @(posedge clk_cfg);
    #1;
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    awvalid = 1'b1;
    wvalid = 1'b1;
    do begin
      cfg_edge();
      if (awready !== wready) begin
        errors++;
        $error("%0t: awready and wready differ", $time);
      end
    end while (!awready);
    last_write_handshake = cfg_cycle;
    cfg_edge();
    awvalid = 1'b0;
    wvalid = 1'b0;
    while (!bvalid) begin
      cfg_edge();
    end
    response = bresp;
    while (!bready) begin
      cfg_edge();
    end
    cfg_edge();
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    araddr = address;
    arvalid = 1'b1;
    do begin
      cfg_edge();
    end while (!arready);
    last_read_handshake = cfg_cycle;
    cfg_edge();
    arvalid = 1'b0;
    while (!rvalid) begin
      cfg_edge();
    end
    last_read_valid = cfg_cycle;
    data = rdata;
    response = rresp;
    cfg_edge();
  endtask

  task automatic write_ok(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    check(response == OKAY, $sformatf("write %h: response %b", address, response));
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected, input logic [1:0] expected_response = OKAY);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    check(response == expected_response, $sformatf("read %h: response %b, expected %b", address, response, expected_response));
    check(data === expected, $sformatf("read %h: data %h, expected %h", address, data, expected));
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #1;
  endtask

  task automatic wait_state(input logic want_running, input int limit, input string message);
    int waited = 0;
    while (lanes_ready !== want_running && waited < limit) begin
      core_cycles(1);
      waited++;
    end
    check(lanes_ready === want_running, message);
  endtask

  // TESTS
  logic [31:0] data;
  logic [1:0]  response;
  logic [31:0] value;
  int          starts_before;
  int          flushes_before;
  logic [7:0]  unmapped [8] = '{8'h24, 8'h28, 8'h3C, 8'h6C, 8'h70, 8'h80, 8'hC4, 8'hFC};

  initial begin
    core_cycles(5);
    core_port_n = 1'b1;
    cfg_port_n = 1'b1;
    core_cycles(8);

    // RESET VALUES
    read_expect(ADDR_ID, {16'hBC01, 8'd0, 8'(LANES)});
    read_expect(ADDR_CTRL, 32'd0);
    read_expect(ADDR_LAG, 32'd32);
    read_expect(ADDR_WINDOW, 32'd256);
    read_expect(ADDR_ENERGY, {6'd0, 10'd1023, 6'd0, 10'd0});
    read_expect(ADDR_SEPARATION, 32'd8);
    read_expect(ADDR_TOF_SHIFT, 32'd4);
    read_expect(ADDR_DELAY_OFFSET, 32'd0);
    for (int address = ADDR_SINGLES_IN; address <= ADDR_DELAYED_DROPS; address += 4) begin
      read_expect(8'(address), 32'd0);
    end

    // READ LATENCY
    axi_read(ADDR_LAG, data, response);
    check(last_read_valid - last_read_handshake <= 3,
          $sformatf("core register read took %0d clk_cfg cycles", last_read_valid - last_read_handshake));
    axi_read(ADDR_WINDOW, data, response);
    check(last_read_valid - last_read_handshake <= 3,
          $sformatf("cfg register read took %0d clk_cfg cycles", last_read_valid - last_read_handshake));

    // READ AND WRITE BACK
    write_ok(ADDR_WINDOW, 32'hFFFF_FFFF);
    read_expect(ADDR_WINDOW, 32'h0000_0FFF);
    check(window_bins == 12'hFFF, "window setting not driven");
    write_ok(ADDR_ENERGY, 32'hFFFF_FFFF);
    read_expect(ADDR_ENERGY, 32'h03FF_03FF);
    write_ok(ADDR_ENERGY, 32'h0123_0045);
    read_expect(ADDR_ENERGY, 32'h0123_0045);
    check(energy_low == 10'h045 && energy_high == 10'h123, "energy settings not driven");
    write_ok(ADDR_SEPARATION, 32'hFFFF_FFF3);
    read_expect(ADDR_SEPARATION, 32'd19);
    write_ok(ADDR_TOF_SHIFT, 32'hFFFF_FFF6);
    read_expect(ADDR_TOF_SHIFT, 32'd6);
    check(separation == 5'd19 && tof_shift == 4'd6, "separation or shift not driven");
    write_ok(ADDR_LAG, 32'hFFFF_FF85);
    read_expect(ADDR_LAG, 32'h05);
    check(lag == 7'd5, "lag not driven");
    write_ok(ADDR_ID, 32'h1234_5678);
    read_expect(ADDR_ID, {16'hBC01, 8'd0, 8'(LANES)});
    write_ok(ADDR_DELAY_OFFSET, 32'd100);
    read_expect(ADDR_DELAY_OFFSET, 32'd0);

    // PARTIAL STROBES
    for (int strobe = 0; strobe < 15; strobe++) begin
      axi_write(ADDR_WINDOW, 32'd77, 4'(strobe), response);
      check(response == SLVERR, $sformatf("strobe %h on WINDOW gave %b", strobe, response));
      axi_write(ADDR_LAG, 32'd77, 4'(strobe), response);
      check(response == SLVERR, $sformatf("strobe %h on LAG gave %b", strobe, response));
    end
    read_expect(ADDR_WINDOW, 32'h0000_0FFF);
    read_expect(ADDR_LAG, 32'h05);

    // UNMAPPED ADDRESSES
    foreach (unmapped[i]) begin
      logic [7:0] address;
      address = unmapped[i];
      axi_write(address, 32'hFFFF_FFFF, 4'hF, response);
      check(response == SLVERR, $sformatf("write to unmapped %h gave %b", address, response));
      read_expect(address, 32'd0, SLVERR);
    end
    read_expect(ADDR_WINDOW, 32'h0000_0FFF);
    read_expect(ADDR_ENERGY, 32'h0123_0045);
    read_expect(ADDR_LAG, 32'h05);
    read_expect(ADDR_CTRL, 32'd0);

    // ADDRESS WITHOUT DATA
    awaddr = ADDR_LAG;
    wdata = 32'd61;
    wstrb = 4'hF;
    awvalid = 1'b1;
    repeat (6) begin
      cfg_edge();
      check(!awready && !wready, "write accepted without wvalid");
    end
    awvalid = 1'b0;
    wvalid = 1'b1;
    repeat (6) begin
      cfg_edge();
      check(!awready && !wready, "write accepted without awvalid");
    end
    wvalid = 1'b0;
    read_expect(ADDR_LAG, 32'h05);

    // WRITE AND READ IN ONE CYCLE
    fork
      axi_write(ADDR_LAG, 32'd44, 4'hF, response);
      axi_read(ADDR_LAG, data, response);
    join
    check(last_write_handshake == last_read_handshake, "write and read were not accepted in one cycle");
    check(data == 32'd44, $sformatf("same-cycle read of LAG returned %0d", data));
    fork
      axi_write(ADDR_WINDOW, 32'd300, 4'hF, response);
      axi_read(ADDR_WINDOW, data, response);
    join
    check(last_write_handshake == last_read_handshake, "write and read were not accepted in one cycle");
    check(data == 32'd300, $sformatf("same-cycle read of WINDOW returned %0d", data));
    fork
      axi_write(ADDR_LAG, 32'd45, 4'hF, response);
      axi_read(ADDR_WINDOW, data, response);
    join
    check(data == 32'd300, "cfg read behind a core write");
    read_expect(ADDR_LAG, 32'd45);

    // RESPONSE HELD UNTIL READY
    bready = 1'b0;
    fork
      axi_write(ADDR_TOF_SHIFT, 32'd2, 4'hF, response);
      begin
        wait (bvalid);
        awaddr = ADDR_TOF_SHIFT;
        wdata = 32'd3;
        awvalid = 1'b1;
        wvalid = 1'b1;
        repeat (5) begin
          cfg_edge();
          check(!awready && !wready, "write accepted while a response is pending");
        end
        check(bvalid === 1'b1, "bvalid dropped before bready");
        awvalid = 1'b0;
        wvalid = 1'b0;
        bready = 1'b1;
      end
    join
    rready = 1'b0;
    fork
      axi_read(ADDR_TOF_SHIFT, data, response);
      begin
        wait (rvalid);
        araddr = ADDR_WINDOW;
        arvalid = 1'b1;
        repeat (5) begin
          cfg_edge();
          check(!arready, "read accepted while a response is pending");
        end
        check(rvalid === 1'b1 && rdata == 32'd2, "read response not held until rready");
        arvalid = 1'b0;
        rready = 1'b1;
      end
    join
    check(data == 32'd2, "TOF_SHIFT read under back-pressure");

    // COUNTERS
    @(posedge clk_core);
    #1;
    accepted = 16'hFFFF;
    core_cycles(10);
    accepted = 16'h8421;
    core_cycles(3);
    accepted = '0;
    arbiter_late = '1;
    heap_late = '1;
    core_cycles(7);
    arbiter_late = '0;
    core_cycles(2);
    heap_late = '0;
    energy_reject = 1'b1;
    core_cycles(11);
    energy_reject = 1'b0;
    window_overflow = 1'b1;
    core_cycles(4);
    window_overflow = 1'b0;
    multiples = 5'd3;
    core_cycles(5);
    multiples = 5'd0;
    events = 1'b1;
    core_cycles(6);
    events = 1'b0;
    event_drops = 2'd2;
    core_cycles(2);
    event_drops = 2'd0;
    core_cycles(4);
    read_expect(ADDR_SINGLES_IN, 32'd172);
    read_expect(ADDR_LATE_LANE0, 32'd16);
    read_expect(ADDR_LATE_LANE1, LANES > 1 ? 32'd16 : 32'd0);
    read_expect(ADDR_ENERGY_REJECT, 32'd11);
    read_expect(ADDR_WINDOW_OVERFLOW, 32'd4);
    read_expect(ADDR_MULTIPLES, 32'd15);
    read_expect(ADDR_EVENTS, 32'd6);
    read_expect(ADDR_EVENT_DROPS, 32'd4);
    read_expect(ADDR_DELAYED_EVENTS, 32'd0);

    // COUNTER CLEAR
    write_ok(ADDR_MULTIPLES, 32'd0);
    read_expect(ADDR_MULTIPLES, 32'd0);
    read_expect(ADDR_EVENTS, 32'd6);
    write_ok(ADDR_EVENTS, 32'hFFFF_FFFF);
    read_expect(ADDR_EVENTS, 32'd0);
    axi_write(ADDR_SINGLES_IN, 32'd0, 4'h3, response);
    check(response == SLVERR, "partial-strobe counter clear accepted");
    read_expect(ADDR_SINGLES_IN, 32'd172);

    // CLEAR WINS OVER INCREMENT
    accepted = 16'hFFFF;
    fork
      write_ok(ADDR_SINGLES_IN, 32'd0);
      begin
        @(posedge clk_core iff (u_core_regs.write_act && core_addr == 6'h10));
        check(u_core_regs.increment[0] == 13'd16, "no increment in the clear cycle");
        #1;
        check(u_core_regs.counter[0] == 32'd0, $sformatf("clear lost to increment: %0d", u_core_regs.counter[0]));
        core_cycles(1);
        check(u_core_regs.counter[0] == 32'd16, "counting did not resume after clear");
      end
    join
    accepted = '0;
    core_cycles(4);
    axi_read(ADDR_SINGLES_IN, data, response);
    check(data % 16 == 0 && data > 0, $sformatf("SINGLES_IN after clear %0d", data));

    // SATURATION
    force u_core_regs.g_counter[0].g_present.value = 32'hFFFF_FFF5;
    force u_core_regs.g_counter[1].g_present.value = 32'hFFFF_FFFE;
    core_cycles(1);
    release u_core_regs.g_counter[0].g_present.value;
    release u_core_regs.g_counter[1].g_present.value;
    accepted = 16'hFFFF;
    arbiter_late[0] = 1'b1;
    heap_late[0] = 1'b1;
    core_cycles(3);
    accepted = '0;
    arbiter_late = '0;
    heap_late = '0;
    core_cycles(4);
    read_expect(ADDR_SINGLES_IN, 32'hFFFF_FFFF);
    read_expect(ADDR_LATE_LANE0, 32'hFFFF_FFFF);
    write_ok(ADDR_LATE_LANE0, 32'd0);
    read_expect(ADDR_LATE_LANE0, 32'd0);

    // RUN CONTROL
    check(init_starts == 0 && flushes == 0, "sequencing before any load");
    write_ok(ADDR_CTRL, 32'd1);
    core_cycles(40);
    read_expect(ADDR_CTRL, 32'd1);
    check(init_starts == 0 && !accept_en, "run without a valid time base started the lanes");

    flushes_before = flushes;
    write_ok(ADDR_TIME_BASE, 32'hFFF0_0000);
    check(time_base - 25'h1F0_0000 < 25'd40, $sformatf("time base %h after load", time_base));
    check(time_valid && initialising, "load did not start a flush");
    read_expect(ADDR_CTRL, 32'b1011);
    wait_state(1'b1, INIT_CYCLES + 100, "lanes did not start after the first load");
    check(flushes == flushes_before + 1, "first load gave no flush");
    check(init_starts == 1, $sformatf("%0d lane initialisations", init_starts));
    read_expect(ADDR_CTRL, 32'b0111);
    axi_read(ADDR_TIME_BASE, data, response);
    value = {7'd0, time_base};
    check(data[24:0] > 25'h1F0_0200 && data[24:0] < value[24:0] && data[31:25] == 0,
          $sformatf("TIME_BASE read %h, now %h", data, time_base));

    // PAUSE AND RESUME
    // The lanes run a few more slots to take what the skids hold, which are empty here.
    write_ok(ADDR_CTRL, 32'd0);
    core_cycles(2);
    check(!accept_en, "links still accepted after run cleared");
    core_cycles(8);
    check(!running, "lanes still running after run cleared");
    read_expect(ADDR_CTRL, 32'b0010);
    starts_before = init_starts;
    flushes_before = flushes;
    write_ok(ADDR_CTRL, 32'd1);
    core_cycles(2);
    check(accept_en && running, "lanes did not resume");
    check(init_starts == starts_before && flushes == flushes_before, "resume initialised the lanes again");

    // LOAD WHILE RUNNING
    write_ok(ADDR_TIME_BASE, 32'h0155_5555);
    check(!accept_en, "load did not stop the lanes");
    wait_state(1'b1, INIT_CYCLES + 100, "lanes did not restart after a load");
    check(flushes == flushes_before + 1 && init_starts == starts_before + 1, "load while running: no flush or no init");
    read_expect(ADDR_FLUSHED, 32'(flushed_expected));

    // LOAD WHILE STOPPED
    write_ok(ADDR_CTRL, 32'd0);
    starts_before = init_starts;
    write_ok(ADDR_TIME_BASE, 32'd7);
    core_cycles(INIT_CYCLES + 100);
    check(init_starts == starts_before + 1 && !accept_en, "load while stopped: no re-initialisation, or lanes started");
    read_expect(ADDR_CTRL, 32'b0010);
    write_ok(ADDR_TIME_BASE, 32'd8);
    core_cycles(INIT_CYCLES + 100);
    read_expect(ADDR_FLUSHED, 32'(flushed_expected));
    write_ok(ADDR_CTRL, 32'd1);
    wait_state(1'b1, 100, "lanes did not start after run");
    check(init_starts == starts_before + 2, "run after a load initialised the lanes again");

    // LOAD DURING INITIALISATION
    write_ok(ADDR_TIME_BASE, 32'd100);
    core_cycles(40);
    check(lane_init_busy != 0, "initialisation not running");
    write_ok(ADDR_TIME_BASE, 32'd200);
    wait_state(1'b1, 3 * INIT_CYCLES, "lanes did not start after a load during initialisation");
    check(flushes == flushes_before + 5, $sformatf("flush count %0d", flushes - flushes_before));
    read_expect(ADDR_FLUSHED, 32'(flushed_expected));
    write_ok(ADDR_LAG, 32'd100);
    core_cycles(20);

    // SECOND LOAD ACROSS THE END OF A FLUSH
    for (int gap = 0; gap < 12; gap++) begin
      write_ok(ADDR_TIME_BASE, 32'd300);
      repeat (gap) cfg_edge();
      write_ok(ADDR_TIME_BASE, 32'd400);
      wait_state(1'b1, 3 * INIT_CYCLES, $sformatf("lanes did not restart, gap %0d", gap));
    end
    read_expect(ADDR_FLUSHED, 32'(flushed_expected));

    // CORE RESET ALONE
    write_ok(ADDR_WINDOW, 32'd123);
    core_port_n = 1'b0;
    flushed_expected = 0;
    core_cycles(3);
    check(!accept_en && !running, "lanes run during core reset");
    axi_write(ADDR_LAG, 32'd9, 4'hF, response);
    check(response == SLVERR, "LAG write during core reset not refused");
    axi_read(ADDR_CTRL, data, response);
    check(response == SLVERR && data == 0, "CTRL read during core reset not refused");
    axi_write(ADDR_TIME_BASE, 32'd9, 4'hF, response);
    check(response == SLVERR && !time_valid, "TIME_BASE write during core reset");
    axi_write(ADDR_SINGLES_IN, 32'd0, 4'hF, response);
    check(response == SLVERR, "counter clear during core reset not refused");
    read_expect(ADDR_WINDOW, 32'd123);
    write_ok(ADDR_TOF_SHIFT, 32'd9);
    read_expect(ADDR_TOF_SHIFT, 32'd9);
    core_port_n = 1'b1;
    core_cycles(4);
    read_expect(ADDR_CTRL, 32'd0);
    read_expect(ADDR_LAG, 32'd32);
    read_expect(ADDR_WINDOW, 32'd123);
    read_expect(ADDR_FLUSHED, 32'd0);

    // CFG RESET ALONE
    write_ok(ADDR_LAG, 32'd50);
    write_ok(ADDR_TIME_BASE, 32'd1000);
    write_ok(ADDR_CTRL, 32'd1);
    wait_state(1'b1, INIT_CYCLES + 100, "lanes did not start before the cfg reset");
    @(posedge clk_core);
    #3;
    cfg_port_n = 1'b0;
    awvalid = 1'b1;
    wvalid = 1'b1;
    awaddr = ADDR_CTRL;
    wdata = 32'd0;
    wstrb = 4'hF;
    arvalid = 1'b1;
    araddr = ADDR_LAG;
    repeat (12) begin
      core_cycles(1);
      check(!awready && !wready && !arready && !bvalid && !rvalid, "AXI handshake during cfg reset");
      check(accept_en && running, "cfg reset stopped the lanes");
    end
    check(window_bins == 12'd256 && tof_shift == 4'd4 && separation == 5'd8, "settings not back to defaults");
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    cfg_port_n = 1'b1;
    wait (cfg_rst_n);
    cfg_edge();
    read_expect(ADDR_LAG, 32'd50);
    read_expect(ADDR_CTRL, 32'b0111);
    read_expect(ADDR_WINDOW, 32'd256);

    core_cycles(10);
    check(acts == requests && requests > 50, $sformatf("%0d core requests, %0d acts", requests, acts));
    $display("cfg_regs_tb: %0d checks, %0d errors, %0d flushes, %0d initialisations", checks, errors, flushes, init_starts);
    if (errors != 0) begin
      $fatal(1, "cfg_regs_tb FAILED");
    end
    $display("cfg_regs_tb PASSED");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "cfg_regs_tb timed out");
  end

endmodule
