// Shifts a seeded random stream through every scan chain of the gate netlist and checks each output.
`timescale 1ns / 1ps
module scan_shift_tb;
  import scan_chains_pkg::*;

  localparam real PERIOD_NS = 40.0;
  localparam int  FLUSH = 256;
  localparam int  REPORTED_MISSES = 10;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) result = LENGTH[chain] > result ? LENGTH[chain] : result;
    return result;
  endfunction

  localparam int CYCLES = longest() + FLUSH;

  logic              clk_core;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stream [CYCLES];
  int                checks [CHAINS];
  int                misses [CHAINS];
  int                seed;
  int                failed;

  // The resets are held inactive and test_mode bypasses their synchronisers, so no flop is held in
  // reset. scan_en opens every clock gate, the clk_cfg gate included.
  budgie_cp dut (
    .clk_core     (clk_core),
    .rst_core_n   (1'b1),
    .rst_cfg_n    (1'b1),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .sl_valid     ('0),
    .sl_ready     (),
    .sl_data      ('0),
    .ev_valid     (),
    .ev_data      (),
    .clk_cfg_out  (),
    .s_axi_awaddr ('0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_wdata  ('0),
    .s_axi_wstrb  ('0),
    .s_axi_wvalid (1'b0),
    .s_axi_wready (),
    .s_axi_bresp  (),
    .s_axi_bvalid (),
    .s_axi_bready (1'b0),
    .s_axi_araddr ('0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_rdata  (),
    .s_axi_rresp  (),
    .s_axi_rvalid (),
    .s_axi_rready (1'b0)
  );

  // CLOCK
  initial begin
    clk_core = 1'b0;
    forever #(PERIOD_NS / 2) clk_core = !clk_core;
  end

  // STREAM
  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    process::self().srandom(seed);
    foreach (stream[cycle]) stream[cycle] = CHAINS'($urandom());
  end

  // Input and delay that a chain's output follows over the last FLUSH cycles, for a chain that missed.
  logic [CYCLES-1:0] seen [CHAINS];

  function automatic string follows(int chain);
    for (int source = 0; source < CHAINS; source++)
      for (int delay = 0; delay <= CYCLES - FLUSH; delay++) begin
        bit same = 1;
        for (int cycle = CYCLES - FLUSH; cycle < CYCLES && same; cycle++)
          same = seen[chain][cycle] === (stream[cycle - delay][source] ^ INVERTED[chain]);
        if (same) return $sformatf("follows scan_in[%0d] by %0d cycles", source, delay);
      end
    return "follows no scan input";
  endfunction

  // SHIFT
  // In cycle n (after the nth rising edge) scan_in carries stream[n] and scan_out of a chain of
  // length L must carry stream[n - L]. Outputs are sampled and inputs changed a quarter period
  // after the edge.
  initial begin
    scan_in = 'x;
    #(PERIOD_NS / 4);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if (cycle < LENGTH[chain]) continue;
        checks[chain]++;
        if (scan_out[chain] !== (stream[cycle - LENGTH[chain]][chain] ^ INVERTED[chain])) begin
          misses[chain]++;
          if (misses[chain] <= REPORTED_MISSES)
            $error("scan_out[%0d] is %b in cycle %0d, expected %b", chain, scan_out[chain], cycle,
                   stream[cycle - LENGTH[chain]][chain] ^ INVERTED[chain]);
        end
      end
      scan_in = stream[cycle];
      @(posedge clk_core);
      #(PERIOD_NS / 4);
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checks[chain] < FLUSH) $fatal(1, "scan_out[%0d] was checked %0d times only", chain, checks[chain]);
      if (misses[chain] != 0) begin
        failed++;
        $error("chain %0d: %0d misses in %0d checks; of length %0d, its output %s",
               chain, misses[chain], checks[chain], LENGTH[chain], follows(chain));
      end else begin
        $display("chain %0d: length %0d, %0d checks", chain, LENGTH[chain], checks[chain]);
      end
    end
    if (failed != 0) $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    $display("BENCH PASS");
    $finish;
  end

endmodule
