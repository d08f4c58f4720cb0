// Core reset release, one flop for each unit that the core reset clears.
module core_reset_release #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              clear_n,     // common reset only
  input  logic              rst_in_n,
  input  logic              hold,
  input  logic              test_mode,
  input  logic              test_rst_n,
  output logic [COPIES-1:0] rst_out_n
);

  logic [COPIES-1:0] release_q;

  // Every copy sees the same inputs, so all units leave reset on the same edge. A core reset alone
  // reaches the copies on a clk_core edge, which keeps its assertion a timed path into the flops
  // that the cfg domain reads.
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      release_q <= '0;
    end else begin
      release_q <= {COPIES{rst_in_n && !hold}};
    end
  end

  assign rst_out_n = test_mode ? {COPIES{test_rst_n}} : release_q;

endmodule
