// Control-level testbench of banian_msd: framing, tags, armed settings, port schedule and resets
`timescale 1ns/1ps
module banian_msd_top_tb;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_SETTINGS = 8'h04;
  localparam logic [7:0] ADDR_LLR_SCALE = 8'h08;
  localparam logic [7:0] ADDR_ARM = 8'h0C;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_DROPS = 8'h14;
  localparam logic [7:0] ADDR_CHANNEL = 8'h18;
  localparam logic [7:0] ADDR_PACKET = 8'h1C;

  // STATUS bits
  localparam int CHEST_DROP = 0;
  localparam int CHANNEL_SHORT = 1;
  localparam int CHANNEL_NO_TLAST = 2;
  localparam int CHANNEL_ABORTED = 3;
  localparam int RXV_STALE = 4;
  localparam int PACKET_NO_TLAST = 5;
  localparam int RXV_FAILED = 6;
  localparam int SETTINGS_LOCKED = 7;
  localparam int ARM_DISCARDED = 8;
  localparam int RXV_FIRST = 9;

  localparam int TONES = 996;
  localparam int BEATS = 3984;

  typedef struct {
    logic [95:0] data;
    logic [4:0]  user;
    logic        last;
    bit          detect;
  } beat_t;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         csr_rst_n = 1'b0;
  logic         csr_phase = 1'b0;
  logic [95:0]  chest_tdata = '0;
  logic [4:0]   chest_tuser = '0;
  logic         chest_tvalid = 1'b0;
  logic         chest_tready;
  logic         chest_tlast = 1'b0;
  logic [95:0]  rxv_tdata = '0;
  logic [4:0]   rxv_tuser = '0;
  logic         rxv_tvalid = 1'b0;
  logic         rxv_tready;
  logic         rxv_tlast = 1'b0;
  logic [287:0] llr_tdata;
  logic [4:0]   llr_tuser;
  logic         llr_tvalid;
  logic         llr_tready = 1'b1;
  logic         llr_tlast;
  logic [7:0]   s_axil_awaddr = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b0;
  logic [7:0]   s_axil_araddr = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  banian_msd dut (.*);

  always #0.5 clk = ~clk;

  // modem divider, csr_phase high in every second core cycle
  logic csr_phase_q = 1'b0;

  always @(posedge clk) begin
    csr_phase <= ~csr_phase;
    csr_phase_q <= csr_phase;
  end

  // bookkeeping
  int  errors = 0;
  longint cycle = 0;
  string test_name;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string what);
    errors++;
    $display("ERROR %0t %s", $time, what);
  endtask

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      fail(what);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // chest driver. Beats change on the falling edge and handshakes are sampled on the rising edge.

  beat_t chest_queue [$];
  bit    chest_hs = 1'b0;
  int    chest_accepted = 0;
  int    chest_refused_cycles = 0;

  always @(posedge clk) begin
    chest_hs = chest_tvalid & chest_tready;
    if (chest_hs) begin
      chest_accepted++;
    end
    if (chest_tvalid && !chest_tready) begin
      chest_refused_cycles++;
    end
  end

  always @(negedge clk) begin
    if (chest_hs) begin
      void'(chest_queue.pop_front());
      chest_hs = 1'b0;
      chest_tvalid = 1'b0;
    end
    if (!chest_tvalid && chest_queue.size() > 0) begin
      chest_tdata = chest_queue[0].data;
      chest_tuser = chest_queue[0].user;
      chest_tlast = chest_queue[0].last;
      chest_tvalid = 1'b1;
    end
  end

  function automatic logic [95:0] random_beat();
    logic [95:0] value;
    for (int w = 0; w < 3; w++) begin
      value[32*w +: 32] = $urandom;
    end
    return value;
  endfunction

  task automatic push_chest(input logic [3:0] tag, input bit first, input bit last);
    beat_t beat;
    beat.data = random_beat();
    beat.user = {tag, first};
    beat.last = last;
    beat.detect = 1'b0;
    chest_queue.push_back(beat);
  endtask

  task automatic send_channel(input logic [3:0] tag, input int beats, input bit with_tlast);
    for (int b = 0; b < beats; b++) begin
      push_chest(tag, b == 0, with_tlast && (b == beats - 1));
    end
  endtask

  task automatic wait_chest_drained();
    while (chest_queue.size() > 0) begin
      @(negedge clk);
    end
    wait_cycles(4);
  endtask

  // rxv driver and the LLR beats it expects

  beat_t rxv_queue [$];
  beat_t llr_expected [$];
  bit    rxv_hs = 1'b0;
  int    rxv_accepted = 0;
  int    llr_received = 0;
  longint last_rxv_hs_cycle = -100;
  longint first_issue_cycle = 0;
  longint last_issue_cycle = 0;
  int    issues = 0;
  longint issue_cycles [$];
  int    max_latency = 0;

  always @(posedge clk) begin
    rxv_hs = rxv_tvalid & rxv_tready;
    if (rxv_hs) begin
      rxv_accepted++;
      check(dut.frame == 3'd3, $sformatf("rxv beat accepted in frame cycle %0d", dut.frame));
      check(cycle - last_rxv_hs_cycle >= 8, $sformatf("rxv beats %0d cycles apart", cycle - last_rxv_hs_cycle));
      last_rxv_hs_cycle = cycle;
      if (rxv_queue[0].detect) begin
        llr_expected.push_back(rxv_queue[0]);
        issue_cycles.push_back(cycle);
      end
    end
    if (rxv_tready) begin
      check(dut.frame == 3'd3, "rxv_tready high outside the issue cycle");
    end
  end

  always @(negedge clk) begin
    if (rxv_hs) begin
      void'(rxv_queue.pop_front());
      rxv_hs = 1'b0;
      rxv_tvalid = 1'b0;
    end
    if (!rxv_tvalid && rxv_queue.size() > 0) begin
      rxv_tdata = rxv_queue[0].data;
      rxv_tuser = rxv_queue[0].user;
      rxv_tlast = rxv_queue[0].last;
      rxv_tvalid = 1'b1;
    end
  end

  task automatic push_rxv(input logic [3:0] tag, input bit first, input bit last, input bit detect);
    beat_t beat;
    beat.data = random_beat();
    beat.user = {tag, first};
    beat.last = last;
    beat.detect = detect;
    rxv_queue.push_back(beat);
  endtask

  task automatic send_packet(input logic [3:0] tag, input int tones, input bit with_first, input bit with_tlast);
    for (int t = 0; t < tones; t++) begin
      push_rxv(tag, with_first && (t == 0), with_tlast && (t == tones - 1), 1'b1);
    end
  endtask

  task automatic wait_rxv_drained();
    while (rxv_queue.size() > 0) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_llr_drained();
    int guard;
    guard = 0;
    while (llr_expected.size() > 0 && guard < 2000) begin
      @(negedge clk);
      guard++;
    end
    check(llr_expected.size() == 0, $sformatf("%0d LLR beats missing", llr_expected.size()));
  endtask

  always @(posedge clk) begin
    if (llr_tvalid && llr_tready) begin
      llr_received++;
      if (llr_expected.size() == 0) begin
        fail($sformatf("unexpected LLR beat, tuser %h", llr_tuser));
      end else begin
        check(llr_tuser == llr_expected[0].user,
              $sformatf("LLR tuser %h, expected %h", llr_tuser, llr_expected[0].user));
        check(llr_tlast == llr_expected[0].last,
              $sformatf("LLR tlast %b, expected %b", llr_tlast, llr_expected[0].last));
        if (int'(cycle - issue_cycles[0]) > max_latency) begin
          max_latency = int'(cycle - issue_cycles[0]);
        end
        void'(llr_expected.pop_front());
        void'(issue_cycles.pop_front());
      end
    end
  end

  // AXI4-Lite master. Inputs change on the falling edge, and a rising edge is a csr_clk edge when the
  // registered phase is high in the cycle before it.

  task automatic axil_write(input logic [7:0] addr, input logic [31:0] data, output logic [1:0] resp);
    bit address_done;
    bit data_done;
    @(negedge clk);
    s_axil_awaddr = addr;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      if (csr_phase_q) begin
        address_done = address_done | (s_axil_awvalid & s_axil_awready);
        data_done = data_done | (s_axil_wvalid & s_axil_wready);
      end
      @(negedge clk);
      s_axil_awvalid = ~address_done;
      s_axil_wvalid = ~data_done;
    end
    s_axil_bready = 1'b1;
    while (!(csr_phase_q && s_axil_bvalid)) begin
      @(negedge clk);
    end
    resp = s_axil_bresp;
    @(negedge clk);
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp);
    @(negedge clk);
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    while (!(csr_phase_q && s_axil_arready)) begin
      @(negedge clk);
    end
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    while (!(csr_phase_q && s_axil_rvalid)) begin
      @(negedge clk);
    end
    data = s_axil_rdata;
    resp = s_axil_rresp;
    @(negedge clk);
    s_axil_rready = 1'b0;
  endtask

  task automatic write_ok(input logic [7:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axil_write(addr, data, resp);
    check(resp == 2'b00, $sformatf("write of %h to %h answered %0d", data, addr, resp));
  endtask

  task automatic read_value(input logic [7:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axil_read(addr, data, resp);
    check(resp == 2'b00, $sformatf("read of %h answered %0d", addr, resp));
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    read_value(addr, data);
    check((data & mask) == (value & mask), $sformatf("%s: register %h reads %h, expected %h under mask %h",
                                                     what, addr, data, value, mask));
  endtask

  task automatic expect_status(input logic [9:0] value, input string what);
    expect_reg(ADDR_STATUS, 32'h3FF, {22'd0, value}, what);
  endtask

  task automatic clear_status();
    write_ok(ADDR_STATUS, 32'h3FF);
  endtask

  task automatic expect_drops(input int chest, input int rxv, input string what);
    expect_reg(ADDR_DROPS, 32'hFFFF_FFFF, {16'(rxv), 16'(chest)}, what);
  endtask

  // CHANNEL fields
  task automatic expect_channel(input int state, input bit failed, input logic [3:0] tag, input int tones,
                                input int packet, input string what);
    expect_reg(ADDR_CHANNEL, 32'h000F_FFF7, {12'd0, 2'(packet), 10'(tones), tag, 1'b0, failed, 2'(state)},
               what);
  endtask

  task automatic wait_tones_written(input int tones);
    logic [31:0] data;
    int guard;
    guard = 0;
    do begin
      wait_cycles(200);
      read_value(ADDR_CHANNEL, data);
      guard++;
    end while (data[17:8] < 10'(tones) && guard < 200);
    check(data[17:8] >= 10'(tones), $sformatf("only %0d tones written", data[17:8]));
  endtask

  // expected settings of detected beats
  logic [2:0]  expected_const = '0;
  logic [15:0] expected_scale = '0;

  task automatic arm(input logic [3:0] tag, input logic [2:0] constellation, input logic [15:0] scale);
    write_ok(ADDR_SETTINGS, {24'd0, tag, 1'b0, constellation});
    write_ok(ADDR_LLR_SCALE, {16'd0, scale});
    write_ok(ADDR_ARM, 32'd1);
  endtask

  // port schedule, read after write, context round trip and stability

  logic [599:0] qr_result [int];
  logic [599:0] ctx_snapshot;
  int           ctx_hold = 0;

  function automatic logic [599:0] ctx_now();
    return {dut.ctx_order, dut.ctx_rinv, dut.ctx_roff, dut.ctx_rdiag, dut.ctx_q};
  endfunction

  always @(posedge clk) begin
    if (dut.channel_start || dut.channel_release) begin
      qr_result.delete();
    end else if (dut.qr_valid && dut.qr_ready && dut.channel_held && dut.qr_tag == dut.channel_tag) begin
      qr_result[int'(dut.qr_tone)] = {dut.qr_order, dut.qr_rinv, dut.qr_roff, dut.qr_rdiag, dut.qr_q};
    end
  end

  always @(posedge clk) begin
    if (ctx_hold > 0) begin
      check(ctx_now() == ctx_snapshot, "context changed within 8 cycles of its issue");
      ctx_hold--;
    end
    if (dut.issue) begin
      issues++;
      if (issues == 1) begin
        first_issue_cycle = cycle;
      end
      last_issue_cycle = cycle;
      if (!qr_result.exists(int'(dut.fetch_tone))) begin
        fail($sformatf("tone %0d issued before its QR result", dut.fetch_tone));
      end else begin
        check(ctx_now() == qr_result[int'(dut.fetch_tone)],
              $sformatf("context of tone %0d differs from its QR result", dut.fetch_tone));
      end
      check(dut.fetch_tone < dut.tones_written, "issued tone not written");
      check(dut.issue_const == expected_const && dut.issue_scale == expected_scale,
            $sformatf("issue settings %0d/%h, expected %0d/%h", dut.issue_const, dut.issue_scale,
                      expected_const, expected_scale));
      ctx_snapshot = ctx_now();
      ctx_hold = 7;
    end
  end

  for (genvar m = 0; m < 8; m++) begin : gen_schedule
    always @(posedge clk) begin
      if (dut.u_tone_store.gen_sram[m].u_sram.u_ram.ce_in === 1'b1) begin
        if (dut.u_tone_store.gen_sram[m].u_sram.u_ram.we_in) begin
          assert (dut.frame == 3'd4 || dut.frame == 3'd5)
          else $error("macro %0d written in frame cycle %0d", m, dut.frame);
        end else begin
          assert (dut.frame == 3'd0 || dut.frame == 3'd1)
          else $error("macro %0d read in frame cycle %0d", m, dut.frame);
          assert (dut.u_tone_store.gen_sram[m].u_sram.u_ram.addr_in[10:1] < dut.tones_written)
          else $error("macro %0d reads a tone not yet written", m);
        end
      end
    end
  end

  // resets

  task automatic flush_streams();
    chest_queue.delete();
    rxv_queue.delete();
    llr_expected.delete();
    issue_cycles.delete();
    chest_tvalid = 1'b0;
    rxv_tvalid = 1'b0;
    chest_hs = 1'b0;
    rxv_hs = 1'b0;
  endtask

  // Core reset asserted between clock edges. The ready and valid outputs must fall at once, and in the
  // first cycle after the reset ends a first chest beat is taken.
  task automatic core_reset(input bit offer_first, input logic [3:0] tag);
    @(negedge clk);
    #0.2;
    rst_n = 1'b0;
    #0.01;
    check(!chest_tready && !rxv_tready && !llr_tvalid, "ready or valid high while rst_n is low");
    @(negedge clk);
    flush_streams();
    wait_cycles(4);
    rst_n = 1'b1;
    // rising edges 1 and 2 after the port rises are still in reset
    @(negedge clk);
    check(!chest_tready, "chest_tready high one edge after rst_n rose");
    @(negedge clk);
    check(!chest_tready, "chest_tready high two edges after rst_n rose");
    if (offer_first) begin
      send_channel(tag, 1, 1'b0);
      chest_tdata = chest_queue[0].data;
      chest_tuser = chest_queue[0].user;
      chest_tlast = chest_queue[0].last;
      chest_tvalid = 1'b1;
    end
    @(negedge clk);
    check(chest_tready, "chest_tready low in the first cycle after the core reset");
    check(!rxv_tready && !llr_tvalid, "rxv_tready or llr_tvalid high in the first cycle after the core reset");
  endtask

  task automatic csr_reset();
    @(negedge clk);
    #0.3;
    csr_rst_n = 1'b0;
    #0.01;
    check(!s_axil_awready && !s_axil_wready && !s_axil_arready && !s_axil_bvalid && !s_axil_rvalid,
          "AXI4-Lite ready or valid high while csr_rst_n is low");
    wait_cycles(8);
    csr_rst_n = 1'b1;
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    wait_cycles(10);
    csr_rst_n = 1'b1;
    rst_n = 1'b1;
    wait_cycles(8);
  endtask

  // tests

  int chest_drops = 0;
  int rxv_drops = 0;

  task automatic test_framing();
    power_on();
    expect_reg(ADDR_ID, 32'hFFFF_FFFF, 32'h4D53_4430, "ID");
    expect_channel(0, 0, 4'd0, 0, 0, "after reset");

    // a beat that is not a first beat is dropped while EMPTY
    push_chest(4'd1, 1'b0, 1'b0);
    wait_chest_drained();
    chest_drops++;
    expect_drops(chest_drops, rxv_drops, "beat before a first beat");
    expect_status(10'(1 << CHEST_DROP), "beat before a first beat");
    clear_status();
    expect_status(10'd0, "after W1C");

    // a whole channel
    send_channel(4'd1, BEATS, 1'b1);
    wait_chest_drained();
    wait_tones_written(TONES);
    expect_channel(2, 0, 4'd1, TONES, 0, "channel 1 loaded");
    expect_status(10'd0, "channel 1 loaded");

    // other beats are dropped while READY, and a first beat waits
    push_chest(4'd1, 1'b0, 1'b0);
    wait_chest_drained();
    chest_drops++;
    arm(4'd1, 3'd2, 16'h0100);
    send_channel(4'd2, 100, 1'b1);
    chest_refused_cycles = 0;
    wait_cycles(300);
    check(chest_queue.size() == 100, "first beat of channel 2 taken while channel 1 is held");
    check(chest_refused_cycles >= 290, "first beat of channel 2 not offered while waiting");
    expect_channel(2, 0, 4'd1, TONES, 0, "channel 2 waiting");

    // a newer rxv tag ends packet 1 before it started, which discards ARM and releases channel 1
    push_rxv(4'd2, 1'b1, 1'b0, 1'b0);
    wait_chest_drained();
    wait_tones_written(25);
    expect_reg(ADDR_ARM, 32'h1, 32'h0, "ARM after packet 1 ended unstarted");
    expect_channel(2, 1, 4'd2, 25, 0, "channel 2 short");
    expect_status(10'((1 << CHEST_DROP) | (1 << ARM_DISCARDED) | (1 << CHANNEL_SHORT) | (1 << RXV_FAILED)),
                  "short channel 2");
    rxv_drops++;
    clear_status();

    // beats of a failed channel's packet are dropped, and tlast ends the packet
    push_rxv(4'd2, 1'b0, 1'b0, 1'b0);
    push_rxv(4'd2, 1'b0, 1'b1, 1'b0);
    wait_rxv_drained();
    wait_cycles(20);
    rxv_drops += 2;
    expect_status(10'(1 << RXV_FAILED), "failed channel's packet");
    expect_channel(0, 0, 4'd2, 0, 2, "channel 2 released");

    // tags equal to or older than the last released one are stale
    clear_status();
    push_rxv(4'd2, 1'b1, 1'b0, 1'b0);
    push_rxv(4'd1, 1'b0, 1'b0, 1'b0);
    push_rxv(4'd12, 1'b0, 1'b0, 1'b0);
    wait_rxv_drained();
    wait_cycles(20);
    rxv_drops += 3;
    expect_status(10'(1 << RXV_STALE), "stale beats after release");
    expect_drops(chest_drops, rxv_drops, "stale beats after release");

    // channel 3 is aborted by the first beat of channel 4, which then waits
    clear_status();
    send_channel(4'd3, 50, 1'b0);
    send_channel(4'd4, BEATS, 1'b0);
    for (int b = 0; b < 5; b++) begin
      push_chest(4'd4, 1'b0, 1'b0);
    end
    while (chest_queue.size() > BEATS + 5) begin
      @(negedge clk);
    end
    wait_cycles(300);
    check(chest_queue.size() == BEATS + 5, "first beat of channel 4 taken while channel 3 is held");
    expect_channel(2, 1, 4'd3, 12, 0, "channel 3 aborted");
    expect_status(10'(1 << CHANNEL_ABORTED), "channel 3 aborted");

    // packet 4's first beat ends packet 3 and waits for ARM
    clear_status();
    push_rxv(4'd4, 1'b1, 1'b0, 1'b1);
    push_rxv(4'd4, 1'b0, 1'b1, 1'b1);
    wait_chest_drained();
    chest_drops += 5;
    wait_tones_written(TONES);
    check(rxv_accepted == 6, "packet 4 started before it was armed");
    expect_channel(2, 0, 4'd4, TONES, 0, "channel 4 without tlast");
    expect_status(10'((1 << CHANNEL_NO_TLAST) | (1 << CHEST_DROP)), "channel 4 without tlast");
    expect_drops(chest_drops, rxv_drops, "channel 4 without tlast");
    expected_const = 3'd5;
    expected_scale = 16'h0333;
    arm(4'd4, 3'd5, 16'h0333);
    wait_rxv_drained();
    wait_llr_drained();
    expect_reg(ADDR_ARM, 32'h1, 32'h0, "ARM after packet 4 started");
    expect_reg(ADDR_PACKET, 32'hFFFF_00FF, 32'h0333_0045, "PACKET of packet 4");
    expect_channel(0, 0, 4'd4, 0, 2, "packet 4 ended");
    check(llr_received == 2, $sformatf("%0d LLR beats, expected 2", llr_received));

    // a write to DROPS clears both counters
    write_ok(ADDR_DROPS, 32'd0);
    expect_drops(0, 0, "DROPS cleared");
  endtask

  task automatic test_packet();
    logic [1:0] resp;
    int start_issues;
    longint start_cycle;
    power_on();

    // the first beat waits for ARM while its channel loads
    send_channel(4'd5, BEATS, 1'b1);
    push_rxv(4'd5, 1'b1, 1'b0, 1'b1);
    wait_cycles(3000);
    check(rxv_accepted == 0, "first beat taken before ARM");
    expected_const = 3'd3;
    expected_scale = 16'h0123;
    arm(4'd5, 3'd3, 16'h0123);
    while (rxv_accepted == 0) begin
      @(negedge clk);
    end
    expect_reg(ADDR_ARM, 32'h1, 32'h0, "ARM after the first beat");
    expect_reg(ADDR_PACKET, 32'hFFFF_00FF, 32'h0123_0053, "PACKET of packet 5");

    // settings are locked while armed
    arm(4'd6, 3'd1, 16'h0200);
    axil_write(ADDR_SETTINGS, 32'h0000_0072, resp);
    check(resp == 2'b10, "SETTINGS write while armed not refused");
    expect_reg(ADDR_SETTINGS, 32'hFF, 32'h61, "SETTINGS after a locked write");
    expect_status(10'(1 << SETTINGS_LOCKED), "locked write");
    clear_status();

    // the packet follows the QR engine, an old tag is dropped and a first beat inside is ordinary
    for (int t = 1; t < 200; t++) begin
      push_rxv(4'd5, 1'b0, 1'b0, 1'b1);
      if (t == 60) begin
        push_rxv(4'd4, 1'b0, 1'b0, 1'b0);
      end
      if (t == 80) begin
        push_rxv(4'd5, 1'b1, 1'b0, 1'b1);
      end
    end
    wait_rxv_drained();
    rxv_drops++;

    // an LLR stall runs the credits out and holds the rxv stream
    llr_tready = 1'b0;
    for (int t = 0; t < 40; t++) begin
      push_rxv(4'd5, 1'b0, 1'b0, 1'b1);
    end
    wait_cycles(400);
    check(rxv_queue.size() > 30, "rxv beats taken without LLR credits");
    llr_tready = 1'b1;
    wait_rxv_drained();
    wait_llr_drained();
    expect_status(10'((1 << RXV_STALE) | (1 << RXV_FIRST)), "packet 5 running");

    // a newer tag ends the running packet and waits for its channel
    wait_chest_drained();
    clear_status();
    push_rxv(4'd6, 1'b1, 1'b0, 1'b1);
    wait_cycles(100);
    expect_status(10'(1 << PACKET_NO_TLAST), "packet 5 ended by tag 6");
    expect_channel(0, 0, 4'd5, 0, 2, "channel 5 released");
    expect_reg(ADDR_ARM, 32'h1, 32'h1, "ARM for tag 6 kept");
    expected_const = 3'd1;
    expected_scale = 16'h0200;
    send_channel(4'd6, BEATS, 1'b1);
    for (int t = 1; t < 30; t++) begin
      push_rxv(4'd6, 1'b0, 1'b0, 1'b1);
    end
    wait_rxv_drained();
    wait_llr_drained();
    wait_tones_written(TONES);

    // with every tone written, beats are taken once a frame
    start_issues = issues;
    send_packet(4'd6, 100, 1'b0, 1'b1);
    while (issues < start_issues + 1) begin
      @(negedge clk);
    end
    start_cycle = last_issue_cycle;
    wait_rxv_drained();
    wait_llr_drained();
    check(last_issue_cycle - start_cycle == 8 * 99,
          $sformatf("100 beats took %0d cycles from first to last issue", last_issue_cycle - start_cycle));
    expect_reg(ADDR_PACKET, 32'hFFFF_00FF, 32'h0200_0061, "PACKET of packet 6");

    // a beat ahead of the first beat and an older tag are stale
    clear_status();
    send_channel(4'd7, BEATS, 1'b1);
    wait_chest_drained();
    push_rxv(4'd7, 1'b0, 1'b0, 1'b0);
    push_rxv(4'd6, 1'b1, 1'b0, 1'b0);
    wait_rxv_drained();
    wait_cycles(20);
    rxv_drops += 2;
    expect_status(10'(1 << RXV_STALE), "beats before the first beat");

    // ARM for tag 8 is discarded by a waiting first beat of tag 9
    clear_status();
    arm(4'd8, 3'd4, 16'h0100);
    push_rxv(4'd9, 1'b1, 1'b0, 1'b0);
    wait_cycles(100);
    expect_reg(ADDR_ARM, 32'h1, 32'h0, "ARM after a newer first beat");
    expect_status(10'(1 << ARM_DISCARDED), "ARM discarded");
    expect_drops(0, rxv_drops, "packet test");
    flush_streams();
  endtask

  task automatic test_reset();
    int edges;
    power_on();
    arm(4'd1, 3'd2, 16'h0080);
    push_chest(4'd1, 1'b0, 1'b0);
    wait_chest_drained();

    // core reset in the middle of a channel, then a first beat in the first cycle after it
    send_channel(4'd1, BEATS, 1'b1);
    while (chest_accepted < 2000) begin
      @(negedge clk);
    end
    core_reset(1'b1, 4'd2);
    for (int b = 1; b < BEATS; b++) begin
      push_chest(4'd2, 1'b0, b == BEATS - 1);
    end
    wait_cycles(20);
    expect_channel(1, 0, 4'd2, 0, 0, "first beat after the core reset");
    expect_reg(ADDR_ARM, 32'h1, 32'h1, "ARM kept over the core reset");
    expect_drops(1, 0, "DROPS kept over the core reset");
    expect_status(10'(1 << CHEST_DROP), "STATUS kept over the core reset");
    expect_reg(ADDR_SETTINGS, 32'hFF, 32'h12, "SETTINGS kept over the core reset");

    // software clears ARM and arms tag 2
    write_ok(ADDR_ARM, 32'd0);
    expected_const = 3'd4;
    expected_scale = 16'h0155;
    arm(4'd2, 3'd4, 16'h0155);
    send_packet(4'd2, 300, 1'b1, 1'b0);
    while (llr_received < 100) begin
      @(negedge clk);
    end

    // core reset with LLR beats in flight
    while (llr_expected.size() == 0) begin
      @(negedge clk);
    end
    core_reset(1'b0, 4'd0);
    wait_cycles(60);
    check(!llr_tvalid, "LLR beat sent after the core reset");
    expect_channel(0, 0, 4'd0, 0, 0, "after the second core reset");

    // with no channel held and none released a beat waits, and channel 3 makes it stale
    push_rxv(4'd2, 1'b1, 1'b0, 1'b0);
    wait_cycles(300);
    check(rxv_queue.size() == 1, "rxv beat taken with no channel held");
    clear_status();
    send_channel(4'd3, BEATS, 1'b1);
    wait_rxv_drained();
    wait_cycles(20);
    expect_status(10'(1 << RXV_STALE), "tag 2 against channel 3");
    expected_const = 3'd1;
    expected_scale = 16'h0200;
    arm(4'd3, 3'd1, 16'h0200);
    send_packet(4'd3, 150, 1'b1, 1'b0);
    while (llr_received < 150) begin
      @(negedge clk);
    end

    // CSR reset alone in the middle of the packet
    csr_reset();
    edges = 0;
    s_axil_araddr = ADDR_ID;
    s_axil_arvalid = 1'b1;
    while (edges < 4) begin
      if (csr_phase_q) begin
        edges++;
        if (edges < 4) begin
          check(!s_axil_arready, $sformatf("arready high before csr_clk edge %0d after csr_rst_n rose", edges));
        end else begin
          check(s_axil_arready, "arready low in the first csr_clk cycle after the CSR reset");
        end
      end
      @(negedge clk);
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    while (!(csr_phase_q && s_axil_rvalid)) begin
      @(negedge clk);
    end
    check(s_axil_rdata == 32'h4D53_4430 && s_axil_rresp == 2'b00, "ID read right after the CSR reset");
    @(negedge clk);
    s_axil_rready = 1'b0;
    expect_reg(ADDR_SETTINGS, 32'hFFFF_FFFF, 32'h0, "SETTINGS after the CSR reset");
    expect_reg(ADDR_LLR_SCALE, 32'hFFFF_FFFF, 32'h100, "LLR_SCALE after the CSR reset");
    expect_reg(ADDR_ARM, 32'hFFFF_FFFF, 32'h0, "ARM after the CSR reset");
    expect_status(10'd0, "STATUS after the CSR reset");
    expect_drops(0, 0, "DROPS after the CSR reset");
    expect_reg(ADDR_PACKET, 32'hFFFF_00FF, 32'h0200_0031, "PACKET keeps the latched settings");
    send_packet(4'd3, 20, 1'b0, 1'b1);
    wait_rxv_drained();
    wait_llr_drained();
    check(llr_received >= 270, $sformatf("%0d LLR beats", llr_received));
    expect_channel(0, 0, 4'd3, 0, 2, "packet 3 ended");
  endtask

  // one channel and one symbol through the whole block
  task automatic test_symbol();
    power_on();
    expected_const = 3'd6;
    expected_scale = 16'h0100;
    arm(4'd3, 3'd6, 16'h0100);
    send_channel(4'd3, BEATS, 1'b1);
    send_packet(4'd3, TONES, 1'b1, 1'b1);
    wait_rxv_drained();
    wait_llr_drained();
    check(llr_received == TONES, $sformatf("%0d LLR beats, expected %0d", llr_received, TONES));
    expect_channel(0, 0, 4'd3, 0, 2, "packet 3 ended");
    expect_drops(0, 0, "no drops");
    expect_status(10'd0, "no events");
    $display("symbol: %0d cycles from the first to the last issue, longest latency %0d cycles",
             last_issue_cycle - first_issue_cycle, max_latency);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "framing";
    end
    case (test_name)
      "framing": test_framing();
      "packet": test_packet();
      "reset": test_reset();
      "symbol": test_symbol();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(10);
    $display("test %s: %0d issues, %0d LLR beats, %0d errors", test_name, issues, llr_received, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #2000000;
    fail("watchdog");
    $display("FAIL");
    $finish;
  end

endmodule
