// Packet side of the block: tag order, the wait and drop rules for rxv beats, armed settings, and the
// core-side status flags and drop counters that the CSRs read. We judge the rxv beat on the bus in frame
// cycle 2 and register the verdict, so rxv_tready is a flop that can rise only in the issue cycle (f = 3)
// and AXI4-Stream keeps that beat on the bus until then. The packet's tone counter names the tone that the
// tone store prefetches, and a packet that ends releases the held channel one cycle later.
module msd_packet_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_async_n,
  input  logic        csr_rst,

  input  logic [4:0]  rxv_tuser,
  input  logic        rxv_tlast,
  input  logic        rxv_tvalid,
  output logic        rxv_tready,

  output logic        issue,
  output logic [2:0]  issue_const,
  output logic [15:0] issue_scale,
  input  logic        credit_ok,

  input  logic [2:0]  frame,
  input  logic        ctx_ready,
  input  logic [9:0]  tones_written,
  output logic [9:0]  fetch_tone,

  input  logic        channel_start,
  input  logic [1:0]  channel_state,
  input  logic        channel_failed,
  input  logic [3:0]  channel_tag,
  output logic        channel_release,

  input  logic        chest_drop,
  input  logic        channel_short,
  input  logic        channel_no_tlast,
  input  logic        channel_aborted,

  input  logic [2:0]  settings_const,
  input  logic [3:0]  settings_tag,
  input  logic [15:0] settings_scale,
  input  logic        arm_set,
  input  logic        arm_clear,
  input  logic        drops_clear,
  input  logic [9:0]  status_clear,
  output logic        armed,
  output logic [9:0]  status,
  output logic [15:0] drops_chest,
  output logic [15:0] drops_rxv,
  output logic [19:0] channel_info,
  output logic [31:0] packet_info
);

  localparam logic [1:0] EMPTY = 2'd0;

  localparam logic [1:0] NOT_STARTED = 2'd0;
  localparam logic [1:0] RUNNING = 2'd1;
  localparam logic [1:0] ENDED = 2'd2;

  localparam logic [9:0] LAST_TONE = 10'd995;

  // STATUS bits
  localparam int CHEST_DROP = 0;
  localparam int CHANNEL_SHORT = 1;
  localparam int CHANNEL_NO_TLAST = 2;
  localparam int CHANNEL_ABORTED = 3;
  localparam int RXV_STALE = 4;
  localparam int PACKET_NO_TLAST = 5;
  localparam int RXV_FAILED = 6;
  localparam int ARM_DISCARDED = 8;
  localparam int RXV_FIRST = 9;

  // P is newer than C when (P - C) mod 16 lies in 1 to 7
  function automatic logic tag_newer(input logic [3:0] tag, input logic [3:0] reference);
    logic [3:0] distance;
    distance = tag - reference;
    return (distance != 4'd0) && !distance[3];
  endfunction

  logic [1:0]  packet_q;
  logic [9:0]  tone_q;
  logic        release_q;
  logic [3:0]  last_tag_q;
  logic        last_tag_valid_q;

  logic        ready_q;
  logic        issue_q;
  logic        start_q;
  logic        failed_q;

  logic [2:0]  latched_const_q;
  logic [3:0]  latched_tag_q;
  logic [15:0] latched_scale_q;

  logic        armed_q;
  logic        arm_set_q;
  logic        arm_clear_q;
  logic        drops_clear_q;
  logic [9:0]  status_clear_q;
  logic [9:0]  status_q;
  logic [15:0] drops_chest_q;
  logic [15:0] drops_rxv_q;

  logic        judge;
  logic [3:0]  beat_tag;
  logic        beat_first;
  logic        channel_held;
  logic        held_newer;
  logic        held_older;
  logic        held_same;
  logic        stale_after_release;
  logic        armed_for_channel;
  logic        can_issue;
  logic        take_issue;
  logic        take_drop;
  logic        take_failed;
  logic        waiting;
  logic        end_by_newer;

  logic        ready;
  logic        handshake;
  logic        issue_start;
  logic        drop;
  logic        end_by_failed_tlast;
  logic        packet_end;
  logic        arm_discard;
  logic        arm_taken;
  logic [9:0]  status_event;

  logic        arm_set_pulse;
  logic        arm_clear_pulse;
  logic        drops_clear_pulse;
  logic [9:0]  status_clear_pulse;

  // Verdict on the rxv beat, taken in frame cycle 2
  assign judge = (frame == 3'd2) & rxv_tvalid;
  assign beat_tag = rxv_tuser[4:1];
  assign beat_first = rxv_tuser[0];
  assign channel_held = channel_state != EMPTY;
  assign held_newer = channel_held & tag_newer(beat_tag, channel_tag);
  assign held_older = channel_held & ~held_same & ~tag_newer(beat_tag, channel_tag);
  assign held_same = channel_held & (beat_tag == channel_tag);
  assign stale_after_release = ~channel_held & last_tag_valid_q & ~tag_newer(beat_tag, last_tag_q);
  assign armed_for_channel = armed_q & (settings_tag == channel_tag);
  assign can_issue = ctx_ready & credit_ok;

  always_comb begin
    take_issue = 1'b0;
    take_drop = 1'b0;
    take_failed = 1'b0;
    if (held_older || stale_after_release) begin
      take_drop = 1'b1;
    end else if (held_same) begin
      if (channel_failed) begin
        take_drop = 1'b1;
        take_failed = 1'b1;
      end else if (packet_q == ENDED) begin
        take_drop = 1'b1;
      end else if (packet_q == NOT_STARTED) begin
        if (!beat_first) begin
          take_drop = 1'b1;
        end else begin
          take_issue = armed_for_channel & can_issue;
        end
      end else begin
        take_issue = can_issue;
      end
    end
  end

  assign waiting = judge & ~take_issue & ~take_drop;

  // A newer tag ends the held packet at once, and the beat waits for its own channel.
  assign end_by_newer = judge & held_newer & (packet_q != ENDED);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= judge & (take_issue | take_drop);
    end
  end

  always_ff @(posedge clk) begin
    if (judge) begin
      issue_q <= take_issue;
      start_q <= take_issue & (packet_q == NOT_STARTED);
      failed_q <= take_failed;
    end
  end

  // Issue cycle
  // The raw reset port gates only the port. The handshake inside takes flops alone, so a beat offered
  // as the reset asserts may be counted or not, but no register sees the assertion between edges.
  assign ready = ready_q & ~rst;
  assign rxv_tready = ready & rst_async_n;
  assign handshake = rxv_tvalid & ready;
  assign issue = handshake & issue_q;
  assign issue_start = issue & start_q;
  assign drop = handshake & ~issue_q;
  assign end_by_failed_tlast = drop & failed_q & rxv_tlast;
  assign packet_end = (issue & rxv_tlast) | end_by_failed_tlast | end_by_newer;

  // The first beat runs on the armed settings, which are latched on the same edge.
  assign issue_const = start_q ? settings_const : latched_const_q;
  assign issue_scale = start_q ? settings_scale : latched_scale_q;

  // packet state and tone counter
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_q <= NOT_STARTED;
      tone_q <= 10'd0;
    end else if (channel_start) begin
      packet_q <= NOT_STARTED;
      tone_q <= 10'd0;
    end else begin
      if (issue_start) begin
        packet_q <= RUNNING;
      end
      if (packet_end) begin
        packet_q <= ENDED;
      end
      if (channel_release) begin
        tone_q <= 10'd0;
      end else if (issue) begin
        tone_q <= (tone_q == LAST_TONE) ? 10'd0 : tone_q + 10'd1;
      end
    end
  end

  // Release of the held channel, one cycle after its packet ends
  always_ff @(posedge clk) begin
    if (rst) begin
      release_q <= 1'b0;
      last_tag_valid_q <= 1'b0;
      last_tag_q <= 4'd0;
    end else begin
      release_q <= packet_end;
      if (release_q) begin
        last_tag_valid_q <= 1'b1;
        last_tag_q <= channel_tag;
      end
    end
  end

  assign channel_release = release_q;
  assign fetch_tone = tone_q;

  // settings latched by the running packet
  always_ff @(posedge clk) begin
    if (rst) begin
      latched_const_q <= 3'd0;
      latched_tag_q <= 4'd0;
      latched_scale_q <= 16'd0;
    end else if (issue_start) begin
      latched_const_q <= settings_const;
      latched_tag_q <= channel_tag;
      latched_scale_q <= settings_scale;
    end
  end

  // CSR pulses last one csr_clk cycle, two core cycles, so each is cut to its first core cycle.
  always_ff @(posedge clk) begin
    if (csr_rst) begin
      arm_set_q <= 1'b0;
      arm_clear_q <= 1'b0;
      drops_clear_q <= 1'b0;
      status_clear_q <= 10'd0;
    end else begin
      arm_set_q <= arm_set;
      arm_clear_q <= arm_clear;
      drops_clear_q <= drops_clear;
      status_clear_q <= status_clear;
    end
  end

  assign arm_set_pulse = arm_set & ~arm_set_q;
  assign arm_clear_pulse = arm_clear & ~arm_clear_q;
  assign drops_clear_pulse = drops_clear & ~drops_clear_q;
  assign status_clear_pulse = status_clear & ~status_clear_q;

  // ARM is discarded when the packet with the armed tag ends before it starts, and when a first beat
  // waits whose tag is newer than the armed one.
  assign arm_discard = armed_q & (((end_by_newer | end_by_failed_tlast) & (packet_q == NOT_STARTED)
                                   & (settings_tag == channel_tag))
                                  | (waiting & beat_first & tag_newer(beat_tag, settings_tag)));
  assign arm_taken = issue_start;

  // ARM lives here and follows the CSR reset. The block's own clear wins over a software set.
  always_ff @(posedge clk) begin
    if (csr_rst) begin
      armed_q <= 1'b0;
    end else if (arm_taken || arm_discard || arm_clear_pulse) begin
      armed_q <= 1'b0;
    end else if (arm_set_pulse) begin
      armed_q <= 1'b1;
    end
  end

  assign armed = armed_q;

  // sticky status flags, set ahead of a clear
  always_comb begin
    status_event = 10'd0;
    status_event[CHEST_DROP] = chest_drop;
    status_event[CHANNEL_SHORT] = channel_short;
    status_event[CHANNEL_NO_TLAST] = channel_no_tlast;
    status_event[CHANNEL_ABORTED] = channel_aborted;
    status_event[RXV_STALE] = drop & ~failed_q;
    status_event[PACKET_NO_TLAST] = end_by_newer & (packet_q == RUNNING);
    status_event[RXV_FAILED] = drop & failed_q;
    status_event[ARM_DISCARDED] = arm_discard;
    status_event[RXV_FIRST] = issue & ~start_q & rxv_tuser[0];
  end

  always_ff @(posedge clk) begin
    if (csr_rst) begin
      status_q <= 10'd0;
    end else begin
      status_q <= status_event | (status_q & ~status_clear_pulse);
    end
  end

  assign status = status_q;

  // Drop counters saturate. A clear and a drop together leave 1.
  always_ff @(posedge clk) begin
    if (csr_rst) begin
      drops_chest_q <= 16'd0;
    end else if (drops_clear_pulse) begin
      drops_chest_q <= {15'd0, chest_drop};
    end else if (chest_drop && drops_chest_q != 16'hFFFF) begin
      drops_chest_q <= drops_chest_q + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (csr_rst) begin
      drops_rxv_q <= 16'd0;
    end else if (drops_clear_pulse) begin
      drops_rxv_q <= {15'd0, drop};
    end else if (drop && drops_rxv_q != 16'hFFFF) begin
      drops_rxv_q <= drops_rxv_q + 16'd1;
    end
  end

  assign drops_chest = drops_chest_q;
  assign drops_rxv = drops_rxv_q;

  // CHANNEL and PACKET register sources
  assign channel_info = {packet_q, tones_written, channel_tag, 1'b0, channel_failed, channel_state};
  assign packet_info = {latched_scale_q, 8'd0, latched_tag_q, 1'b0, latched_const_q};

endmodule
