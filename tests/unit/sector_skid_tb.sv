module sector_skid_tb;
  import budgie_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic flush = 1'b0;
  logic accept_en = 1'b0;
  logic sl_valid = 1'b0;
  logic [SINGLE_W-1:0] sl_data = '0;
  logic sl_ready;
  logic out_valid;
  logic [SINGLE_W-1:0] out_data;
  logic out_take = 1'b0;
  logic [1:0] held;

  always #4 clk = ~clk;

  sector_skid dut (.*);

  logic [SINGLE_W-1:0] queue[$];
  int errors = 0;
  int accepted = 0;
  int taken = 0;
  int flushed = 0;
  int full_cycles = 0;
  bit ready_allowed = 1'b0;

  // Reference queue and the registered ready rule, checked just before each edge.
  always @(posedge clk) begin
    if (rst_n) begin
      bit push;
      bit pop;
      int size_after;
      push = sl_valid && sl_ready;
      pop = out_take && queue.size() > 0;
      if (sl_ready !== ready_allowed) begin
        $error("ready %b, expected %b from the previous cycle", sl_ready, ready_allowed);
        errors++;
      end
      if (out_valid !== (queue.size() > 0)) begin
        $error("out_valid %b with %0d queued", out_valid, queue.size());
        errors++;
      end else if (out_valid && out_data !== queue[0]) begin
        $error("head %h, expected %h", out_data, queue[0]);
        errors++;
      end
      if (flush) begin
        if (held !== 2'(queue.size() + (push ? 1 : 0))) begin
          $error("held %0d, expected %0d", held, queue.size() + (push ? 1 : 0));
          errors++;
        end
        flushed += queue.size() + (push ? 1 : 0);
        accepted += push ? 1 : 0;
        queue.delete();
        ready_allowed = 1'b0;
      end else begin
        if (pop) begin
          void'(queue.pop_front());
          taken++;
        end
        if (push) begin
          queue.push_back(sl_data);
          accepted++;
        end
        if (queue.size() > 2) begin
          $error("skid accepted a third single");
          errors++;
        end
        if (queue.size() == 2) full_cycles++;
        ready_allowed = accept_en && queue.size() < 2;
      end
    end
  end

  initial begin
    int seed;
    seed = 0;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (20000) begin
      @(posedge clk);
      #1;
      accept_en = $urandom_range(0, 19) != 0;
      flush = $urandom_range(0, 199) == 0;
      sl_valid = $urandom_range(0, 3) != 0;
      sl_data = {$urandom, $urandom};
      out_take = out_valid ? $urandom_range(0, 2) != 0 : $urandom_range(0, 9) == 0;
    end
    @(posedge clk);
    if (accepted != taken + flushed + queue.size()) begin
      $error("accepted %0d, taken %0d, flushed %0d, left %0d", accepted, taken, flushed, queue.size());
      errors++;
    end
    if (full_cycles == 0 || flushed == 0) begin
      $error("the full or flush case was not exercised");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS sector_skid_tb: %0d accepted, %0d taken, %0d flushed, %0d full cycles", accepted, taken, flushed,
               full_cycles);
    end else begin
      $error("FAIL sector_skid_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
