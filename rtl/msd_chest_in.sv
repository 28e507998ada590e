// Channel framing on the chest stream, and one H matrix a tone for the QR engine. This module owns the
// channel state (EMPTY, LOADING, READY) with its tag and failed flag, and the packet control only asks
// for a release once the channel's packet has ended. A beat is written into its column of the matrix register
// on the handshake and framed in the next cycle from its registered flags. chest_tready comes from flops,
// so outside EMPTY we look at a waiting beat for one cycle before we take it (a first beat must be refused
// while a channel is held). Beats then move every second cycle, twice the rate the QR engine needs.
module msd_chest_in (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_async_n,
  input  logic         scan_en,

  input  logic [95:0]  chest_tdata,
  input  logic [4:0]   chest_tuser,
  input  logic         chest_tlast,
  input  logic         chest_tvalid,
  output logic         chest_tready,

  output logic         h_valid,
  input  logic         h_ready,
  output logic [9:0]   h_tone,
  output logic [3:0]   h_tag,
  output logic [383:0] h_matrix,

  input  logic         channel_release,
  output logic         channel_start,
  output logic [1:0]   channel_state,
  output logic         channel_failed,
  output logic [3:0]   channel_tag,

  output logic         chest_drop,
  output logic         channel_short,
  output logic         channel_no_tlast,
  output logic         channel_aborted
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] LOADING = 2'd1;
  localparam logic [1:0] READY = 2'd2;

  // beats 0 to 3,983 of a channel
  localparam logic [11:0] LAST_BEAT = 12'd3983;

  logic [1:0]  state_q;
  logic [1:0]  state_d;
  logic        failed_q;
  logic        failed_d;
  logic [3:0]  tag_q;
  logic [3:0]  tag_d;
  logic [11:0] count_q;
  logic [11:0] count_d;
  logic        h_valid_q;
  logic        h_valid_d;
  logic [9:0]  h_tone_q;
  logic        ready_q;
  logic        ready;
  logic        ready_d;

  logic        beat_q;
  logic        beat_first_q;
  logic [3:0]  beat_tag_q;
  logic        beat_last_q;

  logic        handshake;
  logic        start;
  logic        framed;
  logic        dropped;
  logic        at_last;
  logic        ends;
  logic        ends_short;
  logic        ends_without_tlast;
  logic        tone_done;
  logic        abort;

  logic [3:0]  column_load;
  logic [95:0] column_q [4];

  // The port stays closed while rst is high too. rst_async_n rises before rst falls, and a beat
  // taken on that edge would be lost in the reset. The raw reset port gates only the port itself. The
  // handshake inside takes flops alone, so no register or clock gate enable sees an assertion between
  // edges.
  assign ready = ~rst & (ready_q | (state_q == EMPTY & ~beat_q));
  assign chest_tready = rst_async_n & ready;
  assign handshake = chest_tvalid & ready;

  // accepted beat flags
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_q <= 1'b0;
    end else begin
      beat_q <= handshake;
    end
  end

  always_ff @(posedge clk) begin
    if (handshake) begin
      beat_first_q <= chest_tuser[0];
      beat_tag_q <= chest_tuser[4:1];
      beat_last_q <= chest_tlast;
    end
  end

  // Framing of the beat accepted one cycle ago. The count is 0 while EMPTY, so a first beat is beat 0.
  assign start = beat_q & (state_q == EMPTY) & beat_first_q;
  assign framed = beat_q & ((state_q == LOADING) | start);
  assign dropped = beat_q & ~framed;
  assign at_last = count_q == LAST_BEAT;
  assign ends = framed & (beat_last_q | at_last);
  assign ends_short = framed & beat_last_q & ~at_last;
  assign ends_without_tlast = framed & at_last & ~beat_last_q;
  assign tone_done = framed & (count_q[1:0] == 2'd3);

  // A first beat offered while loading is refused and fails the held channel.
  assign abort = (state_q == LOADING) & ~ends & ~channel_release & chest_tvalid & chest_tuser[0] & ~handshake;

  // channel state
  always_comb begin
    state_d = state_q;
    failed_d = failed_q;
    tag_d = tag_q;
    count_d = count_q;
    h_valid_d = h_valid_q & ~h_ready;
    if (channel_release) begin
      state_d = EMPTY;
      failed_d = 1'b0;
      count_d = 12'd0;
      h_valid_d = 1'b0;
    end else begin
      if (start) begin
        state_d = LOADING;
        tag_d = beat_tag_q;
      end
      if (framed) begin
        count_d = count_q + 12'd1;
      end
      if (tone_done) begin
        h_valid_d = 1'b1;
      end
      if (ends || abort) begin
        state_d = READY;
      end
      if (ends_short || abort) begin
        failed_d = 1'b1;
      end
    end
  end

  // Ready for the next cycle, given to a waiting beat that the next state can take. A beat accepted on
  // this edge leaves the bus, and its successor has not been seen yet.
  always_comb begin
    ready_d = 1'b0;
    if (chest_tvalid && !handshake && !chest_tuser[0]) begin
      ready_d = ((state_d == LOADING) & ~h_valid_d) | (state_d == READY);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= EMPTY;
      failed_q <= 1'b0;
      tag_q <= 4'd0;
      count_q <= 12'd0;
      h_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      state_q <= state_d;
      failed_q <= failed_d;
      tag_q <= tag_d;
      count_q <= count_d;
      h_valid_q <= h_valid_d;
      ready_q <= ready_d;
    end
  end

  always_ff @(posedge clk) begin
    if (tone_done) begin
      h_tone_q <= count_q[11:2];
    end
  end

  // Matrix register, four clock gates a column. Beat 4t + j is column j of tone t. Beats taken while
  // EMPTY land in column 0, which is free then.
  // A column once had one gate for its 96 flops. The tree then clocked that gate about 215 ps
  // ahead of its flops, and the enable from chest_tvalid missed setup at SS by 59 ps in the
  // whole sign-off run 17 (after RTL freeze). A gate for each 24 flops sits close to the leaves.
  for (genvar j = 0; j < 4; j++) begin : gen_column
    assign column_load[j] = handshake & (state_q != READY) & (count_q[1:0] == 2'(j));

    logic [95:0] column;

    for (genvar k = 0; k < 4; k++) begin : gen_part
      logic part_gclk;

      msd_clock_gate u_clock_gate (
        .clk(clk),
        .enable(column_load[j]),
        .scan_en(scan_en),
        .gclk(part_gclk)
      );

      always_ff @(posedge part_gclk) begin
        column[24*k +: 24] <= chest_tdata[24*k +: 24];
      end
    end

    assign column_q[j] = column;
  end

  // QR engine side
  assign h_valid = h_valid_q;
  assign h_tone = h_tone_q;
  assign h_tag = tag_q;
  assign h_matrix = {column_q[3], column_q[2], column_q[1], column_q[0]};

  // channel and events
  assign channel_start = start;
  assign channel_state = state_q;
  assign channel_failed = failed_q;
  assign channel_tag = tag_q;
  assign chest_drop = dropped;
  assign channel_short = ends_short;
  assign channel_no_tlast = ends_without_tlast;
  assign channel_aborted = abort;

endmodule
