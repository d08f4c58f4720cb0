// Core reset release, one flop for each unit that the core reset clears.
module core_reset_release #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_in_n,
  input  logic              hold,
  input  logic              test_mode,
  input  logic              test_rst_n,
  output logic [COPIES-1:0] rst_out_n
);

  logic [COPIES-1:0] release_q;

  // Every copy sees the same inputs, so all units leave reset on the same edge.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_q <= '0;
    end else begin
      release_q <= {COPIES{!hold}};
    end
  end

  assign rst_out_n = test_mode ? {COPIES{test_rst_n}} : release_q;

endmodule
