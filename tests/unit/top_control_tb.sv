`timescale 1ns / 1ps

module top_control_tb;

  parameter int LANES = 2;

  import budgie_pkg::*;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_TIME_BASE = 8'h08;
  localparam logic [7:0] ADDR_LAG = 8'h0C;
  localparam logic [7:0] ADDR_WINDOW = 8'h10;
  localparam logic [7:0] ADDR_SINGLES_IN = 8'h40;
  localparam logic [7:0] ADDR_FLUSHED = 8'h60;

  // PORTS
  logic                         clk_core = 1'b0;
  logic                         rst_core_n;
  logic                         rst_cfg_n;
  logic                         test_mode = 1'b0;
  logic                         scan_en = 1'b0;
  logic [15:0]                  scan_in = '0;
  logic [15:0]                  scan_out;
  logic [SECTORS-1:0]           sl_valid = '0;
  logic [SECTORS-1:0]           sl_ready;
  logic [SECTORS*SINGLE_W-1:0]  sl_data = '0;
  logic                         ev_valid;
  logic [EVENT_W-1:0]           ev_data;
  logic                         clk_cfg_out;
  logic [7:0]                   awaddr = '0;
  logic                         awvalid = 1'b0;
  logic                         awready;
  logic [31:0]                  wdata = '0;
  logic [3:0]                   wstrb = '0;
  logic                         wvalid = 1'b0;
  logic                         wready;
  logic [1:0]                   bresp;
  logic                         bvalid;
  logic                         bready = 1'b1;
  logic [7:0]                   araddr = '0;
  logic                         arvalid = 1'b0;
  logic                         arready;
  logic [31:0]                  rdata;
  logic [1:0]                   rresp;
  logic                         rvalid;
  logic                         rready = 1'b1;

  always #4 clk_core = !clk_core;

  budgie_cp #(
    .LANES(LANES)
  ) dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .rst_cfg_n    (rst_cfg_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .sl_valid     (sl_valid),
    .sl_ready     (sl_ready),
    .sl_data      (sl_data),
    .ev_valid     (ev_valid),
    .ev_data      (ev_data),
    .clk_cfg_out  (clk_cfg_out),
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
    .s_axi_rready (rready)
  );

  // BOOKKEEPING
  int errors = 0;
  int checks = 0;

  task automatic check(input logic condition, input string message);
    checks++;
    if (condition !== 1'b1) begin
      errors++;
      $error("%0t: %s", $time, message);
    end
  endtask

  // CONTROL OUTPUTS KNOWN
  logic outputs_checked = 1'b0;

  always @(negedge clk_core) begin
    if (outputs_checked) begin
      if ($isunknown({sl_ready, ev_valid, awready, wready, bvalid, arready, rvalid, clk_cfg_out, scan_out})) begin
        errors++;
        $error("%0t: unknown control output", $time);
      end
      if ((bvalid === 1'b1 && $isunknown(bresp)) || (rvalid === 1'b1 && $isunknown({rresp, rdata}))) begin
        errors++;
        $error("%0t: unknown AXI response", $time);
      end
    end
  end

  // CLK_CFG ACTIVITY
  int cfg_edges = 0;

  always @(posedge clk_cfg_out) begin
    cfg_edges++;
  end

  task automatic expect_cfg_clock(input logic running_expected, input string message);
    int count_before;
    count_before = cfg_edges;
    repeat (8) @(posedge clk_core);
    #1;
    if (running_expected) begin
      check(cfg_edges - count_before == 4, $sformatf("%s: %0d clk_cfg edges in 8 cycles", message, cfg_edges - count_before));
    end else begin
      check(cfg_edges == count_before, $sformatf("%s: clk_cfg runs", message));
    end
  endtask

  // SECTOR TRAFFIC
  logic   traffic_on = 1'b0;
  longint accepted_total = 0;

  always @(posedge clk_core) begin
    for (int k = 0; k < SECTORS; k++) begin
      logic       offer;
      logic [SINGLE_W-1:0] single;
      offer = sl_valid[k];
      if (sl_valid[k] && sl_ready[k]) begin
        accepted_total++;
        offer = 1'b0;
      end
      if (!offer && traffic_on && $urandom_range(0, 7) == 0) begin
        offer = 1'b1;
        single[59:35] = dut.u_time_base.time_base - 25'($urandom_range(0, 12));
        single[34:26] = 9'($urandom);
        single[25:16] = 10'($urandom);
        single[15:5] = 11'($urandom);
        single[4:0] = 5'($urandom);
        sl_data[k*SINGLE_W +: SINGLE_W] <= single;
      end
      sl_valid[k] <= offer;
    end
  end

  // AXI MASTER
  task automatic cfg_edge();
    @(posedge clk_cfg_out);
    #1;
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, output logic [1:0] response);
    awaddr = address;
    wdata = data;
    wstrb = 4'hF;
    awvalid = 1'b1;
    wvalid = 1'b1;
    do begin
      cfg_edge();
    end while (!awready);
    cfg_edge();
    awvalid = 1'b0;
    wvalid = 1'b0;
    while (!bvalid) begin
      cfg_edge();
    end
    response = bresp;
    cfg_edge();
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    araddr = address;
    arvalid = 1'b1;
    do begin
      cfg_edge();
    end while (!arready);
    cfg_edge();
    arvalid = 1'b0;
    while (!rvalid) begin
      cfg_edge();
    end
    data = rdata;
    response = rresp;
    cfg_edge();
  endtask

  task automatic write_ok(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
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

  task automatic start_lanes(input logic [31:0] base);
    logic [31:0] data;
    logic [1:0] response;
    int polls;
    write_ok(ADDR_TIME_BASE, base);
    write_ok(ADDR_CTRL, 32'd1);
    polls = 0;
    do begin
      core_cycles(50);
      axi_read(ADDR_CTRL, data, response);
      polls++;
    end while (data != 32'b0111 && polls < 40);
    check(data == 32'b0111, $sformatf("lanes not running, CTRL %b", data));
  endtask

  task automatic stop_traffic_and_drain();
    traffic_on = 1'b0;
    core_cycles(40);
  endtask

  // COMMON RESET WATCH
  // After a reset of both ports the core must not leave reset before the cfg domain has.
  logic common_watch = 1'b0;

  always @(posedge clk_core) begin
    if (common_watch && dut.core_rst_n === 1'b1 && dut.cfg_rst_n !== 1'b1) begin
      errors++;
      $error("%0t: core left reset before the cfg domain", $time);
    end
  end

  // FLUSH WATCH
  int flush_seen = 0;
  int flushed_expected = 0;

  // The merge and the window are emptied in every flushing cycle, skids and heaps in the flush cycle.
  always @(posedge clk_core) begin
    if (dut.core_rst_n && dut.flushing) begin
      flushed_expected += int'(dut.merge_held) + int'(dut.window_held);
    end
    if (dut.core_rst_n && dut.flush) begin
      flush_seen++;
      for (int k = 0; k < SECTORS; k++) begin
        flushed_expected += int'(dut.skid_held[k]);
      end
      for (int l = 0; l < LANES; l++) begin
        flushed_expected += int'(dut.heap_held[l]);
      end
    end
  end

  // TESTS
  logic [31:0] data;
  logic [1:0]  response;
  int          count_before;

  initial begin
    // POWER-UP WITH BOTH RESETS LOW
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    common_watch = 1'b1;
    core_cycles(6);
    outputs_checked = 1'b1;
    core_cycles(1);
    check(sl_ready == '0 && !ev_valid, "link or event outputs active in reset");
    expect_cfg_clock(1'b0, "both resets low");
    rst_core_n = 1'b1;
    core_cycles(4);
    expect_cfg_clock(1'b1, "core reset port released");
    core_cycles(30);
    check(dut.core_rst_n === 1'b0, "core left reset while rst_cfg_n is low");
    check(!awready && !arready && !bvalid && !rvalid, "AXI active while cfg in reset");
    rst_cfg_n = 1'b1;
    read_expect(ADDR_ID, {16'hBC01, 8'd0, 8'(LANES)});
    read_expect(ADDR_CTRL, 32'd0);
    common_watch = 1'b0;

    // START AND TRAFFIC
    write_ok(ADDR_WINDOW, 32'd300);
    write_ok(ADDR_LAG, 32'd40);
    start_lanes(32'd1000);
    check(sl_ready == '1, $sformatf("sl_ready %h while running", sl_ready));
    traffic_on = 1'b1;
    core_cycles(400);
    stop_traffic_and_drain();
    check(accepted_total > 200, $sformatf("only %0d singles accepted", accepted_total));
    read_expect(ADDR_SINGLES_IN, 32'(accepted_total));

    // TIME-BASE LOAD IN MID-TRAFFIC
    write_ok(ADDR_FLUSHED, 32'd0);
    flushed_expected = 0;
    flush_seen = 0;
    traffic_on = 1'b1;
    core_cycles(300);
    write_ok(ADDR_TIME_BASE, 32'h40_0000);
    core_cycles(4);
    check(sl_ready == '0, "links ready during the flush");
    wait (flush_seen == 1);
    core_cycles(1);
    check(dut.merge_held == 0 && dut.window_held == 0 && dut.skid_held == '0, "units not empty after the flush");
    check(flushed_expected > 0, "nothing held at the flush");
    read_expect(ADDR_CTRL, 32'b1011);
    read_expect(ADDR_FLUSHED, 32'(flushed_expected));
    count_before = 0;
    while (dut.u_time_base.state != 2'd3 && count_before < 2000) begin
      core_cycles(1);
      count_before++;
    end
    core_cycles(2);
    check(sl_ready != '0, "links not ready after the restart");
    stop_traffic_and_drain();
    read_expect(ADDR_SINGLES_IN, 32'(accepted_total));

    // LOADS WHILE PAUSED
    traffic_on = 1'b1;
    core_cycles(300);
    write_ok(ADDR_CTRL, 32'd0);
    stop_traffic_and_drain();
    write_ok(ADDR_FLUSHED, 32'd0);
    flushed_expected = 0;
    flush_seen = 0;
    write_ok(ADDR_TIME_BASE, 32'h50_0000);
    wait (flush_seen == 1);
    core_cycles(600);
    check(flushed_expected > 0, "nothing held when paused");
    read_expect(ADDR_FLUSHED, 32'(flushed_expected));
    count_before = flushed_expected;
    write_ok(ADDR_TIME_BASE, 32'h60_0000);
    wait (flush_seen == 2);
    core_cycles(600);
    read_expect(ADDR_FLUSHED, 32'(count_before));
    read_expect(ADDR_CTRL, 32'b0010);
    write_ok(ADDR_CTRL, 32'd1);
    core_cycles(20);
    check(sl_ready == '1, "links not ready after resuming");

    // CORE RESET ALONE IN MID-TRAFFIC
    traffic_on = 1'b1;
    core_cycles(123);
    #3;
    rst_core_n = 1'b0;
    #1;
    check(sl_ready == '0 && !ev_valid, "links still ready at core reset");
    accepted_total = 0;
    expect_cfg_clock(1'b1, "core reset alone");
    axi_read(ADDR_CTRL, data, response);
    check(response == SLVERR && data == 0, "CTRL read during core reset");
    axi_write(ADDR_LAG, 32'd9, response);
    check(response == SLVERR, "LAG write during core reset");
    read_expect(ADDR_WINDOW, 32'd300);
    write_ok(ADDR_WINDOW, 32'd310);
    check(sl_ready == '0, "links ready during core reset");
    @(posedge clk_cfg_out);
    #2;
    rst_core_n = 1'b1;
    read_expect(ADDR_CTRL, 32'd0);
    read_expect(ADDR_LAG, 32'd32);
    read_expect(ADDR_WINDOW, 32'd310);
    core_cycles(200);
    check(sl_ready == '0, "links ready after core reset without a time-base load");
    start_lanes(32'h10_0000);
    core_cycles(300);
    stop_traffic_and_drain();
    read_expect(ADDR_SINGLES_IN, 32'(accepted_total));

    // CFG RESET ALONE IN MID-TRAFFIC
    traffic_on = 1'b1;
    core_cycles(77);
    #5;
    rst_cfg_n = 1'b0;
    count_before = accepted_total;
    for (int i = 0; i < 40; i++) begin
      core_cycles(1);
      check(!awready && !wready && !arready && !bvalid && !rvalid, "AXI active during cfg reset");
    end
    expect_cfg_clock(1'b1, "cfg reset alone");
    check(accepted_total > count_before, "traffic stopped during cfg reset");
    check(dut.window_bins == 12'd256, "WINDOW not back to its default");
    @(posedge clk_core);
    #2;
    rst_cfg_n = 1'b1;
    cfg_edge();
    arvalid = 1'b1;
    araddr = ADDR_CTRL;
    while (!arready) begin
      cfg_edge();
    end
    cfg_edge();
    arvalid = 1'b0;
    while (!rvalid) begin
      cfg_edge();
    end
    check(rresp == OKAY && rdata == 32'b0111, $sformatf("first access after cfg reset: %b %h", rresp, rdata));
    cfg_edge();
    read_expect(ADDR_LAG, 32'd32);
    read_expect(ADDR_WINDOW, 32'd256);
    stop_traffic_and_drain();
    read_expect(ADDR_SINGLES_IN, 32'(accepted_total));

    // COMMON RESET WITH A REQUEST IN FLIGHT
    traffic_on = 1'b1;
    core_cycles(50);
    fork : in_flight
      axi_write(ADDR_TIME_BASE, 32'd5, response);
      begin
        @(posedge dut.core_req);
        #1;
        rst_core_n = 1'b0;
        rst_cfg_n = 1'b0;
      end
    join_any
    disable in_flight;
    awvalid = 1'b0;
    wvalid = 1'b0;
    common_watch = 1'b1;
    accepted_total = 0;
    core_cycles(10);
    check(dut.core_req === 1'b1 && dut.core_we === 1'b1, "no stale request held through the reset");
    expect_cfg_clock(1'b0, "both resets low");
    rst_core_n = 1'b1;
    core_cycles(6);
    check(dut.core_req === 1'b0, "stale request not cleared once clk_cfg restarted");
    core_cycles(40);
    check(dut.core_rst_n === 1'b0 && sl_ready == '0, "core left reset while rst_cfg_n is low");
    rst_cfg_n = 1'b1;
    read_expect(ADDR_CTRL, 32'd0);
    common_watch = 1'b0;
    core_cycles(20);
    check(sl_ready == '0, "links ready after a common reset");

    // RESET PORTS RELEASED IN THE OTHER ORDER
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    common_watch = 1'b1;
    core_cycles(5);
    rst_cfg_n = 1'b1;
    core_cycles(20);
    check(dut.cfg_rst_n === 1'b1 && dut.core_rst_n === 1'b0, "cfg did not leave reset alone");
    read_expect(ADDR_WINDOW, 32'd256);
    read_expect(ADDR_LAG, 32'd0, SLVERR);
    rst_core_n = 1'b1;
    read_expect(ADDR_LAG, 32'd32);
    common_watch = 1'b0;
    traffic_on = 1'b0;

    // SCAN MODES
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_core_n = 1'b0;
    #1;
    check(dut.core_rst_n === 1'b0 && dut.cfg_rst_n === 1'b1, "test_mode does not pass the core reset port");
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b0;
    #1;
    check(dut.core_rst_n === 1'b1 && dut.cfg_rst_n === 1'b0, "test_mode does not pass the cfg reset port");
    rst_cfg_n = 1'b1;
    count_before = cfg_edges;
    core_cycles(10);
    check(cfg_edges - count_before == 10, "clk_cfg is not clk_core with scan_en high");
    scan_en = 1'b0;
    test_mode = 1'b0;
    core_cycles(10);

    $display("top_control_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "top_control_tb FAILED");
    end
    $display("top_control_tb PASSED");
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "top_control_tb timed out");
  end

endmodule
