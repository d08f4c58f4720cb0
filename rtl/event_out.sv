// Event port register on the east edge.
module event_out
  import budgie_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,
  input  logic               in_valid,
  input  logic [EVENT_W-1:0] in_data,
  output logic               ev_valid,
  output logic [EVENT_W-1:0] ev_data
);

  // An event still in the window's register when a flush starts is dropped here, and the window
  // counts its singles as flushed. Only the event already on the port goes out.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
    end else begin
      ev_valid <= in_valid && !flush;
    end
  end

  // The data bits hold their last value between events, so they need no reset.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      ev_data <= {1'b0, in_data[EVENT_W-2:0]};
    end
  end

endmodule
