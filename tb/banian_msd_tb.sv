// Self-checking testbench of banian_msd
`timescale 1ns/1ps

module banian_msd_tb;
  import msd_tb_pkg::*;

  // Ports
  logic clk;
  logic rst_n;
  logic csr_rst_n;
  logic csr_phase;
  logic [95:0] chest_tdata;
  logic [4:0] chest_tuser;
  logic chest_tlast;
  logic chest_tvalid;
  logic chest_tready;
  logic [95:0] rxv_tdata;
  logic [4:0] rxv_tuser;
  logic rxv_tlast;
  logic rxv_tvalid;
  logic rxv_tready;
  logic [287:0] llr_tdata;
  logic [4:0] llr_tuser;
  logic llr_tlast;
  logic llr_tvalid;
  logic llr_tready;
  logic [7:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [7:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  banian_msd dut (
    .clk(clk),
    .rst_n(rst_n),
    .csr_rst_n(csr_rst_n),
    .csr_phase(csr_phase),
    .chest_tdata(chest_tdata),
    .chest_tuser(chest_tuser),
    .chest_tvalid(chest_tvalid),
    .chest_tready(chest_tready),
    .chest_tlast(chest_tlast),
    .rxv_tdata(rxv_tdata),
    .rxv_tuser(rxv_tuser),
    .rxv_tvalid(rxv_tvalid),
    .rxv_tready(rxv_tready),
    .rxv_tlast(rxv_tlast),
    .llr_tdata(llr_tdata),
    .llr_tuser(llr_tuser),
    .llr_tvalid(llr_tvalid),
    .llr_tready(llr_tready),
    .llr_tlast(llr_tlast),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  real period_ns;
  string test_name;
  longint watchdog_cycles;
  int errors;

  // Clock and cycle points: inputs change at the drive point, outputs are judged at the sample point,
  // and the edge that ends cycle c is edge c + 1.
  longint cycle;
  event drive_point;
  event late_point;
  event sample_point;

  // Test data
  logic [95:0] channel_memory [NUM_CHANNELS * CHANNEL_BEATS];
  logic [383:0] case_memory [NUM_CASES * CASE_SPAN];
  int case_channel [NUM_CASES];
  int case_const [NUM_CASES];
  int case_scale [NUM_CASES];
  int case_count [NUM_CASES];
  int case_lines [NUM_CASES];
  string case_names [NUM_CASES];

  // Stream masters
  bit chest_busy;
  int chest_file;
  int chest_beat;
  bit rxv_busy;
  int rxv_case;
  int rxv_index;
  int rxv_gap_percent;
  int llr_mode;
  int llr_ready_percent;
  logic [31:0] random_state;

  // Scoreboard model of the channel, the packet and the registers
  int channel_state;
  bit channel_failed;
  logic [3:0] channel_tag;
  int channel_count;
  int channel_file;
  longint channel_ready_edge;
  int packet_state;
  int packet_tone;
  int packet_const;
  int packet_scale;
  bit released_valid;
  logic [3:0] released_tag;
  bit released_failed;
  bit arm_valid;
  int settings_const;
  logic [3:0] settings_tag;
  int settings_scale;
  logic [31:0] status_expected;
  logic [31:0] status_unknown;
  int drops_chest;
  int drops_rxv;
  bit drops_unknown;
  longint event_edge [10];
  expected_t expected_queue [$];

  // Reset windows
  bit monitor_on;
  bit core_reset_seen;
  longint core_quiet_until;
  longint core_first_edge;
  longint core_first_chest_edge;
  longint core_release_cycle;
  bit csr_reset_seen;
  longint csr_quiet_until;
  longint csr_first_edge;
  longint csr_first_ar_edge;
  longint csr_first_aw_edge;
  longint csr_first_w_edge;

  // AXI4-Lite observation
  logic [7:0] observed_awaddr;
  logic [31:0] observed_wdata;
  logic [3:0] observed_wstrb;
  bit bvalid_before;
  logic [33:0] read_held;
  bit bvalid_held;
  bit rvalid_held;
  bit address_full;
  bit data_full;
  bit read_full;
  longint write_held_edge;
  longint read_taken_edge;

  // LLR observation
  bit llr_stalled;
  logic [293:0] llr_stalled_beat;
  longint llr_low_edge;
  int max_latency;
  int latency_samples;
  int llr_checked;
  int detected;
  int dropped_rxv;
  int dropped_chest;

  // Frame observation
  bit detect_residue_valid;
  longint detect_residue;
  bit accept_spacing_valid;
  longint last_accept_edge;
  longint detect_edges [$];
  real detect_times [$];
  longint chest_edges [CHANNEL_BEATS];
  bit [2:0] core_reset_coverage;
  bit [4:0] csr_reset_coverage;

  // Reporting

  function automatic void fail(input string message);
    errors++;
    $display("[cycle %0d] MISMATCH: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d mismatches in %s, stopped", errors, test_name);
      $finish;
    end
  endfunction

  function automatic bit csr_edge(input longint edge_number);
    return edge_number[0] == 1'b0;
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  // Test data files

  task automatic load_files();
    logic [383:0] header;
    case_names = '{"workload", "medium", "bpsk", "qpsk", "qam16", "qam64", "qam256", "qam1024", "qam4096"};
    case_lines = '{1993, 1007, 33, 33, 33, 33, 33, 33, 33};
    for (int file = 0; file < NUM_CHANNELS; file++) begin
      $readmemh($sformatf("tests/cases/channel%0d.hex", file), channel_memory, file * CHANNEL_BEATS,
                file * CHANNEL_BEATS + CHANNEL_BEATS - 1);
    end
    for (int index = 0; index < NUM_CASES; index++) begin
      $readmemh({"tests/cases/", case_names[index], ".hex"}, case_memory, index * CASE_SPAN,
                index * CASE_SPAN + case_lines[index] - 1);
      header = case_memory[index * CASE_SPAN];
      case_channel[index] = int'(header[3:0]);
      case_const[index] = int'(header[6:4]);
      case_scale[index] = int'(header[31:16]);
      case_count[index] = int'(header[47:32]);
      if (case_count[index] != case_lines[index] - 1 || case_channel[index] >= NUM_CHANNELS) begin
        $display("BENCH FAIL: tests/cases/%s.hex has a bad header", case_names[index]);
        $finish;
      end
    end
  endtask

  // Clock, csr_phase and cycle points

  task automatic clock_loop();
    forever begin
      clk = 1'b1;
      cycle = cycle + 1;
      #(0.2 * period_ns);
      csr_phase = csr_edge(cycle);
      -> drive_point;
      #(0.3 * period_ns);
      clk = 1'b0;
      #(0.2 * period_ns);
      -> late_point;
      #(0.1 * period_ns);
      -> sample_point;
      #(0.2 * period_ns);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(drive_point);
  endtask

  task automatic wait_csr_drive();
    do @(drive_point); while (!csr_edge(cycle));
  endtask

  task automatic wait_csr_sample();
    do @(sample_point); while (!csr_edge(cycle + 1));
  endtask

  task automatic watchdog_loop();
    while (cycle < watchdog_cycles) @(sample_point);
    $display("[cycle %0d] MISMATCH: watchdog expired in %s", cycle, test_name);
    $display("BENCH FAIL: watchdog");
    $finish;
  endtask

  // Model events

  function automatic bit csr_window(input longint edge_number);
    return !csr_rst_n || csr_reset_seen || edge_number <= csr_quiet_until + 4;
  endfunction

  function automatic void note_event(input int flag, input longint edge_number);
    event_edge[flag] = edge_number;
    if (csr_window(edge_number)) status_unknown[flag] = 1'b1;
    else status_expected[flag] = 1'b1;
  endfunction

  function automatic void note_chest_drop(input longint edge_number);
    dropped_chest++;
    if (csr_window(edge_number)) drops_unknown = 1'b1;
    else if (drops_chest < 65535) drops_chest++;
    note_event(CHEST_DROP, edge_number);
  endfunction

  function automatic void note_rxv_drop(input int flag, input longint edge_number);
    dropped_rxv++;
    if (csr_window(edge_number)) drops_unknown = 1'b1;
    else if (drops_rxv < 65535) drops_rxv++;
    note_event(flag, edge_number);
  endfunction

  function automatic void discard_arm(input longint edge_number);
    if (arm_valid) begin
      arm_valid = 1'b0;
      note_event(ARM_DISCARDED, edge_number);
    end
  endfunction

  function automatic void model_core_reset();
    channel_state = EMPTY;
    channel_failed = 1'b0;
    channel_count = 0;
    packet_state = ENDED;
    released_valid = 1'b0;
    expected_queue.delete();
    detect_residue_valid = 1'b0;
    accept_spacing_valid = 1'b0;
    llr_stalled = 1'b0;
  endfunction

  function automatic void model_csr_reset();
    arm_valid = 1'b0;
    settings_const = 0;
    settings_tag = 4'd0;
    settings_scale = 256;
    status_expected = '0;
    status_unknown = '0;
    drops_chest = 0;
    drops_rxv = 0;
    drops_unknown = 1'b0;
    bvalid_held = 1'b0;
    rvalid_held = 1'b0;
    bvalid_before = 1'b0;
    address_full = 1'b0;
    data_full = 1'b0;
    read_full = 1'b0;
  endfunction

  // The held channel is released once its packet has ended, also while it still loads
  function automatic void release_if_done(input longint edge_number);
    if (channel_state != EMPTY && packet_state == ENDED) begin
      channel_state = EMPTY;
      released_valid = 1'b1;
      released_tag = channel_tag;
      released_failed = channel_failed;
    end
  endfunction

  // Accepted beats

  function automatic void take_chest_beat(input longint edge_number);
    if (chest_tuser[0]) begin
      if (channel_state != EMPTY) begin
        fail($sformatf("first chest beat of tag %0d accepted while channel %0d is held (packet state %0d)",
                       chest_tuser[4:1], channel_tag, packet_state));
      end
      channel_state = LOADING;
      channel_failed = 1'b0;
      channel_tag = chest_tuser[4:1];
      channel_count = 1;
      channel_file = chest_file;
      packet_state = NOT_STARTED;
      packet_tone = 0;
      chest_edges[0] = edge_number;
      if (chest_beat != 0) fail("bench: a channel started on a beat other than its first");
      if (chest_tlast) begin
        channel_state = READY;
        channel_failed = 1'b1;
        note_event(CHANNEL_SHORT, edge_number);
      end
    end else if (channel_state == LOADING) begin
      if (chest_file != channel_file || chest_beat != channel_count) begin
        fail($sformatf("bench: chest beat %0d of file %0d taken as beat %0d of file %0d", chest_beat, chest_file,
                       channel_count, channel_file));
      end
      chest_edges[channel_count] = edge_number;
      channel_count++;
      if (channel_count == CHANNEL_BEATS) begin
        channel_state = READY;
        channel_ready_edge = edge_number;
        if (!chest_tlast) note_event(CHANNEL_NO_TLAST, edge_number);
      end else if (chest_tlast) begin
        channel_state = READY;
        channel_failed = 1'b1;
        note_event(CHANNEL_SHORT, edge_number);
      end
    end else begin
      note_chest_drop(edge_number);
    end
  endfunction

  // A beat taken on the edge that starts a core reset gives no LLR beat, so it is taken with detect 0
  function automatic void take_rxv_beat(input longint edge_number, input bit detect);
    logic [3:0] tag;
    tag = rxv_tuser[4:1];
    if (channel_state == EMPTY) begin
      if (!released_valid || tag_newer(tag, released_tag)) begin
        fail($sformatf("rxv beat of tag %0d accepted with no channel held; it must wait", tag));
      end else if (released_failed && tag == released_tag) begin
        // the failed channel may still be held for a few cycles, so either flag is right
        dropped_rxv++;
        if (csr_window(edge_number)) drops_unknown = 1'b1;
        else if (drops_rxv < 65535) drops_rxv++;
        if (!status_expected[RXV_FAILED]) status_unknown[RXV_FAILED] = 1'b1;
        if (!status_expected[RXV_STALE]) status_unknown[RXV_STALE] = 1'b1;
      end else begin
        note_rxv_drop(RXV_STALE, edge_number);
      end
    end else if (tag_older(tag, channel_tag)) begin
      note_rxv_drop(RXV_STALE, edge_number);
    end else if (tag != channel_tag) begin
      fail($sformatf("rxv beat of tag %0d accepted while channel %0d is held; it must wait", tag, channel_tag));
    end else if (channel_failed) begin
      note_rxv_drop(RXV_FAILED, edge_number);
      if (rxv_tlast) begin
        if (packet_state == NOT_STARTED && arm_valid && settings_tag == channel_tag) discard_arm(edge_number);
        packet_state = ENDED;
      end
    end else if (packet_state == NOT_STARTED) begin
      if (!rxv_tuser[0]) begin
        note_rxv_drop(RXV_STALE, edge_number);
      end else begin
        if (!arm_valid || settings_tag != channel_tag) begin
          fail($sformatf("first beat of packet %0d accepted without settings armed for it (armed %0d tag %0d)",
                         tag, arm_valid, settings_tag));
        end
        packet_const = settings_const;
        packet_scale = settings_scale;
        arm_valid = 1'b0;
        packet_state = RUNNING;
        if (detect) detect_beat(edge_number);
        if (rxv_tlast) packet_state = ENDED;
      end
    end else begin
      if (rxv_tuser[0]) note_event(RXV_FIRST, edge_number);
      if (detect) detect_beat(edge_number);
      if (rxv_tlast) packet_state = ENDED;
    end
    release_if_done(edge_number);
  endfunction

  // Model values that the core reset keeps

  typedef struct packed {
    int drops_chest;
    int drops_rxv;
    bit drops_unknown;
    logic [31:0] status_expected;
    logic [31:0] status_unknown;
    bit arm_valid;
    int dropped_chest;
    int dropped_rxv;
  } kept_t;

  function automatic kept_t kept_model();
    kept_t kept;
    kept.drops_chest = drops_chest;
    kept.drops_rxv = drops_rxv;
    kept.drops_unknown = drops_unknown;
    kept.status_expected = status_expected;
    kept.status_unknown = status_unknown;
    kept.arm_valid = arm_valid;
    kept.dropped_chest = dropped_chest;
    kept.dropped_rxv = dropped_rxv;
    return kept;
  endfunction

  function automatic void restore_kept(input kept_t kept);
    drops_chest = kept.drops_chest;
    drops_rxv = kept.drops_rxv;
    drops_unknown = kept.drops_unknown;
    status_expected = kept.status_expected;
    status_unknown = kept.status_unknown;
    arm_valid = kept.arm_valid;
    dropped_chest = kept.dropped_chest;
    dropped_rxv = kept.dropped_rxv;
  endfunction

  function automatic bit kept_matches(input kept_t kept, input logic [31:0] drops, input logic [31:0] status,
                                      input logic [31:0] arm);
    if (!kept.drops_unknown && drops !== {16'(kept.drops_rxv), 16'(kept.drops_chest)}) return 1'b0;
    if ((status & ~kept.status_unknown) !== (kept.status_expected & ~kept.status_unknown)) return 1'b0;
    return arm[0] === kept.arm_valid;
  endfunction

  function automatic string kept_text(input kept_t kept);
    string drops;
    drops = kept.drops_unknown ? "unknown" : $sformatf("rxv %0d chest %0d", kept.drops_rxv, kept.drops_chest);
    return $sformatf("DROPS %s, STATUS %s, ARM %0d", drops, status_names(kept.status_expected & ~kept.status_unknown),
                     kept.arm_valid);
  endfunction

  // Register writes, applied when bvalid rises

  function automatic void apply_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                      input logic [1:0] response);
    logic [31:0] mask;
    int expected_response;
    mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    expected_response = -1;
    if (address[1:0] != 2'b00 || address > ADDR_PACKET) begin
      expected_response = RESP_SLVERR;
    end else begin
      case (address)
        ADDR_SETTINGS: begin
          if (arm_valid) begin
            expected_response = RESP_SLVERR;
            status_expected[SETTINGS_LOCKED] = 1'b1;
          end else if (strobe[0] && data[2:0] == 3'd7) begin
            expected_response = RESP_SLVERR;
          end else begin
            expected_response = RESP_OKAY;
            if (strobe[0]) begin
              settings_const = int'(data[2:0]);
              settings_tag = data[7:4];
            end
          end
        end
        ADDR_LLR_SCALE: begin
          if (arm_valid) begin
            expected_response = RESP_SLVERR;
            status_expected[SETTINGS_LOCKED] = 1'b1;
          end else begin
            expected_response = RESP_OKAY;
            settings_scale = (settings_scale & ~int'(mask[15:0])) | int'(data[15:0] & mask[15:0]);
          end
        end
        ADDR_ARM: begin
          expected_response = RESP_OKAY;
          if (strobe[0]) arm_valid = data[0] ? 1'b1 : 1'b0;
        end
        ADDR_STATUS: begin
          expected_response = RESP_OKAY;
          status_expected &= ~(data & mask);
          status_unknown &= ~(data & mask);
        end
        ADDR_DROPS: begin
          expected_response = RESP_OKAY;
          drops_chest = 0;
          drops_rxv = 0;
          drops_unknown = 1'b0;
        end
        default: ;
      endcase
    end
    if (expected_response >= 0 && response != 2'(expected_response)) begin
      fail($sformatf("write of %08h to register %02h answered %0d, expected %0d", data, address, response,
                     expected_response));
    end
  endfunction

  // Detection of one accepted rxv beat

  function automatic void detect_beat(input longint edge_number);
    expected_t item;
    int tone;
    tone = packet_tone;
    if (rxv_case < 0) begin
      fail($sformatf("rxv beat meant to be dropped (tag %0d) was accepted as tone %0d", rxv_tuser[4:1], tone));
    end else begin
      if (rxv_index % TONES != tone) begin
        fail($sformatf("rxv beat %0d of %s accepted as tone %0d", rxv_index, case_names[rxv_case], tone));
      end
      if (case_channel[rxv_case] != channel_file) begin
        fail($sformatf("packet %0d detected on channel file %0d, its vectors belong to file %0d",
                       channel_tag, channel_file, case_channel[rxv_case]));
      end
      if (case_const[rxv_case] != packet_const || case_scale[rxv_case] != packet_scale) begin
        fail($sformatf("packet %0d latched constellation %0d scale %04h, its vectors are for %0d scale %04h",
                       channel_tag, packet_const, packet_scale, case_const[rxv_case], case_scale[rxv_case]));
      end
    end
    if (channel_state == LOADING && channel_count < 4 * tone + 4) begin
      fail($sformatf("rxv beat of tone %0d accepted after only %0d chest beats of its channel", tone, channel_count));
    end
    if (!detect_residue_valid) begin
      detect_residue = edge_number % 8;
      detect_residue_valid = 1'b1;
    end else if (edge_number % 8 != detect_residue) begin
      fail($sformatf("rxv beat accepted at frame cycle %0d, earlier beats at %0d (DR-11)", edge_number % 8,
                     detect_residue));
    end
    item.data = (rxv_case >= 0) ? case_memory[rxv_case * CASE_SPAN + 1 + rxv_index][383:96] : '0;
    item.user = rxv_tuser;
    item.last = rxv_tlast;
    item.rxv_edge = 64'(edge_number);
    item.case_id = 16'(rxv_case);
    item.index = 16'(rxv_index);
    expected_queue.push_back(item);
    detect_edges.push_back(edge_number);
    detect_times.push_back($realtime);
    detected++;
    packet_tone = (tone + 1) % TONES;
  endfunction

  function automatic string case_label(input logic [15:0] case_id);
    return (case_id < NUM_CASES) ? case_names[case_id] : "a beat meant to be dropped";
  endfunction

  function automatic string llr_difference(input logic [287:0] expected, input logic [287:0] seen);
    for (int stream = 0; stream < 4; stream++) begin
      for (int k = 0; k < 12; k++) begin
        if (expected[72 * stream + 6 * k +: 6] != seen[72 * stream + 6 * k +: 6]) begin
          return $sformatf("stream %0d LLR %0d expected %0d seen %0d", stream, k,
                           $signed(expected[72 * stream + 6 * k +: 6]), $signed(seen[72 * stream + 6 * k +: 6]));
        end
      end
    end
    return "equal";
  endfunction

  // Monitor, once a cycle at the sample point, for the edge that ends the cycle

  task automatic monitor_step();
    longint edge_number;
    bit core_live;
    bit csr_live;
    bit chest_fire;
    bit rxv_fire;
    logic [3:0] tag;
    expected_t item;
    int latency;

    edge_number = cycle + 1;

    // reset windows
    if (!rst_n) begin
      if (!core_reset_seen) begin
        core_reset_seen = 1'b1;
        model_core_reset();
      end
      core_quiet_until = edge_number + 64'd1000000000;
    end else if (core_reset_seen) begin
      core_reset_seen = 1'b0;
      core_release_cycle = cycle;
      core_quiet_until = test_mode ? cycle : cycle + 3;
      core_first_edge = core_quiet_until + 1;
      core_first_chest_edge = -1;
    end
    if (!csr_rst_n) begin
      if (!csr_reset_seen) begin
        csr_reset_seen = 1'b1;
        model_csr_reset();
      end
      csr_quiet_until = edge_number + 64'd1000000000;
    end else if (csr_reset_seen) begin
      csr_reset_seen = 1'b0;
      csr_quiet_until = (csr_edge(cycle + 1) ? cycle + 1 : cycle + 2) + (test_mode ? -2 : 4);
      csr_first_edge = csr_quiet_until + 2;
      csr_first_ar_edge = -1;
      csr_first_aw_edge = -1;
      csr_first_w_edge = -1;
    end
    if (!monitor_on) return;

    core_live = rst_n && edge_number > core_quiet_until;
    csr_live = csr_rst_n && edge_number > csr_quiet_until;
    if (!core_live && (chest_tready !== 1'b0 || rxv_tready !== 1'b0 || llr_tvalid !== 1'b0)) begin
      fail($sformatf("core in reset but chest_tready %b rxv_tready %b llr_tvalid %b", chest_tready, rxv_tready,
                     llr_tvalid));
    end
    if (!csr_live && (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 ||
                      s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)) begin
      fail($sformatf("CSRs in reset but awready %b wready %b arready %b bvalid %b rvalid %b", s_axil_awready,
                     s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
    end
    if (scan_out !== 16'h0000) fail($sformatf("scan_out %h in functional mode", scan_out));

    // AXI4-Lite
    if (csr_live) begin
      if (s_axil_bvalid && !bvalid_before) apply_write(observed_awaddr, observed_wdata, observed_wstrb, s_axil_bresp);
      bvalid_before = s_axil_bvalid;
      if (csr_edge(edge_number)) begin
        // holding registers: ready while empty, bvalid from the edge after both are held, rvalid from the AR edge
        if (s_axil_awready !== !address_full || s_axil_wready !== !data_full || s_axil_arready !== !read_full) begin
          fail($sformatf("awready %b wready %b arready %b with address, data and read holding %b %b %b",
                         s_axil_awready, s_axil_wready, s_axil_arready, address_full, data_full, read_full));
        end
        if (address_full && data_full && s_axil_bvalid !== (edge_number >= write_held_edge + 4)) begin
          fail($sformatf("bvalid %b at csr_clk edge %0d, both write halves held since edge %0d", s_axil_bvalid,
                         edge_number, write_held_edge));
        end
        if (read_full && !s_axil_rvalid) begin
          fail($sformatf("rvalid low after the read was taken at edge %0d", read_taken_edge));
        end
        if (bvalid_held && !s_axil_bvalid) fail("bvalid fell before bready");
        if (rvalid_held && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} != read_held)) begin
          fail("read response changed before rready");
        end
        if (s_axil_awvalid && s_axil_awready) begin
          observed_awaddr = s_axil_awaddr;
          if (csr_first_aw_edge < 0) csr_first_aw_edge = edge_number;
        end
        if (s_axil_wvalid && s_axil_wready) begin
          observed_wdata = s_axil_wdata;
          observed_wstrb = s_axil_wstrb;
          if (csr_first_w_edge < 0) csr_first_w_edge = edge_number;
        end
        if (s_axil_arvalid && s_axil_arready && csr_first_ar_edge < 0) csr_first_ar_edge = edge_number;
        if (s_axil_bvalid && s_axil_bready) begin
          address_full = 1'b0;
          data_full = 1'b0;
        end
        if (s_axil_rvalid && s_axil_rready) read_full = 1'b0;
        if (s_axil_awvalid && s_axil_awready) address_full = 1'b1;
        if (s_axil_wvalid && s_axil_wready) data_full = 1'b1;
        if (address_full && data_full && ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready))) begin
          write_held_edge = edge_number;
        end
        if (s_axil_arvalid && s_axil_arready) begin
          read_full = 1'b1;
          read_taken_edge = edge_number;
        end
        bvalid_held = s_axil_bvalid && !s_axil_bready;
        rvalid_held = s_axil_rvalid && !s_axil_rready;
        read_held = {s_axil_rresp, s_axil_rdata};
      end
    end else begin
      bvalid_before = 1'b0;
      bvalid_held = 1'b0;
      rvalid_held = 1'b0;
      address_full = 1'b0;
      data_full = 1'b0;
      read_full = 1'b0;
    end

    if (!core_live) begin
      llr_stalled = 1'b0;
      return;
    end

    // chest: a first beat offered while a channel loads aborts it
    chest_fire = chest_tvalid && chest_tready;
    if (chest_tvalid && chest_tuser[0] && channel_state == LOADING) begin
      channel_state = READY;
      channel_failed = 1'b1;
      note_event(CHANNEL_ABORTED, edge_number);
      if (chest_fire) fail("first chest beat accepted while a channel was loading");
      chest_fire = 1'b0;
    end
    if (chest_fire) begin
      if (core_first_chest_edge < 0) core_first_chest_edge = edge_number;
      take_chest_beat(edge_number);
    end
    release_if_done(edge_number);

    // rxv: a newer tag ends the held packet while it waits
    tag = rxv_tuser[4:1];
    rxv_fire = rxv_tvalid && rxv_tready;
    if (rxv_tvalid && channel_state != EMPTY && tag_newer(tag, channel_tag) && packet_state != ENDED) begin
      if (packet_state == RUNNING) note_event(PACKET_NO_TLAST, edge_number);
      else if (arm_valid && settings_tag == channel_tag) discard_arm(edge_number);
      packet_state = ENDED;
    end
    release_if_done(edge_number);
    if (rxv_tvalid && rxv_tuser[0] && arm_valid && tag_newer(tag, settings_tag)) discard_arm(edge_number);

    if (rxv_fire) begin
      if (accept_spacing_valid && edge_number - last_accept_edge < MIN_BEAT_SPACING) begin
        fail($sformatf("rxv beats accepted %0d cycles apart (DR-5)", edge_number - last_accept_edge));
      end
      accept_spacing_valid = 1'b1;
      last_accept_edge = edge_number;
      take_rxv_beat(edge_number, 1'b1);
    end

    // llr: stalled beats hold, and every beat matches the oldest accepted rxv beat
    if (llr_stalled && (!llr_tvalid || {llr_tdata, llr_tuser, llr_tlast} != llr_stalled_beat)) begin
      fail("llr beat changed or withdrawn before llr_tready");
    end
    if (llr_tvalid && llr_tready) begin
      if (expected_queue.size() == 0) begin
        fail($sformatf("llr beat with tag %0d that no accepted rxv beat asked for", llr_tuser[4:1]));
      end else begin
        item = expected_queue.pop_front();
        if (llr_tdata !== item.data) begin
          fail($sformatf("llr_tdata of %s vector %0d (tone %0d, tag %0d): %s", case_label(item.case_id), item.index,
                         item.index % TONES, item.user[4:1], llr_difference(item.data, llr_tdata)));
        end
        if (llr_tuser !== item.user || llr_tlast !== item.last) begin
          fail($sformatf("llr tuser %b tlast %b of %s vector %0d, expected %b %b", llr_tuser, llr_tlast,
                         case_label(item.case_id), item.index, item.user, item.last));
        end
        if (llr_low_edge < longint'(item.rxv_edge)) begin
          latency = int'(edge_number - longint'(item.rxv_edge));
          latency_samples++;
          if (latency > max_latency) max_latency = latency;
          if (latency > LATENCY_BOUND) fail($sformatf("latency %0d cycles over %0d", latency, LATENCY_BOUND));
        end
        llr_checked++;
      end
    end
    llr_stalled = llr_tvalid && !llr_tready;
    llr_stalled_beat = {llr_tdata, llr_tuser, llr_tlast};
    if (!llr_tready) llr_low_edge = edge_number;
  endtask

  task automatic monitor_loop();
    forever begin
      @(sample_point);
      monitor_step();
    end
  endtask

  task automatic llr_ready_loop();
    forever begin
      @(drive_point);
      case (llr_mode)
        0: llr_tready = 1'b1;
        1: llr_tready = chance(llr_ready_percent);
        default: llr_tready = 1'b0;
      endcase
    end
  endtask

  // AXI4-Lite master, on csr_clk

  task automatic axi_write_timed(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                 input int address_delay, input int data_delay, output logic [1:0] response);
    int tick;
    bit address_done;
    bit data_done;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    tick = 0;
    address_done = 1'b0;
    data_done = 1'b0;
    response = 2'bxx;
    wait_csr_drive();
    s_axil_bready = 1'b1;
    forever begin
      if (!address_done && tick == address_delay) begin
        s_axil_awaddr = address;
        s_axil_awvalid = 1'b1;
      end
      if (!data_done && tick == data_delay) begin
        s_axil_wdata = data;
        s_axil_wstrb = strobe;
        s_axil_wvalid = 1'b1;
      end
      wait_csr_sample();
      address_fire = s_axil_awvalid && s_axil_awready;
      data_fire = s_axil_wvalid && s_axil_wready;
      response_fire = s_axil_bvalid && s_axil_bready;
      if (response_fire) response = s_axil_bresp;
      wait_csr_drive();
      tick++;
      if (address_fire) begin
        s_axil_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_fire) begin
        s_axil_wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (response_fire) break;
      if (tick > 100) begin
        fail($sformatf("write to register %02h got no response", address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        break;
      end
    end
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, output logic [1:0] response);
    axi_write_timed(address, data, 4'hF, 0, 0, response);
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    int tick;
    bit address_fire;
    bit response_fire;
    tick = 0;
    data = 'x;
    response = 2'bxx;
    wait_csr_drive();
    s_axil_rready = 1'b1;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    forever begin
      wait_csr_sample();
      address_fire = s_axil_arvalid && s_axil_arready;
      response_fire = s_axil_rvalid && s_axil_rready;
      if (response_fire) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
      end
      wait_csr_drive();
      tick++;
      if (address_fire) s_axil_arvalid = 1'b0;
      if (response_fire) break;
      if (tick > 100) begin
        fail($sformatf("read of register %02h got no response", address));
        s_axil_arvalid = 1'b0;
        break;
      end
    end
  endtask

  task automatic write_expect(input logic [7:0] address, input logic [31:0] data, input logic [1:0] expected,
                              input string what);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== expected) begin
      fail($sformatf("%s: write of %08h to %02h answered %b, expected %b", what, data, address, response, expected));
    end
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== RESP_OKAY) fail($sformatf("%s: read of %02h answered %b", what, address, response));
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h (mask %08h)", what, address, data, expected, mask));
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== RESP_OKAY) fail($sformatf("read of %02h answered %b", address, response));
  endtask

  task automatic wait_arm_clear(input string what);
    logic [31:0] data;
    longint start;
    start = cycle;
    while (cycle < start + 40000) begin
      read_register(ADDR_ARM, data);
      if (data[0] == 1'b0) return;
      wait_cycles(16);
    end
    fail($sformatf("%s: ARM never read 0", what));
  endtask

  task automatic program_settings(input logic [3:0] tag, input int constellation, input int scale, input string what);
    wait_arm_clear(what);
    write_expect(ADDR_SETTINGS, {24'd0, tag, 1'b0, 3'(constellation)}, RESP_OKAY, what);
    write_expect(ADDR_LLR_SCALE, 32'(scale), RESP_OKAY, what);
    write_expect(ADDR_ARM, 32'd1, RESP_OKAY, what);
  endtask

  task automatic program_case(input logic [3:0] tag, input int case_id);
    program_settings(tag, case_const[case_id], case_scale[case_id], $sformatf("settings of packet %0d", tag));
  endtask

  // Register checks against the model, at quiet times

  task automatic check_status(input string what);
    logic [31:0] data;
    read_register(ADDR_STATUS, data);
    if ((data & ~status_unknown) !== (status_expected & ~status_unknown)) begin
      fail($sformatf("%s: STATUS reads %s, expected %s", what, status_names(data & ~status_unknown),
                     status_names(status_expected & ~status_unknown)));
    end
  endtask

  task automatic expect_flag(input int flag, input bit value, input string what);
    logic [31:0] data;
    read_register(ADDR_STATUS, data);
    if (data[flag] !== value) begin
      fail($sformatf("%s: STATUS bit %0d reads %b, expected %b (STATUS %s)", what, flag, data[flag], value,
                     status_names(data)));
    end
  endtask

  task automatic clear_status();
    write_expect(ADDR_STATUS, STATUS_ALL, RESP_OKAY, "STATUS clear");
  endtask

  // Set flags survive writes to other registers and STATUS writes that miss them, then clear one at a
  // time with a write of 1 under their own byte strobe. Used only while no event can fire.
  task automatic check_status_clearing(input string what);
    logic [1:0] response;
    logic [31:0] known;

    check_status({what, ": before the clearing writes"});
    known = status_expected & ~status_unknown;
    if (known == 32'd0) fail($sformatf("%s: no flag set to check the clearing writes on", what));

    // writes that clear no flag
    axi_write(ADDR_ID, 32'hFFFF_FFFF, response);
    axi_write(ADDR_CHANNEL, 32'hFFFF_FFFF, response);
    axi_write(ADDR_PACKET, 32'hFFFF_FFFF, response);
    axi_write(ADDR_DROPS, 32'hFFFF_FFFF, response);
    check_status({what, ": after writes to other registers"});
    write_expect(ADDR_STATUS, 32'h0000_0000, RESP_OKAY, what);
    check_status({what, ": after a STATUS write of 0"});
    axi_write_timed(ADDR_STATUS, STATUS_ALL, 4'h0, 0, 0, response);
    check_status({what, ": after a STATUS write without strobes"});
    axi_write_timed(ADDR_STATUS, 32'h0000_0300, 4'h1, 0, 0, response);
    axi_write_timed(ADDR_STATUS, 32'h0000_00FF, 4'h2, 0, 0, response);
    check_status({what, ": after STATUS writes under the other byte strobe"});

    // one flag a write
    for (int flag = 0; flag < 10; flag++) begin
      if (known[flag]) begin
        axi_write_timed(ADDR_STATUS, 32'(1) << flag, (flag < 8) ? 4'h1 : 4'h2, 0, 0, response);
        check_status($sformatf("%s: after a STATUS write of bit %0d alone", what, flag));
      end
    end
    clear_status();
  endtask

  task automatic check_drops(input string what);
    logic [31:0] data;
    read_register(ADDR_DROPS, data);
    if (!drops_unknown && data !== {16'(drops_rxv), 16'(drops_chest)}) begin
      fail($sformatf("%s: DROPS reads rxv %0d chest %0d, expected rxv %0d chest %0d", what, data[31:16], data[15:0],
                     drops_rxv, drops_chest));
    end
  endtask

  task automatic check_channel(input string what);
    logic [31:0] data;
    for (int poll = 0; poll < 100; poll++) begin
      read_register(ADDR_CHANNEL, data);
      if (channel_state != READY || channel_failed || data[17:8] == 10'(TONES)) break;
      wait_cycles(16);
    end
    if (int'(data[1:0]) != channel_state) begin
      fail($sformatf("%s: CHANNEL state %0d, expected %0d", what, data[1:0], channel_state));
    end else if (channel_state != EMPTY) begin
      if (data[2] != channel_failed || data[7:4] != channel_tag || int'(data[19:18]) != packet_state) begin
        fail($sformatf("%s: CHANNEL failed %b tag %0d packet %0d, expected %b %0d %0d", what, data[2], data[7:4],
                       data[19:18], channel_failed, channel_tag, packet_state));
      end
      if (channel_state == READY && !channel_failed && data[17:8] != 10'(TONES)) begin
        fail($sformatf("%s: CHANNEL shows %0d tones written of a complete channel", what, data[17:8]));
      end
    end
  endtask

  task automatic check_packet_register(input string what);
    logic [31:0] data;
    read_register(ADDR_PACKET, data);
    if (data[2:0] != 3'(packet_const) || data[7:4] != channel_tag || data[31:16] != 16'(packet_scale)) begin
      fail($sformatf("%s: PACKET reads %08h, expected constellation %0d tag %0d scale %04h", what, data, packet_const,
                     channel_tag, packet_scale));
    end
  endtask

  // Stream masters

  // Places an offer on the wanted phase when the block allows it within 64 cycles; the events' own edges
  // show where they landed
  task automatic place_offer(input int mode, input bit is_chest);
    if (mode == ACCEPT_BETWEEN || mode == ACCEPT_ON_CSR) begin
      for (int tries = 0; tries < 64; tries++) begin
        @(late_point);
        if ((is_chest ? chest_tready : rxv_tready) && csr_edge(cycle + 1) == (mode == ACCEPT_ON_CSR)) break;
      end
    end else if (mode == OFFER_BETWEEN || mode == OFFER_ON_CSR) begin
      while (csr_edge(cycle + 1) != (mode == OFFER_ON_CSR)) @(drive_point);
    end
  endtask

  task automatic chest_offer(input int file, input int beat, input logic [3:0] tag, input bit first, input bit last,
                             input int mode);
    chest_file = file;
    chest_beat = beat;
    chest_tdata = channel_memory[file * CHANNEL_BEATS + beat];
    chest_tuser = {tag, first};
    chest_tlast = last;
    place_offer(mode, 1'b1);
    chest_tvalid = 1'b1;
    do @(sample_point); while (!(chest_tvalid && chest_tready));
    @(drive_point);
    chest_tvalid = 1'b0;
  endtask

  // Beats first_beat to end_beat - 1 of a channel file; beat 0 is a first beat
  task automatic send_channel(input int file, input logic [3:0] tag, input int first_beat, input int end_beat,
                              input int last_beat, input int mode_beat, input int mode);
    @(drive_point);
    for (int beat = first_beat; beat < end_beat; beat++) begin
      chest_offer(file, beat, tag, beat == 0, beat == last_beat, (beat == mode_beat) ? mode : OFFER_ANY);
    end
    chest_busy = 1'b0;
  endtask

  task automatic rxv_offer(input int case_id, input int index, input logic [3:0] tag, input bit first, input bit last,
                           input int mode);
    while (rxv_gap_percent > 0 && chance(rxv_gap_percent)) @(drive_point);
    rxv_case = case_id;
    rxv_index = index;
    rxv_tdata = (case_id >= 0) ? case_memory[case_id * CASE_SPAN + 1 + index][95:0] : {4{24'h0A0_F60}};
    rxv_tuser = {tag, first};
    rxv_tlast = last;
    place_offer(mode, 1'b0);
    rxv_tvalid = 1'b1;
    do @(sample_point); while (!(rxv_tvalid && rxv_tready));
    @(drive_point);
    rxv_tvalid = 1'b0;
  endtask

  task automatic send_packet(input int case_id, input logic [3:0] tag, input int count, input bit with_tlast,
                             input int extra_first);
    @(drive_point);
    for (int index = 0; index < count; index++) begin
      rxv_offer(case_id, index, tag, index == 0 || index == extra_first, with_tlast && index == count - 1, OFFER_ANY);
    end
    rxv_busy = 1'b0;
  endtask

  // Beats that the block must drop
  task automatic send_dropped(input logic [3:0] tag, input int count, input bit first, input bit last, input int mode);
    @(drive_point);
    for (int index = 0; index < count; index++) begin
      rxv_offer(-1, 0, tag, first, last && index == count - 1, mode);
    end
    rxv_busy = 1'b0;
  endtask

  // Starters: the busy flag is raised before the master runs, so that a wait right after sees it
  task automatic start_channel(input int file, input logic [3:0] tag, input int first_beat, input int end_beat,
                               input int last_beat, input int mode_beat, input int mode);
    chest_busy = 1'b1;
    fork
      send_channel(file, tag, first_beat, end_beat, last_beat, mode_beat, mode);
    join_none
  endtask

  task automatic start_full_channel(input int file, input logic [3:0] tag);
    start_channel(file, tag, 0, CHANNEL_BEATS, CHANNEL_BEATS - 1, -1, OFFER_ANY);
  endtask

  task automatic start_packet(input int case_id, input logic [3:0] tag, input int count, input bit with_tlast,
                              input int extra_first);
    rxv_busy = 1'b1;
    fork
      send_packet(case_id, tag, count, with_tlast, extra_first);
    join_none
  endtask

  task automatic start_dropped(input logic [3:0] tag, input int count, input bit first, input bit last,
                               input int mode);
    rxv_busy = 1'b1;
    fork
      send_dropped(tag, count, first, last, mode);
    join_none
  endtask

  task automatic wait_chest_idle(input string what, input int limit);
    int count;
    count = 0;
    while (chest_busy) begin
      @(drive_point);
      count++;
      if (count > limit) begin
        fail($sformatf("%s: chest beats still waiting after %0d cycles (channel %0d state %0d)", what, limit,
                       channel_tag, channel_state));
        return;
      end
    end
  endtask

  task automatic wait_rxv_idle(input string what, input int limit);
    int count;
    count = 0;
    while (rxv_busy) begin
      @(drive_point);
      count++;
      if (count > limit) begin
        fail($sformatf("%s: rxv beats still waiting after %0d cycles (tag %0d, channel %0d state %0d packet %0d)",
                       what, limit, rxv_tuser[4:1], channel_tag, channel_state, packet_state));
        return;
      end
    end
  endtask

  task automatic wait_drained(input string what, input int limit);
    int count;
    wait_rxv_idle(what, limit);
    count = 0;
    while (expected_queue.size() != 0) begin
      @(drive_point);
      count++;
      if (count > limit) begin
        fail($sformatf("%s: %0d LLR beats never came", what, expected_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_channel_state(input int state, input logic [3:0] tag, input string what, input int limit);
    int count;
    count = 0;
    while (channel_state != state || channel_tag != tag) begin
      @(drive_point);
      count++;
      if (count > limit) begin
        fail($sformatf("%s: channel %0d state %0d after %0d cycles, expected channel %0d state %0d", what,
                       channel_tag, channel_state, limit, tag, state));
        return;
      end
    end
  endtask

  task automatic wait_detected(input int count, input string what, input int limit);
    int cycles;
    cycles = 0;
    while (detected < count) begin
      @(drive_point);
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("%s: %0d tones detected after %0d cycles, expected %0d", what, detected, limit, count));
        return;
      end
    end
  endtask

  // Resets, asserted between edges

  task automatic start_resets();
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    wait_cycles(6);
    monitor_on = 1'b1;
    wait_cycles(4);
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    wait_cycles(12);
  endtask

  // Asserts rst_n between two edges, once the wanted handshakes are one edge away, or after limit cycles once
  // the needed ones are. The port refuses a pending chest or rxv beat, but the block may still count it as
  // taken on that edge. We model both outcomes, read the registers that the reset keeps, and go on exactly
  // with the outcome that the block shows.
  task automatic core_reset_assert(input bit [2:0] want, input bit [2:0] need, input int limit);
    bit [2:0] high;
    kept_t refused;
    kept_t taken;
    longint refused_edges [10];
    longint taken_edges [10];
    logic [31:0] drops;
    logic [31:0] status;
    logic [31:0] arm;
    bit refused_seen;
    bit taken_seen;
    for (int tries = 0; tries < 4 * limit; tries++) begin
      @(drive_point);
      #(0.25 * period_ns);
      high = {llr_tvalid, rxv_tvalid && rxv_tready, chest_tvalid && chest_tready};
      if ((high & want) == want || (tries >= limit && (high & need) == need)) break;
    end

    // Both outcomes of the pending beats. Only the kept values are restored, because the monitor resets the
    // channel model at this cycle's sample point.
    refused = kept_model();
    refused_edges = event_edge;
    if (high[0]) take_chest_beat(cycle + 1);
    if (high[1]) take_rxv_beat(cycle + 1, 1'b0);
    taken = kept_model();
    taken_edges = event_edge;
    restore_kept(refused);
    event_edge = refused_edges;

    rst_n = 1'b0;
    #(0.05 * period_ns);
    if (chest_tready !== 1'b0 || rxv_tready !== 1'b0 || llr_tvalid !== 1'b0) begin
      fail($sformatf("rst_n fell but chest_tready %b rxv_tready %b llr_tvalid %b before the next edge (DR-7)",
                     chest_tready, rxv_tready, llr_tvalid));
    end
    core_reset_coverage |= high;
    $display("[cycle %0d] core reset with chest handshake %b, rxv handshake %b, llr_tvalid %b pending", cycle, high[0],
             high[1], high[2]);

    // outcome chosen by the block
    if (taken != refused) begin
      wait_cycles(4);
      read_register(ADDR_DROPS, drops);
      read_register(ADDR_STATUS, status);
      read_register(ADDR_ARM, arm);
      refused_seen = kept_matches(refused, drops, status, arm);
      taken_seen = kept_matches(taken, drops, status, arm);
      if (taken_seen && !refused_seen) begin
        restore_kept(taken);
        event_edge = taken_edges;
        $display("[cycle %0d] the beat refused at the core reset was counted as taken", cycle);
      end else if (refused_seen) begin
        $display("[cycle %0d] the beat refused at the core reset was not counted", cycle);
      end else begin
        fail({$sformatf("core reset: DROPS reads rxv %0d chest %0d, STATUS %s, ARM %0d", drops[31:16], drops[15:0],
                        status_names(status), arm[0]),
              ", expected ", kept_text(refused), " with the refused beat not counted, or ", kept_text(taken)});
      end
    end
  endtask

  // A quiet core reset released in a cycle of the given parity, which moves the block's frame by one
  // cycle against csr_clk
  task automatic core_reset_on_parity(input int parity);
    @(drive_point);
    #(0.25 * period_ns);
    rst_n = 1'b0;
    wait_cycles(6);
    while (cycle % 2 != parity) @(drive_point);
    rst_n = 1'b1;
    wait_cycles(8);
  endtask

  // Releases rst_n at a drive point and waits for the monitor to see it
  task automatic core_reset_release();
    @(drive_point);
    rst_n = 1'b1;
    wait_cycles(1);
  endtask

  task automatic check_csr_outputs_low(input string what);
    if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 || s_axil_bvalid !== 1'b0 ||
        s_axil_rvalid !== 1'b0) begin
      fail($sformatf("%s: csr_rst_n fell but awready %b wready %b arready %b bvalid %b rvalid %b", what,
                     s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
    end
  endtask

  task automatic finish_test();
    wait_chest_idle("end of test", 40000);
    wait_drained("end of test", 40000);
    wait_cycles(60);
    if (expected_queue.size() != 0) fail($sformatf("%0d LLR beats never came", expected_queue.size()));
    $display("%s: %0d cycles, %0d LLR beats checked, %0d rxv and %0d chest beats dropped, max latency %0d cycles",
             test_name, cycle, llr_checked, dropped_rxv, dropped_chest, max_latency);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d mismatches in %s", errors, test_name);
    end
    $finish;
  endtask

  // Runs

  // One full channel, then two symbols at full rate
  task automatic test_workload();
    real detect_rate;
    real qr_rate;
    program_case(4'd1, CASE_WORKLOAD);
    start_full_channel(case_channel[CASE_WORKLOAD], 4'd1);
    wait_chest_idle("workload channel", 40000);
    wait_channel_state(READY, 4'd1, "workload channel", 100);
    qr_rate = real'(chest_edges[3000] - chest_edges[1000]) / 500.0;
    check_channel("workload channel loaded");

    start_packet(CASE_WORKLOAD, 4'd1, 2 * TONES, 1'b1, -1);
    wait_detected(TONES + 1, "workload", 20000);
    check_packet_register("workload packet");
    wait_drained("workload", 40000);
    detect_rate = real'(detect_edges[2 * TONES - 1] - detect_edges[TONES]) / real'(TONES - 1);

    $display("FIGURE detect_cycles_per_tone %0.3f", detect_rate);
    $display("FIGURE qr_cycles_per_tone %0.3f", qr_rate);
    $display("FIGURE max_latency_cycles %0d", max_latency);
    $display("FIGURE steady_start_ns %0d", longint'(detect_times[TONES]));
    $display("FIGURE steady_end_ns %0d", longint'(detect_times[2 * TONES - 1]));
    if (detect_rate > DETECT_BOUND) fail($sformatf("detection takes %0.3f cycles a tone", detect_rate));
    if (qr_rate > QR_BOUND) fail($sformatf("the QR engine takes %0.3f cycles a tone", qr_rate));
    if (max_latency > LATENCY_BOUND || latency_samples < 2 * TONES) begin
      fail($sformatf("latency %0d cycles measured on %0d beats", max_latency, latency_samples));
    end
    check_status("after the workload");
    check_drops("after the workload");
  endtask

  // Every constellation, on tags that wrap, with a first beat inside a packet, a packet without tlast,
  // and stale beats
  task automatic test_constellations();
    logic [3:0] tags [7];
    tags = '{4'd13, 4'd14, 4'd15, 4'd0, 4'd1, 4'd2, 4'd3};
    for (int index = 0; index < 7; index++) begin
      int case_id;
      case_id = CASE_BPSK + index;
      program_case(tags[index], case_id);
      wait_chest_idle("previous channel", 40000);
      start_full_channel(case_channel[case_id], tags[index]);
      wait_rxv_idle("previous packet", 40000);
      if (index == 4) begin
        start_dropped(tags[index], 2, 1'b0, 1'b0, OFFER_ANY);
        wait_rxv_idle("beats before a first beat", 40000);
      end
      start_packet(case_id, tags[index], case_count[case_id], index != 3, (index == 2) ? 10 : -1);
    end
    wait_drained("constellations", 40000);
    wait_chest_idle("last channel", 40000);
    check_channel("last packet ended");
    start_dropped(4'd3, 2, 1'b0, 1'b0, OFFER_ANY);
    wait_rxv_idle("beats after the packet", 2000);
    start_dropped(4'd0, 1, 1'b1, 1'b1, OFFER_ANY);
    wait_rxv_idle("beats of an old tag", 2000);
    wait_cycles(20);
    check_status("after the constellations");
    expect_flag(RXV_FIRST, 1'b1, "first beat inside a packet");
    expect_flag(PACKET_NO_TLAST, 1'b1, "packet ended by a newer tag");
    expect_flag(RXV_STALE, 1'b1, "stale beats");
    check_drops("after the constellations");
    check_status_clearing("flags of the constellations");
  endtask

  // LLR back-pressure with stalls, after a full channel
  task automatic test_backpressure();
    program_case(4'd10, CASE_MEDIUM);
    start_full_channel(case_channel[CASE_MEDIUM], 4'd10);
    wait_chest_idle("channel", 40000);
    wait_channel_state(READY, 4'd10, "channel", 100);
    llr_mode = 1;
    llr_ready_percent = 35;
    rxv_gap_percent = 15;
    start_packet(CASE_MEDIUM, 4'd10, 600, 1'b1, -1);
    wait_detected(150, "before the first stall", 20000);
    llr_mode = 2;
    wait_cycles(300);
    llr_mode = 1;
    llr_ready_percent = 80;
    wait_detected(350, "before the second stall", 20000);
    llr_mode = 2;
    wait_cycles(97);
    llr_mode = 0;
    wait_cycles(40);
    llr_mode = 1;
    llr_ready_percent = 10;
    wait_drained("back-pressure", 60000);
    llr_mode = 0;
    check_status("after back-pressure");
    check_drops("after back-pressure");
  endtask

  // Received vectors offered from the start of the channel
  task automatic test_follow();
    int early;
    program_case(4'd9, CASE_MEDIUM);
    start_full_channel(case_channel[CASE_MEDIUM], 4'd9);
    start_packet(CASE_MEDIUM, 4'd9, case_count[CASE_MEDIUM], 1'b1, -1);

    // tones written lie between the tones detected before the read and the tones offered after it
    for (int poll = 0; poll < 12; poll++) begin
      logic [31:0] data;
      int detected_before;
      wait_cycles(1200);
      detected_before = detected;
      read_register(ADDR_CHANNEL, data);
      if (data[1:0] != 2'(LOADING) || int'(data[17:8]) < detected_before || int'(data[17:8]) > channel_count / 4 ||
          data[19:18] != 2'(RUNNING)) begin
        fail($sformatf("CHANNEL reads state %0d, %0d tones, packet %0d with %0d tones detected, %0d offered",
                       data[1:0], data[17:8], data[19:18], detected_before, channel_count / 4));
      end
    end
    wait_chest_idle("channel", 40000);
    wait_channel_state(READY, 4'd9, "channel", 100);
    wait_drained("follow", 40000);
    early = 0;
    foreach (detect_edges[index]) begin
      if (index < TONES && detect_edges[index] < channel_ready_edge) early++;
    end
    $display("%0d of %0d tones of the first symbol detected before the last chest beat", early, TONES);
    if (early < 900) fail($sformatf("only %0d tones detected while the channel loaded", early));
    check_status("after follow");
  endtask

  // Core reset alone in mid-traffic, twice
  task automatic test_core_reset();
    logic [31:0] settings;
    logic [31:0] scale;

    // channel 1 cut at beat 2,000 by the reset; its rest must be dropped
    program_case(4'd1, CASE_MEDIUM);
    start_full_channel(case_channel[CASE_MEDIUM], 4'd1);
    start_packet(CASE_MEDIUM, 4'd1, 600, 1'b1, -1);
    while (channel_count < 1950) @(drive_point);
    read_register(ADDR_SETTINGS, settings);
    read_register(ADDR_LLR_SCALE, scale);
    llr_mode = 1;
    llr_ready_percent = 20;
    while (channel_count < 2000) @(drive_point);
    core_reset_assert(3'b111, 3'b001, 400);
    llr_mode = 0;
    read_expect(ADDR_SETTINGS, settings, 32'h0000_00F7, "SETTINGS kept in a core reset");
    read_expect(ADDR_LLR_SCALE, scale, 32'h0000_FFFF, "LLR_SCALE kept in a core reset");
    read_expect(ADDR_ARM, 32'd0, 32'd1, "ARM kept in a core reset");
    check_status("STATUS kept in a core reset");
    check_drops("DROPS kept in a core reset");
    core_reset_release();
    while (core_first_chest_edge < 0 && cycle < core_first_edge + 8) @(drive_point);
    if (core_first_chest_edge != core_first_edge) begin
      fail($sformatf("first chest handshake after the core reset at edge %0d, expected %0d", core_first_chest_edge,
                     core_first_edge));
    end
    // A second core reset while the cut channel's rest is being dropped. The beat that the port refused at
    // the reset may count as a drop or not, and core_reset_assert takes the count that DROPS shows.
    wait_cycles(200);
    core_reset_assert(3'b001, 3'b001, 400);
    check_drops("DROPS kept in a core reset while chest beats are dropped");
    core_reset_release();
    wait_chest_idle("rest of the cut channel", 40000);
    wait_cycles(20);
    check_channel("rest of the cut channel dropped");
    expect_flag(CHEST_DROP, 1'b1, "rest of the cut channel");
    check_drops("rest of the cut channel");
    clear_status();

    // channel 2 makes the packet leftovers stale, then runs packet 2
    program_case(4'd2, CASE_MEDIUM);
    start_full_channel(case_channel[CASE_MEDIUM], 4'd2);
    wait_rxv_idle("leftovers of packet 1", 40000);
    wait_chest_idle("channel 2", 40000);
    start_packet(CASE_MEDIUM, 4'd2, 600, 1'b1, -1);
    start_full_channel(case_channel[CASE_QAM16], 4'd3);
    wait_detected(detected + 200, "packet 2", 20000);
    llr_mode = 1;
    llr_ready_percent = 20;
    core_reset_assert(3'b110, 3'b010, 400);
    llr_mode = 0;
    check_status("STATUS kept in the second core reset");
    check_drops("DROPS kept in the second core reset");
    core_reset_release();
    while (core_first_chest_edge < 0 && cycle < core_first_edge + 8) @(drive_point);
    if (core_first_chest_edge != core_first_edge) begin
      fail($sformatf("first beat of channel 3 accepted at edge %0d, expected %0d, the first cycle after the reset",
                     core_first_chest_edge, core_first_edge));
    end
    if (core_reset_coverage != 3'b111) begin
      fail($sformatf("core resets met chest %b rxv %b llr %b handshakes, not all three (DR-7 coverage)",
                     core_reset_coverage[0], core_reset_coverage[1], core_reset_coverage[2]));
    end

    // packet 2's rest is stale on channel 3, then packet 3 runs
    program_case(4'd3, CASE_QAM16);
    wait_rxv_idle("leftovers of packet 2", 40000);
    start_packet(CASE_QAM16, 4'd3, case_count[CASE_QAM16], 1'b1, -1);
    wait_drained("packet 3", 40000);
    wait_chest_idle("channel 3", 40000);
    check_channel("after packet 3");
    check_status("after the core resets");
    check_drops("after the core resets");

    // A core reset while stale rxv beats are being dropped. DROPS counts the beats taken before and after
    // it, and the beat that the port refused at the reset as well if the block counted it.
    start_dropped(4'd3, 40, 1'b0, 1'b0, OFFER_ANY);
    core_reset_assert(3'b010, 3'b010, 400);
    check_drops("DROPS kept in the third core reset");
    core_reset_release();
    // the reset forgot channel 3, so the waiting beats are stale only once a newer channel comes
    start_full_channel(case_channel[CASE_QAM16], 4'd4);
    wait_rxv_idle("stale beats cut by the third core reset", 40000);
    wait_chest_idle("channel 4", 40000);
    wait_cycles(20);
    check_drops("after the third core reset");
  endtask

  // DR-4: CSR reset alone in mid-traffic, then one while a first beat waits on armed settings
  task automatic test_csr_reset();
    logic [1:0] response;
    logic [31:0] data;

    program_case(4'd1, CASE_MEDIUM);
    start_full_channel(case_channel[CASE_MEDIUM], 4'd1);
    start_packet(CASE_MEDIUM, 4'd1, 700, 1'b1, -1);
    wait_detected(100, "packet 1", 20000);

    // a write and a read left waiting on their responses
    wait_csr_drive();
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    s_axil_awaddr = ADDR_LLR_SCALE;
    s_axil_wdata = 32'h0000_0123;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = ADDR_ID;
    s_axil_arvalid = 1'b1;
    for (int tries = 0; tries < 8; tries++) begin
      bit address_fire;
      bit data_fire;
      bit read_fire;
      wait_csr_sample();
      address_fire = s_axil_awvalid && s_axil_awready;
      data_fire = s_axil_wvalid && s_axil_wready;
      read_fire = s_axil_arvalid && s_axil_arready;
      wait_csr_drive();
      if (address_fire) s_axil_awvalid = 1'b0;
      if (data_fire) s_axil_wvalid = 1'b0;
      if (read_fire) s_axil_arvalid = 1'b0;
      if (s_axil_bvalid && s_axil_rvalid) break;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    if (!(s_axil_bvalid && s_axil_rvalid)) fail("write and read responses not pending before the CSR reset");
    csr_reset_coverage[3] = s_axil_bvalid;
    csr_reset_coverage[4] = s_axil_rvalid;
    #(0.25 * period_ns);
    csr_rst_n = 1'b0;
    #(0.05 * period_ns);
    check_csr_outputs_low("pending responses (DR-7)");
    wait_csr_drive();
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    repeat (6) wait_csr_drive();

    // requests offered while the reset ends, taken in the first csr_clk cycle after it
    csr_rst_n = 1'b1;
    s_axil_araddr = ADDR_ID;
    s_axil_arvalid = 1'b1;
    s_axil_awaddr = ADDR_SETTINGS;
    s_axil_wdata = 32'h0000_0025;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    wait_cycles(1);
    while (cycle < csr_first_edge + 8) begin
      wait_csr_drive();
      if (csr_first_ar_edge >= 0) s_axil_arvalid = 1'b0;
      if (csr_first_aw_edge >= 0) s_axil_awvalid = 1'b0;
      if (csr_first_w_edge >= 0) s_axil_wvalid = 1'b0;
    end
    s_axil_arvalid = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    if (csr_first_ar_edge != csr_first_edge || csr_first_aw_edge != csr_first_edge ||
        csr_first_w_edge != csr_first_edge) begin
      fail($sformatf("after the CSR reset AR, AW and W were taken at edges %0d %0d %0d, expected %0d",
                     csr_first_ar_edge, csr_first_aw_edge, csr_first_w_edge, csr_first_edge));
    end
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the CSR reset");
    read_expect(ADDR_SETTINGS, 32'h0000_0025, 32'h0000_00F7, "SETTINGS written in the first cycle");
    read_expect(ADDR_LLR_SCALE, LLR_SCALE_RESET, 32'h0000_FFFF, "LLR_SCALE after the CSR reset");
    read_expect(ADDR_ARM, 32'd0, 32'd1, "ARM after the CSR reset");
    read_expect(ADDR_STATUS, 32'd0, STATUS_ALL, "STATUS after the CSR reset");
    read_expect(ADDR_DROPS, 32'd0, 32'hFFFF_FFFF, "DROPS after the CSR reset");
    check_packet_register("packet 1 after the CSR reset");

    // settings armed for packet 2, its first beat waiting for tone 0, and the CSRs reset
    program_settings(4'd2, 2, 16'h00C0, "settings that the reset takes away");
    wait_chest_idle("channel 1", 40000);
    start_full_channel(case_channel[CASE_QAM64], 4'd2);
    wait_rxv_idle("packet 1", 40000);
    start_packet(CASE_QAM64, 4'd2, case_count[CASE_QAM64], 1'b1, -1);
    wait_channel_state(LOADING, 4'd2, "channel 2", 40000);
    wait_csr_drive();
    s_axil_araddr = ADDR_CHANNEL;
    s_axil_arvalid = 1'b1;
    s_axil_awaddr = ADDR_LLR_SCALE;
    s_axil_wdata = 32'h0000_0777;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    #(0.25 * period_ns);
    csr_reset_coverage[0] = s_axil_awready;
    csr_reset_coverage[1] = s_axil_wready;
    csr_reset_coverage[2] = s_axil_arready;
    csr_rst_n = 1'b0;
    #(0.05 * period_ns);
    check_csr_outputs_low("requests about to be taken (DR-7)");
    wait_csr_drive();
    s_axil_arvalid = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    repeat (5) wait_csr_drive();
    csr_rst_n = 1'b1;
    if (csr_reset_coverage != 5'b11111) begin
      fail($sformatf("CSR resets met awready %b wready %b arready %b bvalid %b rvalid %b, not all (DR-7 coverage)",
                     csr_reset_coverage[0], csr_reset_coverage[1], csr_reset_coverage[2], csr_reset_coverage[3],
                     csr_reset_coverage[4]));
    end

    // the first beat must wait for new settings
    wait_cycles(3000);
    if (packet_state != NOT_STARTED || channel_tag != 4'd2) fail("packet 2 started before its settings were written");
    read_expect(ADDR_ARM, 32'd0, 32'd1, "ARM after the second CSR reset");
    check_channel("packet 2 waiting");
    program_case(4'd2, CASE_QAM64);
    wait_drained("packet 2", 40000);
    wait_chest_idle("channel 2", 40000);
    check_status("after the CSR resets");
    check_drops("after the CSR resets");
  endtask

  // DR-2: a channel whose packet never comes, with settings armed for it, then the next packet
  task automatic test_no_data();
    logic [31:0] data;
    logic [1:0] response;
    program_settings(4'd5, 2, 16'h0600, "settings of packet 5");
    write_expect(ADDR_SETTINGS, 32'h0000_0061, RESP_SLVERR, "SETTINGS while armed");
    write_expect(ADDR_LLR_SCALE, 32'h0000_0200, RESP_SLVERR, "LLR_SCALE while armed");
    read_expect(ADDR_SETTINGS, 32'h0000_0052, 32'h0000_00F7, "SETTINGS after a locked write");
    read_expect(ADDR_LLR_SCALE, 32'h0000_0600, 32'h0000_FFFF, "LLR_SCALE after a locked write");
    expect_flag(SETTINGS_LOCKED, 1'b1, "locked write");
    check_status_clearing("SETTINGS_LOCKED");
    expect_flag(SETTINGS_LOCKED, 1'b0, "SETTINGS_LOCKED cleared");

    start_full_channel(case_channel[CASE_QAM16], 4'd5);
    wait_chest_idle("channel 5", 40000);
    wait_channel_state(READY, 4'd5, "channel 5", 100);
    check_channel("channel 5 loaded");
    start_full_channel(case_channel[CASE_QAM64], 4'd6);
    wait_cycles(2000);
    if (channel_tag != 4'd5 || channel_state != READY) fail("channel 6 taken while channel 5 waited for its packet");
    read_expect(ADDR_ARM, 32'd1, 32'd1, "ARM of packet 5 still set");

    // packet 6 arrives: packet 5 ends unstarted, ARM is released, channel 6 loads
    start_packet(CASE_QAM64, 4'd6, case_count[CASE_QAM64], 1'b1, -1);
    wait_channel_state(LOADING, 4'd6, "channel 6 after packet 6 arrived", 2000);
    wait_arm_clear("ARM of the packet that never started");
    expect_flag(ARM_DISCARDED, 1'b1, "packet 5 never started");
    expect_flag(PACKET_NO_TLAST, 1'b0, "packet 5 was not running");
    check_status("after packet 5 ended");
    axi_write_timed(ADDR_STATUS, 32'h0000_0100, 4'h1, 0, 0, response);
    expect_flag(ARM_DISCARDED, 1'b1, "STATUS write of bit 8 without its byte strobe");
    axi_write_timed(ADDR_STATUS, 32'h0000_0100, 4'h2, 0, 0, response);
    expect_flag(ARM_DISCARDED, 1'b0, "STATUS write of bit 8 with its byte strobe");
    clear_status();
    program_case(4'd6, CASE_QAM64);
    wait_drained("packet 6", 40000);
    wait_chest_idle("channel 6", 40000);

    // stale beats after the packet: its own tag, then an older one
    start_dropped(4'd6, 3, 1'b0, 1'b0, OFFER_ANY);
    wait_rxv_idle("beats of an ended packet", 2000);
    start_dropped(4'd4, 2, 1'b1, 1'b1, OFFER_ANY);
    wait_rxv_idle("beats of an old packet", 2000);
    wait_cycles(20);
    expect_flag(RXV_STALE, 1'b1, "stale beats");
    check_status("after stale beats");
    check_drops("after stale beats");
  endtask

  // Channels cut off without tlast by the next channel's first beat
  task automatic test_abort();
    // channel 5 stops at beat 2,000 and channel 6 starts; packet 5 is dropped up to its tlast
    program_settings(4'd5, 4, 16'h0100, "settings of packet 5");
    start_channel(case_channel[CASE_QAM16], 4'd5, 0, 2000, -1, -1, OFFER_ANY);
    wait_chest_idle("channel 5", 40000);
    wait_cycles(20);
    start_channel(case_channel[CASE_QAM16], 4'd6, 0, CHANNEL_BEATS, CHANNEL_BEATS - 1, 0, OFFER_ON_CSR);
    wait_cycles(30);
    if (csr_edge(event_edge[CHANNEL_ABORTED]) != 1'b1) fail("abort not placed on a csr_clk edge");
    check_channel("channel 5 aborted");
    expect_flag(CHANNEL_ABORTED, 1'b1, "abort on a csr_clk edge");
    clear_status();
    expect_flag(CHANNEL_ABORTED, 1'b0, "CHANNEL_ABORTED cleared");
    start_dropped(4'd5, 10, 1'b1, 1'b1, OFFER_ANY);
    wait_rxv_idle("packet 5 of the failed channel", 4000);
    wait_channel_state(LOADING, 4'd6, "channel 6 after packet 5 ended", 2000);
    wait_arm_clear("ARM of the failed packet");
    expect_flag(RXV_FAILED, 1'b1, "packet 5 dropped");
    expect_flag(ARM_DISCARDED, 1'b1, "packet 5 never started");
    check_drops("packet 5 dropped");
    check_status_clearing("flags of the failed packet 5");
    program_case(4'd6, CASE_QAM16);
    start_packet(CASE_QAM16, 4'd6, case_count[CASE_QAM16], 1'b1, -1);
    wait_drained("packet 6", 40000);
    wait_chest_idle("channel 6", 40000);

    // channel 7 stops at beat 1,000 while packet 7 runs; packet 7 is dropped until packet 8 arrives
    program_case(4'd7, CASE_QPSK);
    start_channel(case_channel[CASE_QPSK], 4'd7, 0, 1000, -1, -1, OFFER_ANY);
    start_packet(CASE_QPSK, 4'd7, 20, 1'b0, -1);
    wait_chest_idle("channel 7", 40000);
    wait_drained("start of packet 7", 40000);
    wait_cycles(20);
    start_channel(case_channel[CASE_QAM256], 4'd8, 0, CHANNEL_BEATS, CHANNEL_BEATS - 1, 0, OFFER_BETWEEN);
    wait_cycles(30);
    if (csr_edge(event_edge[CHANNEL_ABORTED]) != 1'b0) fail("abort not placed between csr_clk edges");
    expect_flag(CHANNEL_ABORTED, 1'b1, "abort between csr_clk edges");
    start_dropped(4'd7, 4, 1'b0, 1'b0, OFFER_ANY);
    wait_rxv_idle("rest of packet 7", 4000);
    expect_flag(RXV_FAILED, 1'b1, "rest of packet 7 dropped");
    program_case(4'd8, CASE_QAM256);
    start_packet(CASE_QAM256, 4'd8, case_count[CASE_QAM256], 1'b1, -1);
    wait_channel_state(LOADING, 4'd8, "channel 8 after packet 8 arrived", 2000);
    wait_drained("packet 8", 40000);
    wait_chest_idle("channel 8", 40000);
    expect_flag(PACKET_NO_TLAST, 1'b1, "running packet 7 ended by packet 8");
    check_status("after the aborted channels");
    check_drops("after the aborted channels");
    check_status_clearing("flags of the aborted channels");
  endtask

  // Tag 12 used again after one, two and three one-beat channels. Channel 12 is cut off while its tones
  // are still in the QR engine, each short channel is released by one dropped rxv beat, and a whole
  // channel 12 follows at once, so its first rxv beat must wait for its own tone 0. A round ends with
  // channel 12 released, and the next may not start on that tag, so a quiet core reset separates them.
  task automatic test_tag_reuse();
    int cases [3];
    cases = '{CASE_QAM16, CASE_QAM64, CASE_QAM256};

    for (int round = 0; round < 3; round++) begin
      int case_id;
      int first_index;
      longint first_edge;
      logic [3:0] tag;
      case_id = cases[round];
      if (round > 0) core_reset_on_parity(round % 2);

      // channel 12 cut off after 20, 40 or 60 tones and one beat
      start_channel(0, 4'd12, 0, 80 * (round + 1) + 1, -1, -1, OFFER_ANY);
      wait_chest_idle("channel 12 before the abort", 4000);

      // one-beat channels from 13, each released by its own rxv beat
      for (int index = 0; index <= round; index++) begin
        tag = 4'(13 + index);
        start_channel(0, tag, 0, 1, 0, -1, OFFER_ANY);
        if (index == 0) wait_channel_state(READY, 4'd12, "channel 12 aborted", 100);
        start_dropped(tag, 1, 1'b1, 1'b1, OFFER_ANY);
        wait_chest_idle($sformatf("one-beat channel %0d", tag), 400);
        if (index == round) start_full_channel(case_channel[case_id], 4'd12);
        wait_rxv_idle($sformatf("rxv beat of channel %0d", tag), 400);
      end

      // new channel 12 and its packet
      program_case(4'd12, case_id);
      wait_channel_state(LOADING, 4'd12, "new channel 12", 400);
      first_index = detected;
      start_packet(case_id, 4'd12, case_count[case_id], 1'b1, -1);
      wait_detected(first_index + 1, "first beat of packet 12", 4000);
      check_packet_register("packet 12 after the one-beat channels");

      // Tone 0 leaves the QR engine no earlier than its latency after the beat that completes it.
      first_edge = detect_edges[first_index];
      $display("[cycle %0d] round %0d: first beat of packet 12 taken %0d cycles after the last chest beat of tone 0",
               cycle, round + 1, first_edge - chest_edges[3]);
      if (channel_count < 4 || chest_edges[3] < chest_edges[0] || first_edge < chest_edges[3] + QR_LATENCY) begin
        fail($sformatf("round %0d: first beat of packet 12 taken at edge %0d, before tone 0 of the new channel 12 %s",
                       round + 1, first_edge, (channel_count < 4) ? "was complete" :
                       $sformatf("could leave the QR engine at edge %0d", chest_edges[3] + QR_LATENCY)));
      end

      // flags and the rest of the channel dropped
      wait_drained("packet 12", 20000);
      wait_chest_idle("rest of channel 12", 40000);
      wait_cycles(20);
      check_channel("channel 12 released");
      expect_flag(CHANNEL_ABORTED, 1'b1, "channel 12 cut off");
      expect_flag(CHANNEL_SHORT, 1'b1, "one-beat channels");
      expect_flag(RXV_FAILED, 1'b1, "rxv beats of the one-beat channels");
      check_status($sformatf("after round %0d of tag reuse", round + 1));
      check_drops($sformatf("after round %0d of tag reuse", round + 1));
      clear_status();
    end
  endtask

  // DR-3 and DR-8: early and missing chest_tlast and drops, with each event on both csr_clk phases. The block
  // takes beats on a fixed frame, so the second epoch starts with a core reset released one cycle later.
  task automatic note_phase(input int flag, inout bit [1:0] seen, input string what);
    bit on_csr;
    string place;
    on_csr = csr_edge(event_edge[flag]);
    seen[on_csr] = 1'b1;
    place = on_csr ? "on a csr_clk edge" : "between csr_clk edges";
    $display("[cycle %0d] %s at edge %0d, %s", cycle, what, event_edge[flag], place);
  endtask

  task automatic test_framing();
    bit [1:0] seen [10];
    foreach (seen[flag]) seen[flag] = 2'b00;

    for (int epoch = 0; epoch < 2; epoch++) begin
      int mode;
      int other;
      logic [3:0] tag;
      int case_id;
      mode = (epoch == 0) ? ACCEPT_BETWEEN : ACCEPT_ON_CSR;
      other = (epoch == 0) ? ACCEPT_ON_CSR : ACCEPT_BETWEEN;
      if (epoch == 1) core_reset_on_parity(1 - int'(core_release_cycle % 2));

      // a chest beat with no channel
      start_channel(0, 4'd1, 5, 6, -1, 5, mode);
      wait_chest_idle("dropped chest beat", 4000);
      wait_cycles(12);
      note_phase(CHEST_DROP, seen[CHEST_DROP], "chest drop");
      expect_flag(CHEST_DROP, 1'b1, "chest drop");
      check_drops("chest drop");
      clear_status();
      expect_flag(CHEST_DROP, 1'b0, "CHEST_DROP cleared");

      // a short channel, tlast at beat 40, and its packet dropped
      tag = 4'(1 + 4 * epoch);
      start_channel(epoch, tag, 0, 41, 40, 40, mode);
      wait_chest_idle("short channel", 4000);
      wait_cycles(12);
      note_phase(CHANNEL_SHORT, seen[CHANNEL_SHORT], "short channel");
      expect_flag(CHANNEL_SHORT, 1'b1, "short channel");
      check_channel("short channel");
      start_dropped(tag, 3, 1'b1, 1'b1, other);
      wait_rxv_idle("packet of a short channel", 4000);
      wait_cycles(12);
      note_phase(RXV_FAILED, seen[RXV_FAILED], "failed packet drop");
      expect_flag(RXV_FAILED, 1'b1, "failed packet");
      check_status("after a short channel");
      check_drops("after a short channel");
      check_status_clearing("flags of a short channel");

      // a channel without tlast, then beats after its 3,984th, then its packet
      tag = 4'(2 + 4 * epoch);
      case_id = (epoch == 0) ? CASE_QAM16 : CASE_QAM64;
      program_case(tag, case_id);
      start_channel(case_channel[case_id], tag, 0, CHANNEL_BEATS, -1, CHANNEL_BEATS - 1, mode);
      wait_chest_idle("channel without tlast", 40000);
      wait_cycles(12);
      note_phase(CHANNEL_NO_TLAST, seen[CHANNEL_NO_TLAST], "missing tlast");
      expect_flag(CHANNEL_NO_TLAST, 1'b1, "missing tlast");
      start_channel(case_channel[case_id], tag, 100, 103, 102, 101, other);
      wait_chest_idle("beats after the 3,984th", 4000);
      wait_cycles(12);
      note_phase(CHEST_DROP, seen[CHEST_DROP], "chest drop after a full channel");
      check_channel("channel without tlast");
      start_packet(case_id, tag, case_count[case_id], 1'b1, -1);
      wait_drained("packet of a channel without tlast", 40000);
      wait_cycles(12);
      check_status("after a channel without tlast");
      check_drops("after a channel without tlast");
      check_status_clearing("flags of a channel without tlast");
    end

    foreach (seen[flag]) begin
      if ((flag == CHEST_DROP || flag == CHANNEL_SHORT || flag == CHANNEL_NO_TLAST || flag == RXV_FAILED) &&
          seen[flag] != 2'b11) begin
        fail($sformatf("%s seen only %s (DR-8 coverage)", status_names(32'(1) << flag),
                       seen[flag][1] ? "on csr_clk edges" : "between csr_clk edges"));
      end
    end
  endtask

  // Test mode with scan_en low: the reset synchronizers are bypassed, so each domain takes a transfer in its
  // first cycle after the reset port rises; then one short packet runs
  task automatic test_test_mode();
    logic [31:0] data;
    logic [1:0] response;

    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    wait_csr_drive();
    #(0.25 * period_ns);
    check_csr_outputs_low("test mode");
    if (chest_tready !== 1'b0 || rxv_tready !== 1'b0 || llr_tvalid !== 1'b0) fail("core ports open in a test-mode reset");
    wait_cycles(4);
    start_channel(0, 4'd1, 7, 8, -1, -1, OFFER_ANY);
    wait_csr_drive();
    s_axil_araddr = ADDR_ID;
    s_axil_arvalid = 1'b1;
    rst_n = 1'b1;
    csr_rst_n = 1'b1;
    wait_cycles(1);
    while (cycle < csr_first_edge + 4) begin
      wait_csr_drive();
      if (csr_first_ar_edge >= 0) s_axil_arvalid = 1'b0;
    end
    s_axil_arvalid = 1'b0;
    if (core_first_chest_edge != core_first_edge) begin
      fail($sformatf("test mode: first chest handshake at edge %0d, expected %0d", core_first_chest_edge,
                     core_first_edge));
    end
    if (csr_first_ar_edge != csr_first_edge) begin
      fail($sformatf("test mode: first AR handshake at edge %0d, expected %0d", csr_first_ar_edge, csr_first_edge));
    end
    wait_chest_idle("chest beat in test mode", 100);
    read_expect(ADDR_DROPS, 32'd1, 32'hFFFF_FFFF, "DROPS in test mode");

    program_case(4'd11, CASE_QAM1024);
    start_full_channel(case_channel[CASE_QAM1024], 4'd11);
    start_packet(CASE_QAM1024, 4'd11, case_count[CASE_QAM1024], 1'b1, -1);
    wait_drained("packet in test mode", 40000);
    wait_chest_idle("channel in test mode", 40000);
    check_status("after the test-mode packet");
    check_drops("after the test-mode packet");
  endtask

  // Register file: reset values, decoding, strobes, locking, ordering of AW and W, meeting requests
  task automatic test_registers();
    logic [1:0] response;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0] read_response;
    logic [7:0] bad_addresses [6];

    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    read_expect(ADDR_SETTINGS, 32'd0, 32'h0000_00F7, "SETTINGS reset");
    read_expect(ADDR_LLR_SCALE, LLR_SCALE_RESET, 32'h0000_FFFF, "LLR_SCALE reset");
    read_expect(ADDR_ARM, 32'd0, 32'd1, "ARM reset");
    read_expect(ADDR_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS reset");
    read_expect(ADDR_DROPS, 32'd0, 32'hFFFF_FFFF, "DROPS reset");
    read_expect(ADDR_CHANNEL, 32'd0, 32'h000F_FFF7, "CHANNEL reset");
    read_expect(ADDR_PACKET, 32'd0, 32'hFFFF_00F7, "PACKET reset");

    // decoding
    bad_addresses = '{8'h01, 8'h06, 8'h0B, 8'h20, 8'h44, 8'hFC};
    foreach (bad_addresses[index]) begin
      logic [7:0] address;
      address = bad_addresses[index];
      axi_read(address, data, response);
      if (response !== RESP_SLVERR || data !== 32'd0) begin
        fail($sformatf("read of %02h answered %b with %08h, expected SLVERR and 0", address, response, data));
      end
      axi_write(address, 32'hFFFF_FFFF, response);
      if (response !== RESP_SLVERR) fail($sformatf("write to %02h answered %b, expected SLVERR", address, response));
    end
    read_expect(ADDR_SETTINGS, 32'd0, 32'h0000_00F7, "SETTINGS after writes to bad addresses");
    read_expect(ADDR_LLR_SCALE, LLR_SCALE_RESET, 32'h0000_FFFF, "LLR_SCALE after writes to bad addresses");

    // fields and strobes
    write_expect(ADDR_SETTINGS, 32'h0000_0096, RESP_OKAY, "SETTINGS");
    read_expect(ADDR_SETTINGS, 32'h0000_0096, 32'h0000_00F7, "SETTINGS");
    write_expect(ADDR_SETTINGS, 32'h0000_0037, RESP_SLVERR, "constellation 7");
    read_expect(ADDR_SETTINGS, 32'h0000_0096, 32'h0000_00F7, "SETTINGS after constellation 7");
    axi_write_timed(ADDR_SETTINGS, 32'h0000_0031, 4'h0, 0, 0, response);
    read_expect(ADDR_SETTINGS, 32'h0000_0096, 32'h0000_00F7, "SETTINGS after a write without strobes");
    write_expect(ADDR_LLR_SCALE, 32'h0000_1234, RESP_OKAY, "LLR_SCALE");
    axi_write_timed(ADDR_LLR_SCALE, 32'h0000_ABCD, 4'h1, 0, 0, response);
    read_expect(ADDR_LLR_SCALE, 32'h0000_12CD, 32'h0000_FFFF, "LLR_SCALE low byte");
    axi_write_timed(ADDR_LLR_SCALE, 32'h0000_5600, 4'h2, 0, 0, response);
    read_expect(ADDR_LLR_SCALE, 32'h0000_56CD, 32'h0000_FFFF, "LLR_SCALE high byte");

    // AW and W in either order
    axi_write_timed(ADDR_LLR_SCALE, 32'h0000_0314, 4'hF, 0, 3, response);
    if (response !== RESP_OKAY) fail("write with W after AW");
    read_expect(ADDR_LLR_SCALE, 32'h0000_0314, 32'h0000_FFFF, "W after AW");
    axi_write_timed(ADDR_LLR_SCALE, 32'h0000_0271, 4'hF, 2, 0, response);
    if (response !== RESP_OKAY) fail("write with AW after W");
    read_expect(ADDR_LLR_SCALE, 32'h0000_0271, 32'h0000_FFFF, "AW after W");

    // a read meeting a write of the same register returns the value before the write
    fork
      axi_write(ADDR_LLR_SCALE, 32'h0000_0B0B, response);
      begin
        wait_csr_drive();
        axi_read(ADDR_LLR_SCALE, read_data, read_response);
      end
    join
    if (read_data !== 32'h0000_0271) fail($sformatf("read meeting a write returned %08h, expected 00000271", read_data));
    read_expect(ADDR_LLR_SCALE, 32'h0000_0B0B, 32'h0000_FFFF, "LLR_SCALE after the meeting write");

    // ARM locks the settings
    write_expect(ADDR_ARM, 32'd1, RESP_OKAY, "ARM");
    read_expect(ADDR_ARM, 32'd1, 32'd1, "ARM set");
    write_expect(ADDR_SETTINGS, 32'h0000_0021, RESP_SLVERR, "SETTINGS while armed");
    write_expect(ADDR_LLR_SCALE, 32'h0000_0999, RESP_SLVERR, "LLR_SCALE while armed");
    read_expect(ADDR_SETTINGS, 32'h0000_0096, 32'h0000_00F7, "SETTINGS locked");
    read_expect(ADDR_LLR_SCALE, 32'h0000_0B0B, 32'h0000_FFFF, "LLR_SCALE locked");
    expect_flag(SETTINGS_LOCKED, 1'b1, "locked writes");
    write_expect(ADDR_ARM, 32'd1, RESP_OKAY, "ARM again");
    read_expect(ADDR_ARM, 32'd1, 32'd1, "ARM still set");
    write_expect(ADDR_STATUS, 32'h0000_0000, RESP_OKAY, "STATUS write of 0");
    expect_flag(SETTINGS_LOCKED, 1'b1, "STATUS write of 0 clears nothing");
    write_expect(ADDR_STATUS, 32'h0000_0080, RESP_OKAY, "STATUS write of 1");
    expect_flag(SETTINGS_LOCKED, 1'b0, "SETTINGS_LOCKED cleared");
    write_expect(ADDR_ARM, 32'd0, RESP_OKAY, "ARM cleared by software");
    read_expect(ADDR_ARM, 32'd0, 32'd1, "ARM clear");
    write_expect(ADDR_SETTINGS, 32'h0000_0021, RESP_OKAY, "SETTINGS after ARM cleared");
    read_expect(ADDR_SETTINGS, 32'h0000_0021, 32'h0000_00F7, "SETTINGS after ARM cleared");
    read_expect(ADDR_STATUS, 32'd0, STATUS_ALL, "no flag from software ARM clear");

    // read-only registers keep their values
    axi_write(ADDR_ID, 32'h1234_5678, response);
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    axi_write(ADDR_CHANNEL, 32'hFFFF_FFFF, response);
    read_expect(ADDR_CHANNEL, 32'd0, 32'h0000_0003, "CHANNEL after a write");
    axi_write(ADDR_PACKET, 32'hFFFF_FFFF, response);
    read_expect(ADDR_PACKET, 32'd0, 32'hFFFF_00F7, "PACKET after a write");
    axi_write_timed(ADDR_SETTINGS, 32'h0000_7700, 4'h2, 0, 0, response);
    read_expect(ADDR_SETTINGS, 32'h0000_0021, 32'h0000_00F7, "SETTINGS after a write of its upper bytes");

    // DROPS counts chest beats with no channel, clears on any write and saturates
    start_channel(1, 4'd1, 10, 13, -1, -1, OFFER_ANY);
    wait_chest_idle("chest beats with no channel", 1000);
    wait_cycles(10);
    read_expect(ADDR_DROPS, 32'd3, 32'hFFFF_FFFF, "DROPS after three chest beats");
    expect_flag(CHEST_DROP, 1'b1, "chest drops");
    axi_write_timed(ADDR_DROPS, 32'd0, 4'h0, 0, 0, response);
    read_expect(ADDR_DROPS, 32'd0, 32'hFFFF_FFFF, "DROPS after a write");
    start_channel(1, 4'd1, 1, 3984, -1, -1, OFFER_ANY);
    wait_chest_idle("chest beats with no channel", 20000);
    for (int round = 0; round < 16; round++) begin
      start_channel(1, 4'd1, 1, 3984, -1, -1, OFFER_ANY);
      wait_chest_idle("chest beats with no channel", 20000);
    end
    wait_cycles(10);
    read_expect(ADDR_DROPS, 32'h0000_FFFF, 32'hFFFF_FFFF, "DROPS saturated");
    check_status("after the register checks");
  endtask

  // Main

  initial begin
    errors = 0;
    cycle = 0;
    clk = 1'b0;
    rst_n = 1'b0;
    csr_rst_n = 1'b0;
    csr_phase = 1'b0;
    chest_tdata = '0;
    chest_tuser = '0;
    chest_tlast = 1'b0;
    chest_tvalid = 1'b0;
    rxv_tdata = '0;
    rxv_tuser = '0;
    rxv_tlast = 1'b0;
    rxv_tvalid = 1'b0;
    llr_tready = 1'b1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    chest_busy = 1'b0;
    chest_file = 0;
    chest_beat = 0;
    rxv_busy = 1'b0;
    rxv_case = -1;
    rxv_index = 0;
    rxv_gap_percent = 0;
    llr_mode = 0;
    llr_ready_percent = 100;
    random_state = 32'h2545_F491;
    monitor_on = 1'b0;
    core_reset_seen = 1'b0;
    core_quiet_until = 64'd1000000000;
    core_first_edge = 0;
    core_first_chest_edge = -1;
    core_release_cycle = 0;
    csr_reset_seen = 1'b0;
    csr_quiet_until = 64'd1000000000;
    csr_first_edge = 0;
    csr_first_ar_edge = -1;
    csr_first_aw_edge = -1;
    csr_first_w_edge = -1;
    observed_awaddr = '0;
    observed_wdata = '0;
    observed_wstrb = '0;
    read_held = '0;
    write_held_edge = 0;
    read_taken_edge = 0;
    channel_tag = 4'd0;
    channel_file = 0;
    channel_ready_edge = 0;
    packet_tone = 0;
    packet_const = 0;
    packet_scale = 0;
    released_tag = 4'd0;
    released_failed = 1'b0;
    llr_stalled_beat = '0;
    llr_low_edge = 0;
    max_latency = 0;
    latency_samples = 0;
    llr_checked = 0;
    detected = 0;
    dropped_rxv = 0;
    dropped_chest = 0;
    detect_residue = 0;
    last_accept_edge = 0;
    core_reset_coverage = '0;
    csr_reset_coverage = '0;
    foreach (event_edge[index]) event_edge[index] = -1;
    foreach (chest_edges[index]) chest_edges[index] = 0;
    model_core_reset();
    model_csr_reset();

    period_ns = 1.0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) period_ns = 1.0;
    end
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    watchdog_cycles = 400000;
    load_files();

    fork
      clock_loop();
      monitor_loop();
      llr_ready_loop();
      watchdog_loop();
    join_none

    start_resets();
    $display("run %s, clock period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload": test_workload();
      "constellations": test_constellations();
      "backpressure": test_backpressure();
      "follow": test_follow();
      "core_reset": test_core_reset();
      "csr_reset": test_csr_reset();
      "no_data": test_no_data();
      "abort": test_abort();
      "framing": test_framing();
      "registers": test_registers();
      "test_mode": begin
        test_mode = 1'b1;
        test_test_mode();
      end
      "tag_reuse": test_tag_reuse();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_test();
  end

endmodule
