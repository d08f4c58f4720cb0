// Four-state check that no control output of the block is unknown once a reset has ended.
`timescale 1ns / 1ps
module reset_xcheck_tb;
  import budgie_pkg::*;

  logic                         clk_core;
  logic                         rst_core_n;
  logic                         rst_cfg_n;
  logic [SECTORS-1:0]           sl_ready;
  logic                         ev_valid;
  logic [EVENT_W-1:0]           ev_data;
  logic                         clk_cfg_out;
  logic                         s_axi_awready;
  logic                         s_axi_wready;
  logic [1:0]                   s_axi_bresp;
  logic                         s_axi_bvalid;
  logic                         s_axi_arready;
  logic [31:0]                  s_axi_rdata;
  logic [1:0]                   s_axi_rresp;
  logic                         s_axi_rvalid;
  logic [15:0]                  scan_out;
  int                           errors;

  budgie_cp dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .rst_cfg_n    (rst_cfg_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out),
    .sl_valid     ('0),
    .sl_ready     (sl_ready),
    .sl_data      ('0),
    .ev_valid     (ev_valid),
    .ev_data      (ev_data),
    .clk_cfg_out  (clk_cfg_out),
    .s_axi_awaddr ('0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata  ('0),
    .s_axi_wstrb  ('0),
    .s_axi_wvalid (1'b0),
    .s_axi_wready (s_axi_wready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (1'b1),
    .s_axi_araddr ('0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (1'b1)
  );

  // CLOCK
  initial begin
    clk_core = 1'b0;
    forever #4 clk_core = !clk_core;
  end

  // CONTROL OUTPUTS
  function automatic logic control_unknown();
    return $isunknown({sl_ready, ev_valid, clk_cfg_out, s_axi_awready, s_axi_wready, s_axi_bvalid,
                       s_axi_arready, s_axi_rvalid, scan_out});
  endfunction

  // Sampled in both clock phases, because clk_cfg_out is only high while clk_core is high.
  task automatic watch(input string phase, input int cycles);
    repeat (2 * cycles) begin
      @(clk_core);
      #1;
      if (control_unknown()) begin
        errors++;
        $display("FAIL %s: control output unknown at %0t (sl_ready %b ev_valid %b clk_cfg_out %b awready %b wready %b bvalid %b arready %b rvalid %b)",
                 phase, $time, sl_ready, ev_valid, clk_cfg_out, s_axi_awready, s_axi_wready, s_axi_bvalid,
                 s_axi_arready, s_axi_rvalid);
      end
    end
  endtask

  // SEQUENCE
  // Power-up with both resets low, then each reset alone, each released after the other side.
  initial begin
    errors = 0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (8) @(negedge clk_core);
    rst_cfg_n = 1'b1;
    repeat (3) @(negedge clk_core);
    rst_core_n = 1'b1;
    watch("after both resets", 64);

    rst_core_n = 1'b0;
    watch("during the core reset alone", 8);
    rst_core_n = 1'b1;
    watch("after the core reset alone", 32);

    rst_cfg_n = 1'b0;
    watch("during the cfg reset alone", 8);
    rst_cfg_n = 1'b1;
    watch("after the cfg reset alone", 32);

    if (errors == 0) begin
      $display("reset_xcheck: no control output unknown after reset");
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL reset_xcheck: %0d half cycles with an unknown control output", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
