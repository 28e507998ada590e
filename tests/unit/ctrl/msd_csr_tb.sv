// Unit testbench of msd_csr, clocked and reset as in the block, with a small model of the core-side
// flags, counters and ARM
`timescale 1ns/1ps
module msd_csr_tb;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_SETTINGS = 8'h04;
  localparam logic [7:0] ADDRESS_LLR_SCALE = 8'h08;
  localparam logic [7:0] ADDRESS_ARM = 8'h0C;
  localparam logic [7:0] ADDRESS_STATUS = 8'h10;
  localparam logic [7:0] ADDRESS_DROPS = 8'h14;
  localparam logic [7:0] ADDRESS_CHANNEL = 8'h18;
  localparam logic [7:0] ADDRESS_PACKET = 8'h1C;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [19:0] CHANNEL_VALUE = 20'hA5C3F;
  localparam logic [31:0] PACKET_VALUE = 32'h1234_0053;

  // clocks and resets, as at the top level
  logic clk = 1'b0;
  logic csr_phase = 1'b0;
  logic csr_phase_q = 1'b0;
  logic csr_clk;
  logic csr_rst_n = 1'b0;
  logic csr_rst_async_n;
  logic csr_rst;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    csr_phase <= ~csr_phase;
    csr_phase_q <= csr_phase;
  end

  msd_clock_gate u_csr_clock_gate (
    .clk(clk),
    .enable(csr_phase_q),
    .scan_en(1'b0),
    .gclk(csr_clk)
  );

  assign csr_rst_async_n = csr_rst_n;

  msd_reset_sync u_csr_reset_sync (
    .clk(csr_clk),
    .rst_n_in(csr_rst_n),
    .test_mode(1'b0),
    .rst(csr_rst)
  );

  // AXI4-Lite master side
  logic [7:0]  s_axil_awaddr = 8'd0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = 32'd0;
  logic [3:0]  s_axil_wstrb = 4'd0;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [7:0]  s_axil_araddr = 8'd0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;

  logic [2:0]  settings_const;
  logic [3:0]  settings_tag;
  logic [15:0] settings_scale;
  logic        arm_set;
  logic        arm_clear;
  logic        drops_clear;
  logic [9:0]  status_clear;

  // core-side model
  logic        armed = 1'b0;
  logic [9:0]  status_flags = 10'd0;
  logic [9:0]  status_event = 10'd0;
  logic        block_clear = 1'b0;
  logic        chest_drop = 1'b0;
  logic        rxv_drop = 1'b0;
  logic [15:0] drops_chest = 16'd0;
  logic [15:0] drops_rxv = 16'd0;
  logic        arm_set_q = 1'b0;
  logic        arm_clear_q = 1'b0;
  logic        drops_clear_q = 1'b0;
  logic [9:0]  status_clear_q = 10'd0;
  logic [9:0]  status_clear_seen = 10'd0;
  int          arm_set_pulses = 0;
  int          arm_clear_pulses = 0;
  int          drops_clear_pulses = 0;
  int          status_clear_pulses = 0;

  int errors = 0;
  int checks = 0;
  int csr_cycle = 0;

  msd_csr dut (
    .csr_clk(csr_clk),
    .csr_rst(csr_rst),
    .csr_rst_async_n(csr_rst_async_n),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .settings_const(settings_const),
    .settings_tag(settings_tag),
    .settings_scale(settings_scale),
    .arm_set(arm_set),
    .arm_clear(arm_clear),
    .drops_clear(drops_clear),
    .status_clear(status_clear),
    .armed(armed),
    .status(status_flags | 10'h080),
    .drops_chest(drops_chest),
    .drops_rxv(drops_rxv),
    .channel_info(CHANNEL_VALUE),
    .packet_info(PACKET_VALUE)
  );

  task automatic check(input logic condition, input string what);
    checks++;
    if (condition !== 1'b1) begin
      errors++;
      $display("ERROR %0t %s", $time, what);
    end
  endtask

  // Core side: pulses are taken on their rising edge, a set wins over a clear, and the CSR reset
  // clears everything.
  always @(posedge clk) begin
    arm_set_q <= arm_set;
    arm_clear_q <= arm_clear;
    drops_clear_q <= drops_clear;
    status_clear_q <= status_clear;

    if (csr_rst || block_clear || (arm_clear && !arm_clear_q)) begin
      armed <= 1'b0;
    end else if (arm_set && !arm_set_q) begin
      armed <= 1'b1;
    end

    if (csr_rst) begin
      status_flags <= 10'd0;
    end else begin
      status_flags <= status_event | (status_flags & ~(status_clear & ~status_clear_q));
    end

    if (csr_rst || (drops_clear && !drops_clear_q)) begin
      drops_chest <= 16'(chest_drop);
      drops_rxv <= 16'(rxv_drop);
    end else begin
      drops_chest <= drops_chest + 16'(chest_drop);
      drops_rxv <= drops_rxv + 16'(rxv_drop);
    end

    if (arm_set && !arm_set_q) begin
      arm_set_pulses++;
    end
    if (arm_clear && !arm_clear_q) begin
      arm_clear_pulses++;
    end
    if (drops_clear && !drops_clear_q) begin
      drops_clear_pulses++;
    end
    if (status_clear != 10'd0 && status_clear_q == 10'd0) begin
      status_clear_pulses++;
      status_clear_seen <= status_clear;
    end
  end

  // every pulse to the core lasts one csr_clk cycle, two core cycles
  int arm_set_run = 0;
  int arm_clear_run = 0;
  int drops_clear_run = 0;
  int status_clear_run = 0;

  task automatic track_pulse(input logic level, inout int run, input string name);
    if (level) begin
      run++;
    end else begin
      if (run != 0) begin
        check(run == 2, {name, " pulse is not one csr_clk cycle long"});
      end
      run = 0;
    end
  endtask

  always @(negedge clk) begin
    track_pulse(arm_set, arm_set_run, "arm_set");
    track_pulse(arm_clear, arm_clear_run, "arm_clear");
    track_pulse(drops_clear, drops_clear_run, "drops_clear");
    track_pulse(status_clear != 10'd0, status_clear_run, "status_clear");
  end

  always @(posedge csr_clk) begin
    csr_cycle++;
  end

  // The bench drives and samples 0.2 ns after each csr_clk edge, so a handshake seen then takes place
  // on the next edge.
  task automatic step();
    @(posedge csr_clk);
    #0.2;
  endtask

  task automatic send_address(input logic [7:0] address, input int delay, output int accept_cycle);
    logic ready;
    repeat (delay) step();
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    forever begin
      ready = s_axil_awready;
      step();
      if (ready) begin
        break;
      end
    end
    accept_cycle = csr_cycle;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = 8'hEE;
  endtask

  task automatic send_data(input logic [31:0] data, input logic [3:0] strobe, input int delay,
                           output int accept_cycle);
    logic ready;
    repeat (delay) step();
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_wvalid = 1'b1;
    forever begin
      ready = s_axil_wready;
      step();
      if (ready) begin
        break;
      end
    end
    accept_cycle = csr_cycle;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = 32'hDEAD_BEEF;
    s_axil_wstrb = 4'hF;
  endtask

  task automatic take_response(input int delay, output logic [1:0] response, output int valid_cycle);
    int waited;
    waited = 0;
    while (!s_axil_bvalid && waited < 20) begin
      step();
      waited++;
    end
    check(s_axil_bvalid, "no write response");
    valid_cycle = csr_cycle;
    response = s_axil_bresp;
    repeat (delay) begin
      check(s_axil_bvalid && s_axil_bresp == response, "write response not held under back-pressure");
      check(!s_axil_awready && !s_axil_wready, "new write taken while the response waits");
      step();
    end
    s_axil_bready = 1'b1;
    step();
    s_axil_bready = 1'b0;
    check(!s_axil_bvalid, "bvalid stays high after the response is taken");
  endtask

  task automatic csr_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int address_delay, input int data_delay, input int response_delay,
                           input logic [1:0] expected_response);
    int address_cycle;
    int data_cycle;
    int valid_cycle;
    int held_cycle;
    logic [1:0] response;
    fork
      send_address(address, address_delay, address_cycle);
      send_data(data, strobe, data_delay, data_cycle);
    join
    take_response(response_delay, response, valid_cycle);
    held_cycle = (address_cycle > data_cycle) ? address_cycle : data_cycle;
    check(valid_cycle == held_cycle + 1, $sformatf("write to %h: bvalid %0d edges after both were held",
                                                   address, valid_cycle - held_cycle));
    check(response == expected_response, $sformatf("write to %h: response %0d, expected %0d", address,
                                                   response, expected_response));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data,
                                input logic [1:0] expected_response);
    csr_write(address, data, 4'hF, 0, 0, 0, expected_response);
  endtask

  task automatic csr_read(input logic [7:0] address, input int address_delay, input int response_delay,
                          output logic [31:0] data, output logic [1:0] response);
    logic ready;
    repeat (address_delay) step();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    forever begin
      ready = s_axil_arready;
      step();
      if (ready) begin
        break;
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 8'hEE;
    check(s_axil_rvalid, "rvalid does not rise on the edge that accepts the read");
    data = s_axil_rdata;
    response = s_axil_rresp;
    repeat (response_delay) begin
      check(s_axil_rvalid && s_axil_rdata == data && s_axil_rresp == response,
            "read response not held under back-pressure");
      check(!s_axil_arready, "new read taken while the response waits");
      step();
    end
    s_axil_rready = 1'b1;
    step();
    s_axil_rready = 1'b0;
    check(!s_axil_rvalid, "rvalid stays high after the response is taken");
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value,
                                 input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0] response;
    csr_read(address, 0, 0, data, response);
    check(data == value && response == expected_response,
          $sformatf("read of %h gave %h/%0d, expected %h/%0d", address, data, response, value,
                    expected_response));
  endtask

  task automatic check_ports_closed(input string what);
    check(!s_axil_awready && !s_axil_wready && !s_axil_arready && !s_axil_bvalid && !s_axil_rvalid,
          {what, ": a ready or valid output is high during the CSR reset"});
  endtask

  task automatic core_event(input logic [9:0] flags);
    @(posedge clk);
    #0.1;
    status_event = flags;
    @(posedge clk);
    #0.1;
    status_event = 10'd0;
  endtask

  task automatic core_drops(input int chest, input int rxv);
    for (int i = 0; i < chest || i < rxv; i++) begin
      @(posedge clk);
      #0.1;
      chest_drop = (i < chest);
      rxv_drop = (i < rxv);
    end
    @(posedge clk);
    #0.1;
    chest_drop = 1'b0;
    rxv_drop = 1'b0;
  endtask

  // block clears ARM on the core edge that is also the next-but-one csr_clk edge
  task automatic block_clear_at_second_edge();
    @(posedge clk);
    #0.1;
    block_clear = 1'b1;
    @(posedge clk);
    #0.1;
    block_clear = 1'b0;
  endtask

  // reset release: ready low until the third csr_clk edge
  task automatic release_reset();
    #0.5;
    csr_rst_n = 1'b1;
    step();
    check_ports_closed("release, edge 1");
    step();
    check_ports_closed("release, edge 2");
    step();
    check(s_axil_awready && s_axil_wready && s_axil_arready, "ports closed after the third edge");
  endtask

  logic [31:0] data;
  logic [1:0]  response;
  int          pulses_before;
  int          address_cycle;
  int          data_cycle;
  int          valid_cycle;

  initial begin
    repeat (4) step();
    check_ports_closed("power-up reset");
    release_reset();

    // register defaults
    expect_register(ADDRESS_ID, 32'h4D53_4430, OKAY);
    expect_register(ADDRESS_SETTINGS, 32'd0, OKAY);
    expect_register(ADDRESS_LLR_SCALE, 32'h0000_0100, OKAY);
    expect_register(ADDRESS_ARM, 32'd0, OKAY);
    expect_register(ADDRESS_STATUS, 32'd0, OKAY);
    expect_register(ADDRESS_DROPS, 32'd0, OKAY);
    expect_register(ADDRESS_CHANNEL, {12'd0, CHANNEL_VALUE}, OKAY);
    expect_register(ADDRESS_PACKET, PACKET_VALUE, OKAY);

    // address and data together, bits outside the fields ignored
    write_register(ADDRESS_SETTINGS, 32'hFFFF_FF5B, OKAY);
    expect_register(ADDRESS_SETTINGS, 32'h0000_0053, OKAY);
    check(settings_const == 3'd3 && settings_tag == 4'd5, "settings outputs");

    // address first: the data channel stays ready
    fork
      send_address(ADDRESS_LLR_SCALE, 0, address_cycle);
      send_data(32'hFFFF_1234, 4'hF, 3, data_cycle);
      begin
        step();
        check(!s_axil_awready && s_axil_wready, "address held, data awaited");
        step();
        check(!s_axil_awready && s_axil_wready && !s_axil_bvalid, "address held, data awaited");
      end
    join
    take_response(0, response, valid_cycle);
    check(response == OKAY && valid_cycle == data_cycle + 1, "write with the address first");
    expect_register(ADDRESS_LLR_SCALE, 32'h0000_1234, OKAY);
    check(settings_scale == 16'h1234, "scale output");

    // data first
    fork
      send_address(ADDRESS_SETTINGS, 3, address_cycle);
      send_data(32'h0000_0021, 4'hF, 0, data_cycle);
      begin
        step();
        check(s_axil_awready && !s_axil_wready, "data held, address awaited");
      end
    join
    take_response(0, response, valid_cycle);
    check(response == OKAY && valid_cycle == address_cycle + 1, "write with the data first");
    expect_register(ADDRESS_SETTINGS, 32'h0000_0021, OKAY);

    // back-pressure on B and R
    csr_write(ADDRESS_SETTINGS, 32'h0000_0036, 4'hF, 1, 0, 4, OKAY);
    csr_read(ADDRESS_SETTINGS, 0, 3, data, response);
    check(data == 32'h0000_0036 && response == OKAY, "read under back-pressure");
    csr_write(ADDRESS_LLR_SCALE, 32'h0000_0777, 4'hF, 2, 2, 1, OKAY);
    csr_read(ADDRESS_LLR_SCALE, 1, 5, data, response);
    check(data == 32'h0000_0777 && response == OKAY, "read under back-pressure after a delayed address");

    // misaligned and unmapped addresses
    write_register(8'h05, 32'h0000_0042, SLVERR);
    write_register(8'h06, 32'h0000_0042, SLVERR);
    write_register(8'h07, 32'h0000_0042, SLVERR);
    write_register(8'h24, 32'h0000_0042, SLVERR);
    write_register(8'h84, 32'h0000_0042, SLVERR);
    write_register(8'hFC, 32'h0000_0042, SLVERR);
    write_register(8'h2A, 32'h0000_0042, SLVERR);
    expect_register(ADDRESS_SETTINGS, 32'h0000_0036, OKAY);
    expect_register(ADDRESS_LLR_SCALE, 32'h0000_0777, OKAY);
    expect_register(8'h01, 32'd0, SLVERR);
    expect_register(8'h06, 32'd0, SLVERR);
    expect_register(8'h0B, 32'd0, SLVERR);
    expect_register(8'h20, 32'd0, SLVERR);
    expect_register(8'h24, 32'd0, SLVERR);
    expect_register(8'h40, 32'd0, SLVERR);
    expect_register(8'h80, 32'd0, SLVERR);
    expect_register(8'hFC, 32'd0, SLVERR);

    // byte strobes
    csr_write(ADDRESS_LLR_SCALE, 32'h0000_ABCD, 4'b0001, 0, 0, 0, OKAY);
    expect_register(ADDRESS_LLR_SCALE, 32'h0000_07CD, OKAY);
    csr_write(ADDRESS_LLR_SCALE, 32'h0000_5600, 4'b0010, 0, 0, 0, OKAY);
    expect_register(ADDRESS_LLR_SCALE, 32'h0000_56CD, OKAY);
    csr_write(ADDRESS_LLR_SCALE, 32'hFFFF_FFFF, 4'b1100, 0, 0, 0, OKAY);
    csr_write(ADDRESS_LLR_SCALE, 32'hFFFF_FFFF, 4'b0000, 0, 0, 0, OKAY);
    expect_register(ADDRESS_LLR_SCALE, 32'h0000_56CD, OKAY);
    csr_write(ADDRESS_SETTINGS, 32'hFFFF_FF07, 4'b1110, 0, 0, 0, OKAY);
    csr_write(ADDRESS_SETTINGS, 32'h0000_0044, 4'b0000, 0, 0, 0, OKAY);
    expect_register(ADDRESS_SETTINGS, 32'h0000_0036, OKAY);

    // read-only registers
    write_register(ADDRESS_ID, 32'h0, OKAY);
    write_register(ADDRESS_CHANNEL, 32'hFFFF_FFFF, OKAY);
    write_register(ADDRESS_PACKET, 32'hFFFF_FFFF, OKAY);
    expect_register(ADDRESS_ID, 32'h4D53_4430, OKAY);
    expect_register(ADDRESS_CHANNEL, {12'd0, CHANNEL_VALUE}, OKAY);
    expect_register(ADDRESS_PACKET, PACKET_VALUE, OKAY);

    // every constellation but 7
    for (int constellation = 0; constellation < 7; constellation++) begin
      write_register(ADDRESS_SETTINGS, 32'h0000_0090 | 32'(constellation), OKAY);
      expect_register(ADDRESS_SETTINGS, 32'h0000_0090 | 32'(constellation), OKAY);
    end
    write_register(ADDRESS_SETTINGS, 32'h0000_0027, SLVERR);
    expect_register(ADDRESS_SETTINGS, 32'h0000_0096, OKAY);
    expect_register(ADDRESS_STATUS, 32'd0, OKAY);

    // ARM and the settings lock
    pulses_before = arm_set_pulses;
    write_register(ADDRESS_ARM, 32'h0000_0001, OKAY);
    check(arm_set_pulses == pulses_before + 1, "ARM write sends one arm_set pulse");
    expect_register(ADDRESS_ARM, 32'h0000_0001, OKAY);
    write_register(ADDRESS_SETTINGS, 32'h0000_0012, SLVERR);
    write_register(ADDRESS_SETTINGS, 32'h0000_0017, SLVERR);
    expect_register(ADDRESS_SETTINGS, 32'h0000_0096, OKAY);
    expect_register(ADDRESS_STATUS, 32'h0000_0080, OKAY);
    csr_write(ADDRESS_LLR_SCALE, 32'h0000_0001, 4'b0000, 0, 0, 0, SLVERR);
    expect_register(ADDRESS_LLR_SCALE, 32'h0000_56CD, OKAY);
    pulses_before = arm_set_pulses;
    write_register(ADDRESS_ARM, 32'h0000_0001, OKAY);
    check(arm_set_pulses == pulses_before, "a write of 1 to a set ARM sends a pulse");
    csr_write(ADDRESS_ARM, 32'h0000_0000, 4'b1110, 0, 0, 0, OKAY);
    expect_register(ADDRESS_ARM, 32'h0000_0001, OKAY);
    csr_write(ADDRESS_STATUS, 32'h0000_0080, 4'b0001, 0, 0, 0, OKAY);
    check(status_clear_seen == 10'h080, "status_clear mask for SETTINGS_LOCKED");
    expect_register(ADDRESS_STATUS, 32'd0, OKAY);
    pulses_before = arm_clear_pulses;
    write_register(ADDRESS_ARM, 32'h0000_0000, OKAY);
    check(arm_clear_pulses == pulses_before + 1, "ARM write of 0 sends one arm_clear pulse");
    expect_register(ADDRESS_ARM, 32'd0, OKAY);
    write_register(ADDRESS_SETTINGS, 32'h0000_0012, OKAY);
    expect_register(ADDRESS_SETTINGS, 32'h0000_0012, OKAY);

    // the block clears ARM on the edge that carries out a SETTINGS write: judged against the old ARM
    write_register(ADDRESS_ARM, 32'h0000_0001, OKAY);
    fork
      csr_write(ADDRESS_SETTINGS, 32'h0000_0045, 4'hF, 0, 0, 0, SLVERR);
      begin
        step();
        block_clear_at_second_edge();
      end
    join
    expect_register(ADDRESS_SETTINGS, 32'h0000_0012, OKAY);
    expect_register(ADDRESS_ARM, 32'd0, OKAY);
    expect_register(ADDRESS_STATUS, 32'h0000_0080, OKAY);
    write_register(ADDRESS_STATUS, 32'h0000_0080, OKAY);

    // the block clears ARM on the edge that carries out a write of 1 to ARM: ARM ends 0
    write_register(ADDRESS_ARM, 32'h0000_0001, OKAY);
    pulses_before = arm_set_pulses;
    fork
      write_register(ADDRESS_ARM, 32'h0000_0001, OKAY);
      begin
        step();
        block_clear_at_second_edge();
      end
    join
    check(arm_set_pulses == pulses_before, "ARM set again after the block cleared it");
    expect_register(ADDRESS_ARM, 32'd0, OKAY);

    // status flags, W1C by byte
    core_event(10'h37F);
    expect_register(ADDRESS_STATUS, 32'h0000_037F, OKAY);
    csr_write(ADDRESS_STATUS, 32'h0000_03FF, 4'b0001, 0, 0, 0, OKAY);
    check(status_clear_seen == 10'h0FF, "status_clear mask, low byte");
    expect_register(ADDRESS_STATUS, 32'h0000_0300, OKAY);
    csr_write(ADDRESS_STATUS, 32'h0000_0000, 4'hF, 0, 0, 0, OKAY);
    expect_register(ADDRESS_STATUS, 32'h0000_0300, OKAY);
    csr_write(ADDRESS_STATUS, 32'hFFFF_FD00, 4'b0010, 0, 0, 0, OKAY);
    check(status_clear_seen == 10'h100, "status_clear mask, high byte");
    expect_register(ADDRESS_STATUS, 32'h0000_0200, OKAY);
    write_register(ADDRESS_STATUS, 32'h0000_0200, OKAY);
    expect_register(ADDRESS_STATUS, 32'h0000_0000, OKAY);

    // drop counters: any write clears both
    core_drops(3, 5);
    expect_register(ADDRESS_DROPS, 32'h0005_0003, OKAY);
    pulses_before = drops_clear_pulses;
    csr_write(ADDRESS_DROPS, 32'h0000_0000, 4'b0000, 0, 0, 0, OKAY);
    check(drops_clear_pulses == pulses_before + 1, "DROPS write sends one drops_clear pulse");
    expect_register(ADDRESS_DROPS, 32'd0, OKAY);

    // a read on the edge that carries out a write returns the old value
    fork
      write_register(ADDRESS_SETTINGS, 32'h0000_0064, OKAY);
      begin
        csr_read(ADDRESS_SETTINGS, 1, 0, data, response);
        check(data == 32'h0000_0012, $sformatf("read on the write's edge gave %h", data));
      end
    join
    expect_register(ADDRESS_SETTINGS, 32'h0000_0064, OKAY);
    fork
      write_register(ADDRESS_LLR_SCALE, 32'h0000_0200, OKAY);
      begin
        csr_read(ADDRESS_LLR_SCALE, 1, 0, data, response);
        check(data == 32'h0000_56CD, $sformatf("read on the write's edge gave %h", data));
      end
    join
    expect_register(ADDRESS_LLR_SCALE, 32'h0000_0200, OKAY);

    // CSR reset with every channel busy
    write_register(ADDRESS_ARM, 32'h0000_0001, OKAY);
    fork
      send_address(ADDRESS_SETTINGS, 0, address_cycle);
      send_data(32'h0000_0011, 4'hF, 0, data_cycle);
    join
    s_axil_araddr = ADDRESS_ID;
    s_axil_arvalid = 1'b1;
    step();
    s_axil_arvalid = 1'b0;
    check(s_axil_bvalid && s_axil_rvalid, "responses waiting before the reset");
    s_axil_awaddr = ADDRESS_LLR_SCALE;
    s_axil_awvalid = 1'b1;
    #0.5;
    csr_rst_n = 1'b0;
    #0.02;
    check_ports_closed("CSR reset asserted between edges");
    repeat (3) begin
      step();
      check_ports_closed("CSR reset held");
    end
    s_axil_awvalid = 1'b0;
    release_reset();
    check(!s_axil_bvalid && !s_axil_rvalid, "a response survived the CSR reset");
    check(settings_const == 3'd0 && settings_tag == 4'd0 && settings_scale == 16'h0100,
          "settings outputs after the CSR reset");
    expect_register(ADDRESS_SETTINGS, 32'd0, OKAY);
    expect_register(ADDRESS_LLR_SCALE, 32'h0000_0100, OKAY);
    expect_register(ADDRESS_ARM, 32'd0, OKAY);
    expect_register(ADDRESS_STATUS, 32'd0, OKAY);

    // a write and a read offered when the reset asserts, and kept up across it, are carried out
    // exactly once, in the first cycle after the reset ends
    s_axil_awaddr = ADDRESS_SETTINGS;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = 32'h0000_0075;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = ADDRESS_LLR_SCALE;
    s_axil_arvalid = 1'b1;
    #0.5;
    csr_rst_n = 1'b0;
    #0.02;
    check_ports_closed("reset asserted with valid high");
    step();
    check_ports_closed("reset asserted with valid high, first edge");
    step();
    step();
    release_reset();
    step();
    check(!s_axil_awready && !s_axil_wready && !s_axil_arready,
          "transfers in the first cycle after the reset were not accepted");
    check(s_axil_rvalid && s_axil_rdata == 32'h0000_0100 && s_axil_rresp == OKAY,
          "read in the first cycle after the reset");
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    step();
    s_axil_rready = 1'b0;
    check(s_axil_bvalid && s_axil_bresp == OKAY, "write in the first cycle after the reset");
    s_axil_bready = 1'b1;
    step();
    s_axil_bready = 1'b0;
    check(!s_axil_bvalid && !s_axil_rvalid, "more than one response");
    expect_register(ADDRESS_SETTINGS, 32'h0000_0075, OKAY);

    // a CSR reset with only the address of a write held drops the write
    send_address(ADDRESS_SETTINGS, 0, address_cycle);
    #0.5;
    csr_rst_n = 1'b0;
    step();
    step();
    release_reset();
    send_data(32'h0000_0033, 4'hF, 0, data_cycle);
    repeat (3) step();
    check(!s_axil_bvalid, "the data of a write alone gave a response after the CSR reset");
    send_address(ADDRESS_LLR_SCALE, 0, address_cycle);
    take_response(0, response, valid_cycle);
    check(response == OKAY, "write completed by a new address");
    expect_register(ADDRESS_SETTINGS, 32'd0, OKAY);
    expect_register(ADDRESS_LLR_SCALE, 32'h0000_0033, OKAY);

    // a random mix of writes and reads against a model of the writable registers
    begin
      logic [31:0] settings_model;
      logic [31:0] scale_model;
      settings_model = 32'd0;
      scale_model = 32'h0000_0033;
      for (int round = 0; round < 150; round++) begin
        logic [7:0]  address;
        logic [31:0] value;
        logic [3:0]  strobe;
        logic [1:0]  expected;
        address = 8'($urandom_range(3)) << 2;
        value = $urandom;
        strobe = 4'($urandom);
        expected = OKAY;
        if (address == ADDRESS_SETTINGS) begin
          if (strobe[0] && value[2:0] == 3'd7) begin
            expected = SLVERR;
          end else if (strobe[0]) begin
            settings_model = {24'd0, value[7:4], 1'b0, value[2:0]};
          end
        end
        if (address == ADDRESS_LLR_SCALE) begin
          if (strobe[0]) begin
            scale_model[7:0] = value[7:0];
          end
          if (strobe[1]) begin
            scale_model[15:8] = value[15:8];
          end
        end
        if (address == ADDRESS_ARM) begin
          address = ADDRESS_STATUS;
        end
        csr_write(address, value, strobe, $urandom_range(2), $urandom_range(2), $urandom_range(2), expected);
        csr_read(ADDRESS_SETTINGS, $urandom_range(1), $urandom_range(2), data, response);
        check(data == settings_model, "random SETTINGS");
        csr_read(ADDRESS_LLR_SCALE, $urandom_range(1), $urandom_range(2), data, response);
        check(data == scale_model, "random LLR_SCALE");
      end
    end

    $display("msd_csr_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #200000;
    $fatal(1, "FAIL: watchdog");
  end

endmodule
