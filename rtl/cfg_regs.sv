// AXI4-Lite register slave and coincidence settings on clk_cfg.
module cfg_regs #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,       // synchroniser output, low as soon as rst_cfg_n falls

  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [7:0]  s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic [11:0] window_bins,
  output logic [9:0]  energy_low,
  output logic [9:0]  energy_high,
  output logic [4:0]  separation,
  output logic [3:0]  tof_shift,

  output logic        core_req,
  output logic        core_we,
  output logic [5:0]  core_addr,        // word address
  output logic [31:0] core_wdata,
  input  logic        core_ack,         // the core served the request
  input  logic [31:0] core_rdata
);

  // WORD ADDRESSES
  localparam logic [5:0] WORD_ID = 6'h00;
  localparam logic [5:0] WORD_CTRL = 6'h01;
  localparam logic [5:0] WORD_LAG = 6'h03;
  localparam logic [5:0] WORD_WINDOW = 6'h04;
  localparam logic [5:0] WORD_ENERGY = 6'h05;
  localparam logic [5:0] WORD_SEPARATION = 6'h06;
  localparam logic [5:0] WORD_TOF_SHIFT = 6'h07;
  localparam logic [5:0] WORD_DELAY_OFFSET = 6'h08;
  localparam logic [5:0] WORD_COUNTER_FIRST = 6'h10;
  localparam logic [5:0] WORD_COUNTER_LAST = 6'h1A;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [15:0] ID_CODE = 16'hBC01;
  localparam logic [7:0] REVISION = 8'd0;

  // ADDRESS DECODE
  function automatic logic is_local(input logic [5:0] word);
    return word == WORD_ID || (word >= WORD_WINDOW && word <= WORD_DELAY_OFFSET);
  endfunction

  function automatic logic is_core(input logic [5:0] word);
    return (word >= WORD_CTRL && word <= WORD_LAG) || (word >= WORD_COUNTER_FIRST && word <= WORD_COUNTER_LAST);
  endfunction

  logic        write_ready;
  logic        write_held;
  logic        write_waiting;
  logic [5:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        bvalid;
  logic [1:0]  bresp;

  logic        read_ready;
  logic        read_held;
  logic        read_waiting;
  logic [5:0]  read_word;
  logic        rvalid;
  logic [1:0]  rresp;
  logic [31:0] rdata;

  logic        write_issue;
  logic        write_to_core;
  logic        write_to_local;
  logic        read_issue;
  logic        read_to_core;
  logic [31:0] local_rdata;

  // ISSUE CONDITIONS
  // A held write goes first, so a read accepted in the same cycle sees the new value.
  assign write_issue = write_held && !write_waiting;
  assign write_to_core = write_issue && write_strobe == 4'hF && is_core(write_word);
  assign write_to_local = write_issue && write_strobe == 4'hF && is_local(write_word);
  assign read_issue = read_held && !read_waiting && (!write_held || write_waiting);
  assign read_to_core = read_issue && is_core(read_word);

  // WRITE CHANNEL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ready <= 1'b0;
      write_held <= 1'b0;
      write_waiting <= 1'b0;
      write_word <= '0;
      write_data <= '0;
      write_strobe <= '0;
      bvalid <= 1'b0;
      bresp <= RESP_OKAY;
    end else begin
      write_ready <= !write_ready && s_axi_awvalid && s_axi_wvalid && !write_held && !bvalid;

      if (write_ready) begin
        write_held <= 1'b1;
        write_word <= s_axi_awaddr[7:2];
        write_data <= s_axi_wdata;
        write_strobe <= s_axi_wstrb;
      end

      if (write_to_core) begin
        write_waiting <= 1'b1;
      end else if (write_issue) begin
        write_held <= 1'b0;
        bvalid <= 1'b1;
        bresp <= write_to_local ? RESP_OKAY : RESP_SLVERR;
      end

      if (write_waiting) begin
        write_waiting <= 1'b0;
        write_held <= 1'b0;
        bvalid <= 1'b1;
        bresp <= core_ack ? RESP_OKAY : RESP_SLVERR;
      end

      if (bvalid && s_axi_bready) begin
        bvalid <= 1'b0;
      end
    end
  end

  // READ CHANNEL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      read_held <= 1'b0;
      read_waiting <= 1'b0;
      read_word <= '0;
      rvalid <= 1'b0;
      rresp <= RESP_OKAY;
      rdata <= '0;
    end else begin
      read_ready <= !read_ready && s_axi_arvalid && !read_held && !rvalid;

      if (read_ready) begin
        read_held <= 1'b1;
        read_word <= s_axi_araddr[7:2];
      end

      if (read_to_core) begin
        read_waiting <= 1'b1;
      end else if (read_issue) begin
        read_held <= 1'b0;
        rvalid <= 1'b1;
        rresp <= is_local(read_word) ? RESP_OKAY : RESP_SLVERR;
        rdata <= local_rdata;
      end

      if (read_waiting) begin
        read_waiting <= 1'b0;
        read_held <= 1'b0;
        rvalid <= 1'b1;
        rresp <= core_ack ? RESP_OKAY : RESP_SLVERR;
        rdata <= core_ack ? core_rdata : '0;
      end

      if (rvalid && s_axi_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  // The logic enters reset on the clk_cfg edge after rst_cfg_n falls, so the handshake outputs
  // are also held low from the synchroniser, and no transfer completes on that edge.
  assign s_axi_awready = write_ready && port_rst_n;
  assign s_axi_wready = write_ready && port_rst_n;
  assign s_axi_bvalid = bvalid && port_rst_n;
  assign s_axi_bresp = bresp;
  assign s_axi_arready = read_ready && port_rst_n;
  assign s_axi_rvalid = rvalid && port_rst_n;
  assign s_axi_rresp = rresp;
  assign s_axi_rdata = rdata;

  // LOCAL READ DATA
  always_comb begin
    local_rdata = '0;
    case (read_word)
      WORD_ID:         local_rdata = {ID_CODE, REVISION, 8'(LANES)};
      WORD_WINDOW:     local_rdata[11:0] = window_bins;
      WORD_ENERGY:     local_rdata = {6'd0, energy_high, 6'd0, energy_low};
      WORD_SEPARATION: local_rdata[4:0] = separation;
      WORD_TOF_SHIFT:  local_rdata[3:0] = tof_shift;
      default:         local_rdata = '0;
    endcase
  end

  // SETTINGS
  // The core reads these flops, so the reset clears them on a clk_cfg edge rather than asynchronously.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_bins <= 12'd256;
      energy_low <= 10'd0;
      energy_high <= 10'd1023;
      separation <= 5'd8;
      tof_shift <= 4'd4;
    end else if (write_to_local) begin
      case (write_word)
        WORD_WINDOW: window_bins <= write_data[11:0];
        WORD_ENERGY: begin
          energy_low <= write_data[9:0];
          energy_high <= write_data[25:16];
        end
        WORD_SEPARATION: separation <= write_data[4:0];
        WORD_TOF_SHIFT: tof_shift <= write_data[3:0];
        default: ;
      endcase
    end
  end

  // CORE REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_req <= 1'b0;
      core_we <= 1'b0;
      core_addr <= '0;
      core_wdata <= '0;
    end else begin
      core_req <= write_to_core || read_to_core;
      if (write_to_core) begin
        core_we <= 1'b1;
        core_addr <= write_word;
        core_wdata <= write_data;
      end else if (read_to_core) begin
        core_we <= 1'b0;
        core_addr <= read_word;
      end
    end
  end

endmodule
