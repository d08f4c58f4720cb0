// Self-checking top-level testbench of the coincidence sorter, one run per +test=NAME.
`timescale 1ns/1ps

module budgie_cp_tb;
  import budgie_tb_pkg::*;

  // CLOCK AND RESETS
  real period_ns;
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic test_mode = 1'b0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.0;
    end
    forever begin
      #(period_ns / 2.0) clk_core = ~clk_core;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  logic [15:0] sl_valid = '0;
  wire [15:0] sl_ready;
  logic [959:0] sl_data = '0;
  wire ev_valid;
  wire [127:0] ev_data;
  wire clk_cfg_out;
  wire [15:0] scan_out;
  logic [7:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [7:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b1;

  budgie_cp dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .test_mode(test_mode),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out),
    .sl_valid(sl_valid),
    .sl_ready(sl_ready),
    .sl_data(sl_data),
    .ev_valid(ev_valid),
    .ev_data(ev_data),
    .clk_cfg_out(clk_cfg_out),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready)
  );

  // RUN STATE
  string test_name;
  int seed;
  random_source stimulus;
  int error_count = 0;
  int revision = 0;
  int latency_bound = 6;
  int latency_max = -1;
  int latency_events = 0;
  longint watchdog_limit = 60000;
  longint time_offset = 0;
  int lag_value = LAG_RESET;
  longint running_cycle = 0;
  longint load_cycle = -1;
  bit load_in_init = 1'b0;
  int segment = 0;
  int event_segment = 0;
  bit outputs_armed = 1'b0;
  bit axi_armed = 1'b0;
  bit accept_forbidden = 1'b1;
  longint forbid_until = 0;
  settings_t epoch_settings[$];
  logic [33:0] epoch_start[$];

  localparam int CHECK_FULL = 0;
  localparam int CHECK_PREFIX = 1;
  localparam int CHECK_FLUSH = 2;
  localparam int DRAIN_MARGIN = 700;
  localparam int INIT_CYCLES = 512;
  localparam int READY_MARGIN = 64;  // flush, init guard and the CTRL poll that sees lanes_ready

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 60) begin
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    end
  endfunction

  function automatic longint time_modulo(longint value);
    longint result;
    result = value % TIME_MODULUS;
    if (result < 0) begin
      result += TIME_MODULUS;
    end
    return result;
  endfunction

  function automatic longint bench_time();
    return time_modulo(cycle + time_offset);
  endfunction

  // With one lane every link feeds lane 0. The count comes from the ID register.
  int lane_count = 2;

  function automatic int lane_of(int sector);
    return (lane_count == 1) ? 0 : sector / 8;
  endfunction

  // LINK STIMULUS
  logic [59:0] script_data [16][$];
  int script_tag [16][$];
  bit [15:0] link_busy = '0;
  int disorder_low = 0;
  int disorder_high = 0;
  longint stale_cycles [16];
  int delay_period = 0;
  int delay_cycles = 0;
  int delay_tag = TAG_NORMAL;
  int generated [16];
  bit [15:0] offer_valid = '0;
  logic [59:0] offer_data [16];
  int offer_tag [16];
  bit withdraw_request = 1'b0;
  bit used_key [logic [33:0]];
  bit reserved_coarse [logic [24:0]];  // coarse times kept free of random traffic
  bit [1:0] lane_bunched = '0;          // random traffic of the lane keyed within four cycles of bunch_coarse
  logic [24:0] bunch_coarse;
  bit fillers_rejected = 1'b0;         // random traffic outside the energy bounds of filler_settings
  settings_t filler_settings;

  // A repeating link offers the same single in every cycle. Its transfers are only counted, as there are millions.
  localparam int TAG_REPEATED = 2;
  localparam longint REPEAT_MARGIN = 16;  // cycles from a transfer to its slot, and the time base load's spread
  int repeat_sector = -1;
  logic [59:0] repeat_data;
  longint repeat_taken = 0;
  longint repeat_inside = 0;   // taken well inside the reach behind the time base
  longint repeat_outside = 0;  // taken well beyond it

  logic [59:0] accepted_data[$];
  int accepted_sector[$];
  int accepted_segment[$];
  int accepted_tag[$];
  longint accepted_cycle[$];
  longint accepted_total = 0;
  longint accepted_lane [2];

  function automatic logic [33:0] fresh_key(longint age_cycles);
    longint time_value;
    logic [24:0] coarse;
    logic [8:0] fine;
    logic [33:0] key;
    time_value = time_modulo(bench_time() - age_cycles);
    while (reserved_coarse.exists(25'(time_value))) begin
      time_value = time_modulo(time_value - 1);
    end
    coarse = time_value[24:0];
    do begin
      fine = 9'(stimulus.below(FINE_BINS));
      key = {coarse, fine};
    end while (used_key.exists(key));
    used_key[key] = 1'b1;
    return key;
  endfunction

  // Claims an exact key for a scripted single; a clash with random traffic is a bench error.
  function automatic logic [33:0] claim_key(logic [33:0] key);
    if (used_key.exists(key)) begin
      fail($sformatf("scripted key %h is already in use", key));
    end
    used_key[key] = 1'b1;
    return key;
  endfunction

  // Draws energy and crystal in a fixed order; argument evaluation order differs between simulators.
  function automatic logic [59:0] random_single(logic [33:0] key, int module_id);
    int energy;
    int crystal;
    energy = stimulus.below(1024);
    crystal = stimulus.below(2048);
    if (fillers_rejected) begin
      energy = energy % (int'(filler_settings.energy_low) + 1023 - int'(filler_settings.energy_high));
      if (energy >= int'(filler_settings.energy_low)) begin
        energy += int'(filler_settings.energy_high) - int'(filler_settings.energy_low) + 1;
      end
    end
    return pack_single(key, energy, crystal, module_id);
  endfunction

  function automatic logic [59:0] generate_single(int sector, output int tag);
    longint age;
    logic [33:0] key;
    int module_id;
    age = longint'(stimulus.between(disorder_low, disorder_high));
    tag = TAG_NORMAL;
    generated[sector]++;
    if (delay_period > 0 && generated[sector] % delay_period == 0) begin
      age = longint'(delay_cycles) + longint'(stimulus.below(16));
      tag = delay_tag;
    end
    if (stale_cycles[sector] != 0) begin
      age += stale_cycles[sector];
      tag = TAG_LATE;
    end
    if (lane_bunched[sector / 8]) begin
      do begin
        key = {bunch_coarse + 25'(stimulus.below(4)), 9'(stimulus.below(FINE_BINS))};
      end while (used_key.exists(key));
      used_key[key] = 1'b1;
    end else begin
      key = fresh_key(age);
    end
    module_id = 2 * sector + stimulus.below(2);
    return random_single(key, module_id);
  endfunction

  function automatic void push_script(int sector, logic [59:0] single, int tag);
    script_data[sector].push_back(single);
    script_tag[sector].push_back(tag);
  endfunction

  always @(posedge clk_core) begin
    for (int k = 0; k < SECTOR_COUNT; k++) begin
      if (sl_valid[k] === 1'b1 && sl_ready[k] === 1'b1) begin
        if (offer_tag[k] == TAG_REPEATED) begin
          longint age;
          age = time_modulo(cycle + time_offset - longint'(offer_data[k][59:35]));
          repeat_taken++;
          if (age < ENTRY_BEHIND - REPEAT_MARGIN) begin
            repeat_inside++;
          end else if (age > ENTRY_BEHIND + REPEAT_MARGIN) begin
            repeat_outside++;
          end
        end else begin
          accepted_data.push_back(offer_data[k]);
          accepted_sector.push_back(k);
          accepted_segment.push_back(segment);
          accepted_tag.push_back(offer_tag[k]);
          accepted_cycle.push_back(cycle);
        end
        accepted_total++;
        accepted_lane[k / 8]++;
        offer_valid[k] = 1'b0;
        if (accept_forbidden || cycle < forbid_until) begin
          fail($sformatf("link %0d transferred a single while no transfer may happen", k));
        end
      end
    end

    if (outputs_armed && $isunknown(sl_ready)) begin
      fail($sformatf("sl_ready is unknown (%b)", sl_ready));
    end
    if (outputs_armed && rst_core_n === 1'b0 && sl_ready !== 16'h0) begin
      fail($sformatf("sl_ready %h while the core reset is asserted", sl_ready));
    end

    if (withdraw_request) begin
      offer_valid = '0;
      for (int k = 0; k < SECTOR_COUNT; k++) begin
        script_data[k].delete();
        script_tag[k].delete();
      end
      withdraw_request = 1'b0;
    end

    for (int k = 0; k < SECTOR_COUNT; k++) begin
      if (!offer_valid[k]) begin
        if (script_data[k].size() != 0) begin
          offer_data[k] = script_data[k].pop_front();
          offer_tag[k] = script_tag[k].pop_front();
          offer_valid[k] = 1'b1;
        end else if (k == repeat_sector) begin
          offer_data[k] = repeat_data;
          offer_tag[k] = TAG_REPEATED;
          offer_valid[k] = 1'b1;
        end else if (link_busy[k]) begin
          offer_data[k] = generate_single(k, offer_tag[k]);
          offer_valid[k] = 1'b1;
        end
      end
    end

    for (int k = 0; k < SECTOR_COUNT; k++) begin
      sl_valid[k] <= offer_valid[k];
      sl_data[60 * k +: 60] <= offer_valid[k] ? offer_data[k] : 60'h0;
    end
  end

  // EVENT MONITOR
  logic [127:0] seen_data[$];
  longint seen_cycle[$];
  int seen_segment[$];

  always @(posedge clk_core) begin
    if (ev_valid === 1'b1) begin
      seen_data.push_back(ev_data);
      seen_cycle.push_back(cycle);
      seen_segment.push_back(event_segment);
      if ($isunknown(ev_data)) begin
        fail("ev_data is unknown while ev_valid is high");
      end
      if (rst_core_n === 1'b0) begin
        fail("ev_valid high while the core reset is asserted");
      end
    end
    if (outputs_armed && ($isunknown(ev_valid) || $isunknown(clk_cfg_out))) begin
      fail($sformatf("control output unknown: ev_valid %b clk_cfg_out %b", ev_valid, clk_cfg_out));
    end
  end

  // AXI PROTOCOL MONITOR
  int writes_pending = 0;
  int reads_pending = 0;
  int cfg_edges = 0;
  bit last_bvalid_stalled = 1'b0;
  bit last_rvalid_stalled = 1'b0;
  logic [1:0] last_bresp;
  logic [31:0] last_rdata;
  logic [1:0] last_rresp;

  bit axi_trace = 1'b0;

  always @(posedge clk_cfg_out) begin
    cfg_edges++;
    if (axi_trace && rst_cfg_n === 1'b1) begin
      if (s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
        $display("axi edge %0d cycle %0d: write %h data %h strobe %h accepted", cfg_edges, cycle, s_axi_awaddr,
                 s_axi_wdata, s_axi_wstrb);
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        $display("axi edge %0d cycle %0d: write response %b", cfg_edges, cycle, s_axi_bresp);
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        $display("axi edge %0d cycle %0d: read %h accepted", cfg_edges, cycle, s_axi_araddr);
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        $display("axi edge %0d cycle %0d: read response %b data %h", cfg_edges, cycle, s_axi_rresp, s_axi_rdata);
      end
    end
    if (rst_cfg_n !== 1'b1) begin
      if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1 || s_axi_bvalid === 1'b1
          || s_axi_rvalid === 1'b1) begin
        fail("an AXI ready or valid output is high while the cfg reset is asserted");
      end
      writes_pending = 0;
      reads_pending = 0;
      last_bvalid_stalled = 1'b0;
      last_rvalid_stalled = 1'b0;
    end else begin
      if (axi_armed && $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
        fail("an AXI ready or valid output is unknown");
      end
      if (last_bvalid_stalled && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== last_bresp)) begin
        fail("write response changed before bready");
      end
      if (last_rvalid_stalled && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== last_rdata || s_axi_rresp !== last_rresp)) begin
        fail("read response changed before rready");
      end
      if (s_axi_bvalid === 1'b1) begin
        if (writes_pending == 0) begin
          fail("write response without a write");
        end
        if (s_axi_bready) begin
          writes_pending--;
        end
      end
      if (s_axi_rvalid === 1'b1) begin
        if (reads_pending == 0) begin
          fail("read response without a read");
        end
        if (s_axi_rready) begin
          reads_pending--;
        end
      end
      if (s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
        if (writes_pending != 0) begin
          fail("write accepted while a write response is pending");
        end
        writes_pending++;
      end
      if (s_axi_awvalid && s_axi_wvalid && s_axi_awready !== s_axi_wready) begin
        fail("awready and wready differ");
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        if (reads_pending != 0) begin
          fail("read accepted while a read response is pending");
        end
        reads_pending++;
      end
      last_bvalid_stalled = s_axi_bvalid === 1'b1 && !s_axi_bready;
      last_rvalid_stalled = s_axi_rvalid === 1'b1 && !s_axi_rready;
      last_bresp = s_axi_bresp;
      last_rdata = s_axi_rdata;
      last_rresp = s_axi_rresp;
    end
  end

  always @(negedge rst_cfg_n) begin
    writes_pending = 0;
    reads_pending = 0;
    last_bvalid_stalled = 1'b0;
    last_rvalid_stalled = 1'b0;
  end

  // AXI MASTER
  // The master changes its outputs 4 ns after a clk_cfg edge and samples the port half a core cycle before the
  // next one. Verilator runs non-blocking assignments of initial-block tasks as blocking ones, so driving on the
  // edge itself would race the clocked logic.
  task automatic cfg_drive_point();
    @(posedge clk_cfg_out);
    @(negedge clk_cfg_out);
  endtask

  // Offers a write and a read together (either may be disabled) and collects both responses.
  task automatic axi_transfer(input bit do_write, input logic [7:0] write_address, input logic [31:0] write_data,
                              input logic [3:0] strobe, input bit do_read, input logic [7:0] read_address,
                              output logic [1:0] write_response, output logic [31:0] read_data,
                              output logic [1:0] read_response, output int write_edge, output int read_edge);
    int edges;
    int read_latency;
    int write_latency;
    bit write_open;
    bit read_open;
    bit write_accepted;
    bit read_accepted;
    bit write_answered;
    bit read_answered;
    write_response = 2'bxx;
    read_response = 2'bxx;
    read_data = 'x;
    write_edge = -1;
    read_edge = -1;
    read_latency = 0;
    write_latency = 0;
    cfg_drive_point();
    if (do_write) begin
      s_axi_awaddr = write_address;
      s_axi_wdata = write_data;
      s_axi_wstrb = strobe;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
    end
    if (do_read) begin
      s_axi_araddr = read_address;
      s_axi_arvalid = 1'b1;
    end
    write_open = do_write;
    read_open = do_read;
    write_answered = !do_write;
    read_answered = !do_read;
    edges = 0;
    while ((!write_answered || !read_answered) && edges < 64) begin
      @(negedge clk_core);
      edges++;
      write_accepted = 1'b0;
      read_accepted = 1'b0;
      if (write_open && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
        write_accepted = 1'b1;
        write_edge = edges;
      end else if (!write_open && !write_answered && s_axi_bvalid === 1'b1 && s_axi_bready) begin
        write_response = s_axi_bresp;
        write_answered = 1'b1;
        write_latency = edges - write_edge;
      end
      if (read_open && s_axi_arready === 1'b1) begin
        read_accepted = 1'b1;
        read_edge = edges;
      end else if (!read_open && !read_answered && s_axi_rvalid === 1'b1 && s_axi_rready) begin
        read_data = s_axi_rdata;
        read_response = s_axi_rresp;
        read_answered = 1'b1;
        read_latency = edges - read_edge;
      end
      @(negedge clk_cfg_out);
      if (write_accepted) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        write_open = 1'b0;
      end
      if (read_accepted) begin
        s_axi_arvalid = 1'b0;
        read_open = 1'b0;
      end
    end
    if (write_open || read_open) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
    end
    if (!write_answered) begin
      fail($sformatf("write to %h %s", write_address, write_edge < 0 ? "not accepted" : "got no response"));
    end
    if (!read_answered) begin
      fail($sformatf("read of %h %s", read_address, read_edge < 0 ? "not accepted" : "got no response"));
    end
    // A read beside a write waits for it, so it may take one cycle more.
    if (read_answered && do_read && read_latency > (do_write ? 4 : 3)) begin
      fail($sformatf("read of %h answered %0d clk_cfg cycles after acceptance", read_address, read_latency));
    end
    if (write_answered && do_write && write_latency > 3) begin
      fail($sformatf("write to %h answered %0d clk_cfg cycles after acceptance", write_address, write_latency));
    end
    if (read_answered && do_read && read_response === RESP_SLVERR && read_data !== 32'h0) begin
      fail($sformatf("read of %h answered SLVERR with data %h", read_address, read_data));
    end
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    logic [31:0] unused_data;
    logic [1:0] unused_response;
    int write_edge;
    int read_edge;
    axi_transfer(1'b1, address, data, strobe, 1'b0, 8'h0, response, unused_data, unused_response, write_edge,
                 read_edge);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    logic [1:0] unused_response;
    int write_edge;
    int read_edge;
    axi_transfer(1'b0, 8'h0, 32'h0, 4'h0, 1'b1, address, unused_response, data, response, write_edge, read_edge);
  endtask

  task automatic write_expect(input logic [7:0] address, input logic [31:0] data,
                              input logic [1:0] expected = RESP_OKAY, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== expected) begin
      fail($sformatf("write %h to %h with strobe %h: response %b, expected %b", data, address, strobe, response,
                     expected));
    end
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected,
                             input logic [1:0] expected_response = RESP_OKAY);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== expected_response) begin
      fail($sformatf("read of %h: response %b, expected %b", address, response, expected_response));
    end else if (data !== expected) begin
      fail($sformatf("read of %h: %h, expected %h", address, data, expected));
    end
  endtask

  // Offers a read by hand from a cfg drive point and counts the clk_cfg edges until it is taken.
  task automatic offer_read(input logic [7:0] address, output int edges, output bit accepted);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    edges = 0;
    do begin
      @(negedge clk_core);
      edges++;
      accepted = s_axi_arready === 1'b1;
      @(negedge clk_cfg_out);
    end while (!accepted && edges < 16);
    s_axi_arvalid = 1'b0;
  endtask

  // Waits for the response of a read that was driven by hand.
  task automatic wait_read_response(output logic [31:0] data, output logic [1:0] response);
    int edges;
    edges = 0;
    do begin
      @(negedge clk_core);
      edges++;
    end while (s_axi_rvalid !== 1'b1 && edges < 32);
    data = s_axi_rdata;
    response = s_axi_rresp;
    if (s_axi_rvalid !== 1'b1) begin
      fail("read got no response");
    end
    @(posedge clk_cfg_out);
    settle();
  endtask

  task automatic read_value(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("read of %h: response %b", address, response));
    end
  endtask

  // COMMON STEPS
  task automatic settle();
    @(negedge clk_core);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) begin
      @(posedge clk_core);
    end
  endtask

  task automatic power_on();
    logic [31:0] identity;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (4) @(posedge clk_core);
    $display("run %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);
    outputs_armed = 1'b1;
    repeat (8) @(posedge clk_core);
    settle();
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (6) @(posedge clk_cfg_out);
    axi_armed = 1'b1;
    read_value(ADDR_ID, identity);
    revision = int'(identity[15:8]);
    lane_count = int'(identity[7:0]);
    wait_core_ready();
  endtask

  // A reset of both domains, with test mode set while it is held.
  task automatic reset_both(bit test_mode_value);
    settle();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    repeat (4) @(posedge clk_core);
    test_mode = test_mode_value;
    repeat (8) @(posedge clk_core);
    settle();
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
  endtask

  // Polls a core register until the core domain has left reset and answers OKAY.
  task automatic wait_core_ready();
    logic [31:0] data;
    logic [1:0] response;
    int attempts;
    attempts = 0;
    do begin
      axi_read(ADDR_CTRL, data, response);
      attempts++;
    end while (response !== RESP_OKAY && attempts < 20);
    if (response !== RESP_OKAY) begin
      fail("core registers never answered OKAY after reset");
    end
  endtask

  task automatic configure(settings_t value);
    write_expect(ADDR_WINDOW, {20'b0, value.window});
    write_expect(ADDR_ENERGY, {6'b0, value.energy_high, 6'b0, value.energy_low});
    write_expect(ADDR_SEPARATION, {27'b0, value.separation});
    write_expect(ADDR_TOF_SHIFT, {28'b0, value.tof_shift});
  endtask

  task automatic read_settings_expect(settings_t value);
    read_expect(ADDR_WINDOW, {20'b0, value.window});
    read_expect(ADDR_ENERGY, {6'b0, value.energy_high, 6'b0, value.energy_low});
    read_expect(ADDR_SEPARATION, {27'b0, value.separation});
    read_expect(ADDR_TOF_SHIFT, {28'b0, value.tof_shift});
  endtask

  task automatic write_lag(int value);
    write_expect(ADDR_LAG, 32'(value));
    lag_value = value;
  endtask

  // Loads the time base so that it follows the bench time with the new offset, then reads it back.
  task automatic load_time_base(longint new_offset);
    logic [31:0] value;
    logic [31:0] observed;
    longint expected;
    longint difference;
    expected = time_modulo(cycle + new_offset + 6);
    value = 32'(expected);
    write_expect(ADDR_TIME_BASE, value);
    note_load();
    time_offset = new_offset;
    read_value(ADDR_TIME_BASE, observed);
    difference = (longint'(observed) - bench_time()) % TIME_MODULUS;
    if (difference > TIME_MODULUS / 2) begin
      difference -= TIME_MODULUS;
    end
    if (difference < -TIME_MODULUS / 2) begin
      difference += TIME_MODULUS;
    end
    if (difference > 12 || difference < -12) begin
      fail($sformatf("TIME_BASE reads %0d, bench time %0d", observed, bench_time()));
    end
  endtask

  // A load that meets an initialisation restarts it, so only loads into a stopped or running block are timed.
  function automatic void note_load();
    load_in_init = load_cycle >= 0 && cycle - load_cycle < longint'(INIT_CYCLES + READY_MARGIN);
    load_cycle = cycle;
  endfunction

  always @(negedge rst_core_n) begin
    load_cycle = -1;
  end

  // A load flushes for a few cycles and then initialises the lanes for 512 cycles, so lanes_ready follows the
  // load, or the start of the polls if that came later, within the poll margin.
  task automatic check_ready_time(longint poll_cycle);
    longint limit;
    limit = load_cycle + INIT_CYCLES + READY_MARGIN;
    if (poll_cycle + READY_MARGIN > limit) begin
      limit = poll_cycle + READY_MARGIN;
    end
    if (load_cycle >= 0 && !load_in_init && running_cycle > limit) begin
      fail($sformatf("lanes_ready seen %0d cycles after the TIME_BASE load and %0d after the polls began",
                     running_cycle - load_cycle, running_cycle - poll_cycle));
    end
  endtask

  // Sets the run bit and waits for the lanes to run. The lanes may have initialised already after the time
  // base load, so the polls only show where initialisation was still going on; no link may transfer there.
  task automatic start_lanes();
    logic [31:0] data;
    longint run_cycle;
    longint initialising_seen;
    int polls;
    write_expect(ADDR_CTRL, CTRL_RUN);
    run_cycle = cycle;
    accept_forbidden = 1'b0;
    initialising_seen = -1;
    polls = 0;
    do begin
      read_value(ADDR_CTRL, data);
      if (data[3]) begin
        initialising_seen = cycle;
      end
      polls++;
    end while (!data[2] && polls < 200);
    running_cycle = cycle;
    if (!data[2]) begin
      fail("lanes never became ready");
    end
    check_ready_time(run_cycle);
    if ((data & 32'hF) !== (CTRL_RUN | CTRL_TIME_VALID | CTRL_LANES_READY)) begin
      fail($sformatf("CTRL %h once running, expected run, time_valid and lanes_ready", data));
    end
    foreach (accepted_cycle[i]) begin
      if (accepted_cycle[i] >= run_cycle && accepted_cycle[i] < initialising_seen - 8) begin
        fail($sformatf("link %0d transferred at cycle %0d while CTRL still showed the lanes initialising",
                       accepted_sector[i], accepted_cycle[i]));
        break;
      end
    end
  endtask

  task automatic set_links(bit [15:0] mask, int low, int high);
    settle();
    disorder_low = low;
    disorder_high = high;
    link_busy = mask;
  endtask

  task automatic stop_links();
    settle();
    link_busy = '0;
    for (int attempt = 0; attempt < 4000; attempt++) begin
      bit pending;
      pending = offer_valid != 0;
      for (int k = 0; k < SECTOR_COUNT; k++) begin
        if (script_data[k].size() != 0) begin
          pending = 1'b1;
        end
      end
      if (!pending) begin
        return;
      end
      @(posedge clk_core);
    end
    fail("offered singles were never accepted");
  endtask

  task automatic withdraw_links();
    settle();
    link_busy = '0;
    withdraw_request = 1'b1;
    @(posedge clk_core);
    settle();
  endtask

  // Idle slots send markers, so the heaps and the window empty after 2,047 slots plus the lag.
  task automatic drain();
    stop_links();
    wait_cycles(2 * HEAP_SLOTS + lag_value + DRAIN_MARGIN);
  endtask

  task automatic read_counters(output longint values[COUNTERS]);
    logic [31:0] data;
    for (int i = 0; i < COUNTERS; i++) begin
      read_value(counter_address(i), data);
      values[i] = longint'(data);
    end
  endtask

  task automatic clear_counters();
    for (int i = 0; i < COUNTERS; i++) begin
      write_expect(counter_address(i), 32'h0);
    end
    for (int i = 0; i < COUNTERS; i++) begin
      read_expect(counter_address(i), 32'h0);
    end
  endtask

  task automatic expect_counter(longint values[COUNTERS], int index, longint expected);
    if (values[index] != expected) begin
      fail($sformatf("%s reads %0d, expected %0d", counter_name(index), values[index], expected));
    end
  endtask

  task automatic wait_for_event(logic [127:0] expected, int timeout);
    int scanned;
    longint deadline;
    scanned = 0;
    deadline = cycle + longint'(timeout);
    while (cycle < deadline) begin
      @(posedge clk_core);
      while (scanned < seen_data.size()) begin
        if (seen_data[scanned] == expected) begin
          return;
        end
        scanned++;
      end
    end
    fail($sformatf("expected event never seen: %s", describe_event(expected)));
  endtask

  // WINDOW TO PORT LATENCY
  // The close is not visible at the ports, so each event is bounded from the one that opened its port burst,
  // which waited for nothing and is taken at the planned latency. Closes n singles apart in the key stream are
  // at least n cycles apart, because the merge passes one single per cycle at most.
  localparam int PLANNED_LATENCY = 4;

  task automatic measure_latency(window_model model, logic [127:0] seen[$], longint seen_at[$], int matched_seen[$]);
    int stream_index [logic [59:0]];
    int close_position[$];
    longint port_cycle[$];
    longint bound[$];
    int burst_start;
    int largest;

    foreach (model.stream[n]) begin
      stream_index[model.stream[n]] = n;
    end

    // First single past the later member's window
    foreach (matched_seen[m]) begin
      logic [127:0] value;
      int later;
      int position;
      longint width;
      value = seen[matched_seen[m]];
      if (!stream_index.exists(value[59:0]) || !stream_index.exists(value[119:60])) begin
        fail($sformatf("event member not in the accepted stream: %s", describe_event(value)));
        return;
      end
      later = stream_index[value[59:0]];
      if (stream_index[value[119:60]] > later) begin
        later = stream_index[value[119:60]];
      end
      width = longint'(model.epoch_settings[model.stream_epoch[later]].window);
      position = later + 1;
      while (position < model.stream.size()
             && key_distance(single_key(model.stream[position]), single_key(model.stream[later])) <= width) begin
        position++;
      end
      close_position.push_back(position);
      port_cycle.push_back(seen_at[matched_seen[m]]);
    end

    // Bounds per port burst
    burst_start = 0;
    largest = -1;
    for (int e = 0; e < port_cycle.size(); e++) begin
      longint best;
      bit anchored;
      if (e == 0 || port_cycle[e] != port_cycle[e - 1] + 1) begin
        burst_start = e;
        bound.push_back(longint'(PLANNED_LATENCY));
      end else begin
        best = 0;
        anchored = 1'b0;
        for (int f = burst_start; f < e; f++) begin
          longint candidate;
          if (close_position[f] <= close_position[e]) begin
            candidate = bound[f] + (port_cycle[e] - port_cycle[f]) - longint'(close_position[e] - close_position[f]);
            if (!anchored || candidate < best) begin
              best = candidate;
            end
            anchored = 1'b1;
          end
        end
        // Out of close order, which the order check reports
        if (!anchored) begin
          best = bound[e - 1] + 1;
        end
        bound.push_back(best);
      end

      // A bound below the planned latency shows that the burst began later than assumed, so it is raised
      if (e + 1 == port_cycle.size() || port_cycle[e + 1] != port_cycle[e] + 1) begin
        longint lowest;
        lowest = bound[burst_start];
        for (int f = burst_start; f <= e; f++) begin
          if (bound[f] < lowest) begin
            lowest = bound[f];
          end
        end
        for (int f = burst_start; f <= e; f++) begin
          if (lowest < PLANNED_LATENCY) begin
            bound[f] += longint'(PLANNED_LATENCY) - lowest;
          end
          if (bound[f] > longint'(largest)) begin
            largest = int'(bound[f]);
          end
          if (bound[f] > longint'(latency_bound)) begin
            fail($sformatf("event on the port %0d cycles after its close, above the bound of %0d: %s", bound[f],
                           latency_bound, describe_event(seen[matched_seen[f]])));
          end
        end
      end
    end

    latency_events += port_cycle.size();
    if (largest > latency_max) begin
      latency_max = largest;
    end
    if (port_cycle.size() != 0) begin
      $display("window to port latency: %0d events, largest %0d cycles", port_cycle.size(), largest);
    end
  endtask

  // SEGMENT CHECK
  int missing_index[$];
  logic [127:0] segment_expected[$];

  task automatic check_segment(int which, int mode, longint singles_in_offset = 0, longint overflow_offset = 0,
                               longint late_offset_lane0 = 0, longint late_offset_lane1 = 0);
    window_model model;
    logic [59:0] singles[$];
    int lanes[$];
    logic [127:0] seen[$];
    longint seen_at[$];
    longint total;
    longint late [2];
    longint counters [COUNTERS];
    int position;
    int matched;
    int missing;
    int matched_seen[$];
    model = new();
    total = 0;
    late[0] = 0;
    late[1] = 0;
    foreach (accepted_data[i]) begin
      if (accepted_segment[i] == which) begin
        total++;
        if (accepted_tag[i] == TAG_LATE) begin
          late[lane_of(accepted_sector[i])]++;
        end else begin
          singles.push_back(accepted_data[i]);
          lanes.push_back(lane_of(accepted_sector[i]));
        end
      end
    end
    foreach (seen_data[i]) begin
      if (seen_segment[i] == which) begin
        if (seen_data[i][127] && revision == 0) begin
          fail($sformatf("delayed flag set in the base revision: %s", describe_event(seen_data[i])));
        end else if (!seen_data[i][127]) begin
          seen.push_back(seen_data[i]);
          seen_at.push_back(seen_cycle[i]);
        end
      end
    end

    model.epoch_settings = epoch_settings;
    model.epoch_start = epoch_start;
    model.evaluate(singles, lanes);

    // Seen events in expected order
    position = 0;
    matched = 0;
    missing_index.delete();
    segment_expected = model.events;
    foreach (seen[i]) begin
      int found;
      found = -1;
      for (int j = position; j < model.events.size(); j++) begin
        if (model.events[j] == seen[i]) begin
          found = j;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("event %0d at cycle %0d not expected here: %s", i, seen_at[i], describe_event(seen[i])));
        if (position < model.events.size()) begin
          $display("  next expected: %s", describe_event(model.events[position]));
        end
      end else begin
        for (int j = position; j < found; j++) begin
          missing_index.push_back(j);
        end
        matched_seen.push_back(i);
        matched++;
        position = found + 1;
      end
    end
    for (int j = position; j < model.events.size(); j++) begin
      missing_index.push_back(j);
    end
    missing = model.events.size() - matched;
    $display("segment %0d: %0d singles accepted, %0d late (lane 0 %0d, lane 1 %0d), %0d events expected, %0d seen, %0d not seen, %0d multiples, %0d energy rejects, %0d overflows, peak window occupancy %0d",
             which, total, late[0] + late[1], late[0], late[1], model.events.size(), seen.size(), missing,
             model.multiples, model.energy_reject, model.overflow, model.peak_occupancy);
    if (model.open_at_epoch_change != 0) begin
      fail("window entries were open where the settings change; the stimulus gap is too short");
    end
    measure_latency(model, seen, seen_at, matched_seen);
    if (mode == CHECK_PREFIX) begin
      return;
    end

    read_counters(counters);
    if (mode == CHECK_FULL) begin
      expect_counter(counters, SINGLES_IN, total - singles_in_offset);
      expect_counter(counters, LATE_LANE0, late[0] + late_offset_lane0);
      expect_counter(counters, LATE_LANE1, late[1] + late_offset_lane1);
      expect_counter(counters, ENERGY_REJECT, longint'(model.energy_reject));
      expect_counter(counters, WINDOW_OVERFLOW, longint'(model.overflow) + overflow_offset);
      expect_counter(counters, MULTIPLES, longint'(model.multiples));
      expect_counter(counters, EVENTS, longint'(seen.size()));
      expect_counter(counters, EVENT_DROPS, longint'(missing));
      expect_counter(counters, FLUSHED, 0);
      if (revision == 0) begin
        expect_counter(counters, DELAYED_EVENTS, 0);
        expect_counter(counters, DELAYED_DROPS, 0);
      end
      foreach (missing_index[i]) begin
        if (i < 8) begin
          $display("  not seen: %s", describe_event(model.events[missing_index[i]]));
        end
      end
    end else begin
      // Pair traffic: every accepted single leaves in an event, in a dropped event or by the flush.
      expect_counter(counters, SINGLES_IN, total);
      expect_counter(counters, EVENTS, longint'(seen.size()));
      expect_counter(counters, FLUSHED, total - 2 * (counters[EVENTS] + counters[EVENT_DROPS]));
      expect_counter(counters, MULTIPLES, 0);
      expect_counter(counters, ENERGY_REJECT, 0);
      expect_counter(counters, WINDOW_OVERFLOW, 0);
      expect_counter(counters, LATE_LANE0, 0);
      expect_counter(counters, LATE_LANE1, 0);
      if (counters[FLUSHED] == 0) begin
        fail("the flush dropped no single, so it was not tested");
      end
      if (counters[EVENT_DROPS] > longint'(missing)) begin
        fail($sformatf("EVENT_DROPS %0d exceeds the %0d expected events not seen", counters[EVENT_DROPS],
                       missing));
      end
      if (model.multiples != 0) begin
        fail("pair traffic produced multiples in the bench model");
      end
      $display("flush: FLUSHED %0d, EVENTS %0d, EVENT_DROPS %0d", counters[FLUSHED], counters[EVENTS],
               counters[EVENT_DROPS]);
    end
  endtask

  // DELAYED EVENT CHECK
  int epoch_offset[$];
  longint delayed_port_span = 3 * FINE_BINS;
  delayed_model segment_delayed;
  logic [127:0] seen_delayed[$];
  longint seen_delayed_at[$];

  // Compares the delayed events of a segment with the model, in the order of their prompt members. Returns the
  // singles pushed out of the delay buffer, which WINDOW_OVERFLOW counts beside the window's evictions.
  task automatic check_delayed(int which, int mode, output int pushed_out);
    window_model prompt;
    delayed_model model;
    logic [59:0] singles[$];
    int lanes[$];
    longint counters [COUNTERS];
    int position;
    int unseen [3];
    prompt = new();
    model = new();
    model.port_span = delayed_port_span;
    foreach (accepted_data[i]) begin
      if (accepted_segment[i] == which && accepted_tag[i] != TAG_LATE) begin
        singles.push_back(accepted_data[i]);
        lanes.push_back(lane_of(accepted_sector[i]));
      end
    end
    seen_delayed.delete();
    seen_delayed_at.delete();
    foreach (seen_data[i]) begin
      if (seen_segment[i] == which && seen_data[i][127]) begin
        seen_delayed.push_back(seen_data[i]);
        seen_delayed_at.push_back(seen_cycle[i]);
      end
    end
    prompt.epoch_settings = epoch_settings;
    prompt.epoch_start = epoch_start;
    prompt.evaluate(singles, lanes);
    model.epoch_offset = epoch_offset;
    model.evaluate(prompt);
    segment_delayed = model;
    pushed_out = model.pushed_out;

    position = 0;
    unseen = '{0, 0, 0};
    foreach (seen_delayed[i]) begin
      int found;
      found = -1;
      for (int j = position; j < model.events.size(); j++) begin
        if (model.events[j] == seen_delayed[i]) begin
          found = j;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("delayed event %0d at cycle %0d not expected here: %s", i, seen_delayed_at[i],
                       describe_event(seen_delayed[i])));
      end else begin
        for (int j = position; j < found; j++) begin
          if (model.category[j] == DELAYED_REQUIRED) begin
            fail($sformatf("delayed event not seen: %s", describe_event(model.events[j])));
          end
          unseen[model.category[j]]++;
        end
        position = found + 1;
      end
    end
    // After a flush or a reset the events that follow the last one seen may have been cut off
    for (int j = position; j < model.events.size(); j++) begin
      if (mode == CHECK_FULL && model.category[j] == DELAYED_REQUIRED) begin
        fail($sformatf("delayed event not seen: %s", describe_event(model.events[j])));
      end
      unseen[model.category[j]]++;
    end
    $display("segment %0d delayed: %0d expected (%0d required, %0d contended, %0d uncertain), %0d seen, %0d singles pushed out of the delay buffer",
             which, model.events.size(), model.required, model.contended, model.uncertain, seen_delayed.size(),
             model.pushed_out);
    if (mode == CHECK_PREFIX) begin
      return;
    end

    // Pairs left open by the flush are not counted as drops
    read_counters(counters);
    expect_counter(counters, DELAYED_EVENTS, longint'(seen_delayed.size()));
    if (counters[DELAYED_DROPS] < longint'(mode == CHECK_FULL ? unseen[DELAYED_CONTENDED] : 0)
        || counters[DELAYED_DROPS] > longint'(unseen[DELAYED_REQUIRED] + unseen[DELAYED_CONTENDED]
                                              + unseen[DELAYED_UNCERTAIN])) begin
      fail($sformatf("DELAYED_DROPS reads %0d, expected %0d to %0d", counters[DELAYED_DROPS],
                     mode == CHECK_FULL ? unseen[DELAYED_CONTENDED] : 0,
                     unseen[DELAYED_REQUIRED] + unseen[DELAYED_CONTENDED] + unseen[DELAYED_UNCERTAIN]));
    end
  endtask

  // Checks a segment's delayed events and then its prompt events and counters.
  task automatic check_both(int which, int mode, longint singles_in_offset = 0);
    int pushed_out;
    check_delayed(which, mode, pushed_out);
    check_segment(which, mode, singles_in_offset, longint'(pushed_out));
  endtask

  function automatic bit delayed_seen(logic [127:0] expected);
    foreach (seen_data[i]) begin
      if (seen_data[i] == expected) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic longint seen_at(logic [127:0] expected);
    foreach (seen_data[i]) begin
      if (seen_data[i] == expected) begin
        return seen_cycle[i];
      end
    end
    return -1;
  endfunction

  // QUIET PAUSES
  // A paused block keeps what its heaps hold, so from shortly after run is cleared until it is set again no
  // event may reach the port, short of a refresh 2^23 cycles on. Only tokens that left the heaps before the lanes
  // stopped may still go through. Run reaches the state machine within 2 cycles of the write response, and the
  // lanes then take at most the 32 singles of the skid buffers at one per slot of two cycles, pushing as many
  // tokens out of the heaps. The merge FIFOs hold at most 64 tokens each, and the merge retires at least one
  // token per cycle while both lanes have a head. The last pair closes with the last token through the merge and
  // takes the port within 6 cycles. That comes to about 200 cycles, and the allowance leaves the rest for the
  // heap and FIFO pipelines.
  localparam longint PAUSE_ALLOWANCE = 256;

  longint quiet_stop[$];
  longint quiet_resume[$];

  // Records a pause from the response of the write that cleared run to the start of the write that sets it.
  function automatic void note_quiet_pause(longint stop_cycle, longint resume_cycle);
    quiet_stop.push_back(stop_cycle);
    quiet_resume.push_back(resume_cycle);
  endfunction

  // Once the lanes have drained, requires each pause to be quiet after the allowance and some pair held at it
  // to reach the port after the resume. The second check keeps the first from passing on empty heaps.
  task automatic check_quiet_pauses();
    longint taken_at [logic [59:0]];
    foreach (accepted_data[i]) begin
      taken_at[accepted_data[i]] = accepted_cycle[i];
    end

    foreach (quiet_stop[p]) begin
      int settling;
      int early;
      int first_early;
      int held;
      settling = 0;
      early = 0;
      first_early = -1;
      held = 0;
      foreach (seen_data[i]) begin
        logic [59:0] first;
        logic [59:0] second;
        first = seen_data[i][59:0];
        second = seen_data[i][119:60];
        if (seen_cycle[i] >= quiet_stop[p] && seen_cycle[i] < quiet_stop[p] + PAUSE_ALLOWANCE) begin
          settling++;
        end else if (seen_cycle[i] >= quiet_stop[p] && seen_cycle[i] < quiet_resume[p]) begin
          if (early == 0) begin
            first_early = i;
          end
          early++;
        end else if (seen_cycle[i] >= quiet_resume[p] && taken_at.exists(first) && taken_at.exists(second)
                     && taken_at[first] < quiet_stop[p] && taken_at[second] < quiet_stop[p]) begin
          held++;
        end
      end

      $display("pause of %0d cycles: %0d events within the allowance, %0d after it, %0d events of held pairs after the resume",
               quiet_resume[p] - quiet_stop[p], settling, early, held);
      if (early != 0) begin
        fail($sformatf("%0d events on the port during the pause, the first %0d cycles after run was cleared: %s",
                       early, seen_cycle[first_early] - quiet_stop[p], describe_event(seen_data[first_early])));
      end
      if (held == 0) begin
        fail("no event of a pair held at the pause reached the port after the resume");
      end
    end
    quiet_stop.delete();
    quiet_resume.delete();
  endtask

  // SCHEDULED SINGLES
  // Scripted singles wait in key order and go to their module's link once their key is FEED_AGE cycles old.
  localparam int FEED_AGE = 6;
  logic [59:0] feed_data[$];
  int feed_count = 0;

  function automatic logic [59:0] feed_single(logic [33:0] key, int module_id, int energy = 500);
    logic [59:0] single;
    int position;
    single = pack_single(claim_key(key), energy, feed_count % 2048, module_id);
    feed_count++;
    position = feed_data.size();
    while (position > 0 && key_distance(single_key(feed_data[position - 1]), key) > 0) begin
      position--;
    end
    feed_data.insert(position, single);
    return single;
  endfunction

  task automatic feeder();
    forever begin
      @(negedge clk_core);
      while (feed_data.size() != 0) begin
        longint age;
        age = time_modulo(bench_time() - longint'(feed_data[0][59:35]));
        if (age < longint'(FEED_AGE) || age > TIME_MODULUS / 2) begin
          break;
        end
        push_script(single_module(feed_data[0]) / 2, feed_data.pop_front(), TAG_NORMAL);
      end
    end
  endtask

  // The key of the coarse time a number of cycles from now.
  function automatic logic [33:0] key_in(longint cycles);
    return {25'(time_modulo(bench_time() + cycles)), 9'd0};
  endfunction

  task automatic write_offset(int value);
    write_expect(ADDR_DELAY_OFFSET, 32'(value));
    read_expect(ADDR_DELAY_OFFSET, 32'(value) & 32'h1FFF);
  endtask

  bit feeder_started = 1'b0;

  task automatic start_feeder();
    if (!feeder_started) begin
      feeder_started = 1'b1;
      fork
        feeder();
      join_none
    end
  endtask

  // On the final revision a prompt run goes on with delayed cases in a segment of its own, after a reset of both
  // domains.
  task automatic start_delayed_part();
    settle();
    segment++;
    event_segment++;
    accept_forbidden = 1'b1;
    fillers_rejected = 1'b0;
    epoch_start.delete();
    lag_value = LAG_RESET;
    power_on();
  endtask

  // The base revision has no delayed window, so these runs stop there with a failure.
  task automatic require_final();
    if (revision != 1) begin
      fail($sformatf("run %s checks the delayed window of the final revision, but ID shows revision %0d", test_name,
                     revision));
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (latency_events != 0) begin
      $display("FIGURE window_port_latency_max %0d", latency_max);
    end
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %s: %0d checks failed", test_name, error_count);
      $fatal(1, "bench failed");
    end
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    settings_t settings;
    longint start_count;
    longint figure;
    settings = make_settings(256, 24, 1000, 8, 4);
    epoch_settings = '{settings};
    power_on();
    configure(settings);
    load_time_base(0);
    start_lanes();
    set_links(16'hFFFF, 0, 60);
    wait_until(running_cycle + 4700);
    start_count = accepted_total;
    wait_cycles(2000);
    figure = (accepted_total - start_count) * 1000 / 2000;
    $display("FIGURE singles_per_kcycle %0d", figure);
    drain();
    check_segment(0, CHECK_FULL);
  endtask

  // RUN: IDLE HALF
  task automatic run_idle_half();
    settings_t settings;
    longint start_count;
    longint rate;
    settings = make_settings(256, 0, 1023, 8, 4);
    epoch_settings = '{settings};
    power_on();
    configure(settings);
    write_lag(LAG_LARGEST);
    load_time_base(0);
    start_lanes();
    set_links(16'h00FF, 0, 8);
    wait_until(running_cycle + 4700);
    start_count = accepted_lane[0];
    wait_cycles(2000);
    rate = (accepted_lane[0] - start_count) * 1000 / 2000;
    $display("busy half at lag %0d: %0d singles per kcycle (full rate 500)", lag_value, rate);
    if (rate < 495) begin
      fail($sformatf("busy half took %0d singles per kcycle, below its full rate of 500", rate));
    end
    drain();
    check_segment(0, CHECK_FULL);
  endtask

  // RUN: LATE SECTOR
  task automatic run_late_sector();
    settings_t settings;
    longint start_count;
    longint start_late;
    longint rate;
    settings = make_settings(256, 0, 1023, 8, 4);
    epoch_settings = '{settings};
    power_on();
    configure(settings);
    load_time_base(0);
    start_lanes();
    set_links(16'h00FF, 0, 30);

    // Sector 8 starts once lane 1 has emitted markers, 50 ms (6.25 M cycles) behind and later 100 ms behind,
    // where the key difference needs its top bits
    wait_until(running_cycle + 4600);
    settle();
    stale_cycles[8] = 6_250_000;
    link_busy = 16'h01FF;
    start_count = accepted_lane[0];
    start_late = accepted_lane[1];
    wait_cycles(1000);
    settle();
    stale_cycles[8] = 12_500_000;
    wait_cycles(1000);
    rate = (accepted_lane[0] - start_count) * 1000 / 2000;
    $display("lane 0 beside a late sector: %0d singles per kcycle (full rate 500); sector 8 sent %0d", rate,
             accepted_lane[1] - start_late);
    if (rate < 495) begin
      fail($sformatf("lane 0 took %0d singles per kcycle beside the late sector, below its full rate of 500", rate));
    end
    if (accepted_lane[1] - start_late < 100) begin
      fail("sector 8 sent too few singles to test the late path");
    end
    drain();
    check_segment(0, CHECK_FULL);
  endtask

  // RUN: DISORDER
  task automatic run_disorder();
    settings_t settings;
    int below_count;
    int above_count;
    settings = make_settings(640, 10, 1010, 4, 2);
    epoch_settings = '{settings};
    power_on();
    configure(settings);
    load_time_base(0);
    start_lanes();

    // Every 16th single of a link is held back, first below and then above the heap's 4,094 cycles
    settle();
    delay_period = 16;
    delay_cycles = 3600;
    delay_tag = TAG_NORMAL;
    set_links(16'hFFFF, 0, 30);
    wait_until(running_cycle + 4600);
    settle();
    delay_cycles = 4700;
    delay_tag = TAG_LATE;
    wait_until(running_cycle + 6400);
    drain();
    below_count = 0;
    above_count = 0;
    foreach (accepted_data[i]) begin
      longint age;
      age = time_modulo(accepted_cycle[i] + time_offset - longint'(accepted_data[i][59:35]));
      if (age > 3000 && age < 4000) begin
        below_count++;
      end
      if (accepted_tag[i] == TAG_LATE) begin
        above_count++;
      end
    end
    $display("held-back singles: %0d below capacity, %0d above", below_count, above_count);
    if (below_count < 60 || above_count < 60) begin
      fail("too few held-back singles to test the heap capacity");
    end
    check_segment(0, CHECK_FULL);
  endtask

  // RUN: WRAP
  task automatic run_wrap();
    settings_t settings;
    int before_wrap;
    int after_wrap;
    settings = make_settings(512, 0, 1023, 8, 5);
    epoch_settings = '{settings};
    power_on();
    configure(settings);

    // The 34-bit keys and the 25-bit time base wrap about 2,500 cycles into the traffic
    load_time_base(TIME_MODULUS - (cycle + 3100));
    start_lanes();
    set_links(16'hFFFF, 0, 100);
    wait_until(running_cycle + 5000);
    drain();
    before_wrap = 0;
    after_wrap = 0;
    foreach (accepted_data[i]) begin
      if (accepted_data[i][59:35] > 25'h1FF_F000) begin
        before_wrap++;
      end
      if (accepted_data[i][59:35] < 25'h000_1000) begin
        after_wrap++;
      end
    end
    $display("singles with keys before the wrap %0d, after it %0d", before_wrap, after_wrap);
    if (before_wrap < 500 || after_wrap < 500) begin
      fail("traffic did not cross the key wrap");
    end
    check_segment(0, CHECK_FULL);
  endtask

  // RUN: CORE RESET
  task automatic run_core_reset();
    settings_t settings;
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    longint reset_cycle;
    longint release_cycle;
    int write_edge;
    int read_edge;
    settings = make_settings(384, 20, 1000, 6, 3);
    epoch_settings = '{settings};
    power_on();
    configure(settings);

    // Core reset while the lanes initialise after a load; a new load must then take the usual time
    load_time_base(0);
    wait_until(load_cycle + 120);
    read_value(ADDR_CTRL, data);
    if ((data & 32'hF) !== (CTRL_TIME_VALID | CTRL_INITIALISING)) begin
      fail($sformatf("CTRL %h during the first initialisation, expected time_valid and initialising", data));
    end
    settle();
    rst_core_n = 1'b0;
    wait_cycles(48);
    settle();
    rst_core_n = 1'b1;
    read_expect(ADDR_CTRL, 32'h0);
    read_expect(ADDR_CTRL, 32'h0);

    load_time_base(0);
    start_lanes();
    set_links(16'hFFFF, 0, 40);
    wait_until(running_cycle + 4700);
    if (seen_data.size() == 0) begin
      fail("no events before the core reset, so the window was not in traffic");
    end

    // Core reset alone, links still offering
    settle();
    rst_core_n = 1'b0;
    accept_forbidden = 1'b1;
    segment = 1;
    event_segment = 1;
    reset_cycle = cycle;
    axi_read(ADDR_CTRL, data, read_response);
    if (read_response !== RESP_SLVERR) begin
      fail($sformatf("CTRL read during the core reset: response %b, expected SLVERR", read_response));
    end
    write_expect(ADDR_LAG, 32'd5, RESP_SLVERR);
    axi_read(counter_address(SINGLES_IN), data, read_response);
    if (read_response !== RESP_SLVERR) begin
      fail($sformatf("SINGLES_IN read during the core reset: response %b, expected SLVERR", read_response));
    end
    read_expect(ADDR_WINDOW, {20'b0, settings.window});
    wait_until(reset_cycle + 48);
    settle();
    rst_core_n = 1'b1;
    release_cycle = cycle;

    // First clk_cfg cycle after the reset: a core write and a core read together
    axi_transfer(1'b1, ADDR_LAG, 32'd40, 4'hF, 1'b1, ADDR_CTRL, write_response, read_data, read_response,
                 write_edge, read_edge);
    if (write_response !== RESP_OKAY) begin
      fail($sformatf("LAG write in the first cycle after the core reset: response %b, expected OKAY", write_response));
    end
    if (read_response !== RESP_OKAY || read_data !== 32'h0) begin
      fail($sformatf("CTRL read in the first cycle after the core reset: response %b data %h, expected OKAY and 0",
                     read_response, read_data));
    end
    read_expect(ADDR_LAG, 32'd40);
    read_expect(ADDR_CTRL, 32'h0);

    // The time base counts on from 0 after the reset
    read_value(ADDR_TIME_BASE, data);
    if (longint'(data) > cycle - release_cycle || longint'(data) + 12 < cycle - release_cycle) begin
      fail($sformatf("TIME_BASE reads %0d, %0d cycles after the core reset", data, cycle - release_cycle));
    end
    for (int i = 0; i < COUNTERS; i++) begin
      read_expect(counter_address(i), 32'h0);
    end
    read_settings_expect(settings);
    wait_cycles(100);

    // Reload and run
    write_lag(LAG_RESET);
    load_time_base(time_offset);
    start_lanes();
    wait_until(running_cycle + 1500);
    drain();
    check_segment(0, CHECK_PREFIX);
    check_segment(1, CHECK_FULL);
  endtask

  // RUN: CFG RESET
  task automatic run_cfg_reset();
    settings_t programmed;
    settings_t restored;
    logic [59:0] sentinel [2];
    logic [33:0] base_key;
    longint now;
    longint reset_start;
    longint reset_end;
    longint count_start;
    longint count_end;
    int edges_start;
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] read_data;
    int write_edge;
    int read_edge;
    int edges;
    bit accepted;
    programmed = make_settings(320, 40, 980, 10, 5);
    restored = DEFAULT_SETTINGS;
    restored.window = 12'd200;
    power_on();

    // Cfg reset alone in test mode
    // The bypassed synchroniser lets the cfg registers out at the release itself, so arready rises on the first
    // clk_cfg edge after it and the read is taken on the second. Its two stages would make that the fourth. No
    // link is busy yet, so test mode is entered and left with resets of both domains in segment 0.
    reset_both(1'b1);
    write_expect(ADDR_WINDOW, 32'd300);
    settle();
    rst_cfg_n = 1'b0;
    repeat (4) @(posedge clk_cfg_out);
    cfg_drive_point();
    rst_cfg_n = 1'b1;
    offer_read(ADDR_WINDOW, edges, accepted);
    if (edges != 2) begin
      fail($sformatf("read offered at a cfg reset release in test mode taken after %0d clk_cfg edges, expected 2",
                     edges));
    end
    wait_read_response(read_data, read_response);
    if (read_response !== RESP_OKAY || read_data !== {20'b0, DEFAULT_SETTINGS.window}) begin
      fail($sformatf("WINDOW read at a cfg reset release in test mode: response %b data %h", read_response,
                     read_data));
    end
    reset_both(1'b0);
    repeat (6) @(posedge clk_cfg_out);
    wait_core_ready();

    configure(programmed);
    write_lag(48);
    load_time_base(0);
    start_lanes();
    set_links(16'hFFFF, 0, 20);
    wait_cycles(1000);
    stop_links();

    // Sentinel pair, then a quiet gap in which the settings may change
    settle();
    now = bench_time();
    base_key = {now[24:0], 9'd100};
    sentinel[0] = pack_single(claim_key(base_key), 500, 1, 2);
    sentinel[1] = pack_single(claim_key(base_key + 34'd200), 500, 2, 18);
    push_script(1, sentinel[0], TAG_NORMAL);
    push_script(9, sentinel[1], TAG_NORMAL);
    epoch_settings = '{programmed, restored};
    epoch_start = '{base_key + 34'(200 * FINE_BINS)};
    wait_cycles(400);
    set_links(16'hFFFF, 0, 20);
    wait_for_event(make_event(sentinel[0], sentinel[1], int'(programmed.tof_shift)), 6000);

    // Cfg reset alone, asserted late in a core cycle
    @(posedge clk_core);
    #(period_ns * 0.98);
    rst_cfg_n = 1'b0;
    reset_start = cycle;
    count_start = accepted_total;
    edges_start = cfg_edges;
    cfg_drive_point();
    s_axi_awaddr = ADDR_TOF_SHIFT;
    s_axi_wdata = 32'd9;
    s_axi_wstrb = 4'hF;
    s_axi_araddr = ADDR_WINDOW;
    // Valid is raised on purpose during the reset: nothing may be accepted until the reset has ended.
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    wait_until(reset_start + 24);
    settle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    rst_cfg_n = 1'b1;
    reset_end = cycle;
    if (cfg_edges - edges_start < 10) begin
      fail($sformatf("clk_cfg_out gave %0d edges in 24 core cycles of cfg reset", cfg_edges - edges_start));
    end

    // First clk_cfg cycle after the reset
    axi_transfer(1'b1, ADDR_WINDOW, {20'b0, restored.window}, 4'hF, 1'b1, ADDR_ENERGY, write_response, read_data,
                 read_response, write_edge, read_edge);
    if (write_response !== RESP_OKAY) begin
      fail($sformatf("WINDOW write after the cfg reset: response %b", write_response));
    end
    if (read_response !== RESP_OKAY || read_data !== 32'h03FF_0000) begin
      fail($sformatf("ENERGY read after the cfg reset: response %b data %h, expected the reset value", read_response,
                     read_data));
    end
    read_settings_expect(restored);
    read_expect(ADDR_LAG, 32'd48);
    wait_until(reset_end + 100);
    count_end = accepted_total;
    $display("links took %0d singles in the %0d cycles around the cfg reset", count_end - count_start,
             cycle - reset_start);
    if ((count_end - count_start) * 100 < 97 * (cycle - reset_start)) begin
      fail("link traffic slowed down during the cfg reset");
    end
    wait_cycles(500);
    drain();
    check_segment(0, CHECK_FULL);
  endtask

  // RUN: COMMON RESET
  // Presents a full-word write and returns at the clk_core falling edge after the one that accepts it,
  // with awvalid and wvalid still high, or after 64 tries.
  task automatic offer_write(input logic [7:0] address, input logic [31:0] data, output bit accepted);
    int edges;
    cfg_drive_point();
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    edges = 0;
    do begin
      @(negedge clk_core);
      edges++;
      accepted = s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
      if (!accepted) begin
        @(negedge clk_cfg_out);
      end
    end while (!accepted && edges < 64);
  endtask

  task automatic run_common_reset();
    settings_t settings;
    logic [31:0] data;
    logic [1:0] response;
    int edges;
    int stalled_edges;
    bit accepted;
    logic [1:0] write_response;
    int write_edge;
    int release_edges [2];
    settings = make_settings(300, 30, 990, 9, 3);
    power_on();
    for (int offset = 0; offset < 5; offset++) begin
      configure(settings);
      write_lag(50);

      // Write to LAG in flight when both resets fall
      offer_write(ADDR_LAG, 32'(100 + offset), accepted);
      if (!accepted) begin
        fail("LAG write not accepted");
      end
      @(posedge clk_cfg_out);
      repeat (offset) @(posedge clk_core);
      #(period_ns * 0.3);
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      rst_core_n = 1'b0;
      rst_cfg_n = 1'b0;
      segment++;
      event_segment++;
      repeat (3) @(posedge clk_core);
      edges = cfg_edges;
      repeat (16) @(posedge clk_core);
      stalled_edges = cfg_edges - edges;
      settle();
      rst_core_n = 1'b1;
      rst_cfg_n = 1'b1;
      if (stalled_edges != 0) begin
        fail($sformatf("clk_cfg_out ran (%0d edges) while both resets were low", stalled_edges));
      end

      // First clk_cfg cycle after the reset: LAG at its reset value, settings too
      axi_read(ADDR_LAG, data, response);
      if (response !== RESP_OKAY || data !== 32'(LAG_RESET)) begin
        fail($sformatf("LAG after a common reset %0d cycles into the write: response %b data %0d, expected %0d",
                       offset, response, data, LAG_RESET));
      end
      read_settings_expect(DEFAULT_SETTINGS);
      read_expect(ADDR_CTRL, 32'h0);
    end
    lag_value = LAG_RESET;

    // Test mode bypasses the reset synchronisers, so a read offered at the release is taken sooner
    for (int pass = 0; pass < 2; pass++) begin
      settle();
      rst_core_n = 1'b0;
      rst_cfg_n = 1'b0;
      segment++;
      event_segment++;
      repeat (4) @(posedge clk_core);
      test_mode = pass == 1;
      repeat (8) @(posedge clk_core);
      settle();
      rst_core_n = 1'b1;
      rst_cfg_n = 1'b1;
      axi_transfer(1'b0, 8'h0, 32'h0, 4'h0, 1'b1, ADDR_WINDOW, write_response, data, response, write_edge,
                   release_edges[pass]);
      if (response !== RESP_OKAY || data !== {20'b0, DEFAULT_SETTINGS.window}) begin
        fail($sformatf("WINDOW read at the release %s test mode: response %b data %h", pass == 1 ? "in" : "out of",
                       response, data));
      end
      if (pass == 1) begin
        read_expect(ADDR_CTRL, 32'h0);
        read_expect(ADDR_LAG, 32'(LAG_RESET));
      end
    end
    $display("read at the reset release taken after %0d clk_cfg cycles, %0d in test mode", release_edges[0],
             release_edges[1]);
    if (release_edges[1] >= release_edges[0]) begin
      fail("test mode did not shorten the reset release, so the synchronisers were not bypassed");
    end

    // Core reset alone in test mode
    // A core read is issued one clk_cfg edge after it is taken and sampled by the core on the next core edge. The
    // bypass lets the core out at the release, so a release just after the issue edge answers OKAY and one a core
    // cycle later SLVERR, where the release flop would make both SLVERR. The core synchroniser's own bypass only
    // feeds that flop and cannot be seen while test mode stays on.
    for (int pass = 0; pass < 2; pass++) begin
      settle();
      rst_core_n = 1'b0;
      segment++;
      event_segment++;
      wait_cycles(8);
      cfg_drive_point();
      offer_read(ADDR_CTRL, edges, accepted);
      if (!accepted) begin
        fail("CTRL read during a core reset in test mode not accepted");
      end
      @(negedge clk_cfg_out);
      if (pass == 1) begin
        @(negedge clk_core);
      end
      rst_core_n = 1'b1;
      wait_read_response(data, response);
      if (pass == 0 && response !== RESP_OKAY) begin
        fail($sformatf("test mode CTRL read, core released before the request sample: response %b, expected OKAY",
                       response));
      end
      if (pass == 1 && response !== RESP_SLVERR) begin
        fail($sformatf("test mode CTRL read, core released after the request sample: response %b, expected SLVERR",
                       response));
      end
    end
    read_expect(ADDR_CTRL, 32'h0);

    // Leave test mode under reset
    settle();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    segment++;
    event_segment++;
    repeat (4) @(posedge clk_core);
    test_mode = 1'b0;
    repeat (8) @(posedge clk_core);
    settle();
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    repeat (6) @(posedge clk_cfg_out);
    wait_core_ready();

    // Traffic after the last reset
    epoch_settings = '{DEFAULT_SETTINGS};
    load_time_base(0);
    start_lanes();
    set_links(16'hFFFF, 0, 40);
    wait_until(running_cycle + 1200);
    drain();
    check_segment(segment, CHECK_FULL);
  endtask

  // RUN: WINDOW CASES
  logic [59:0] case_singles[$];
  int case_sectors[$];

  int case_lanes[$];

  // A single of the case table on its module's sector, or on a given sector for a key shared across the lanes.
  function automatic void case_single(logic [33:0] key, int module_id, int energy = 500, int sector = -1);
    logic [59:0] single;
    if (sector < 0) begin
      sector = module_id / 2;
      key = claim_key(key);
    end
    single = pack_single(key, energy, case_singles.size() % 2048, module_id);
    case_singles.push_back(single);
    case_lanes.push_back(sector / 8);
    push_script(sector, single, TAG_NORMAL);
  endfunction

  task automatic run_window_cases();
    settings_t groups [5];
    logic [33:0] group_key [5];
    logic [59:0] sentinel [5][2];
    logic [33:0] slot;
    longint simultaneous_first;
    longint simultaneous_last;
    int simultaneous_seen;
    int simultaneous_base;
    window_model check_model;
    groups[0] = make_settings(256, 100, 900, 8, 4);
    groups[1] = make_settings(256, 0, 1023, 13, 4);
    groups[2] = make_settings(4095, 0, 1023, 16, 0);
    groups[3] = make_settings(256, 0, 1023, 0, 15);
    groups[4] = make_settings(256, 0, 1023, 20, 4);
    power_on();
    configure(groups[0]);
    load_time_base(0);
    start_lanes();

    // Groups 400 cycles apart; the settings change in the gap once each group's sentinel event has left
    epoch_settings = '{groups[0], groups[1], groups[2], groups[3], groups[4]};
    epoch_start.delete();
    for (int g = 0; g < 5; g++) begin
      if (g != 0) begin
        wait_until(running_cycle + 100 + 400 * g);
      end
      settle();
      group_key[g] = {25'(bench_time() - 8), 9'd160};
      if (g != 0) begin
        epoch_start.push_back(group_key[g] - 34'(60 * FINE_BINS));
      end
      case (g)
        0: begin
          // A tick at the next cycle boundary closes A, then C makes B a multiple: no event
          slot = group_key[g];
          case_single(slot, 0);
          case_single(slot + 192, 16);
          case_single(slot + 416, 1);
          // The same with a single X failing separation in place of the tick
          slot = group_key[g] + 34'(24 * FINE_BINS);
          case_single(slot, 0);
          case_single(slot + 192, 16);
          case_single(slot + 352, 12);
          case_single(slot + 416, 8);
          // Pairs with positive and negative TOF
          slot = group_key[g] + 34'(48 * FINE_BINS);
          case_single(slot, 3);
          case_single(slot + 100, 19);
          slot = group_key[g] + 34'(72 * FINE_BINS);
          case_single(slot, 20);
          case_single(slot + 100, 4);
          // Energy rejects above and below the bounds
          slot = group_key[g] + 34'(96 * FINE_BINS);
          case_single(slot, 5, 950);
          case_single(slot + 50, 21);
          case_single(slot + 70, 26, 99);
          // Energies on the bounds
          slot = group_key[g] + 34'(120 * FINE_BINS);
          case_single(slot, 6, 100);
          case_single(slot + 80, 22, 900);
          // Three mutual partners
          slot = group_key[g] + 34'(144 * FINE_BINS);
          case_single(slot, 0);
          case_single(slot + 60, 10);
          case_single(slot + 120, 21);
          // One single with two partners
          slot = group_key[g] + 34'(168 * FINE_BINS);
          case_single(slot, 5);
          case_single(slot + 40, 20);
          case_single(slot + 90, 22);
          // Window overflow: 18 singles of one module inside 1 ns
          slot = group_key[g] + 34'(192 * FINE_BINS);
          for (int i = 0; i < 18; i++) begin
            case_single(slot + 34'(3 * i), 7);
          end
          // A pair right after the overflow
          slot = group_key[g] + 34'(216 * FINE_BINS);
          case_single(slot, 9);
          case_single(slot + 30, 25);
          // One key on both lanes
          slot = claim_key(group_key[g] + 34'(228 * FINE_BINS));
          case_single(slot, 3, 500, 1);
          case_single(slot, 19, 500, 9);
        end
        1: begin
          // Eight singles inside 1 ns close together: four events in one cycle
          simultaneous_base = case_singles.size();
          slot = group_key[g];
          case_single(slot, 0);
          case_single(slot + 8, 16);
          case_single(slot + 16, 4);
          case_single(slot + 24, 20);
          case_single(slot + 32, 8);
          case_single(slot + 40, 24);
          case_single(slot + 48, 12);
          case_single(slot + 56, 28);
          case_single(slot + 1280, 30);
          // Separation exactly S and one below
          slot = group_key[g] + 34'(24 * FINE_BINS);
          case_single(slot, 1);
          case_single(slot + 50, 14);
          slot = group_key[g] + 34'(48 * FINE_BINS);
          case_single(slot, 3);
          case_single(slot + 50, 15);
        end
        2: begin
          // Widest window, no TOF shift: saturation, the window edge and S = 16
          slot = group_key[g];
          case_single(slot, 1);
          case_single(slot + 3000, 17);
          slot = group_key[g] + 34'(24 * FINE_BINS);
          case_single(slot, 17);
          case_single(slot + 3000, 1);
          slot = group_key[g] + 34'(48 * FINE_BINS);
          case_single(slot, 2);
          case_single(slot + 4095, 18);
          slot = group_key[g] + 34'(72 * FINE_BINS);
          case_single(slot, 3);
          case_single(slot + 4096, 19);
          slot = group_key[g] + 34'(96 * FINE_BINS);
          case_single(slot, 4);
          case_single(slot + 37, 20);
          slot = group_key[g] + 34'(120 * FINE_BINS);
          case_single(slot, 21);
          case_single(slot + 37, 5);
          slot = group_key[g] + 34'(144 * FINE_BINS);
          case_single(slot, 6);
          case_single(slot + 100, 21);
        end
        3: begin
          // S = 0: one module pairs with itself; largest TOF shift
          slot = group_key[g];
          case_single(slot, 9);
          case_single(slot + 40, 9);
          slot = group_key[g] + 34'(24 * FINE_BINS);
          case_single(slot, 9);
          case_single(slot + 40, 9);
          case_single(slot + 80, 10);
          slot = group_key[g] + 34'(48 * FINE_BINS);
          case_single(slot, 25);
          case_single(slot + 40, 3);
          // One module and one key on both lanes: lane 0 leaves the merge first and is the first single
          slot = claim_key(group_key[g] + 34'(72 * FINE_BINS));
          case_single(slot, 9, 500, 12);
          case_single(slot, 9, 500, 4);
        end
        default: begin
          // S above 16 allows no pair, not even the sentinel
          slot = group_key[g];
          case_single(slot, 0);
          case_single(slot + 40, 16);
        end
      endcase
      slot = group_key[g] + 34'(240 * FINE_BINS);
      sentinel[g][0] = pack_single(claim_key(slot), 500, 3, 2);
      sentinel[g][1] = pack_single(claim_key(slot + 20), 500, 4, 18);
      push_script(1, sentinel[g][0], TAG_NORMAL);
      push_script(9, sentinel[g][1], TAG_NORMAL);
      case_singles.push_back(sentinel[g][0]);
      case_lanes.push_back(0);
      case_singles.push_back(sentinel[g][1]);
      case_lanes.push_back(1);
    end

    // The expected totals of the case table guard the bench model itself
    check_model = new();
    check_model.epoch_settings = epoch_settings;
    check_model.epoch_start = epoch_start;
    check_model.evaluate(case_singles, case_lanes);
    if (check_model.events.size() != 22 || check_model.multiples != 9 || check_model.energy_reject != 2
        || check_model.overflow != 2) begin
      fail($sformatf("bench model gives %0d events, %0d multiples, %0d rejects, %0d overflows for the case table (expected 22, 9, 2, 2)",
                     check_model.events.size(), check_model.multiples, check_model.energy_reject,
                     check_model.overflow));
    end

    // Settings follow the sentinels
    for (int g = 0; g < 4; g++) begin
      wait_for_event(make_event(sentinel[g][0], sentinel[g][1], int'(groups[g].tof_shift)), 8000);
      configure(groups[g + 1]);
    end
    drain();
    check_segment(0, CHECK_FULL);

    // Simultaneous close: the events that left did so within the 6-cycle bound of one close
    simultaneous_seen = 0;
    simultaneous_first = -1;
    simultaneous_last = -1;
    for (int p = 0; p < 4; p++) begin
      logic [127:0] expected;
      int first_index;
      bit pair_sent;
      first_index = simultaneous_base + 2 * p;
      expected = make_event(case_singles[first_index], case_singles[first_index + 1], 4);
      pair_sent = 1'b0;
      foreach (seen_data[i]) begin
        if (seen_data[i] == expected) begin
          pair_sent = 1'b1;
          simultaneous_seen++;
          if (simultaneous_first < 0 || seen_cycle[i] < simultaneous_first) begin
            simultaneous_first = seen_cycle[i];
          end
          if (seen_cycle[i] > simultaneous_last) begin
            simultaneous_last = seen_cycle[i];
          end
        end
      end
      // The port takes three pairs 4, 5 and 6 cycles after the close, in key order of the later member
      if (pair_sent != (p < 3)) begin
        fail($sformatf("simultaneous close: pair %0d of 4 %s", p + 1,
                       pair_sent ? "sent, expected dropped" : "not sent"));
      end
    end
    $display("simultaneous close: %0d of 4 events left, over %0d cycles", simultaneous_seen,
             simultaneous_last - simultaneous_first + 1);
    if (simultaneous_seen > 0 && simultaneous_last - simultaneous_first > 5) begin
      fail("events of one close left more than 6 cycles apart");
    end
    foreach (missing_index[i]) begin
      logic [127:0] dropped;
      bit simultaneous;
      dropped = segment_expected[missing_index[i]];
      simultaneous = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (dropped == make_event(case_singles[simultaneous_base + 2 * p], case_singles[simultaneous_base + 2 * p + 1],
                                  4)) begin
          simultaneous = 1'b1;
        end
      end
      if (!simultaneous) begin
        fail($sformatf("event dropped outside the simultaneous close: %s", describe_event(dropped)));
      end
    end

    if (revision == 1) begin
      start_delayed_part();
      delayed_offsets_part();
      start_delayed_part();
      delayed_member_order_part();
      start_delayed_part();
      delayed_entries_part();
    end
  endtask

  // RUN: EVENT QUEUE
  logic [59:0] burst_singles[$];
  int burst_sector = 0;
  int burst_earlier[$];
  int burst_later[$];
  bit burst_sent[$];
  string burst_label[$];

  // Places one single of a burst on the next lane 0 link and returns its index.
  function automatic int burst_single(logic [33:0] base, int offset, int module_id);
    logic [59:0] single;
    single = pack_single(claim_key(base + 34'(offset)), 500, burst_singles.size(), module_id);
    burst_singles.push_back(single);
    push_script(burst_sector, single, TAG_NORMAL);
    burst_sector = (burst_sector + 1) % 8;
    return burst_singles.size() - 1;
  endfunction

  function automatic void burst_pair(string label, int earlier, int later, bit sent);
    burst_label.push_back(label);
    burst_earlier.push_back(earlier);
    burst_later.push_back(later);
    burst_sent.push_back(sent);
  endfunction

  // Keys are fine-bin offsets from the base with W = 100 and S = 16, so only modules m and m + 16 pair. Each
  // burst starts on an empty window, whose entries then fill in arrival order.
  function automatic void burst_case(int which, logic [33:0] base);
    int a1, a2, b1, b2, c1, c2, d1, d2, e1, e2;
    int unused;
    case (which)
      0: begin
        // The single at 102 closes the two early singles, whose entries then take the last two later members
        unused = burst_single(base, 0, 5);
        unused = burst_single(base, 1, 6);
        a1 = burst_single(base, 10, 0);
        a2 = burst_single(base, 11, 16);
        b1 = burst_single(base, 12, 1);
        b2 = burst_single(base, 13, 17);
        c1 = burst_single(base, 14, 2);
        d1 = burst_single(base, 15, 3);
        unused = burst_single(base, 102, 7);
        c2 = burst_single(base, 103, 18);
        d2 = burst_single(base, 104, 19);
        unused = burst_single(base, 210, 8);
        burst_pair("reused entries, first", a1, a2, 1'b1);
        burst_pair("reused entries, second", b1, b2, 1'b1);
        burst_pair("reused entries, third", c1, c2, 1'b1);
        burst_pair("reused entries, fourth", d1, d2, 1'b0);
      end
      1: begin
        // Three singles without partners sit between the third and the fourth pair
        a1 = burst_single(base, 10, 0);
        a2 = burst_single(base, 11, 16);
        b1 = burst_single(base, 12, 1);
        b2 = burst_single(base, 13, 17);
        c1 = burst_single(base, 14, 2);
        c2 = burst_single(base, 15, 18);
        d1 = burst_single(base, 16, 3);
        unused = burst_single(base, 17, 9);
        unused = burst_single(base, 18, 10);
        unused = burst_single(base, 19, 11);
        d2 = burst_single(base, 20, 19);
        unused = burst_single(base, 130, 12);
        burst_pair("spread entries, first", a1, a2, 1'b1);
        burst_pair("spread entries, second", b1, b2, 1'b1);
        burst_pair("spread entries, third", c1, c2, 1'b1);
        burst_pair("spread entries, fourth", d1, d2, 1'b0);
      end
      2: begin
        // The single at 106 closes the six early singles, so the youngest pair reuses their entries
        for (int i = 0; i < 6; i++) begin
          unused = burst_single(base, i, 5 + i);
        end
        a1 = burst_single(base, 20, 0);
        b1 = burst_single(base, 21, 1);
        c1 = burst_single(base, 22, 2);
        a2 = burst_single(base, 23, 16);
        b2 = burst_single(base, 24, 17);
        c2 = burst_single(base, 25, 18);
        unused = burst_single(base, 106, 11);
        for (int i = 0; i < 4; i++) begin
          unused = burst_single(base, 107 + i, 12 + i);
        end
        d1 = burst_single(base, 111, 3);
        d2 = burst_single(base, 112, 19);
        unused = burst_single(base, 220, 4);
        burst_pair("late youngest pair, first", a1, a2, 1'b1);
        burst_pair("late youngest pair, second", b1, b2, 1'b1);
        burst_pair("late youngest pair, third", c1, c2, 1'b1);
        burst_pair("late youngest pair, fourth", d1, d2, 1'b0);
      end
      3: begin
        // The single at 120 closes three pairs and the one at 140 two more in the next cycle. The port is then
        // taken 4 to 7 cycles after the first close, so the second pair of the next close is dropped.
        for (int i = 0; i < 3; i++) begin
          unused = burst_single(base, i, 5 + i);
        end
        a1 = burst_single(base, 10, 0);
        b1 = burst_single(base, 11, 1);
        c1 = burst_single(base, 12, 2);
        a2 = burst_single(base, 13, 16);
        b2 = burst_single(base, 14, 17);
        c2 = burst_single(base, 15, 18);
        d1 = burst_single(base, 30, 3);
        e1 = burst_single(base, 31, 4);
        d2 = burst_single(base, 32, 19);
        e2 = burst_single(base, 33, 20);
        unused = burst_single(base, 120, 9);
        unused = burst_single(base, 140, 10);
        burst_pair("consecutive closes, first", a1, a2, 1'b1);
        burst_pair("consecutive closes, second", b1, b2, 1'b1);
        burst_pair("consecutive closes, third", c1, c2, 1'b1);
        burst_pair("consecutive closes, fourth", d1, d2, 1'b1);
        burst_pair("consecutive closes, fifth", e1, e2, 1'b0);
      end
      default: begin
        // The single at 110 closes three pairs, and the one at 111 finds the window full with their events still
        // unsent. It evicts the oldest entry not yet decided, the single at 50, and the events leave intact.
        a1 = burst_single(base, 0, 0);
        a2 = burst_single(base, 1, 16);
        b1 = burst_single(base, 2, 1);
        b2 = burst_single(base, 3, 17);
        c1 = burst_single(base, 4, 2);
        c2 = burst_single(base, 5, 18);
        for (int i = 0; i < 9; i++) begin
          unused = burst_single(base, 50 + i, 5 + i);
        end
        unused = burst_single(base, 110, 15);
        unused = burst_single(base, 111, 14);
        burst_pair("full window, first", a1, a2, 1'b1);
        burst_pair("full window, second", b1, b2, 1'b1);
        burst_pair("full window, third", c1, c2, 1'b1);
      end
    endcase
  endfunction

  task automatic run_event_queue();
    settings_t settings;
    logic [24:0] coarse [5];
    longint quiet_cycle;
    longint bunch_cycle;
    int sparse_link = 2;
    settings = make_settings(100, 100, 900, 16, 4);
    epoch_settings = '{settings};
    filler_settings = settings;
    fillers_rejected = 1'b1;
    power_on();
    configure(settings);
    write_lag(80);
    load_time_base(0);
    start_lanes();

    // Lane 0 runs full with singles outside the energy bounds and lane 1 is idle, so lane 0 singles wait in
    // their FIFO until lane 1 markers pass them, and a burst inside one coarse cycle leaves the merge one single
    // per cycle. Each burst is offered 12 cycles after its keys so that the lane keeps its pace.
    set_links(16'h00FF, 0, 8);
    for (int k = 0; k < 5; k++) begin
      coarse[k] = 25'(bench_time() + 40 + 100 * k);
      reserved_coarse[coarse[k]] = 1'b1;
    end
    for (int k = 0; k < 5; k++) begin
      wait_until(cycle + longint'(coarse[k]) + 12 - bench_time());
      settle();
      burst_case(k, {coarse[k], 9'd100});
    end
    wait_cycles(200);
    stop_links();
    quiet_cycle = cycle;

    // Lane 1 then sends singles keyed within four cycles for 1,600 cycles, so its output dwells on those keys
    // while lane 0 markers move on. An idle lane keeps only a few markers queued and never skips a slot, so a
    // lane 0 link must still be served at once. One link is used, so that its skid buffer would fill.
    wait_until(quiet_cycle + 1100);
    settle();
    bunch_coarse = 25'(bench_time() - 8);
    lane_bunched = 2'b10;
    link_busy = 16'hFF00;
    bunch_cycle = cycle;
    wait_cycles(1600);
    settle();
    link_busy = '0;
    lane_bunched = '0;
    wait_until(bunch_cycle + 2 * HEAP_SLOTS + 300);
    for (int i = 0; i < 10; i++) begin
      logic [59:0] single;
      settle();
      single = pack_single(fresh_key(0), 500, i, 2 * sparse_link);
      push_script(sparse_link, single, TAG_NORMAL);
      wait_cycles(24);
      if (offer_valid[sparse_link] || script_data[sparse_link].size() != 0) begin
        fail($sformatf("link %0d did not take a single within 24 cycles while lane 1 was bunched", sparse_link));
      end
      wait_cycles(104);
    end

    // The bench model frees the members of an event at its decision, so it misses the eviction in the last burst
    drain();
    check_segment(0, CHECK_FULL, 0, 1);
    foreach (burst_label[i]) begin
      logic [127:0] expected;
      bit seen;
      expected = make_event(burst_singles[burst_earlier[i]], burst_singles[burst_later[i]], int'(settings.tof_shift));
      seen = 1'b0;
      foreach (seen_data[j]) begin
        if (seen_data[j] == expected) begin
          seen = 1'b1;
        end
      end
      if (seen != burst_sent[i]) begin
        fail($sformatf("%s pair %s: %s", burst_label[i],
                       burst_sent[i] ? "not sent" : "sent, though its port cycle was 7 cycles after its close",
                       describe_event(expected)));
      end
    end

    if (revision == 1) begin
      start_delayed_part();
      delayed_port_part();
      start_delayed_part();
      delayed_buffer_full_part();
      start_delayed_part();
      delayed_latency_part();
    end
  endtask

  // RUN: AXI
  localparam longint AXI_PAUSE_CYCLES = 5000;

  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] first_time;
    logic [31:0] second_time;
    logic [1:0] response;
    logic [1:0] write_response;
    logic [31:0] value;
    longint first_cycle;
    longint run_request_cycle;
    longint pause_cycle;
    longint elapsed;
    longint difference;
    longint paused_total;
    int paused_events;
    int write_edge;
    int read_edge;
    int edges;
    int polls;
    settings_t settings;
    logic [7:0] unmapped [6];
    power_on();

    // Identification and reset values
    read_value(ADDR_ID, data);
    revision = int'(data[15:8]);
    $display("ID %h", data);
    if (data[31:16] !== 16'hBC01 || data[7:0] !== 8'd2 || data[15:8] > 8'd1) begin
      fail($sformatf("ID reads %h, expected BC01, revision 0 or 1, two lanes", data));
    end
    read_expect(ADDR_CTRL, 32'h0);
    read_expect(ADDR_LAG, 32'(LAG_RESET));
    read_settings_expect(DEFAULT_SETTINGS);
    read_expect(ADDR_DELAY_OFFSET, revision == 0 ? 32'd0 : 32'd3200);
    for (int i = 0; i < COUNTERS; i++) begin
      read_expect(counter_address(i), 32'h0);
    end

    // Unmapped addresses and partial strobes
    unmapped = '{8'h24, 8'h30, 8'h3C, 8'h6C, 8'h80, 8'hFC};
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 32'h0, RESP_SLVERR);
      write_expect(unmapped[i], 32'hFFFF_FFFF, RESP_SLVERR);
    end
    write_expect(ADDR_WINDOW, 32'h123, RESP_SLVERR, 4'h7);
    write_expect(ADDR_WINDOW, 32'h123, RESP_SLVERR, 4'h0);
    write_expect(ADDR_WINDOW, 32'h123, RESP_SLVERR, 4'h1);
    write_expect(ADDR_ENERGY, 32'h0001_0001, RESP_SLVERR, 4'hE);
    write_expect(ADDR_LAG, 32'h11, RESP_SLVERR, 4'h3);
    write_expect(ADDR_TIME_BASE, 32'h11, RESP_SLVERR, 4'h8);
    read_expect(ADDR_CTRL, 32'h0);
    read_expect(ADDR_LAG, 32'(LAG_RESET));
    read_settings_expect(DEFAULT_SETTINGS);

    // Address bits [1:0] ignored, ID read-only
    write_expect(ADDR_WINDOW | 8'h2, 32'h0AB);
    read_expect(ADDR_WINDOW | 8'h3, 32'h0AB);
    read_expect(ADDR_WINDOW, 32'h0AB);
    write_expect(ADDR_ID, 32'h0);
    read_expect(ADDR_ID, data);

    // Read-write fields; reserved bits read as zero
    for (int round = 0; round < 3; round++) begin
      value = 32'(stimulus.next());
      write_expect(ADDR_LAG, value);
      read_expect(ADDR_LAG, value & 32'h7F);
      value = 32'(stimulus.next());
      write_expect(ADDR_WINDOW, value);
      read_expect(ADDR_WINDOW, value & 32'hFFF);
      value = 32'(stimulus.next());
      write_expect(ADDR_ENERGY, value);
      read_expect(ADDR_ENERGY, value & 32'h03FF_03FF);
      value = (32'(stimulus.next()) & 32'hFFFF_FFE0) | 32'(stimulus.below(17));
      write_expect(ADDR_SEPARATION, value);
      read_expect(ADDR_SEPARATION, value & 32'h1F);
      value = 32'(stimulus.next());
      write_expect(ADDR_TOF_SHIFT, value);
      read_expect(ADDR_TOF_SHIFT, value & 32'hF);
      value = 32'(stimulus.next());
      write_expect(ADDR_DELAY_OFFSET, value);
      read_expect(ADDR_DELAY_OFFSET, revision == 0 ? 32'h0 : value & 32'h1FFF);
    end
    write_expect(ADDR_CTRL, 32'hFFFF_FFFE);
    read_expect(ADDR_CTRL, 32'h0);

    // Read and write of one register accepted together: the read returns the new value
    for (int pass = 0; pass < 2; pass++) begin
      logic [7:0] address;
      logic [31:0] written;
      address = (pass == 0) ? ADDR_WINDOW : ADDR_LAG;
      written = (pass == 0) ? 32'h155 : 32'h2A;
      axi_transfer(1'b1, address, written, 4'hF, 1'b1, address, write_response, data, response, write_edge,
                   read_edge);
      if (write_edge != read_edge) begin
        fail($sformatf("read and write of %h offered together were accepted on edges %0d and %0d", address,
                       read_edge, write_edge));
      end
      if (write_response !== RESP_OKAY || response !== RESP_OKAY || data !== written) begin
        fail($sformatf("read of %h accepted with its write returned %h (%b), expected the new value %h", address,
                       data, response, written));
      end
    end

    // TIME_BASE read with its load returns the loaded value advanced by at most 8 cycles
    axi_transfer(1'b1, ADDR_TIME_BASE, 32'h12_3456, 4'hF, 1'b1, ADDR_TIME_BASE, write_response, data, response,
                 write_edge, read_edge);
    note_load();
    if (write_edge != read_edge || response !== RESP_OKAY || data < 32'h12_3456 || data > 32'h12_345E) begin
      fail($sformatf("TIME_BASE read with its load returned %h (%b), accepted on edges %0d and %0d", data, response,
                     read_edge, write_edge));
    end

    // Responses held without ready; no second transfer while one is pending
    cfg_drive_point();
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = ADDR_TOF_SHIFT;
    s_axi_wdata = 32'd7;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_araddr = ADDR_SEPARATION;
    s_axi_arvalid = 1'b1;
    write_edge = -1;
    read_edge = -1;
    for (edges = 1; edges <= 16; edges++) begin
      bit write_seen;
      bit read_seen;
      @(negedge clk_core);
      write_seen = s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
      read_seen = s_axi_arready === 1'b1;
      @(negedge clk_cfg_out);
      if (write_seen) begin
        if (write_edge >= 0) begin
          fail("second write accepted while the first response waits for bready");
        end
        write_edge = edges;
        s_axi_wdata = 32'd3;
      end
      if (read_seen) begin
        if (read_edge >= 0) begin
          fail("second read accepted while the first response waits for rready");
        end
        read_edge = edges;
        s_axi_araddr = ADDR_TOF_SHIFT;
      end
    end
    if (write_edge < 0 || read_edge < 0) begin
      fail("write or read not accepted with bready and rready low");
    end
    if (s_axi_bvalid !== 1'b1 || s_axi_rvalid !== 1'b1) begin
      fail("write or read response not held while ready was low");
    end
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    edges = 0;
    while ((s_axi_awvalid || s_axi_arvalid) && edges < 32) begin
      bit write_seen;
      bit read_seen;
      @(negedge clk_core);
      edges++;
      write_seen = s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
      read_seen = s_axi_arvalid && s_axi_arready === 1'b1;
      @(negedge clk_cfg_out);
      if (write_seen) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (read_seen) begin
        s_axi_arvalid = 1'b0;
      end
    end
    if (s_axi_awvalid || s_axi_arvalid) begin
      fail("second write or read never accepted after the responses were taken");
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
    end
    repeat (6) @(posedge clk_cfg_out);
    read_expect(ADDR_TOF_SHIFT, 32'd3);

    // Time base and run control
    settings = make_settings(256, 16, 1008, 8, 4);
    epoch_settings = '{settings};
    configure(settings);
    write_lag(LAG_RESET);
    load_time_base(0);
    read_value(ADDR_CTRL, data);
    if ((data & ~CTRL_INITIALISING) !== CTRL_TIME_VALID) begin
      fail($sformatf("CTRL %h after the time base load with run clear, expected time_valid alone", data));
    end
    read_value(ADDR_TIME_BASE, first_time);
    first_cycle = cycle;
    wait_cycles(600);
    read_value(ADDR_TIME_BASE, second_time);
    elapsed = cycle - first_cycle;
    difference = longint'(second_time) - longint'(first_time) - elapsed;
    if (difference > 4 || difference < -4) begin
      fail($sformatf("TIME_BASE advanced %0d in %0d cycles", longint'(second_time) - longint'(first_time),
                     elapsed));
    end

    // An initialisation that ends with run clear leaves the block stopped with the lanes initialised, so
    // setting run starts the lanes without a second one
    polls = 0;
    do begin
      read_value(ADDR_CTRL, data);
      polls++;
    end while ((data & CTRL_INITIALISING) != 0 && polls < 400);
    if (data !== CTRL_TIME_VALID) begin
      fail($sformatf("CTRL %h once the initialisation with run clear ended, expected time_valid alone", data));
    end
    run_request_cycle = cycle;
    start_lanes();
    if (running_cycle - run_request_cycle > longint'(READY_MARGIN)) begin
      fail($sformatf("lanes ran %0d cycles after run was set on initialised lanes",
                     running_cycle - run_request_cycle));
    end
    set_links(16'hFFFF, 0, 40);
    wait_cycles(800);

    // Pause with the counters held
    write_expect(ADDR_CTRL, 32'h0);
    settle();
    pause_cycle = cycle;
    forbid_until = cycle + 1_000_000;
    wait_cycles(8);
    read_expect(ADDR_CTRL, CTRL_TIME_VALID);
    paused_total = accepted_total;
    paused_events = seen_data.size();
    read_expect(counter_address(SINGLES_IN), 32'(paused_total));

    // Clear SINGLES_IN with a read of it accepted on the same edge
    axi_transfer(1'b1, counter_address(SINGLES_IN), 32'h0, 4'hF, 1'b1, counter_address(SINGLES_IN),
                 write_response, data, response, write_edge, read_edge);
    if (write_edge != read_edge || write_response !== RESP_OKAY || response !== RESP_OKAY || data !== 32'h0) begin
      fail($sformatf("SINGLES_IN read with its clear returned %0d (%b), accepted on edges %0d and %0d", data,
                     response, read_edge, write_edge));
    end
    read_expect(counter_address(SINGLES_IN), 32'h0);

    // Lanes that kept running slots would pass on all that their heaps hold within 2,047 slots (4,094 cycles),
    // so the pause lasts longer than that plus the allowance.
    wait_until(pause_cycle + AXI_PAUSE_CYCLES);
    if (accepted_total != paused_total) begin
      fail("links transferred while the lanes were stopped");
    end

    $display("events sent while the lanes were stopped: %0d", seen_data.size() - paused_events);

    // Resume without a new init
    settle();
    note_quiet_pause(pause_cycle, cycle);
    forbid_until = 0;
    watch_resume();
    start_lanes();
    expect_links_ready_together();
    wait_cycles(30);
    if (accepted_total == paused_total) begin
      fail("links did not resume after the run bit was set again");
    end
    wait_cycles(600);
    drain();
    check_segment(0, CHECK_FULL, paused_total);
    check_quiet_pauses();
  endtask

  // RUN: TIME BASE LOAD
  int pair_mode = 0;
  int pair_rate = 0;
  int pair_index = 0;

  task automatic pair_source();
    forever begin
      @(negedge clk_core);
      if (pair_mode != 0 && stimulus.below(1000) < pair_rate) begin
        int class_index;
        int first_sector;
        int second_sector;
        logic [33:0] first_key;
        logic [33:0] second_key;
        int first_module;
        int second_module;
        class_index = pair_index % 16;
        pair_index++;
        first_module = class_index;
        second_module = class_index + 16;
        if (stimulus.below(2) == 1) begin
          first_module = class_index + 16;
          second_module = class_index;
        end
        first_sector = first_module / 2;
        second_sector = second_module / 2;
        if (pair_mode == 2) begin
          first_sector = (class_index / 2) % 8;
          second_sector = (class_index / 2 + 4) % 8;
        end
        first_key = fresh_key(longint'(stimulus.below(5)));
        do begin
          second_key = first_key + 34'(stimulus.between(1, 200));
        end while (used_key.exists(second_key));
        used_key[second_key] = 1'b1;
        push_script(first_sector, random_single(first_key, first_module), TAG_NORMAL);
        push_script(second_sector, random_single(second_key, second_module), TAG_NORMAL);
      end
    end
  endtask

  task automatic flush_by_load(longint new_offset, int which);
    longint load_cycle;
    longint response_cycle;
    settle();
    pair_mode = 0;
    link_busy = '0;
    load_cycle = cycle;
    write_expect(ADDR_TIME_BASE, 32'(time_modulo(cycle + new_offset + 6)));
    note_load();
    time_offset = new_offset;
    forbid_until = cycle + 500;
    response_cycle = cycle;
    withdraw_links();
    segment = which + 1;
    event_segment = which + 1;
    $display("time base loaded %0d cycles after the lanes started", load_cycle - running_cycle);
    wait_cycles(32);
    report_stale_events(which + 1, response_cycle);
    check_segment(which, CHECK_FLUSH);
    clear_counters();
    report_stale_events(which + 1, response_cycle);
  endtask

  // Only an event already in the port register may leave after a flush, and new singles need 4,094 cycles.
  int stale_scanned = 0;

  task automatic report_stale_events(int which, longint response_cycle);
    while (stale_scanned < seen_data.size()) begin
      if (seen_segment[stale_scanned] == which) begin
        fail($sformatf("event sent %0d cycles after the TIME_BASE write response, from before the flush: %s",
                       seen_cycle[stale_scanned] - response_cycle, describe_event(seen_data[stale_scanned])));
      end
      stale_scanned++;
    end
  endtask

  task automatic wait_for_next_event();
    int count;
    count = seen_data.size();
    for (int attempt = 0; attempt < 2000 && seen_data.size() == count; attempt++) begin
      @(posedge clk_core);
    end
  endtask

  task automatic wait_lanes_ready();
    logic [31:0] data;
    int polls;
    longint poll_cycle;
    poll_cycle = cycle;
    polls = 0;
    do begin
      read_value(ADDR_CTRL, data);
      polls++;
    end while (!data[2] && polls < 200);
    running_cycle = cycle;
    if ((data & 32'hF) !== (CTRL_RUN | CTRL_TIME_VALID | CTRL_LANES_READY)) begin
      fail($sformatf("CTRL %h after the flush, expected run, time_valid and lanes_ready", data));
    end
    check_ready_time(poll_cycle);
  endtask

  task automatic run_time_base_load();
    settings_t pairs;
    settings_t traffic;
    pairs = make_settings(256, 0, 1023, 16, 4);
    traffic = make_settings(256, 16, 1008, 8, 4);
    epoch_settings = '{pairs};
    power_on();
    configure(pairs);
    load_time_base(0);
    start_lanes();
    fork
      pair_source();
    join_none

    // Pairs on both lanes, flushed while the heaps fill
    settle();
    pair_rate = 400;
    pair_mode = 1;
    wait_until(running_cycle + 2500);
    flush_by_load(time_offset + 10_000_000, 0);

    // Pairs on lane 0 only at the largest lag, so its merge FIFO holds singles; then a load to an earlier time
    write_lag(LAG_LARGEST);
    wait_lanes_ready();
    settle();
    pair_rate = 200;
    pair_mode = 2;
    wait_until(running_cycle + 4800);
    wait_for_next_event();
    flush_by_load(time_offset - 3_000_000, 1);

    // Ordinary traffic afterwards
    epoch_settings = '{traffic};
    configure(traffic);
    wait_lanes_ready();
    set_links(16'hFFFF, 0, 40);
    wait_until(running_cycle + 1500);
    drain();
    check_segment(2, CHECK_FULL);
  endtask

  // PACED TRAFFIC
  // At most one single per cycle over the links of the mask, keyed an age in the given range before the time base.
  int paced_rate = 0;  // singles per 1,000 cycles
  bit [15:0] paced_mask = '0;
  int paced_low = 0;
  int paced_high = 0;
  bit paced_started = 1'b0;

  task automatic paced_source();
    forever begin
      @(negedge clk_core);
      if (paced_rate != 0 && stimulus.below(1000) < paced_rate) begin
        int links[$];
        int sector;
        int module_id;
        logic [33:0] key;
        for (int k = 0; k < SECTOR_COUNT; k++) begin
          if (paced_mask[k]) begin
            links.push_back(k);
          end
        end
        sector = links[stimulus.below(links.size())];
        key = fresh_key(longint'(stimulus.between(paced_low, paced_high)));
        module_id = 2 * sector + stimulus.below(2);
        push_script(sector, random_single(key, module_id), TAG_NORMAL);
      end
    end
  endtask

  task automatic start_paced(bit [15:0] mask, int rate, int low, int high);
    settle();
    paced_mask = mask;
    paced_low = low;
    paced_high = high;
    paced_rate = rate;
    if (!paced_started) begin
      paced_started = 1'b1;
      fork
        paced_source();
      join_none
    end
  endtask

  task automatic stop_paced();
    settle();
    paced_rate = 0;
  endtask

  // RUN: FAR BEHIND
  localparam longint FAR_BEHIND_CYCLES = 18_750_000;  // 150 ms
  localparam longint ENTRY_MARGIN = 64;

  task automatic offer_far_behind(int sector);
    logic [33:0] key;
    int crystal;
    int module_id;
    settle();
    key = fresh_key(FAR_BEHIND_CYCLES);
    crystal = stimulus.below(2048);
    module_id = 2 * sector + stimulus.below(2);
    push_script(sector, pack_single(key, 500, crystal, module_id), TAG_LATE);
  endtask

  task automatic run_far_behind();
    int far_sector;
    int first_count;
    int second_count;
    longint far_accepted;
    watchdog_limit = 120000;
    epoch_settings = '{DEFAULT_SETTINGS};
    power_on();
    $display("lanes: %0d", lane_count);
    if (lane_count != 1 && lane_count != 2) begin
      fail($sformatf("ID shows %0d lanes, expected 1 or 2", lane_count));
    end
    load_time_base(longint'(32'h10_0000) - cycle - 6);
    start_lanes();
    wait_until(running_cycle + 4300);

    // One link of each half in turn restarts 150 ms behind while the others carry ordinary traffic
    for (int round = 0; round < 2; round++) begin
      if (round != 0) begin
        clear_counters();
        settle();
        segment++;
        event_segment++;
      end
      far_sector = 8 * round + stimulus.below(8);
      $display("link %0d restarts 150 ms behind, in lane %0d", far_sector, lane_of(far_sector));
      start_paced(16'hFFFF & ~(16'h1 << far_sector), 250, 8, 2500);
      first_count = stimulus.between(1, 6);
      for (int i = 0; i < first_count; i++) begin
        offer_far_behind(far_sector);
        wait_cycles(300);
      end

      // Then more of them than a heap holds, 5 cycles apart
      second_count = stimulus.between(2100, 2400);
      for (int i = 0; i < second_count; i++) begin
        offer_far_behind(far_sector);
        wait_cycles(5);
      end
      wait_cycles(300);
      stop_paced();
      stop_links();
      drain();

      // Every single must lie well inside or well outside the entry span, so that its wait in the skid cannot
      // decide. The lanes emitted their first markers before the first link restarted.
      far_accepted = 0;
      foreach (accepted_data[i]) begin
        longint time_base;
        longint offset;
        bit outside;
        if (accepted_segment[i] != segment) begin
          continue;
        end
        time_base = time_modulo(accepted_cycle[i] + time_offset);
        offset = coarse_offset(single_key(accepted_data[i]), time_base);
        if (accepted_tag[i] == TAG_LATE) begin
          far_accepted++;
        end
        outside = outside_entry_span(single_key(accepted_data[i]), time_base - ENTRY_MARGIN);
        if (outside != outside_entry_span(single_key(accepted_data[i]), time_base + ENTRY_MARGIN)
            || outside != (accepted_tag[i] == TAG_LATE)) begin
          fail($sformatf("single of link %0d taken at cycle %0d lies %0d cycles from the time base, against the bench's expectation for it",
                         accepted_sector[i], accepted_cycle[i], offset));
          break;
        end
      end
      $display("link %0d sent %0d of %0d singles 150 ms behind", far_sector, far_accepted,
               first_count + second_count);
      if (far_accepted != longint'(first_count + second_count)) begin
        fail($sformatf("link %0d took %0d of the %0d singles 150 ms behind", far_sector, far_accepted,
                       first_count + second_count));
      end
      check_segment(segment, CHECK_FULL);
    end
  endtask

  // RUN: LONG PAUSE
  localparam longint PAUSE_DEFAULT = 64'd16_779_216;  // 2^24 + 2,000 cycles, 134.2 ms

  // A pause refreshes the lanes at most 2^23 cycles after it began, for up to about 4,096 slots with two lanes,
  // and the window then closes behind the refresh markers.
  localparam longint REFRESH_PASSED = 64'd8_388_608 + 2 * 4096 + LAG_RESET + DRAIN_MARGIN;

  longint stopped_from = -1;
  longint stopped_until = -1;
  bit resume_armed = 1'b0;
  longint resume_ready_cycle = -1;
  logic [15:0] resume_ready_links;

  always @(posedge clk_core) begin
    if (cycle >= stopped_from && cycle < stopped_until && sl_ready !== 16'h0) begin
      fail($sformatf("sl_ready %h while the block is stopped", sl_ready));
      stopped_until = cycle;
    end
    if (resume_armed && resume_ready_cycle < 0 && sl_ready !== 16'h0) begin
      resume_ready_cycle = cycle;
      resume_ready_links = sl_ready;
    end
  end

  task automatic watch_resume();
    resume_ready_cycle = -1;
    resume_armed = 1'b1;
  endtask

  // The lanes empty every skid buffer before they stop, so once run is set again each link has room and
  // sl_ready rises on all sixteen in the same cycle. A link still low there holds singles from before the pause.
  task automatic expect_links_ready_together();
    resume_armed = 1'b0;
    if (resume_ready_cycle >= 0 && resume_ready_links !== 16'hFFFF) begin
      fail($sformatf("sl_ready %h in cycle %0d, the first after the pause with a link ready, expected ffff",
                     resume_ready_links, resume_ready_cycle));
    end
  endtask

  task automatic run_long_pause();
    settings_t settings;
    longint pause_cycles;
    longint stop_cycle;
    longint resume_cycle;
    int events_before;
    logic [31:0] data;
    int polls;
    bit initialising_seen;
    if (!$value$plusargs("pause_cycles=%d", pause_cycles)) begin
      pause_cycles = PAUSE_DEFAULT;
    end
    watchdog_limit = pause_cycles + 80000;
    settings = make_settings(256, 16, 1008, 8, 4);
    epoch_settings = '{settings};
    filler_settings = settings;
    power_on();
    configure(settings);
    load_time_base(longint'(32'h10_0000) - cycle - 6);
    start_lanes();
    wait_until(running_cycle + 4300);

    // Traffic before the pause
    start_paced(16'hFFFF, 300, 8, 1500);
    wait_cycles(6000);
    stop_paced();
    stop_links();
    wait_cycles(4900);
    check_segment(0, CHECK_FULL);
    clear_counters();

    // Pause with the skid buffers full
    // Every link offers in every cycle when run is cleared, and every single lies outside the energy bounds, so
    // each one that reaches the window counts in ENERGY_REJECT and none can pair.
    if (pause_cycles < REFRESH_PASSED + 1000) begin
      fail($sformatf("a pause of %0d cycles ends before the refresh has passed on the skid backlog",
                     pause_cycles));
    end
    settle();
    segment = 1;
    event_segment = 1;
    fillers_rejected = 1'b1;
    set_links(16'hFFFF, 0, 40);
    wait_cycles(300);
    pause_block(stop_cycle);
    forbid_until = stop_cycle + pause_cycles + 1000;
    stopped_until = forbid_until;
    withdraw_links();
    fillers_rejected = 1'b0;
    read_expect(ADDR_CTRL, CTRL_TIME_VALID);
    events_before = seen_data.size();
    $display("stopped at cycle %0d for %0d cycles", stop_cycle, pause_cycles);

    // The refresh passes on all that the lanes took from the skid buffers, so every single of the backlog must
    // have reached the window before run is set again.
    wait_until(stop_cycle + REFRESH_PASSED);
    check_segment(1, CHECK_FULL);
    clear_counters();

    // Rest of the pause, with every link offering a single that must not move
    settle();
    segment = 2;
    event_segment = 2;
    for (int k = 0; k < SECTOR_COUNT; k++) begin
      push_script(k, pack_single(fresh_key(8), 500, k, 2 * k), TAG_NORMAL);
    end
    wait_until(stop_cycle + pause_cycles);
    withdraw_links();
    stopped_until = cycle;
    forbid_until = 0;
    if (seen_data.size() != events_before) begin
      fail($sformatf("%0d events on the port while stopped with no pair held", seen_data.size() - events_before));
    end
    read_expect(counter_address(SINGLES_IN), 32'h0);
    read_expect(counter_address(LATE_LANE0), 32'h0);
    read_expect(counter_address(LATE_LANE1), 32'h0);
    read_expect(counter_address(EVENTS), 32'h0);
    read_expect(counter_address(FLUSHED), 32'h0);

    // Resume at once, without an initialisation
    settle();
    watch_resume();
    write_expect(ADDR_CTRL, CTRL_RUN);
    resume_cycle = cycle;
    start_paced(16'hFFFF, 300, 8, 1500);
    initialising_seen = 1'b0;
    polls = 0;
    do begin
      read_value(ADDR_CTRL, data);
      if (data[3]) begin
        initialising_seen = 1'b1;
      end
      polls++;
    end while (!data[2] && polls < 200);
    running_cycle = cycle;
    $display("resumed after %0d cycles stopped: lanes_ready read %0d cycles and sl_ready high %0d cycles after the run write",
             resume_cycle - stop_cycle, running_cycle - resume_cycle, resume_ready_cycle - resume_cycle);
    if ((data & 32'hF) !== (CTRL_RUN | CTRL_TIME_VALID | CTRL_LANES_READY)) begin
      fail($sformatf("CTRL %h after the run bit was set again, expected run, time_valid and lanes_ready", data));
    end
    if (initialising_seen) begin
      fail("the lanes initialised again when the run bit was set after the pause");
    end
    if (running_cycle - resume_cycle > longint'(READY_MARGIN)) begin
      fail($sformatf("lanes_ready read %0d cycles after the run bit was set again", running_cycle - resume_cycle));
    end
    if (resume_ready_cycle < 0 || resume_ready_cycle > resume_cycle + longint'(READY_MARGIN)) begin
      fail($sformatf("sl_ready rose %0d cycles after the run bit was set again", resume_ready_cycle - resume_cycle));
    end
    expect_links_ready_together();

    // Traffic after the pause
    wait_cycles(6000);
    stop_paced();
    drain();
    check_segment(2, CHECK_FULL);
  endtask

  // AGED SINGLES
  // A single pushed to a link's script is offered in the next cycle, so its age is counted from that cycle.
  function automatic logic [59:0] aged_single(int sector, longint age, int energy);
    logic [33:0] key;
    int crystal;
    int module_id;
    do begin
      key = {25'(time_modulo(cycle + 1 + time_offset - age)), 9'(stimulus.below(FINE_BINS))};
    end while (used_key.exists(key));
    used_key[key] = 1'b1;
    crystal = stimulus.below(2048);
    module_id = 2 * sector + stimulus.below(2);
    return pack_single(key, energy, crystal, module_id);
  endfunction

  // Cycles from the coarse key of a single to the cycle that took it.
  function automatic longint taken_age(logic [59:0] single, longint taken);
    return time_modulo(taken + time_offset - longint'(single[59:35]));
  endfunction

  function automatic longint taken_cycle(logic [59:0] single);
    for (int i = accepted_data.size() - 1; i >= 0; i--) begin
      if (accepted_data[i] == single) begin
        return accepted_cycle[i];
      end
    end
    return -1;
  endfunction

  // Offers a single in the next cycle from a drive point and returns the cycle that took it, which must be that one.
  task automatic offer_at_once(input int sector, input logic [59:0] single, input int tag, output longint taken);
    longint offer_cycle;
    int scanned;
    offer_cycle = cycle + 1;
    scanned = accepted_data.size();
    push_script(sector, single, tag);
    taken = -1;
    while (taken < 0 && cycle < offer_cycle + 4000) begin
      settle();
      while (taken < 0 && scanned < accepted_data.size()) begin
        if (accepted_data[scanned] == single) begin
          taken = accepted_cycle[scanned];
        end
        scanned++;
      end
    end
    if (taken < 0) begin
      fail($sformatf("single on link %0d offered in cycle %0d was never taken", sector, offer_cycle));
    end else if (taken != offer_cycle) begin
      fail($sformatf("single on link %0d offered in cycle %0d was taken in cycle %0d", sector, offer_cycle, taken));
    end
  endtask

  // RUN: SLOT WAIT
  // The other links of the lane offer a single in every cycle, so a single offered on the last link waits up to
  // 14 cycles for its slot (30 with one lane). Keyed up to 4,094 cycles before its offer, it reaches the lane later
  // than that after its key, and it must still be sorted. Every single lies outside the energy bounds, so each one
  // that leaves its lane counts in ENERGY_REJECT.
  localparam int SLOT_WAIT_PROBES = 60;

  task automatic run_slot_wait();
    settings_t settings;
    int probe_sector;
    int probe_lane;
    bit [15:0] busy_mask;
    int near_bound;
    int start_index;
    longint start_cycle;
    longint lane_taken;
    longint rate;
    longint age;
    longint taken;
    logic [59:0] probe;
    watchdog_limit = 160000;
    settings = make_settings(256, 1000, 1000, 8, 4);
    epoch_settings = '{settings};
    filler_settings = settings;
    fillers_rejected = 1'b1;
    power_on();
    configure(settings);
    load_time_base(longint'(32'h10_0000) - cycle - 6);
    start_lanes();
    wait_until(running_cycle + 4700);

    // One link of each half in turn, beside a busy lane
    for (int round = 0; round < 2; round++) begin
      if (round != 0) begin
        clear_counters();
        settle();
        segment++;
        event_segment++;
      end
      probe_sector = 8 * round + stimulus.below(8);
      probe_lane = lane_of(probe_sector);
      busy_mask = '0;
      for (int k = 0; k < SECTOR_COUNT; k++) begin
        if (k != probe_sector && lane_of(k) == probe_lane) begin
          busy_mask[k] = 1'b1;
        end
      end
      set_links(busy_mask, 0, 4);
      start_index = accepted_data.size();
      start_cycle = cycle;
      near_bound = 0;
      for (int i = 0; i < SLOT_WAIT_PROBES; i++) begin
        wait_cycles(stimulus.between(600, 800));
        settle();
        age = longint'(stimulus.between(4030, 4094));
        probe = aged_single(probe_sector, age, 500);
        offer_at_once(probe_sector, probe, TAG_NORMAL, taken);
        if (age >= 4082) begin
          near_bound++;
        end
      end

      // The lane must have carried a single in every slot
      lane_taken = 0;
      for (int i = start_index; i < accepted_data.size(); i++) begin
        if (lane_of(accepted_sector[i]) == probe_lane) begin
          lane_taken++;
        end
      end
      rate = lane_taken * 1000 / (cycle - start_cycle);
      $display("link %0d in lane %0d: %0d singles keyed 4,030 to 4,094 cycles before their offer, %0d of them 4,082 or more, in a lane taking %0d singles per kcycle",
               probe_sector, probe_lane, SLOT_WAIT_PROBES, near_bound, rate);
      if (rate < 495) begin
        fail($sformatf("lane %0d took %0d singles per kcycle, below its full rate of 500", probe_lane, rate));
      end
      if (near_bound < 5) begin
        fail($sformatf("only %0d singles were keyed 4,082 cycles or more before their offer", near_bound));
      end
      drain();
      check_segment(segment, CHECK_FULL);
    end
  endtask

  // RUN: PAUSE BACKLOG
  // The links keep their singles offered while the block is stopped, and the run write lets them in as old as the
  // pause. The lanes run no slots while stopped, so no more tokens with later keys can enter ahead of such a single
  // than its lane ran slots since its key. That stays below 2,047 here, so every single must be sorted.
  localparam longint ENTRY_WAIT = 128;  // cycles from a transfer to its slot at most, one lane and every link busy

  longint pause_start[$];
  longint pause_end[$];

  // Clears the run bit and returns the cycle of the response. From two cycles later no link may transfer.
  task automatic pause_block(output longint stop_cycle);
    settle();
    write_expect(ADDR_CTRL, 32'h0);
    settle();
    stop_cycle = cycle;
    wait_cycles(2);
    settle();
    forbid_until = cycle + 1_000_000;
    stopped_from = cycle;
    stopped_until = forbid_until;
    pause_start.push_back(stop_cycle + ENTRY_WAIT);
  endtask

  // Sets the run bit again and returns the first cycle with sl_ready high, in which the waiting singles move.
  task automatic resume_block(output longint ready_cycle);
    settle();
    forbid_until = 0;
    stopped_until = cycle;
    watch_resume();
    write_expect(ADDR_CTRL, CTRL_RUN);
    for (int attempt = 0; attempt < 200 && resume_ready_cycle < 0; attempt++) begin
      @(posedge clk_core);
    end
    settle();
    expect_links_ready_together();
    ready_cycle = resume_ready_cycle;
    if (ready_cycle < 0) begin
      fail("sl_ready stayed low after the run bit was set again");
      ready_cycle = cycle;
    end
    pause_end.push_back(ready_cycle - 2);
  endtask

  // Cycles that two spans share.
  function automatic longint shared_cycles(longint from, longint to, longint start, longint stop);
    longint low;
    longint high;
    low = (from > start) ? from : start;
    high = (to < stop) ? to : stop;
    return (high > low) ? high - low : 0;
  endfunction

  function automatic bit event_in_segment(logic [127:0] expected, int which);
    foreach (seen_data[i]) begin
      if (seen_segment[i] == which && seen_data[i] == expected) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A pair for two links to hold offered while the block is stopped, pushed from a drive point. The modules lie at
  // least the separation apart, and the keys 50 bins apart, the first 8 to 60 cycles before the next cycle.
  function automatic void hold_pair(input int crystal, output int first_sector, output int second_sector,
                                    output logic [59:0] first, output logic [59:0] second);
    int first_module;
    int second_module;
    logic [33:0] first_key;
    first_sector = stimulus.below(SECTOR_COUNT);
    first_module = 2 * first_sector + stimulus.below(2);
    do begin
      second_sector = (first_sector + stimulus.between(4, 12)) % SECTOR_COUNT;
      second_module = 2 * second_sector + stimulus.below(2);
    end while (ring_separation(first_module, second_module) < int'(DEFAULT_SETTINGS.separation));
    first_key = {25'(time_modulo(cycle + 1 + time_offset - longint'(stimulus.between(8, 60)))),
                 9'(stimulus.below(FINE_BINS))};
    first = pack_single(claim_key(first_key), 500, crystal, first_module);
    second = pack_single(claim_key(first_key + 34'd50), 500, crystal + 1, second_module);
    push_script(first_sector, first, TAG_NORMAL);
    push_script(second_sector, second, TAG_NORMAL);
  endfunction

  // Sets run again and requires the held pair to move in the first cycle with sl_ready high. Once the lanes have
  // drained, the pair's event must be in the segment and the counters as the window model gives them.
  task automatic take_held_pair(int first_sector, int second_sector, logic [59:0] first, logic [59:0] second,
                                longint held);
    longint ready_cycle;
    longint first_taken;
    longint second_taken;
    logic [127:0] expected;
    resume_block(ready_cycle);
    wait_cycles(4);
    first_taken = taken_cycle(first);
    second_taken = taken_cycle(second);
    $display("pair on links %0d and %0d offered %0d cycles before the run write, taken %0d cycles after the first key",
             first_sector, second_sector, held, taken_age(first, first_taken));
    if (first_taken != ready_cycle || second_taken != ready_cycle) begin
      fail($sformatf("pair taken in cycles %0d and %0d, sl_ready rose in cycle %0d", first_taken, second_taken,
                     ready_cycle));
    end
    drain();
    expected = make_event(first, second, int'(DEFAULT_SETTINGS.tof_shift));
    if (!event_in_segment(expected, segment)) begin
      fail($sformatf("event of the pair offered while stopped not seen: %s", describe_event(expected)));
    end
    check_segment(segment, CHECK_FULL);
  endtask

  task automatic run_pause_backlog();
    longint pause_lengths[$];
    longint stop_cycle;
    longint offer_cycle;
    longint ready_cycle;
    int first_sector;
    int second_sector;
    logic [59:0] first;
    logic [59:0] second;
    int first_index;
    int old_count;
    longint age;
    longint running_age;
    longint oldest_running;
    watchdog_limit = 200000;
    epoch_settings = '{DEFAULT_SETTINGS};
    power_on();
    load_time_base(longint'(32'h10_0000) - cycle - 6);
    start_lanes();
    wait_until(running_cycle + 4500);

    // A pair offered while stopped and taken on the run write
    pause_lengths = '{4300, 9000, longint'(stimulus.between(4300, 9000)), longint'(stimulus.between(4300, 9000))};
    foreach (pause_lengths[p]) begin
      if (p != 0) begin
        clear_counters();
        settle();
        segment++;
        event_segment++;
      end
      pause_block(stop_cycle);
      wait_until(stop_cycle + 100);
      settle();
      offer_cycle = cycle + 1;
      hold_pair(2 * p, first_sector, second_sector, first, second);
      wait_until(offer_cycle + pause_lengths[p]);
      take_held_pair(first_sector, second_sector, first, second, pause_lengths[p]);
    end

    // Traffic through two pauses, at 0.35 singles per cycle (half that with one lane)
    clear_counters();
    settle();
    segment++;
    event_segment++;
    first_index = accepted_data.size();
    pause_start.delete();
    pause_end.delete();
    start_paced(16'hFFFF, (lane_count == 1) ? 175 : 350, 0, 1200);
    wait_cycles(3000);
    for (int p = 0; p < 2; p++) begin
      pause_block(stop_cycle);
      wait_until(stop_cycle + longint'(stimulus.between(3000, 6000)));
      note_quiet_pause(stop_cycle, cycle);
      resume_block(ready_cycle);
      wait_cycles(3000);
    end
    stop_paced();
    drain();
    check_quiet_pauses();

    // The rule decides only singles that reach their lane within 4,094 running cycles of their key
    old_count = 0;
    oldest_running = 0;
    for (int i = first_index; i < accepted_data.size(); i++) begin
      age = taken_age(accepted_data[i], accepted_cycle[i]);
      running_age = age;
      foreach (pause_start[p]) begin
        running_age -= shared_cycles(accepted_cycle[i] - age, accepted_cycle[i], pause_start[p], pause_end[p]);
      end
      if (age > 2 * HEAP_SLOTS) begin
        old_count++;
      end
      if (running_age > oldest_running) begin
        oldest_running = running_age;
      end
    end
    $display("traffic through pauses: %0d singles, %0d taken more than 4,094 cycles after their key, the oldest taken %0d running cycles after it",
             accepted_data.size() - first_index, old_count, oldest_running);
    if (oldest_running + ENTRY_WAIT > 2 * HEAP_SLOTS) begin
      fail($sformatf("a single was taken %0d running cycles after its key, too late for the lanes to be sure to sort it",
                     oldest_running));
    end
    if (old_count < 100) begin
      fail($sformatf("only %0d singles were taken more than 4,094 cycles after their key", old_count));
    end
    check_segment(segment, CHECK_FULL);

    // A pause with every link offering in every cycle, so the skid buffers are full when run is cleared
    clear_counters();
    settle();
    segment++;
    event_segment++;
    set_links(16'hFFFF, 0, 40);
    wait_cycles(400);
    pause_block(stop_cycle);
    wait_until(stop_cycle + 300);
    resume_block(ready_cycle);
    wait_cycles(400);
    drain();
    check_segment(segment, CHECK_FULL);
  endtask

  // RUN: MARKER LAG
  // In a quiet lane each slot carries a marker keyed LAG cycles behind the time base, and the last emitted key is
  // that of the marker 2,047 slots before. A single that reaches the lane less than 2 x 2,047 + LAG cycles after its
  // key therefore finds at most 2,047 later markers ahead of it and is sorted; an older one is before the last
  // emitted key and late. The slot phase and the time base load move that edge by a few cycles, so every single
  // is keyed at least 16 cycles clear of it.
  localparam longint MARKER_EDGE = 2 * HEAP_SLOTS + LAG_RESET;
  localparam longint MARKER_MARGIN = 16;

  task automatic expect_change(longint start_counts[COUNTERS], longint end_counts[COUNTERS], int index,
                               longint expected);
    if (end_counts[index] - start_counts[index] != expected) begin
      fail($sformatf("%s rose by %0d, expected %0d", counter_name(index), end_counts[index] - start_counts[index],
                     expected));
    end
  endtask

  // Offers one single keyed an age before its offer, waits until its lane has decided it and checks what the late
  // and energy counters gained. Emitted tells whether the lanes have emitted a key since INIT.
  task automatic marker_probe(longint age, bit emitted);
    int sector;
    int lane;
    logic [59:0] single;
    longint time_base;
    bit late;
    longint taken;
    longint start_counts [COUNTERS];
    longint end_counts [COUNTERS];
    read_counters(start_counts);
    settle();
    sector = stimulus.below(SECTOR_COUNT);
    lane = lane_of(sector);
    single = aged_single(sector, age, 500);
    time_base = time_modulo(cycle + 1 + time_offset);
    late = outside_entry_span(single_key(single), time_base);
    if (outside_entry_span(single_key(single), time_base - ENTRY_MARGIN)
        != outside_entry_span(single_key(single), time_base + ENTRY_MARGIN)) begin
      fail($sformatf("single keyed %0d cycles before its offer lies too near a bound of the entry span", age));
    end
    if (emitted && !late) begin
      if (age > MARKER_EDGE - MARKER_MARGIN && age < MARKER_EDGE + MARKER_MARGIN) begin
        fail($sformatf("single keyed %0d cycles before its offer lies too near the last emitted marker", age));
      end
      late = age >= MARKER_EDGE + MARKER_MARGIN;
    end
    if (!emitted && cycle + 1 - load_cycle >= 2 * HEAP_SLOTS) begin
      fail("single offered after the lanes may have emitted their first key");
    end
    $display("single keyed %0d cycles %s its offer on link %0d, lane %0d, %s: expected %s", (age < 0) ? -age : age,
             (age < 0) ? "ahead of" : "before", sector, lane,
             emitted ? "after the lanes emitted keys" : "before any emitted key", late ? "late" : "sorted");
    offer_at_once(sector, single, late ? TAG_LATE : TAG_NORMAL, taken);
    wait_cycles(2 * HEAP_SLOTS + lag_value + DRAIN_MARGIN);
    read_counters(end_counts);
    expect_change(start_counts, end_counts, LATE_LANE0, longint'(late && lane == 0));
    expect_change(start_counts, end_counts, LATE_LANE1, longint'(late && lane == 1));
    expect_change(start_counts, end_counts, ENERGY_REJECT, longint'(!late));
  endtask

  task automatic run_marker_lag();
    settings_t settings;
    longint ages[$];
    watchdog_limit = 120000;
    settings = make_settings(256, 1000, 1000, 8, 4);
    epoch_settings = '{settings};
    power_on();
    configure(settings);
    load_time_base(longint'(32'h10_0000) - cycle - 6);
    start_lanes();
    wait_until(running_cycle + 4700);

    // Quiet lanes that have emitted markers, then singles keyed ahead of the time base
    ages = '{3000, 4100, 4110, 4150, 4600, -150, -400};
    foreach (ages[i]) begin
      marker_probe(ages[i], 1'b1);
    end

    // Lanes that have emitted no key since INIT: each single follows a load that initialises them again
    ages = '{5000, (1 << 22) + 50_000, ENTRY_BEHIND - 50_000, ENTRY_BEHIND + 50_000};
    foreach (ages[i]) begin
      load_time_base(time_offset);
      wait_lanes_ready();
      marker_probe(ages[i], 1'b0);
    end
    check_segment(0, CHECK_FULL);
  endtask

  // RUN: STUCK LINK
  // A link whose receiver repeats its last word offers the same single in every cycle, keyed 50 cycles before the
  // time base when it sticks, on a lane that is otherwise quiet. The lane takes a copy in every slot and passes it
  // straight through its heap, so its last emitted key stays at that key while the time base runs on. Once the key
  // lies 2^23 + 16,384 cycles behind, every copy must be counted late and replaced by a marker, the lane must drain
  // the copies it holds, and fresh pairs on every lane must pass as usual.
  localparam longint STUCK_AGE = 50;
  localparam longint PASS_BOUND = 2 * HEAP_SLOTS + LAG_RESET + DRAIN_MARGIN;  // cycles from an offer to its event
  localparam longint STUCK_DRAIN_BOUND = 2 * HEAP_SLOTS + DRAIN_MARGIN;
  localparam int STUCK_ROUNDS = 12;

  logic [127:0] probe_events[$];
  longint probe_offers[$];

  // The copies share one module and pair with nothing. The window keeps 16 of them, the final revision's delay
  // buffer 32, and each later copy evicts the oldest from both, which WINDOW_OVERFLOW counts.
  function automatic longint copies_evicted(longint passed);
    return passed - WINDOW_ENTRIES + ((revision == 1) ? passed - DELAY_BUFFER_ENTRIES : 0);
  endfunction

  function automatic longint copies_passed(longint overflow);
    if (revision == 1) begin
      return (overflow + WINDOW_ENTRIES + DELAY_BUFFER_ENTRIES) / 2;
    end
    return overflow + WINDOW_ENTRIES;
  endfunction

  // Two links of the given lanes whose modules lie at least 9 apart, neither of them the repeating link.
  function automatic void pick_probe_links(input int first_lane, input int second_lane, output int first_sector,
                                           output int second_sector);
    do begin
      first_sector = stimulus.below(SECTOR_COUNT);
      second_sector = stimulus.below(SECTOR_COUNT);
    end while (lane_of(first_sector) != first_lane || lane_of(second_sector) != second_lane
               || first_sector == repeat_sector || second_sector == repeat_sector
               || ring_separation(2 * first_sector, 2 * second_sector) < 10);
  endfunction

  // Offers a pair from a drive point, the earlier single keyed an age before the next cycle.
  function automatic void offer_probe_pair(int first_sector, int second_sector, longint age);
    logic [59:0] first;
    logic [59:0] second;
    logic [33:0] second_key;
    int crystal;
    int module_id;
    first = aged_single(first_sector, age, 500);
    do begin
      second_key = single_key(first) + 34'(stimulus.between(1, 200));
    end while (used_key.exists(second_key));
    used_key[second_key] = 1'b1;
    crystal = stimulus.below(2048);
    module_id = 2 * second_sector + stimulus.below(2);
    second = pack_single(second_key, 500, crystal, module_id);
    push_script(first_sector, first, TAG_NORMAL);
    push_script(second_sector, second, TAG_NORMAL);
    probe_events.push_back(make_event(first, second, int'(DEFAULT_SETTINGS.tof_shift)));
    probe_offers.push_back(cycle + 1);
  endfunction

  // A pair within the given lane, one within the other lane and one across them, keyed 40 cycles apart. With one
  // lane all three lie in lane 0.
  task automatic probe_round(int lane);
    int first_lanes[3];
    int second_lanes[3];
    int first_sector;
    int second_sector;
    longint age;
    first_lanes = '{lane, 1 - lane, lane};
    second_lanes = '{lane, 1 - lane, 1 - lane};
    settle();
    age = longint'(stimulus.between(200, 300));
    for (int j = 0; j < 3; j++) begin
      if (lane_count == 1) begin
        pick_probe_links(0, 0, first_sector, second_sector);
      end else begin
        pick_probe_links(first_lanes[j], second_lanes[j], first_sector, second_sector);
      end
      offer_probe_pair(first_sector, second_sector, age + 40 * j);
    end
  endtask

  task automatic run_stuck_link();
    int sector;
    int stuck_lane;
    int late_index;
    int crystal;
    int module_id;
    logic [33:0] stuck_key;
    logic [31:0] data;
    longint stick_cycle;
    longint reach_end;
    longint counters [COUNTERS];
    longint taken;
    longint passed;
    longint rate;
    longint previous;
    longint previous_cycle;
    longint drained;
    longint seen;
    longint largest;
    longint late;
    int slow_pairs;
    int pushed_out;
    watchdog_limit = ENTRY_BEHIND + 120000;
    epoch_settings = '{DEFAULT_SETTINGS};
    power_on();
    $display("lanes: %0d", lane_count);
    load_time_base(longint'(32'h10_0000) - cycle - 6);
    start_lanes();
    wait_until(running_cycle + 4700);

    // Stuck link on a quiet block
    settle();
    sector = stimulus.below(SECTOR_COUNT);
    stuck_lane = lane_of(sector);
    late_index = (stuck_lane == 0) ? LATE_LANE0 : LATE_LANE1;
    stuck_key = fresh_key(STUCK_AGE);
    crystal = stimulus.below(2048);
    module_id = 2 * sector + stimulus.below(2);
    repeat_data = pack_single(stuck_key, 500, crystal, module_id);
    stick_cycle = cycle;
    reach_end = stick_cycle + ENTRY_BEHIND - time_modulo(bench_time() - longint'(stuck_key[33:9]));
    repeat_sector = sector;
    $display("link %0d in lane %0d repeats a single keyed %0d cycles back from cycle %0d; its key leaves the reach in cycle %0d",
             sector, stuck_lane, STUCK_AGE, stick_cycle, reach_end);

    // Copies through the heap
    wait_until(reach_end - 2000);
    settle();
    taken = repeat_taken;
    rate = taken * 1000 / (cycle - stick_cycle);
    read_counters(counters);
    passed = copies_passed(counters[WINDOW_OVERFLOW]);
    $display("before the end of the reach: %0d copies taken, %0d per kcycle, %0d of them through the lane",
             taken, rate, passed);
    if (rate < 495) begin
      fail($sformatf("lane %0d took %0d copies per kcycle, below its full rate of 500", stuck_lane, rate));
    end
    if (passed + HEAP_SLOTS + 64 < taken) begin
      fail($sformatf("lane %0d held %0d of the copies, more than its heap", stuck_lane, taken - passed));
    end
    expect_counter(counters, LATE_LANE0, 0);
    expect_counter(counters, LATE_LANE1, 0);

    // Drain after the reach
    wait_until(reach_end + REPEAT_MARGIN);
    probe_round(stuck_lane);
    previous = -1;
    previous_cycle = cycle;
    drained = -1;
    while (drained < 0 && cycle < reach_end + 3 * STUCK_DRAIN_BOUND) begin
      read_value(counter_address(WINDOW_OVERFLOW), data);
      if (longint'(data) == previous) begin
        drained = previous_cycle;
      end else begin
        previous = longint'(data);
        previous_cycle = cycle;
        wait_cycles(128);
      end
    end
    if (drained < 0) begin
      fail($sformatf("lane %0d still passed copies %0d cycles after the key left the reach", stuck_lane,
                     cycle - reach_end));
    end else begin
      $display("lane %0d passed its last copy by cycle %0d, %0d cycles after the key left the reach", stuck_lane,
               drained, drained - reach_end);
      if (drained - reach_end > STUCK_DRAIN_BOUND) begin
        fail($sformatf("lane %0d drained %0d cycles after the key left the reach, above the bound of %0d",
                       stuck_lane, drained - reach_end, STUCK_DRAIN_BOUND));
      end
    end

    // Fresh pairs, stuck then released
    for (int round = 1; round < STUCK_ROUNDS; round++) begin
      wait_cycles(stimulus.between(600, 800));
      probe_round(stimulus.below(lane_count));
    end
    settle();
    repeat_sector = -1;
    for (int round = 0; round < STUCK_ROUNDS; round++) begin
      wait_cycles(stimulus.between(600, 800));
      probe_round(stimulus.below(lane_count));
    end
    drain();

    // Pairs within the bound
    largest = -1;
    slow_pairs = 0;
    foreach (probe_events[i]) begin
      seen = seen_at(probe_events[i]);
      if (seen < 0) begin
        fail($sformatf("pair offered in cycle %0d never reached the port: %s", probe_offers[i],
                       describe_event(probe_events[i])));
      end else if (seen - probe_offers[i] > PASS_BOUND) begin
        slow_pairs++;
      end
      if (seen - probe_offers[i] > largest) begin
        largest = seen - probe_offers[i];
      end
    end
    seen = seen_at(probe_events[0]);
    $display("%0d pairs offered, the slowest on the port %0d cycles after its offer; the first pair of lane %0d on the port %0d cycles after the key left the reach",
             probe_events.size(), largest, stuck_lane, (seen < 0) ? -1 : seen - reach_end);
    if (slow_pairs != 0) begin
      fail($sformatf("%0d of %0d pairs reached the port more than %0d cycles after their offer, the slowest %0d cycles after it",
                     slow_pairs, probe_events.size(), PASS_BOUND, largest));
    end

    // Late copies and evictions
    read_counters(counters);
    late = counters[late_index];
    $display("link %0d: %0d copies taken, %0d well inside the reach, %0d well beyond it, %0d counted late",
             sector, repeat_taken, repeat_inside, repeat_outside, late);
    if (late < repeat_outside || late > repeat_taken - repeat_inside) begin
      fail($sformatf("%s reads %0d, expected %0d to %0d for the copies taken from the end of the reach on",
                     counter_name(late_index), late, repeat_outside, repeat_taken - repeat_inside));
    end
    passed = repeat_taken - late;
    pushed_out = 0;
    if (revision == 1) begin
      check_delayed(0, CHECK_FULL, pushed_out);
    end
    check_segment(0, CHECK_FULL, -repeat_taken, copies_evicted(passed) + longint'(pushed_out),
                  (stuck_lane == 0) ? late : 0, (stuck_lane == 1) ? late : 0);
  endtask

  // RUN: STOPPED START
  // The lanes initialise with run clear and stay stopped, with no key emitted, while two links hold a pair offered
  // about 200 cycles after INIT. Run is set 2^22 + 2,000 to 2^22 + 300,000 cycles after the offer, and after a
  // second INIT with run clear 30,000 cycles short of the stopped lanes' first refresh, which comes 2^23 cycles
  // after INIT. The pair lies inside the reach behind the time base and the lanes hold no later token, so it must
  // be taken at once, sorted and sent.
  localparam int HOLD_SHORTEST = (1 << 22) + 2_000;
  localparam int HOLD_LONGEST = (1 << 22) + 300_000;
  localparam longint OFFER_AFTER_INIT = 200;
  localparam longint REFRESH_CLEARANCE = 30_000;

  // Polls CTRL after a TIME_BASE load with run clear until INIT has ended, and returns the cycle of the read that
  // shows time_valid alone.
  task automatic wait_stopped_init(output longint init_end);
    logic [31:0] data;
    bit initialising_seen;
    int polls;
    initialising_seen = 1'b0;
    polls = 0;
    do begin
      read_value(ADDR_CTRL, data);
      if (data[3]) begin
        initialising_seen = 1'b1;
      end
      polls++;
    end while ((data & 32'hF) !== CTRL_TIME_VALID && polls < 200);
    init_end = cycle;
    if ((data & 32'hF) !== CTRL_TIME_VALID) begin
      fail($sformatf("CTRL %h after the TIME_BASE load with run clear, expected time_valid alone", data));
    end
    if (!initialising_seen) begin
      fail("CTRL never showed the lanes initialising after the TIME_BASE load");
    end
    if (init_end - load_cycle > longint'(INIT_CYCLES + READY_MARGIN)) begin
      fail($sformatf("INIT seen ended %0d cycles after the TIME_BASE load", init_end - load_cycle));
    end
  endtask

  task automatic run_stopped_start();
    longint hold;
    longint init_end;
    longint stop_cycle;
    longint offer_cycle;
    longint run_cycle;
    int first_sector;
    int second_sector;
    logic [59:0] first;
    logic [59:0] second;
    hold = longint'(stimulus.between(HOLD_SHORTEST, HOLD_LONGEST));
    watchdog_limit = hold + REFRESH_AGE + 100000;
    epoch_settings = '{DEFAULT_SETTINGS};
    power_on();

    for (int round = 0; round < 2; round++) begin
      // Lanes initialised with run clear
      if (round != 0) begin
        pause_block(stop_cycle);
      end
      load_time_base(longint'(32'h10_0000) - cycle - 6);
      settle();
      stopped_from = cycle;
      stopped_until = cycle + 1_000_000;
      wait_stopped_init(init_end);
      if (round != 0) begin
        clear_counters();
        settle();
        segment++;
        event_segment++;
      end

      // Pair held until run is set
      wait_until(init_end + OFFER_AFTER_INIT);
      settle();
      offer_cycle = cycle + 1;
      hold_pair(2 * round, first_sector, second_sector, first, second);
      if (round == 0) begin
        run_cycle = offer_cycle + hold;
      end else begin
        run_cycle = init_end + REFRESH_AGE - REFRESH_CLEARANCE;
      end
      forbid_until = run_cycle + 1000;
      stopped_until = forbid_until;
      $display("INIT with run clear seen ended in cycle %0d, pair offered %0d cycles later, run set %0d cycles after INIT",
               init_end, offer_cycle - init_end, run_cycle - init_end);
      wait_until(run_cycle);
      accept_forbidden = 1'b0;
      take_held_pair(first_sector, second_sector, first, second, run_cycle - offer_cycle);
    end
  endtask

  // RUN: FIRST KEY PAUSE
  // The block starts on quiet links and is paused within the lanes' first 2,047 slots, so they have emitted no key.
  // A pair offered 50 cycles into the pause is held for 2^22 + 2,000 to 2^22 + 300,000 cycles, less than the 2^23
  // cycles to the first refresh, and must be taken at once when run is set again, sorted and sent.
  localparam int PAUSE_START_LOW = 200;
  localparam int PAUSE_START_HIGH = 3000;
  localparam longint OFFER_AFTER_STOP = 50;
  localparam longint FIRST_KEY_MARGIN = 64;

  // The lanes emit their first key 2,047 slots after they start, 4,094 cycles after sl_ready rises, and slots go on
  // for a few cycles in STOPPING.
  function automatic void expect_no_key_yet(longint ready_cycle, longint stop_cycle);
    if (stop_cycle + FIRST_KEY_MARGIN >= ready_cycle + 2 * HEAP_SLOTS) begin
      fail($sformatf("the block stopped %0d cycles after sl_ready rose, when the lanes may have emitted their first key",
                     stop_cycle - ready_cycle));
    end
  endfunction

  task automatic run_first_key_pause();
    longint hold;
    longint ready_cycle;
    longint stop_cycle;
    longint offer_cycle;
    int first_sector;
    int second_sector;
    logic [59:0] first;
    logic [59:0] second;
    hold = longint'(stimulus.between(HOLD_SHORTEST, HOLD_LONGEST));
    watchdog_limit = hold + 60000;
    epoch_settings = '{DEFAULT_SETTINGS};
    power_on();
    load_time_base(longint'(32'h10_0000) - cycle - 6);
    watch_resume();
    start_lanes();
    expect_links_ready_together();
    ready_cycle = resume_ready_cycle;

    // Pause before the first emitted key
    wait_until(ready_cycle + longint'(stimulus.between(PAUSE_START_LOW, PAUSE_START_HIGH)));
    pause_block(stop_cycle);
    expect_no_key_yet(ready_cycle, stop_cycle);
    wait_until(stop_cycle + OFFER_AFTER_STOP);
    settle();
    offer_cycle = cycle + 1;
    hold_pair(0, first_sector, second_sector, first, second);
    forbid_until = offer_cycle + hold + 1000;
    stopped_until = forbid_until;
    $display("sl_ready rose in cycle %0d, run cleared %0d cycles later, pair offered %0d cycles after the stop",
             ready_cycle, stop_cycle - ready_cycle, offer_cycle - stop_cycle);

    // Resume with the pair
    wait_until(offer_cycle + hold);
    take_held_pair(first_sector, second_sector, first, second, hold);
  endtask

  // RUN: FIRST KEY REFRESH
  // Within the lanes' first 2,047 slots a single keyed 2^23 + 8,000 cycles back enters, outside the energy bounds,
  // and run is cleared at once. Its key becomes its lane's floor, so the stopped lanes must refresh at once and pass
  // it on to ENERGY_REJECT. The block then stays stopped for more than 2^23 + 100,000 cycles with every link
  // offering, which covers the refresh that a floor kept at the end of INIT would start, and the port must stay
  // quiet. Traffic after the resume must be sorted as usual.
  localparam longint OLD_SINGLE_AGE = REFRESH_AGE + 8_000;
  localparam int OLD_SINGLE_ENERGY = 1020;

  // A refresh runs up to about 4,096 slots with two lanes, and the window takes what it passes on soon after.
  localparam longint REFRESH_SPAN = 2 * 4096 + LAG_RESET + DRAIN_MARGIN;

  task automatic run_first_key_refresh();
    settings_t settings;
    longint pause_cycles;
    longint ready_cycle;
    longint stop_cycle;
    longint taken;
    longint rejected;
    int sector;
    int events_before;
    logic [59:0] single;
    logic [31:0] data;
    pause_cycles = REFRESH_AGE + longint'(stimulus.between(100_000, 150_000));
    watchdog_limit = pause_cycles + 80000;
    settings = make_settings(256, 16, 1008, 8, 4);
    epoch_settings = '{settings};
    power_on();
    configure(settings);
    load_time_base(longint'(32'h10_0000) - cycle - 6);
    watch_resume();
    start_lanes();
    expect_links_ready_together();
    ready_cycle = resume_ready_cycle;

    // Old single, then the stop
    wait_until(ready_cycle + longint'(stimulus.between(PAUSE_START_LOW, PAUSE_START_HIGH / 2)));
    settle();
    sector = stimulus.below(SECTOR_COUNT);
    single = aged_single(sector, OLD_SINGLE_AGE, OLD_SINGLE_ENERGY);
    offer_at_once(sector, single, TAG_NORMAL, taken);
    pause_block(stop_cycle);
    expect_no_key_yet(ready_cycle, stop_cycle);
    forbid_until = stop_cycle + pause_cycles + 1000;
    stopped_until = forbid_until;
    events_before = seen_data.size();
    for (int k = 0; k < SECTOR_COUNT; k++) begin
      push_script(k, pack_single(fresh_key(8), 500, k, 2 * k), TAG_NORMAL);
    end
    $display("single keyed %0d cycles before its offer on link %0d, lane %0d, taken %0d cycles after sl_ready rose; run cleared %0d cycles later, for %0d cycles",
             OLD_SINGLE_AGE, sector, lane_of(sector), taken - ready_cycle, stop_cycle - taken, pause_cycles);

    // Refresh right after the stop
    rejected = -1;
    while (rejected < 0 && cycle < stop_cycle + REFRESH_SPAN) begin
      read_value(counter_address(ENERGY_REJECT), data);
      if (data != 0) begin
        rejected = cycle;
      end
    end
    if (rejected < 0) begin
      fail($sformatf("the single was not counted in ENERGY_REJECT within %0d cycles of the stop", REFRESH_SPAN));
    end else begin
      $display("single counted in ENERGY_REJECT by cycle %0d, %0d cycles after the stop", rejected,
               rejected - stop_cycle);
    end
    wait_until(stop_cycle + REFRESH_SPAN);
    check_segment(0, CHECK_FULL);
    clear_counters();

    // Rest of the pause
    settle();
    segment = 1;
    event_segment = 1;
    wait_until(stop_cycle + pause_cycles);
    withdraw_links();
    if (seen_data.size() != events_before) begin
      fail($sformatf("%0d events on the port while stopped with no pair held", seen_data.size() - events_before));
    end
    read_expect(ADDR_CTRL, CTRL_TIME_VALID);
    for (int i = 0; i < COUNTERS; i++) begin
      read_expect(counter_address(i), 32'h0);
    end

    // Traffic after the resume
    resume_block(ready_cycle);
    read_expect(ADDR_CTRL, CTRL_RUN | CTRL_TIME_VALID | CTRL_LANES_READY);
    start_paced(16'hFFFF, 300, 8, 1500);
    wait_cycles(6000);
    stop_paced();
    drain();
    check_segment(1, CHECK_FULL);
  endtask

  // RUN: CFG RESET AFTER A WRITE
  // Offers a write and asserts the cfg reset a number of eighths of a core cycle after the clk_cfg edge that accepts
  // it, for two core cycles. Returns the core cycle of that edge.
  task automatic write_under_cfg_reset(input logic [7:0] address, input logic [31:0] data, input int eighths,
                                       output longint accept_cycle);
    real delay;
    real hold;
    bit accepted;
    delay = period_ns * real'(eighths) / 8.0;
    hold = period_ns / 2.0;
    accept_cycle = -1;
    offer_write(address, data, accepted);
    if (!accepted) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      fail($sformatf("write to %h not accepted", address));
      return;
    end

    // The master drops valid half a core cycle after the accepting edge, or with the reset if that comes first
    @(posedge clk_cfg_out);
    accept_cycle = cycle;
    if (delay > hold) begin
      #(hold);
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      #(delay - hold);
    end else begin
      #(delay);
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
    end
    rst_cfg_n = 1'b0;
    #(period_ns / 8.0);
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 || s_axi_bvalid !== 1'b0
        || s_axi_rvalid !== 1'b0) begin
      fail($sformatf("AXI ready or valid output high just after the cfg reset fell (awready %b wready %b arready %b bvalid %b rvalid %b)",
                     s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    end
    #(2.0 * period_ns - period_ns / 8.0);
    rst_cfg_n = 1'b1;
    repeat (6) @(posedge clk_cfg_out);
  endtask

  localparam int HELD_SINGLES = 12;

  // A TIME_BASE write that a cfg reset follows must still load, flush and start the block. The block is either
  // running and holding singles in its heaps, which the flush must count, or left by a core reset with run set and
  // no time base.
  task automatic time_base_under_cfg_reset(int eighths, bit from_running);
    longint accept_cycle;
    longint value;
    longint difference;
    longint deadline;
    logic [31:0] data;
    logic [31:0] observed;
    longint counters [COUNTERS];
    int held;
    string label;
    label = $sformatf("TIME_BASE write %0.3f ns before the cfg reset, %s", period_ns * real'(eighths) / 8.0,
                      from_running ? "block running" : "after a core reset");
    settle();
    segment++;
    event_segment++;
    if (from_running) begin
      // A load of its own first removes whatever an earlier case left held
      load_time_base(time_offset);
      wait_lanes_ready();
      clear_counters();
      for (int k = 0; k < HELD_SINGLES; k++) begin
        push_script(k, pack_single(fresh_key(longint'(8 + 3 * k)), 500, k, 2 * k), TAG_NORMAL);
      end
      stop_links();
      wait_cycles(100);
      held = HELD_SINGLES;
    end else begin
      accept_forbidden = 1'b1;
      rst_core_n = 1'b0;
      wait_cycles(16);
      settle();
      rst_core_n = 1'b1;
      lag_value = LAG_RESET;
      wait_core_ready();
      write_expect(ADDR_CTRL, CTRL_RUN);
      read_expect(ADDR_CTRL, CTRL_RUN);
      held = 0;
    end
    value = time_modulo(bench_time() + 3_000_000);
    write_under_cfg_reset(ADDR_TIME_BASE, 32'(value), eighths, accept_cycle);

    // Load, flush and initialisation
    read_value(ADDR_CTRL, data);
    if ((data & 32'hF) !== (CTRL_RUN | CTRL_TIME_VALID | CTRL_INITIALISING)) begin
      fail($sformatf("%s: CTRL %h, expected run, time_valid and initialising", label, data));
    end
    read_value(ADDR_TIME_BASE, observed);
    difference = time_modulo(longint'(observed) - value - (cycle - accept_cycle));
    if (difference >= TIME_MODULUS / 2) begin
      difference -= TIME_MODULUS;
    end
    if (difference > 8 || difference < -64) begin
      fail($sformatf("%s: TIME_BASE reads %0d, %0d cycles from the written value %0d advanced since the write",
                     label, observed, difference, value));
    end else begin
      $display("%s: TIME_BASE %0d cycles from the written value advanced since the write", label, difference);
    end
    time_offset = time_modulo(longint'(observed) - cycle);
    deadline = accept_cycle + longint'(INIT_CYCLES + READY_MARGIN) + 40;
    while (!data[2] && cycle < deadline) begin
      read_value(ADDR_CTRL, data);
    end
    if ((data & 32'hF) !== (CTRL_RUN | CTRL_TIME_VALID | CTRL_LANES_READY)) begin
      fail($sformatf("%s: CTRL %h %0d cycles after the write, expected run, time_valid and lanes_ready", label, data,
                     cycle - accept_cycle));
    end
    accept_forbidden = 1'b0;

    read_counters(counters);
    expect_counter(counters, SINGLES_IN, held);
    expect_counter(counters, FLUSHED, held);
    expect_counter(counters, LATE_LANE0, 0);
    expect_counter(counters, LATE_LANE1, 0);
    expect_counter(counters, EVENTS, 0);
  endtask

  task automatic run_cfg_reset_write();
    int offsets [7] = '{1, 5, 9, 13, 17, 25, 33};
    longint accept_cycle;
    logic [31:0] data;
    watchdog_limit = 120000;
    epoch_settings = '{DEFAULT_SETTINGS};
    power_on();
    load_time_base(0);
    start_lanes();

    // A core register takes the write
    foreach (offsets[i]) begin
      write_lag(LAG_RESET);
      write_under_cfg_reset(ADDR_LAG, 32'd44, offsets[i], accept_cycle);
      read_value(ADDR_LAG, data);
      if (data !== 32'd44) begin
        fail($sformatf("LAG reads %0d after a cfg reset %0.3f ns after its write of 44 was accepted, expected 44",
                       data, period_ns * real'(offsets[i]) / 8.0));
      end
      read_settings_expect(DEFAULT_SETTINGS);
    end
    write_lag(LAG_RESET);

    // A cfg register takes the reset value
    foreach (offsets[i]) begin
      write_expect(ADDR_WINDOW, 32'd300);
      read_expect(ADDR_WINDOW, 32'd300);
      write_under_cfg_reset(ADDR_WINDOW, 32'd500, offsets[i], accept_cycle);
      read_value(ADDR_WINDOW, data);
      if (data !== {20'b0, DEFAULT_SETTINGS.window}) begin
        fail($sformatf("WINDOW reads %0d after a cfg reset %0.3f ns after its write of 500 was accepted, expected %0d",
                       data, period_ns * real'(offsets[i]) / 8.0, DEFAULT_SETTINGS.window));
      end
    end

    // The time base loads
    foreach (offsets[i]) begin
      time_base_under_cfg_reset(offsets[i], 1'b1);
    end
    foreach (offsets[i]) begin
      time_base_under_cfg_reset(offsets[i], 1'b0);
    end
    if (seen_data.size() != 0) begin
      fail($sformatf("%0d events from singles that the loads flushed", seen_data.size()));
    end

    // Traffic afterwards, on a time base the bench knows exactly
    settle();
    segment++;
    event_segment++;
    clear_counters();
    load_time_base(time_offset);
    wait_lanes_ready();
    set_links(16'hFFFF, 0, 40);
    wait_cycles(1000);
    drain();
    check_segment(segment, CHECK_FULL);
  endtask

  // RUN: DELAYED OFFSETS
  logic [59:0] pair_prompt[$];
  logic [59:0] pair_delayed[$];
  int pair_offset[$];
  int pair_shift[$];
  bit pair_expected[$];
  string pair_label[$];

  // A delayed single and a prompt single an offset and a distance later, in a module class of their own.
  function automatic void delayed_case(string label, logic [33:0] key, int delayed_module, int prompt_module,
                                       int offset, int distance, int shift, bit expected);
    pair_label.push_back(label);
    pair_delayed.push_back(feed_single(key, delayed_module));
    pair_prompt.push_back(feed_single(key + 34'(offset + distance), prompt_module));
    pair_offset.push_back(offset);
    pair_shift.push_back(shift);
    pair_expected.push_back(expected);
  endfunction

  function automatic bit delayed_pair_seen(logic [59:0] first, logic [59:0] second);
    foreach (seen_data[i]) begin
      if (seen_data[i][127] && (seen_data[i][119:0] == {first, second} || seen_data[i][119:0] == {second, first})) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Each case table entry must show as expected, with the contents the offset and TOF shift give.
  task automatic check_delayed_cases();
    foreach (pair_label[i]) begin
      logic [127:0] expected;
      expected = make_delayed_event(pair_prompt[i], pair_delayed[i], pair_offset[i], pair_shift[i]);
      if (pair_expected[i] && !delayed_seen(expected)) begin
        fail($sformatf("%s: delayed event not seen: %s", pair_label[i], describe_event(expected)));
      end
      if (!pair_expected[i] && delayed_pair_seen(pair_prompt[i], pair_delayed[i])) begin
        fail($sformatf("%s: delayed event seen for singles that must not pair", pair_label[i]));
      end
    end
  endtask

  task automatic run_delayed_offsets();
    power_on();
    require_final();
    delayed_offsets_part();
  endtask

  task automatic delayed_offsets_part();
    settings_t groups [4];
    int offsets [4];
    int written [4];
    logic [33:0] group_key [4];
    logic [59:0] sentinel [4][2];
    logic [33:0] slot;
    int required;
    groups[0] = make_settings(256, 0, 1023, 16, 4);
    groups[1] = make_settings(256, 0, 1023, 16, 4);
    groups[2] = make_settings(256, 0, 1023, 16, 0);
    groups[3] = make_settings(256, 0, 1023, 16, 4);
    written = '{0, 2500, 6400, 7000};
    offsets = '{0, 2500, 6400, 6400};
    configure(groups[0]);
    write_offset(written[0]);
    load_time_base(0);
    start_lanes();
    start_feeder();

    epoch_settings = '{groups[0], groups[1], groups[2], groups[3]};
    epoch_offset = '{offsets[0], offsets[1], offsets[2], offsets[3]};
    epoch_start.delete();
    for (int g = 0; g < 4; g++) begin
      if (g != 0) begin
        wait_until(running_cycle + 400 * g);
      end
      settle();
      group_key[g] = key_in(20) + 34'd160;
      if (g != 0) begin
        epoch_start.push_back(group_key[g] - 34'(60 * FINE_BINS));
      end
      slot = group_key[g];
      case (g)
        0: begin
          // Offset 0: each prompt pair has a delayed twin with the same contents
          delayed_case("offset 0, twin", slot, 0, 16, 0, 100, 4, 1'b1);
          delayed_case("offset 0, twin on the window edge", slot + 34'(24 * FINE_BINS), 17, 1, 0, 256, 4, 1'b1);
          delayed_case("offset 0, just outside the window", slot + 34'(48 * FINE_BINS), 2, 18, 0, 257, 4, 1'b0);
        end
        1, 2: begin
          delayed_case("delayed key equal to the prompt key", slot, 0, 16, offsets[g], 0, groups[g].tof_shift, 1'b1);
          delayed_case("prompt single first", slot + 34'(24 * FINE_BINS), 17, 1, offsets[g], 100,
                       groups[g].tof_shift, 1'b1);
          delayed_case("on the window edge", slot + 34'(48 * FINE_BINS), 2, 18, offsets[g], 256,
                       groups[g].tof_shift, 1'b1);
          delayed_case("just outside the window", slot + 34'(72 * FINE_BINS), 3, 19, offsets[g], 257,
                       groups[g].tof_shift, 1'b0);
          delayed_case("prompt single before the delayed key", slot + 34'(96 * FINE_BINS), 4, 20, offsets[g], -40,
                       groups[g].tof_shift, 1'b0);
          delayed_case("largest TOF", slot + 34'(120 * FINE_BINS), 21, 5, offsets[g], 200, groups[g].tof_shift,
                       1'b1);
        end
        default: begin
          // 7,000 acts as 6,400
          delayed_case("offset above the limit, at the limit", slot, 0, 16, 6400, 100, 4, 1'b1);
          delayed_case("offset above the limit, at the written value", slot + 34'(24 * FINE_BINS), 1, 17, 7000, 100,
                       4, 1'b0);
          delayed_case("offset above the limit, prompt single first", slot + 34'(48 * FINE_BINS), 18, 2, 6400, 0, 4,
                       1'b1);
        end
      endcase
      sentinel[g][0] = feed_single(group_key[g] + 34'(240 * FINE_BINS), 6);
      sentinel[g][1] = feed_single(group_key[g] + 34'(240 * FINE_BINS) + 34'd20, 22);
    end

    // Settings follow the sentinels
    for (int g = 0; g < 3; g++) begin
      wait_for_event(make_event(sentinel[g][0], sentinel[g][1], int'(groups[g].tof_shift)), 8000);
      configure(groups[g + 1]);
      write_offset(written[g + 1]);
    end
    drain();
    check_both(segment, CHECK_FULL);
    check_delayed_cases();
    // The sentinel pair of the offset 0 group has a twin too
    required = 1;
    foreach (pair_expected[i]) begin
      required += pair_expected[i];
    end
    if (segment_delayed.required != required) begin
      fail($sformatf("bench model requires %0d delayed events for the case table, expected %0d",
                     segment_delayed.required, required));
    end

    // Offset 0 twins leave after their prompt events
    for (int i = 0; i < 2; i++) begin
      longint prompt_cycle;
      longint twin_cycle;
      prompt_cycle = seen_at(make_event(pair_delayed[i], pair_prompt[i], int'(groups[0].tof_shift)));
      twin_cycle = seen_at(make_delayed_event(pair_prompt[i], pair_delayed[i], 0, int'(groups[0].tof_shift)));
      $display("%s: prompt event at cycle %0d, delayed twin at %0d", pair_label[i], prompt_cycle, twin_cycle);
      if (prompt_cycle < 0 || twin_cycle <= prompt_cycle) begin
        fail($sformatf("%s: the delayed twin did not follow its prompt event", pair_label[i]));
      end
    end

    // The register keeps bits 12:0 of any value
    write_expect(ADDR_DELAY_OFFSET, 32'hFFFF_FFFF);
    read_expect(ADDR_DELAY_OFFSET, 32'h1FFF);
  endtask

  // RUN: DELAYED PORT
  logic [59:0] sweep_delayed [6];
  logic [59:0] sweep_prompt [6];
  logic [59:0] sweep_first [6][3];
  logic [59:0] sweep_second [6][3];
  logic [59:0] slot_delayed [14][3];
  logic [59:0] slot_prompt [14][3];
  int filler_modules [9] = '{1, 2, 3, 5, 6, 7, 9, 10, 11};

  task automatic run_delayed_port();
    power_on();
    require_final();
    delayed_port_part();
  endtask

  task automatic delayed_port_part();
    settings_t settings;
    logic [33:0] slot;
    logic [59:0] early [4];
    logic [59:0] late [4];
    logic [59:0] first [3];
    logic [59:0] second [3];
    logic [59:0] crowd [17];
    logic [59:0] partner [2];
    logic [59:0] sentinel [3][2];
    logic [127:0] expected;
    longint counters [COUNTERS];
    longint cycles [4];
    int unseen;
    settings = make_settings(256, 0, 1023, 16, 4);
    configure(settings);
    write_offset(OFFSET_LIMIT);
    load_time_base(0);
    start_lanes();
    start_feeder();
    epoch_settings = '{settings, settings, settings};
    epoch_offset = '{OFFSET_LIMIT, 0, OFFSET_LIMIT};

    // Four delayed pairs close together: three leave in key order of the prompt member and the fourth is dropped
    settle();
    slot = key_in(20);
    for (int i = 0; i < 4; i++) begin
      early[i] = feed_single(slot + 34'(8 * i), 4 * i);
    end
    for (int i = 0; i < 4; i++) begin
      late[i] = feed_single(slot + 34'(OFFSET_LIMIT + 30 + 8 * i), 4 * i + 16);
    end
    sentinel[0][0] = feed_single(slot + 34'(100 * FINE_BINS), 6);
    sentinel[0][1] = feed_single(slot + 34'(100 * FINE_BINS + 20), 22);

    // Offset 0: three prompt pairs close together with their delayed twins
    wait_cycles(300);
    settle();
    slot = key_in(20);
    epoch_start = '{slot - 34'(60 * FINE_BINS)};
    for (int i = 0; i < 3; i++) begin
      first[i] = feed_single(slot + 34'(8 * i), 4 * i + 1);
    end
    for (int i = 0; i < 3; i++) begin
      second[i] = feed_single(slot + 34'(30 + 8 * i), 4 * i + 17);
    end
    sentinel[1][0] = feed_single(slot + 34'(100 * FINE_BINS), 6);
    sentinel[1][1] = feed_single(slot + 34'(100 * FINE_BINS + 20), 22);

    // Seventeen singles without partners fill the entries ahead of a delayed pair
    wait_cycles(300);
    settle();
    slot = key_in(20);
    epoch_start.push_back(slot - 34'(60 * FINE_BINS));
    partner[0] = feed_single(slot, 3);
    for (int i = 0; i < 17; i++) begin
      crowd[i] = feed_single(slot + 34'(OFFSET_LIMIT + 2 * i), 7);
    end
    partner[1] = feed_single(slot + 34'(OFFSET_LIMIT + 40), 19);
    sentinel[2][0] = feed_single(slot + 34'(100 * FINE_BINS), 6);
    sentinel[2][1] = feed_single(slot + 34'(100 * FINE_BINS + 20), 22);

    // Sweep: three prompt pairs close beside a delayed pair whose delayed member leaves the buffer behind k others
    wait_cycles(300);
    for (int k = 0; k < 6; k++) begin
      logic [59:0] unused;
      settle();
      slot = key_in(20) + 34'd216;
      for (int j = 0; j < k; j++) begin
        unused = feed_single(slot - 34'(2 * (j + 1)), 9);
      end
      sweep_delayed[k] = feed_single(slot, 0);
      for (int i = 0; i < 3; i++) begin
        sweep_first[k][i] = feed_single(slot + 34'(OFFSET_LIMIT + 40 + 16 * i), i + 1);
        sweep_second[k][i] = feed_single(slot + 34'(OFFSET_LIMIT + 48 + 16 * i), i + 17);
      end
      sweep_prompt[k] = feed_single(slot + 34'(OFFSET_LIMIT + 100), 16);
      wait_cycles(100);
    end

    // Entries: n unpaired singles take the lowest entries, so three delayed pairs of one close use entries n to
    // n + 2 and leave after waits of 0, 1 and 2 cycles
    for (int n = 0; n < 14; n++) begin
      logic [59:0] unused;
      settle();
      slot = key_in(20);
      for (int i = 0; i < 3; i++) begin
        slot_delayed[n][i] = feed_single(slot + 34'(8 * i), 4 * i);
      end
      for (int j = 0; j < n; j++) begin
        unused = feed_single(slot + 34'(OFFSET_LIMIT - 30 + 4 * j), filler_modules[j % 9]);
      end
      for (int i = 0; i < 3; i++) begin
        slot_prompt[n][i] = feed_single(slot + 34'(OFFSET_LIMIT + 30 + 8 * i), 4 * i + 16);
      end
      wait_cycles(40);
    end

    wait_for_event(make_event(sentinel[0][0], sentinel[0][1], 4), 8000);
    write_offset(0);
    wait_for_event(make_event(sentinel[1][0], sentinel[1][1], 4), 8000);
    write_offset(OFFSET_LIMIT);
    drain();
    check_both(segment, CHECK_FULL);

    // Simultaneous close
    unseen = 0;
    for (int i = 0; i < 4; i++) begin
      cycles[i] = seen_at(make_delayed_event(late[i], early[i], OFFSET_LIMIT, 4));
    end
    $display("four delayed pairs of one close left at cycles %0d, %0d, %0d and %0d", cycles[0], cycles[1], cycles[2],
             cycles[3]);
    if (cycles[0] < 0 || cycles[1] != cycles[0] + 1 || cycles[2] != cycles[1] + 1) begin
      fail("the first three delayed pairs of one close did not leave one per cycle in key order");
    end
    if (cycles[3] >= 0) begin
      fail("the fourth delayed pair of one close was sent");
    end
    unseen++;

    // Prompt events keep their cycles beside delayed events, which follow them or are dropped
    for (int k = 0; k < 7; k++) begin
      longint prompt_cycles [3];
      longint delayed_cycles [3];
      int pairs;
      pairs = (k < 6) ? 1 : 3;
      for (int i = 0; i < 3; i++) begin
        if (k < 6) begin
          prompt_cycles[i] = seen_at(make_event(sweep_first[k][i], sweep_second[k][i], 4));
        end else begin
          prompt_cycles[i] = seen_at(make_event(first[i], second[i], 4));
          delayed_cycles[i] = seen_at(make_delayed_event(second[i], first[i], 0, 4));
        end
      end
      if (k < 6) begin
        delayed_cycles[0] = seen_at(make_delayed_event(sweep_prompt[k], sweep_delayed[k], OFFSET_LIMIT, 4));
      end
      $display("%s: prompt events at %0d, %0d and %0d, delayed %0d, %0d, %0d", k < 6 ? $sformatf("sweep %0d", k)
               : "offset 0 twins", prompt_cycles[0], prompt_cycles[1], prompt_cycles[2], delayed_cycles[0],
               pairs > 1 ? delayed_cycles[1] : -1, pairs > 2 ? delayed_cycles[2] : -1);
      if (prompt_cycles[0] < 0 || prompt_cycles[1] != prompt_cycles[0] + 1 || prompt_cycles[2] != prompt_cycles[1] + 1) begin
        fail($sformatf("%s: the three prompt events of one close did not leave one per cycle",
                       k < 6 ? $sformatf("sweep %0d", k) : "offset 0 twins"));
      end
      for (int i = 0; i < pairs; i++) begin
        if (delayed_cycles[i] < 0) begin
          unseen++;
        end else if (delayed_cycles[i] <= prompt_cycles[2]) begin
          fail($sformatf("%s: a delayed event left at cycle %0d, before the prompt events of its close",
                         k < 6 ? $sformatf("sweep %0d", k) : "offset 0 twins", delayed_cycles[i]));
        end
      end
    end

    for (int n = 0; n < 14; n++) begin
      for (int i = 0; i < 3; i++) begin
        if (!delayed_seen(make_delayed_event(slot_prompt[n][i], slot_delayed[n][i], OFFSET_LIMIT, 4))) begin
          fail($sformatf("delayed pair %0d behind %0d unpaired singles not sent", i, n));
        end
      end
    end

    // Entries full of unpaired singles: the newcomer evicts the oldest and still pairs
    if (!delayed_seen(make_delayed_event(partner[1], partner[0], OFFSET_LIMIT, 4))) begin
      fail("a delayed pair that arrived in a full window was not sent");
    end

    read_counters(counters);
    expect_counter(counters, DELAYED_DROPS, longint'(unseen));
  endtask

  // RUN: DELAYED LATENCY
  // A prompt pair that closes on the same tick as the delayed pairs leaves first, at the planned latency of 4
  // cycles, and so shows the cycle of that tick at the port. Keys lie in the lower half of a coarse cycle so that
  // one tick closes them all.
  task automatic run_delayed_latency();
    power_on();
    require_final();
    delayed_latency_part();
  endtask

  task automatic delayed_latency_part();
    settings_t settings;
    logic [33:0] slot;
    logic [59:0] reference [4][2];
    logic [59:0] burst [4][2][2];
    logic [59:0] delayed_member [4][3];
    logic [59:0] prompt_member [4][3];
    int delayed_pairs [4];
    int offsets [4];
    int dropped;
    longint counters [COUNTERS];
    settings = make_settings(256, 0, 1023, 16, 4);
    configure(settings);
    write_offset(OFFSET_LIMIT);
    load_time_base(0);
    start_lanes();
    start_feeder();
    offsets = '{OFFSET_LIMIT, OFFSET_LIMIT, OFFSET_LIMIT, 0};
    delayed_pairs = '{1, 1, 3, 1};
    epoch_settings = '{settings, settings};
    epoch_offset = '{OFFSET_LIMIT, 0};

    // Cases: a delayed pair, one beside two more prompt pairs, three delayed pairs and an offset 0 twin
    for (int c = 0; c < 4; c++) begin
      logic [33:0] prompt_slot;
      if (c == 3) begin
        wait_for_event(make_event(reference[2][0], reference[2][1], 4), 8000);
        write_offset(0);
        wait_cycles(100);
      end
      settle();
      slot = key_in(20);
      if (c == 3) begin
        epoch_start = '{slot - 34'(20 * FINE_BINS)};
      end
      prompt_slot = slot + 34'(offsets[c] + 40);
      prompt_slot = {prompt_slot[33:9] + 25'd1, 9'd0};
      for (int i = 0; i < delayed_pairs[c]; i++) begin
        delayed_member[c][i] = feed_single(prompt_slot - 34'(offsets[c] + 30 + 8 * i), 4 * i);
        prompt_member[c][i] = feed_single(prompt_slot + 34'(8 * i), 4 * i + 16);
      end
      if (c == 3) begin
        reference[c][0] = delayed_member[c][0];
        reference[c][1] = prompt_member[c][0];
      end else begin
        reference[c][0] = feed_single(prompt_slot + 34'd40, 2);
        reference[c][1] = feed_single(prompt_slot + 34'd48, 18);
      end
      if (c == 1) begin
        for (int i = 0; i < 2; i++) begin
          burst[c][i][0] = feed_single(prompt_slot + 34'(56 + 16 * i), 3 + 4 * i);
          burst[c][i][1] = feed_single(prompt_slot + 34'(64 + 16 * i), 19 + 4 * i);
        end
      end
      wait_cycles(100);
    end
    drain();
    check_both(segment, CHECK_FULL);

    // Each delayed event leaves within 6 cycles of the tick, or is dropped. The prompt event of case 2 leaves at the
    // planned latency, so the port cycles after it up to the bound carry the first delayed events in key order.
    dropped = 0;
    for (int c = 0; c < 4; c++) begin
      longint tick_cycle;
      tick_cycle = seen_at(make_event(reference[c][0], reference[c][1], 4)) - PLANNED_LATENCY;
      for (int i = 0; i < delayed_pairs[c]; i++) begin
        longint port_cycle;
        port_cycle = seen_at(make_delayed_event(prompt_member[c][i], delayed_member[c][i], offsets[c], 4));
        $display("case %0d, delayed pair %0d: on the port %0d cycles after the tick that closed its prompt member", c, i,
                 port_cycle < 0 ? -1 : port_cycle - tick_cycle);
        if (c == 2 && i < latency_bound - PLANNED_LATENCY && port_cycle != tick_cycle + PLANNED_LATENCY + 1 + i) begin
          fail($sformatf("delayed pair %0d of case 2 did not take port cycle %0d after the tick", i,
                         PLANNED_LATENCY + 1 + i));
        end
        if (port_cycle < 0) begin
          dropped++;
        end else if (port_cycle - tick_cycle > longint'(latency_bound)) begin
          fail($sformatf("delayed event on the port %0d cycles after the tick that closed its prompt member: %s",
                         port_cycle - tick_cycle, describe_event(make_delayed_event(prompt_member[c][i],
                         delayed_member[c][i], offsets[c], 4))));
        end
      end
    end
    read_counters(counters);
    expect_counter(counters, DELAYED_DROPS, longint'(dropped));
  endtask

  // RUN: DELAYED BUFFER FULL
  task automatic run_delayed_buffer_full();
    power_on();
    require_final();
    delayed_buffer_full_part();
  endtask

  task automatic delayed_buffer_full_part();
    settings_t settings;
    logic [33:0] slot;
    logic [59:0] bunch [40];
    logic [59:0] first_partner;
    logic [59:0] last_partner;
    settings = make_settings(16, 0, 1023, 16, 4);
    configure(settings);
    write_offset(OFFSET_LIMIT);
    load_time_base(0);
    start_lanes();
    start_feeder();
    epoch_settings = '{settings};
    epoch_offset = '{OFFSET_LIMIT};

    // Forty singles within 800 bins fill the delay buffer, which holds each for the offset plus W (6,416 bins), so
    // the last eight push out the first eight. The partner of the first one then finds a full buffer again and
    // pushes out the ninth. Modules 7 and 25 never pair.
    settle();
    slot = key_in(20);
    for (int i = 0; i < 40; i++) begin
      bunch[i] = feed_single(slot + 34'(20 * i), (i % 2 == 0) ? 7 : 25);
    end
    first_partner = feed_single(slot + 34'(OFFSET_LIMIT), 23);
    last_partner = feed_single(slot + 34'(20 * 39 + OFFSET_LIMIT), 9);
    drain();
    check_both(segment, CHECK_FULL);
    if (segment_delayed.pushed_out != 9) begin
      fail($sformatf("bench model pushes out %0d singles, expected 9", segment_delayed.pushed_out));
    end
    if (delayed_pair_seen(first_partner, bunch[0])) begin
      fail("a single pushed out of the delay buffer made a delayed event");
    end
    if (!delayed_seen(make_delayed_event(last_partner, bunch[39], OFFSET_LIMIT, 4))) begin
      fail("the newest single of the full delay buffer made no delayed event");
    end
  endtask

  // RUN: DELAYED MEMBER ORDER
  // With equal modules the member with the earlier key comes first. The delayed member's key, with or without the
  // offset, is earlier than the prompt member's.
  task automatic run_delayed_member_order();
    power_on();
    require_final();
    delayed_member_order_part();
  endtask

  task automatic delayed_member_order_part();
    settings_t settings;
    logic [33:0] slot;
    logic [59:0] delayed_member [2];
    logic [59:0] prompt_member [2];
    settings = make_settings(256, 0, 1023, 0, 4);
    configure(settings);
    write_offset(OFFSET_RESET);
    load_time_base(0);
    start_lanes();
    start_feeder();
    epoch_settings = '{settings};
    epoch_offset = '{OFFSET_RESET};
    settle();
    slot = key_in(20);
    delayed_member[0] = feed_single(slot, 9);
    prompt_member[0] = feed_single(slot + 34'(OFFSET_RESET + 100), 9);
    delayed_member[1] = feed_single(slot + 34'(24 * FINE_BINS), 25);
    prompt_member[1] = feed_single(slot + 34'(24 * FINE_BINS + OFFSET_RESET + 200), 25);
    drain();
    check_both(segment, CHECK_FULL);
    for (int i = 0; i < 2; i++) begin
      logic [127:0] expected;
      expected = make_delayed_event(prompt_member[i], delayed_member[i], OFFSET_RESET, 4);
      if (expected[59:0] != delayed_member[i]) begin
        fail("bench model does not put the earlier delayed member first");
      end
      if (!delayed_seen(expected)) begin
        fail($sformatf("equal modules: delayed event with the earlier member first not seen: %s",
                       describe_event(expected)));
      end
    end
  endtask

  // RUN: DELAYED ENTRIES
  // Groups of singles that place the prompt member of a delayed pair in each entry of the delayed window, behind
  // fillers of one module that pair with nothing. Each delayed member is 1,514 bins ahead of its prompt member,
  // within W of it after the offset of 500. Singles outside the energy bounds, which take no entry, close the
  // delayed members just before the group and the group at least two cycles after its last single, so that each
  // group finds every entry free. Codes: filler, pair, pair whose delayed member a later prompt single also takes,
  // pair with a later delayed partner of the prompt member, prompt pair, and a pair that closes one cycle after
  // the rest of the group. For that one, the group is closed from one lane and the pair from the other, in
  // consecutive cycles.
  localparam int ENTRY_FILLER = 0;
  localparam int ENTRY_PAIR = 1;
  localparam int ENTRY_TAKEN = 2;
  localparam int ENTRY_LATER = 3;
  localparam int ENTRY_PROMPT = 4;
  localparam int ENTRY_NEXT = 5;
  localparam int ENTRY_OFFSET = 500;
  localparam int ENTRY_LEAD = 1514;
  localparam int ENTRY_REJECTED = 1010;

  logic [59:0] entry_prompt[$];
  logic [59:0] entry_delayed[$];
  int entry_code[$];
  int entry_group_of[$];
  int entry_expect[$];  // 1 sent, 0 not sent
  int entry_drops;

  task automatic run_delayed_entries();
    power_on();
    require_final();
    delayed_entries_part();
  endtask

  // Feeds one group. expect_pairs gives, for each pair in arrival order, whether its event must be sent.
  task automatic entry_group(int codes[$], int expect_pairs[$], int group);
    logic [33:0] base;
    int position;
    int pair_index;
    int pair_module;
    int prompt_module;
    settle();
    base = key_in(20) + 34'd64;
    position = 0;
    pair_index = 0;
    pair_module = 0;
    prompt_module = 1;
    void'(feed_single(base - 34'd40, 3, ENTRY_REJECTED));
    foreach (codes[c]) begin
      logic [59:0] unused;
      logic [33:0] key;
      key = base + 34'(8 * position);
      case (codes[c])
        ENTRY_FILLER: begin
          unused = feed_single(key, 2);
          position++;
        end
        ENTRY_PROMPT: begin
          unused = feed_single(key, prompt_module);
          unused = feed_single(key + 34'd8, prompt_module + 16);
          prompt_module += 4;
          position += 2;
        end
        ENTRY_NEXT: begin
          entry_delayed.push_back(feed_single(base + 34'(316 - ENTRY_LEAD), 22));
          entry_prompt.push_back(feed_single(base + 34'd316, 6));
          entry_code.push_back(ENTRY_PAIR);
          entry_group_of.push_back(group);
          entry_expect.push_back(expect_pairs[pair_index]);
          unused = feed_single(base + 34'd1336, 17, ENTRY_REJECTED);
          unused = feed_single(base + 34'd1346, 2, ENTRY_REJECTED);
          pair_index++;
        end
        default: begin
          entry_delayed.push_back(feed_single(key - 34'(ENTRY_LEAD), pair_module + 16));
          entry_prompt.push_back(feed_single(key, pair_module));
          entry_code.push_back(codes[c]);
          entry_group_of.push_back(group);
          entry_expect.push_back(codes[c] == ENTRY_PAIR ? expect_pairs[pair_index] : 0);
          if (codes[c] == ENTRY_TAKEN) begin
            unused = feed_single(key + 34'd8, pair_module);
          end else if (codes[c] == ENTRY_LATER) begin
            unused = feed_single(key + 34'd8, pair_module + 16);
          end
          position += codes[c] == ENTRY_PAIR ? 1 : 2;
          pair_index++;
          pair_module += 4;
        end
      endcase
    end
    void'(feed_single(base + 34'd1400, 3, ENTRY_REJECTED));
    wait_cycles(30);
  endtask

  task automatic delayed_entries_part();
    settings_t settings;
    int group;
    longint counters [COUNTERS];
    settings = make_settings(1024, 0, 1000, 16, 4);
    configure(settings);
    write_offset(ENTRY_OFFSET);
    load_time_base(0);
    start_lanes();
    start_feeder();
    epoch_settings = '{settings};
    epoch_offset = '{ENTRY_OFFSET};
    entry_prompt.delete();
    entry_delayed.delete();
    entry_code.delete();
    entry_group_of.delete();
    entry_expect.delete();
    entry_drops = 0;
    group = 0;

    // A pair in entry k, the first prompt single to use that entry
    for (int k = 0; k < 16; k++) begin
      int codes[$];
      repeat (k) codes.push_back(ENTRY_FILLER);
      codes.push_back(ENTRY_PAIR);
      entry_group(codes, '{1}, group++);
    end

    // A later prompt single takes the delayed member, or a later delayed single partners the prompt member
    for (int code = ENTRY_TAKEN; code <= ENTRY_LATER; code++) begin
      for (int k = 0; k < 15; k++) begin
        int codes[$];
        repeat (k) codes.push_back(ENTRY_FILLER);
        codes.push_back(code);
        entry_group(codes, '{0}, group++);
      end
    end

    // A pair in entry k closes beside three prompt pairs, which take the port cycles up to the bound
    for (int k = 0; k < 16; k++) begin
      int codes[$];
      if (k < 10) begin
        repeat (k) codes.push_back(ENTRY_FILLER);
        codes.push_back(ENTRY_PAIR);
        repeat (3) codes.push_back(ENTRY_PROMPT);
      end else begin
        repeat (3) codes.push_back(ENTRY_PROMPT);
        repeat (k - 6) codes.push_back(ENTRY_FILLER);
        codes.push_back(ENTRY_PAIR);
      end
      entry_group(codes, '{0}, group++);
      entry_drops++;
    end

    // Four pairs close together in entries a < b < c < d: the first three leave and the one in entry d is dropped.
    // A fifth pair closes one cycle later and takes the port cycle after them, at the bound.
    for (int d = 3; d < 16; d++) begin
      for (int first = 0; first < d; first += 3) begin
        int codes[$];
        for (int x = 0; x <= d; x++) begin
          bit ahead;
          ahead = x >= first && x < first + 3 || first + 3 > d && x >= d - 3 && x < d;
          codes.push_back(ahead || x == d ? ENTRY_PAIR : ENTRY_FILLER);
        end
        if (d < 15) begin
          codes.push_back(ENTRY_NEXT);
        end
        entry_group(codes, '{1, 1, 1, 0, 1}, group++);
        entry_drops++;
      end
    end

    drain();
    check_both(segment, CHECK_FULL);

    foreach (entry_prompt[i]) begin
      logic [127:0] expected;
      bit seen;
      expected = make_delayed_event(entry_prompt[i], entry_delayed[i], ENTRY_OFFSET, 4);
      seen = delayed_seen(expected);
      if (entry_code[i] == ENTRY_PAIR && seen != entry_expect[i][0]) begin
        fail($sformatf("group %0d: delayed pair %s: %s", entry_group_of[i], seen ? "sent, though it could not leave in time"
                       : "not sent", describe_event(expected)));
      end
      if (entry_code[i] != ENTRY_PAIR && delayed_pair_seen(entry_prompt[i], entry_delayed[i])) begin
        fail($sformatf("group %0d: delayed pair sent, though %s: %s", entry_group_of[i],
                       entry_code[i] == ENTRY_TAKEN ? "a later prompt single took its delayed member"
                       : "its prompt member has a later delayed partner", describe_event(expected)));
      end
    end
    $display("delayed entries: %0d groups, %0d pairs, %0d dropped", group, entry_prompt.size(), entry_drops);
    read_counters(counters);
    expect_counter(counters, DELAYED_DROPS, longint'(entry_drops));
  endtask

  // RUN SELECTION AND WATCHDOG
  initial begin
    for (int k = 0; k < SECTOR_COUNT; k++) begin
      stale_cycles[k] = 0;
      generated[k] = 0;
      offer_tag[k] = TAG_NORMAL;
      offer_data[k] = '0;
    end
    accepted_lane[0] = 0;
    accepted_lane[1] = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    axi_trace = $test$plusargs("axi_trace");
    if (!$value$plusargs("latency_bound=%d", latency_bound)) begin
      latency_bound = 6;
    end
    stimulus = new(longint'(seed));
    case (test_name)
      "workload": run_workload();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "common_reset": run_common_reset();
      "idle_half": run_idle_half();
      "disorder": run_disorder();
      "wrap": run_wrap();
      "window_cases": run_window_cases();
      "axi": run_axi();
      "time_base_load": run_time_base_load();
      "late_sector": run_late_sector();
      "event_queue": run_event_queue();
      "far_behind": run_far_behind();
      "long_pause": run_long_pause();
      "cfg_reset_write": run_cfg_reset_write();
      "slot_wait": run_slot_wait();
      "pause_backlog": run_pause_backlog();
      "marker_lag": run_marker_lag();
      "stuck_link": run_stuck_link();
      "stopped_start": run_stopped_start();
      "first_key_pause": run_first_key_pause();
      "first_key_refresh": run_first_key_refresh();
      "delayed_offsets": run_delayed_offsets();
      "delayed_port": run_delayed_port();
      "delayed_latency": run_delayed_latency();
      "delayed_buffer_full": run_delayed_buffer_full();
      "delayed_member_order": run_delayed_member_order();
      "delayed_entries": run_delayed_entries();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    wait (cycle >= watchdog_limit);
    fail($sformatf("watchdog: the run did not finish within %0d cycles", watchdog_limit));
    $display("BENCH FAIL %s: %0d checks failed", test_name, error_count);
    $fatal(1, "watchdog");
  end

endmodule
