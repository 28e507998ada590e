// Tone memory: eight macros with a common address, run on a fixed 8-cycle frame. Slots 0 and 1 read the
// two words of the tone that the packet control asks for, once the scoreboard shows it written for the
// held channel, and the context register holds its fields from f = 3 until the next capture at f = 2.
// Slots 4 and 5 write the oldest tone of a two-tone result buffer, which drains twice as fast as the QR
// engine fills it. A request is decided one cycle ahead of its slot, since each wrapper registers the pins.
module msd_tone_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic [2:0]   frame,

  input  logic         result_valid,
  output logic         result_ready,
  input  logic [9:0]   result_tone,
  input  logic [3:0]   result_tag,
  input  logic [351:0] result_q,
  input  logic [47:0]  result_rdiag,
  input  logic [143:0] result_roff,
  input  logic [47:0]  result_rinv,
  input  logic [7:0]   result_order,

  input  logic         channel_held,
  input  logic [3:0]   channel_tag,
  input  logic         channel_change,
  output logic [9:0]   tones_written,

  input  logic [9:0]   fetch_tone,
  output logic         ctx_ready,
  output logic [351:0] ctx_q,
  output logic [47:0]  ctx_rdiag,
  output logic [143:0] ctx_roff,
  output logic [47:0]  ctx_rinv,
  output logic [7:0]   ctx_order
);

  logic [2:0]   frame_q;

  // result buffer
  logic [1:0]   fill_q;
  logic         write_pointer_q;
  logic         read_pointer_q;
  logic         push;
  logic [1:0]   entry_load;
  logic [1:0]   entry_gclk;
  logic [9:0]   entry_tone [2];
  logic [351:0] entry_q [2];
  logic [47:0]  entry_rdiag [2];
  logic [143:0] entry_roff [2];
  logic [47:0]  entry_rinv [2];
  logic [7:0]   entry_order [2];

  // oldest tone, packed
  logic [9:0]   head_tone;
  logic [351:0] head_q;
  logic [239:0] head_r;
  logic [7:0]   head_order;
  logic [77:0]  head_slice [8];
  logic [311:0] head_word0;
  logic [311:0] head_word1;

  // port schedule
  logic         writing_q;
  logic         reading_q;
  logic [9:0]   read_tone_q;
  logic [9:0]   tones_written_q;
  logic         ctx_valid_q;
  logic [9:0]   ctx_tone_q;
  logic         fetch_written;
  logic         ctx_match;
  logic         read_first;
  logic         read_second;
  logic         write_first;
  logic         write_second;
  logic         stage_load;
  logic         ctx_load;

  // memory pins and read data
  logic         sram_ce;
  logic         sram_we;
  logic [10:0]  sram_addr;
  logic [311:0] sram_wdata;
  logic [311:0] read_data;
  logic         stage_gclk;
  logic [311:0] stage_q;
  logic [77:0]  read_slice [8];
  logic [239:0] read_r;
  logic         ctx_gclk;

  // frame counter
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_q <= 3'd0;
    end else begin
      frame_q <= frame_q + 3'd1;
    end
  end

  assign frame = frame_q;

  // Result buffer. Results of any channel but the held one are taken and dropped, and a channel change
  // empties the buffer, so a released channel's tones never reach the memory after the change.
  assign result_ready = fill_q != 2'd2;
  assign push = result_valid & result_ready & channel_held & (result_tag == channel_tag) & ~channel_change;

  always_ff @(posedge clk) begin
    if (rst || channel_change) begin
      fill_q <= 2'd0;
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
    end else begin
      if (push) begin
        write_pointer_q <= ~write_pointer_q;
      end
      if (write_second) begin
        read_pointer_q <= ~read_pointer_q;
      end
      if (push && !write_second) begin
        fill_q <= fill_q + 2'd1;
      end else if (write_second && !push) begin
        fill_q <= fill_q - 2'd1;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : gen_entry
    assign entry_load[e] = push & (write_pointer_q == 1'(e));

    msd_clock_gate u_clock_gate (
      .clk(clk),
      .enable(entry_load[e]),
      .scan_en(scan_en),
      .gclk(entry_gclk[e])
    );

    logic [9:0]   tone;
    logic [351:0] q;
    logic [47:0]  rdiag;
    logic [143:0] roff;
    logic [47:0]  rinv;
    logic [7:0]   order;

    always_ff @(posedge entry_gclk[e]) begin
      tone <= result_tone;
      q <= result_q;
      rdiag <= result_rdiag;
      roff <= result_roff;
      rinv <= result_rinv;
      order <= result_order;
    end

    assign entry_tone[e] = tone;
    assign entry_q[e] = q;
    assign entry_rdiag[e] = rdiag;
    assign entry_roff[e] = roff;
    assign entry_rinv[e] = rinv;
    assign entry_order[e] = order;
  end

  // Bit map. R field g sits at head_r[12g+11:12g]: the diagonals, the off-diagonal pairs, then the
  // reciprocals. Macro m keeps bits [38:0] of its slice in word 0 and bits [77:39] in word 1.
  assign head_tone = entry_tone[read_pointer_q];
  assign head_q = entry_q[read_pointer_q];
  assign head_r = {entry_rinv[read_pointer_q], entry_roff[read_pointer_q], entry_rdiag[read_pointer_q]};
  assign head_order = entry_order[read_pointer_q];

  // Q fields 0 to 27
  for (genvar m = 0; m < 4; m++) begin : gen_pack_q
    assign head_slice[m] = {1'b0, head_q[77*m +: 77]};
  end

  // Q fields 28 to 31, R fields 0 and 1, the order
  assign head_slice[4] = {2'b00, head_order, head_r[23:0], head_q[351:308]};

  // R fields 2 to 19
  for (genvar m = 5; m < 8; m++) begin : gen_pack_r
    assign head_slice[m] = {6'd0, head_r[24 + 72*(m-5) +: 72]};
  end

  for (genvar m = 0; m < 8; m++) begin : gen_pack_words
    assign head_word0[39*m +: 39] = head_slice[m][38:0];
    assign head_word1[39*m +: 39] = head_slice[m][77:39];
  end

  // Port schedule. Each request is set up in the cycle before its slot: reads of words 2t and 2t+1 in
  // slots 0 and 1, writes of words 2t' and 2t'+1 in slots 4 and 5.
  assign fetch_written = fetch_tone < tones_written_q;
  assign ctx_match = ctx_valid_q & (ctx_tone_q == fetch_tone);
  assign read_first = (frame_q == 3'd7) & fetch_written & ~ctx_match & ~channel_change;
  assign read_second = (frame_q == 3'd0) & reading_q;
  assign write_first = (frame_q == 3'd3) & (fill_q != 2'd0) & ~channel_change;
  assign write_second = (frame_q == 3'd4) & writing_q & ~channel_change;
  assign stage_load = (frame_q == 3'd1) & reading_q;
  assign ctx_load = (frame_q == 3'd2) & reading_q;

  always_comb begin
    sram_ce = read_first | read_second | write_first | write_second;
    sram_we = write_first | write_second;
    if (read_first) begin
      sram_addr = {fetch_tone, 1'b0};
    end else if (read_second) begin
      sram_addr = {read_tone_q, 1'b1};
    end else begin
      sram_addr = {head_tone, write_second};
    end
    sram_wdata = write_second ? head_word1 : head_word0;
  end

  always_ff @(posedge clk) begin
    if (rst || channel_change) begin
      writing_q <= 1'b0;
      reading_q <= 1'b0;
    end else begin
      writing_q <= write_first;
      if (read_first) begin
        reading_q <= 1'b1;
      end else if (ctx_load) begin
        reading_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_first) begin
      read_tone_q <= fetch_tone;
    end
  end

  // Scoreboard: tones written for the held channel. The QR engine returns them in order from tone 0.
  always_ff @(posedge clk) begin
    if (rst || channel_change) begin
      tones_written_q <= 10'd0;
    end else if (write_second) begin
      tones_written_q <= tones_written_q + 10'd1;
    end
  end

  assign tones_written = tones_written_q;

  always_ff @(posedge clk) begin
    if (rst || channel_change) begin
      ctx_valid_q <= 1'b0;
    end else if (ctx_load) begin
      ctx_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_load) begin
      ctx_tone_q <= read_tone_q;
    end
  end

  // The context holds the asked tone in the coming issue cycle. Only read in f = 2.
  assign ctx_ready = reading_q ? (read_tone_q == fetch_tone) : ctx_match;

  // macros
  for (genvar m = 0; m < 8; m++) begin : gen_sram
    msd_sram u_sram (
      .clk(clk),
      .ce(sram_ce),
      .we(sram_we),
      .addr(sram_addr),
      .wdata(sram_wdata[39*m +: 39]),
      .rdata(read_data[39*m +: 39])
    );
  end

  // Read data is valid only in the cycle after the read, so word 0 waits in the staging register.
  msd_clock_gate u_stage_clock_gate (
    .clk(clk),
    .enable(stage_load),
    .scan_en(scan_en),
    .gclk(stage_gclk)
  );

  always_ff @(posedge stage_gclk) begin
    stage_q <= read_data;
  end

  for (genvar m = 0; m < 8; m++) begin : gen_unpack
    assign read_slice[m] = {read_data[39*m +: 39], stage_q[39*m +: 39]};
  end

  assign read_r = {read_slice[7][71:0], read_slice[6][71:0], read_slice[5][71:0], read_slice[4][67:44]};

  // context register
  msd_clock_gate u_ctx_clock_gate (
    .clk(clk),
    .enable(ctx_load),
    .scan_en(scan_en),
    .gclk(ctx_gclk)
  );

  always_ff @(posedge ctx_gclk) begin
    ctx_q <= {read_slice[4][43:0], read_slice[3][76:0], read_slice[2][76:0], read_slice[1][76:0],
              read_slice[0][76:0]};
    ctx_rdiag <= read_r[47:0];
    ctx_roff <= read_r[191:48];
    ctx_rinv <= read_r[239:192];
    ctx_order <= read_slice[4][75:68];
  end

endmodule
