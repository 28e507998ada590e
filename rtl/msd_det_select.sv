// Max-log LLRs over the valid branches. One of D0 and D1 of every bit is the least distance of all
// (branch g), so each LLR is g against the best branch whose bit differs from g's, and its value only
// depends on that branch: rnd(+-(P_x - P_g), 12) with P = D times the scale, which the branches form.
// The branches are ranked once by pairwise comparison of (validity, D, index), and each bit picks its
// counter-branch from that ranking. Sorted layer k goes to stream order[k] before the LLRs are formed.
module msd_det_select #(
  parameter int NUM_BRANCHES = 4
) (
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic [33:29]                      stage,

  input  logic [NUM_BRANCHES-1:0]           valid,
  input  logic [NUM_BRANCHES-1:0][15:0]     distance,
  input  logic [NUM_BRANCHES-1:0][31:0]     scaled,
  input  logic [NUM_BRANCHES-1:0][47:0]     bits,

  input  logic [2:0]                        end_const,
  input  logic [7:0]                        end_order,
  input  logic [4:0]                        end_user,
  input  logic                              end_last,

  output logic [287:0]                      out_llr,
  output logic [4:0]                        out_user,
  output logic                              out_last
);

  localparam int PAIRS = NUM_BRANCHES * (NUM_BRANCHES - 1) / 2;

  logic [PAIRS-1:0]                          pair_next;
  logic [PAIRS-1:0]                          pair_beats;
  logic [NUM_BRANCHES-1:0]                   ranked_valid;
  logic [NUM_BRANCHES*NUM_BRANCHES-1:0]      beats;
  logic [NUM_BRANCHES-1:0]                   best_next;
  logic [NUM_BRANCHES-1:0]                   best;

  logic [47:0]                               best_bit_next;
  logic [47:0][NUM_BRANCHES-1:0]             counter_next;
  logic [47:0]                               stream_best_bit;
  logic [47:0][NUM_BRANCHES-1:0]             stream_counter;
  logic [47:0]                               best_bit;
  logic [47:0][NUM_BRANCHES-1:0]             counter;
  logic [31:0]                               best_scaled_next;
  logic [31:0]                               best_scaled;
  logic [NUM_BRANCHES-1:0][31:0]             margin_next;
  logic [NUM_BRANCHES-1:0][31:0]             margin;
  logic [2:0]                                tone_const;
  logic [4:0]                                tone_user;
  logic                                      tone_last;

  logic [NUM_BRANCHES-1:0][5:0]              favour_zero;
  logic [NUM_BRANCHES-1:0][5:0]              favour_one;
  logic [3:0]                                bit_count;
  logic [47:0][5:0]                          out_next;

  function automatic logic [5:0] rounded(input logic [31:0] value, input logic carry);
    if ((|value[31:17]) || (&value[16:12])) begin
      return 6'd31;
    end
    return 6'(value[16:12]) + 6'(carry);
  endfunction

  // Pairwise ranking in stage 29: x beats y when it is valid and y is not, or both are alike and
  // D_x <= D_y, so the lower index wins a tie.
  always_comb begin
    int p;
    p = 0;
    for (int x = 0; x < NUM_BRANCHES; x++) begin
      for (int y = x + 1; y < NUM_BRANCHES; y++) begin
        pair_next[p] = (valid[x] & ~valid[y]) | ((valid[x] == valid[y]) & (distance[x] <= distance[y]));
        p = p + 1;
      end
    end
  end

  msd_det_hold #(
    .WIDTH(PAIRS + NUM_BRANCHES)
  ) u_rank (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[29]),
    .d({valid, pair_next}),
    .q({ranked_valid, pair_beats})
  );

  // x beats y at NUM_BRANCHES*x + y
  always_comb begin
    int p;
    p = 0;
    beats = '0;
    for (int x = 0; x < NUM_BRANCHES; x++) begin
      for (int y = x + 1; y < NUM_BRANCHES; y++) begin
        beats[NUM_BRANCHES*x + y] = pair_beats[p];
        beats[NUM_BRANCHES*y + x] = ~pair_beats[p];
        p = p + 1;
      end
    end
  end

  // least distance of all in stage 30
  always_comb begin
    for (int x = 0; x < NUM_BRANCHES; x++) begin
      best_next[x] = 1'b1;
      for (int y = 0; y < NUM_BRANCHES; y++) begin
        if (y != x) begin
          best_next[x] = best_next[x] & beats[NUM_BRANCHES*x + y];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    best <= best_next;
  end

  // Per bit in stage 31: g's bit, and the best valid branch whose bit differs from it.
  for (genvar b = 0; b < 48; b++) begin : gen_bit
    logic [NUM_BRANCHES-1:0] branch_bit;
    logic [NUM_BRANCHES-1:0] other;

    for (genvar x = 0; x < NUM_BRANCHES; x++) begin : gen_branch
      assign branch_bit[x] = bits[x][b];
    end

    always_comb begin
      best_bit_next[b] = 1'b0;
      for (int x = 0; x < NUM_BRANCHES; x++) begin
        best_bit_next[b] = best_bit_next[b] | (best[x] & branch_bit[x]);
      end
    end

    always_comb begin
      for (int x = 0; x < NUM_BRANCHES; x++) begin
        other[x] = ranked_valid[x] & (branch_bit[x] ^ best_bit_next[b]);
      end
    end

    always_comb begin
      for (int x = 0; x < NUM_BRANCHES; x++) begin
        counter_next[b][x] = other[x];
        for (int y = 0; y < NUM_BRANCHES; y++) begin
          if (y != x) begin
            counter_next[b][x] = counter_next[b][x] & (~other[y] | beats[NUM_BRANCHES*x + y]);
          end
        end
      end
    end
  end

  // P_g in stage 31, margin P_x - P_g in stage 32
  always_comb begin
    best_scaled_next = '0;
    for (int x = 0; x < NUM_BRANCHES; x++) begin
      best_scaled_next = best_scaled_next | (best[x] ? scaled[x] : 32'd0);
    end
  end

  msd_det_hold #(
    .WIDTH(32)
  ) u_best_scaled (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[31]),
    .d(best_scaled_next),
    .q(best_scaled)
  );

  always_comb begin
    for (int x = 0; x < NUM_BRANCHES; x++) begin
      margin_next[x] = scaled[x] - best_scaled;
    end
  end

  // stream order[k] takes sorted layer k
  always_comb begin
    stream_best_bit = '0;
    stream_counter = '0;
    for (int stream = 0; stream < 4; stream++) begin
      for (int k = 0; k < 4; k++) begin
        if (end_order[2*k +: 2] == 2'(stream)) begin
          for (int t = 0; t < 12; t++) begin
            stream_best_bit[12*stream + t] = stream_best_bit[12*stream + t] | best_bit_next[12*k + t];
            stream_counter[12*stream + t] = stream_counter[12*stream + t] | counter_next[12*k + t];
          end
        end
      end
    end
  end

  msd_det_hold #(
    .WIDTH(48 * (NUM_BRANCHES + 1))
  ) u_counter (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[31]),
    .d({stream_best_bit, stream_counter}),
    .q({best_bit, counter})
  );

  // The tone's settings are taken along here, because the context holds them only through stage 32.
  msd_det_hold #(
    .WIDTH(32 * NUM_BRANCHES + 9)
  ) u_margin (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[32]),
    .d({end_last, end_user, end_const, margin_next}),
    .q({tone_last, tone_user, tone_const, margin})
  );

  // LLRs in stage 33. With g's bit 0 the LLR is rnd(P_x - P_g, 12), else rnd(P_g - P_x, 12), both
  // clipped to 31 in size; a bit that no valid branch contradicts is +-31. LLRs past nb stay 0.
  for (genvar x = 0; x < NUM_BRANCHES; x++) begin : gen_value
    assign favour_zero[x] = rounded(margin[x], margin[x][11]);
    assign favour_one[x] = -rounded(margin[x], margin[x][11] & (|margin[x][10:0]));
  end

  assign bit_count = (tone_const == 3'd0) ? 4'd1 : {tone_const, 1'b0};

  for (genvar b = 0; b < 48; b++) begin : gen_llr
    always_comb begin
      out_next[b] = '0;
      if (4'(b % 12) < bit_count) begin
        if (counter[b] == '0) begin
          out_next[b] = best_bit[b] ? -6'sd31 : 6'sd31;
        end else begin
          for (int x = 0; x < NUM_BRANCHES; x++) begin
            if (counter[b][x]) begin
              out_next[b] = out_next[b] | (best_bit[b] ? favour_one[x] : favour_zero[x]);
            end
          end
        end
      end
    end
  end

  msd_det_hold #(
    .WIDTH(294)
  ) u_out (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[33]),
    .d({tone_last, tone_user, out_next}),
    .q({out_last, out_user, out_llr})
  );

endmodule
