// Banian-MSD, sorted-QR MIMO symbol detector for one 80 MHz segment
module banian_msd (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         csr_rst_n,
  input  logic         csr_phase,

  input  logic [95:0]  chest_tdata,
  input  logic [4:0]   chest_tuser,
  input  logic         chest_tvalid,
  output logic         chest_tready,
  input  logic         chest_tlast,

  input  logic [95:0]  rxv_tdata,
  input  logic [4:0]   rxv_tuser,
  input  logic         rxv_tvalid,
  output logic         rxv_tready,
  input  logic         rxv_tlast,

  output logic [287:0] llr_tdata,
  output logic [4:0]   llr_tuser,
  output logic         llr_tvalid,
  input  logic         llr_tready,
  output logic         llr_tlast,

  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int NUM_BRANCHES = 2;

  // clocks and resets
  logic         csr_phase_q;
  logic         csr_clk;
  logic         rst;
  logic         csr_rst;

  // CSRs
  logic [2:0]   settings_const;
  logic [3:0]   settings_tag;
  logic [15:0]  settings_scale;
  logic         arm_set;
  logic         arm_clear;
  logic         drops_clear;
  logic [9:0]   status_clear;
  logic         armed;
  logic [9:0]   status;
  logic [15:0]  drops_chest;
  logic [15:0]  drops_rxv;
  logic [19:0]  channel_info;
  logic [31:0]  packet_info;

  // channel
  logic         channel_start;
  logic         channel_release;
  logic         channel_change;
  logic         channel_held;
  logic [1:0]   channel_state;
  logic         channel_failed;
  logic [3:0]   channel_tag;
  logic         chest_drop;
  logic         channel_short;
  logic         channel_no_tlast;
  logic         channel_aborted;

  // QR engine
  logic         h_valid;
  logic         h_ready;
  logic [9:0]   h_tone;
  logic [3:0]   h_tag;
  logic [383:0] h_matrix;
  logic         qr_valid;
  logic         qr_ready;
  logic [9:0]   qr_tone;
  logic [3:0]   qr_tag;
  logic [351:0] qr_q;
  logic [47:0]  qr_rdiag;
  logic [143:0] qr_roff;
  logic [47:0]  qr_rinv;
  logic [7:0]   qr_order;

  // tone store
  logic [2:0]   frame;
  logic [9:0]   tones_written;
  logic [9:0]   fetch_tone;
  logic         ctx_ready;
  logic [351:0] ctx_q;
  logic [47:0]  ctx_rdiag;
  logic [143:0] ctx_roff;
  logic [47:0]  ctx_rinv;
  logic [7:0]   ctx_order;

  // detection and output
  logic         issue;
  logic [2:0]   issue_const;
  logic [15:0]  issue_scale;
  logic         credit_ok;
  logic         detect_valid;
  logic [287:0] detect_llr;
  logic [4:0]   detect_user;
  logic         detect_last;

  // CSR clock, the core clock passed every second cycle
  always_ff @(posedge clk) begin
    csr_phase_q <= csr_phase;
  end

  msd_clock_gate u_csr_clock_gate (
    .clk(clk),
    .enable(csr_phase_q),
    .scan_en(scan_en),
    .gclk(csr_clk)
  );

  // Ready and valid outputs are gated by the reset ports themselves rather than by the synchronizers.
  // A port-to-port path is the shortest that can meet the 1 ns reset bound less the 900 ps AXI4-Lite
  // output budget, and the outputs still fall the moment a reset asserts. Inside, every handshake is
  // formed from flops of its clock alone, so an assertion between edges changes no register's input.
  msd_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst(rst)
  );

  msd_reset_sync u_csr_reset_sync (
    .clk(csr_clk),
    .rst_n_in(csr_rst_n),
    .test_mode(test_mode),
    .rst(csr_rst)
  );

  msd_csr u_csr (
    .csr_clk(csr_clk),
    .csr_rst(csr_rst),
    .csr_rst_async_n(csr_rst_n),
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
    .status(status),
    .drops_chest(drops_chest),
    .drops_rxv(drops_rxv),
    .channel_info(channel_info),
    .packet_info(packet_info)
  );

  msd_chest_in u_chest_in (
    .clk(clk),
    .rst(rst),
    .rst_async_n(rst_n),
    .scan_en(scan_en),
    .chest_tdata(chest_tdata),
    .chest_tuser(chest_tuser),
    .chest_tlast(chest_tlast),
    .chest_tvalid(chest_tvalid),
    .chest_tready(chest_tready),
    .h_valid(h_valid),
    .h_ready(h_ready),
    .h_tone(h_tone),
    .h_tag(h_tag),
    .h_matrix(h_matrix),
    .channel_release(channel_release),
    .channel_start(channel_start),
    .channel_state(channel_state),
    .channel_failed(channel_failed),
    .channel_tag(channel_tag),
    .chest_drop(chest_drop),
    .channel_short(channel_short),
    .channel_no_tlast(channel_no_tlast),
    .channel_aborted(channel_aborted)
  );

  // A change of the held channel drops every tone in flight. The tag alone cannot tell an earlier
  // channel's late results from the new one's once several channels change within the QR latency.
  msd_qr_engine u_qr (
    .clk(clk),
    .rst(rst),
    .flush(channel_change),
    .h_valid(h_valid),
    .h_ready(h_ready),
    .h_tone(h_tone),
    .h_tag(h_tag),
    .h_matrix(h_matrix),
    .out_valid(qr_valid),
    .out_ready(qr_ready),
    .out_tone(qr_tone),
    .out_tag(qr_tag),
    .out_q(qr_q),
    .out_rdiag(qr_rdiag),
    .out_roff(qr_roff),
    .out_rinv(qr_rinv),
    .out_order(qr_order)
  );

  assign channel_held = channel_state != 2'd0;
  assign channel_change = channel_start | channel_release;

  msd_tone_store u_tone_store (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .frame(frame),
    .result_valid(qr_valid),
    .result_ready(qr_ready),
    .result_tone(qr_tone),
    .result_tag(qr_tag),
    .result_q(qr_q),
    .result_rdiag(qr_rdiag),
    .result_roff(qr_roff),
    .result_rinv(qr_rinv),
    .result_order(qr_order),
    .channel_held(channel_held),
    .channel_tag(channel_tag),
    .channel_change(channel_change),
    .tones_written(tones_written),
    .fetch_tone(fetch_tone),
    .ctx_ready(ctx_ready),
    .ctx_q(ctx_q),
    .ctx_rdiag(ctx_rdiag),
    .ctx_roff(ctx_roff),
    .ctx_rinv(ctx_rinv),
    .ctx_order(ctx_order)
  );

  msd_packet_ctrl u_packet (
    .clk(clk),
    .rst(rst),
    .rst_async_n(rst_n),
    .csr_rst(csr_rst),
    .rxv_tuser(rxv_tuser),
    .rxv_tlast(rxv_tlast),
    .rxv_tvalid(rxv_tvalid),
    .rxv_tready(rxv_tready),
    .issue(issue),
    .issue_const(issue_const),
    .issue_scale(issue_scale),
    .credit_ok(credit_ok),
    .frame(frame),
    .ctx_ready(ctx_ready),
    .tones_written(tones_written),
    .fetch_tone(fetch_tone),
    .channel_start(channel_start),
    .channel_state(channel_state),
    .channel_failed(channel_failed),
    .channel_tag(channel_tag),
    .channel_release(channel_release),
    .chest_drop(chest_drop),
    .channel_short(channel_short),
    .channel_no_tlast(channel_no_tlast),
    .channel_aborted(channel_aborted),
    .settings_const(settings_const),
    .settings_tag(settings_tag),
    .settings_scale(settings_scale),
    .arm_set(arm_set),
    .arm_clear(arm_clear),
    .drops_clear(drops_clear),
    .status_clear(status_clear),
    .armed(armed),
    .status(status),
    .drops_chest(drops_chest),
    .drops_rxv(drops_rxv),
    .channel_info(channel_info),
    .packet_info(packet_info)
  );

  msd_detector #(
    .NUM_BRANCHES(NUM_BRANCHES)
  ) u_detector (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .issue(issue),
    .issue_x(rxv_tdata),
    .issue_user(rxv_tuser),
    .issue_last(rxv_tlast),
    .issue_const(issue_const),
    .issue_scale(issue_scale),
    .ctx_q(ctx_q),
    .ctx_rdiag(ctx_rdiag),
    .ctx_roff(ctx_roff),
    .ctx_rinv(ctx_rinv),
    .ctx_order(ctx_order),
    .out_valid(detect_valid),
    .out_llr(detect_llr),
    .out_user(detect_user),
    .out_last(detect_last)
  );

  msd_llr_out u_llr_out (
    .clk(clk),
    .rst(rst),
    .rst_async_n(rst_n),
    .scan_en(scan_en),
    .reserve(issue),
    .credit_ok(credit_ok),
    .push(detect_valid),
    .push_llr(detect_llr),
    .push_user(detect_user),
    .push_last(detect_last),
    .llr_tdata(llr_tdata),
    .llr_tuser(llr_tuser),
    .llr_tlast(llr_tlast),
    .llr_tvalid(llr_tvalid),
    .llr_tready(llr_tready)
  );

  // chains are stitched by the flow
  assign scan_out = 16'd0;

endmodule
