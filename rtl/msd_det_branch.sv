// One candidate branch: layers 2, 1 and 0 are cancelled, scaled by their reciprocal and sliced, and the
// squared distance of all four layers is summed and multiplied by the LLR scale. Layer 2 comes from the
// shared W2 and the direction terms of G23. A bank of four 12x7 multipliers forms the R products, and a
// pair of 21x13 multipliers the reciprocal products and the squares. Both are shared by stage as below.
// The stages that use one unit differ modulo 8, so, with issues a whole number of frames apart, two tones
// never meet on it. The wide pair forms four partial products on the halves of both operands and sums
// them in the next stage. The scale product has its own multiplier, also split in four.
//
//   stage  bank      adders                  wide pair
//   12               s2 = W2 - 2 G23 delta
//   13     R33 c3    slice layer 2
//   14     R12 c2    e3
//   15               z1                      e3 squared
//   16                                       z1 rinv1
//   17     R22 c2    z2, energy
//   18     R02 c2    slice layer 1, e2
//   19     R01 c1    W0                      e2 squared
//   20     R11 c1    z0
//   21               e1, energy              z0 rinv0
//   22                                       e1 squared
//   23               slice layer 0
//   24     R00 c0    energy
//   25               e0
//   26                                       e0 squared
//   28               distance
//   29               distance times scale
//   30               scaled distance
module msd_det_branch #(
  parameter int OFFSET_I = 0,
  parameter int OFFSET_Q = 0
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                entry,

  input  logic [6:0]          point_re,
  input  logic [6:0]          point_im,
  input  logic                point_valid,
  input  logic signed [25:0]  term_i_re,
  input  logic signed [25:0]  term_q_re,
  input  logic signed [25:0]  term_i_im,
  input  logic signed [25:0]  term_q_im,

  input  logic [2:0]          middle_const,
  input  logic [2:0]          late_const,
  input  logic signed [11:0]  bank_ra,
  input  logic signed [11:0]  bank_rb,
  input  logic [11:0]         wide_rinv,
  input  logic [15:0]         end_scale,

  input  logic signed [19:0]  u3_re,
  input  logic signed [19:0]  u3_im,
  input  logic signed [31:0]  w2_re,
  input  logic signed [31:0]  w2_im,
  input  logic signed [20:0]  z1_base_re,
  input  logic signed [20:0]  z1_base_im,
  input  logic signed [20:0]  z2_base_re,
  input  logic signed [20:0]  z2_base_im,
  input  logic signed [20:0]  z0_base_re,
  input  logic signed [20:0]  z0_base_im,

  output logic                valid,
  output logic [15:0]         distance,
  output logic [31:0]         scaled,
  output logic [47:0]         bits
);

  logic [30:9]        stage;
  logic signed [6:0]  c3_re;
  logic signed [6:0]  c3_im;
  logic               valid_first;
  logic               valid_middle;
  logic [11:0]        bits3_next;
  logic [11:0]        bits3_first;
  logic [11:0]        bits3_middle;
  logic [11:0]        bits3_late;

  logic signed [25:0] offset_re;
  logic signed [25:0] offset_im;

  logic signed [31:0] s2_re;
  logic signed [31:0] s2_im;
  logic signed [6:0]  c2_next_re;
  logic signed [6:0]  c2_next_im;
  logic [11:0]        bits2_next;
  logic signed [6:0]  c2_re;
  logic signed [6:0]  c2_im;
  logic [11:0]        bits2_first;
  logic [11:0]        bits2_middle;
  logic [11:0]        bits2_late;

  logic signed [6:0]  bank_a_re;
  logic signed [6:0]  bank_a_im;
  logic signed [6:0]  bank_b_re;
  logic signed [6:0]  bank_b_im;
  logic signed [18:0] m0;
  logic signed [18:0] m1;
  logic signed [18:0] m2;
  logic signed [18:0] m3;
  logic signed [20:0] product_re;
  logic signed [20:0] product_im;

  logic signed [20:0] z_next_re;
  logic signed [20:0] z_next_im;
  logic signed [20:0] z1_re;
  logic signed [20:0] z1_im;
  logic signed [20:0] z0_re;
  logic signed [20:0] z0_im;
  logic signed [20:0] z2_next_re;
  logic signed [20:0] z2_next_im;
  logic signed [20:0] z2_re;
  logic signed [20:0] z2_im;
  logic signed [20:0] w0_re;
  logic signed [20:0] w0_im;

  logic signed [21:0] e_base_re;
  logic signed [21:0] e_base_im;
  logic signed [21:0] e_re;
  logic signed [21:0] e_im;
  logic signed [11:0] e_round_re;
  logic signed [11:0] e_round_im;

  logic               wide_z;
  logic signed [20:0] wide_a_re;
  logic signed [20:0] wide_a_im;
  logic signed [12:0] wide_b_re;
  logic signed [12:0] wide_b_im;
  logic signed [16:0] wide_high_high [2];
  logic signed [18:0] wide_high_low [2];
  logic signed [16:0] wide_low_high [2];
  logic [16:0]        wide_low_low [2];
  logic signed [33:0] wide_sum [2];
  logic signed [33:0] wide_sum_re;
  logic signed [33:0] wide_sum_im;
  logic [15:0]        scale_part [4];

  logic [2:0]         slice_const;
  logic signed [6:0]  c_next_re;
  logic signed [6:0]  c_next_im;
  logic [11:0]        bits_next;
  logic signed [6:0]  c1_re;
  logic signed [6:0]  c1_im;
  logic [11:0]        bits1_first;
  logic [11:0]        bits1_late;
  logic signed [6:0]  c0_re;
  logic signed [6:0]  c0_im;
  logic [11:0]        bits0;


  logic [25:0]        energy_base;
  logic [25:0]        energy_sum;
  logic [25:0]        energy;
  logic [25:0]        energy_all;
  logic [15:0]        distance_next;
  logic [31:0]        scaled_next;

  function automatic logic signed [25:0] times(input logic signed [25:0] term, input int offset);
    if (offset > 0) begin
      return term;
    end
    if (offset < 0) begin
      return -term;
    end
    return 26'sd0;
  endfunction

  function automatic logic signed [11:0] saturate(input logic signed [21:0] value);
    logic signed [17:0] shifted;
    shifted = value[21:4];
    if (shifted > 18'sd2047) begin
      return 12'sd2047;
    end
    if (shifted < -18'sd2048) begin
      return -12'sd2048;
    end
    return shifted[11:0];
  endfunction

  // Own copy of the stage timing, entered in stage 8, so that the stage selects of the branches do not
  // share one driver.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= '0;
    end else begin
      stage <= {stage[29:9], entry};
    end
  end

  // first layer
  msd_det_bits u_bits3 (
    .level_re(point_re),
    .level_im(point_im),
    .constellation(middle_const),
    .bits(bits3_next)
  );

  msd_det_hold #(
    .WIDTH(27)
  ) u_first (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[10]),
    .d({bits3_next, point_valid, point_im, point_re}),
    .q({bits3_first, valid_first, c3_im, c3_re})
  );

  // -2 R delta of this branch's offset, for the R that the candidate list sends in this stage
  assign offset_re = times(term_i_re, OFFSET_I) + times(term_q_re, OFFSET_Q);
  assign offset_im = times(term_i_im, OFFSET_I) + times(term_q_im, OFFSET_Q);

  // layer 2
  always_ff @(posedge clk) begin
    s2_re <= w2_re + 32'(offset_re);
    s2_im <= w2_im + 32'(offset_im);
  end

  msd_det_slice u_slice2_re (
    .value(34'(s2_re)),
    .constellation(middle_const),
    .quadrature(1'b0),
    .level(c2_next_re)
  );

  msd_det_slice u_slice2_im (
    .value(34'(s2_im)),
    .constellation(middle_const),
    .quadrature(1'b1),
    .level(c2_next_im)
  );

  msd_det_bits u_bits2 (
    .level_re(c2_next_re),
    .level_im(c2_next_im),
    .constellation(middle_const),
    .bits(bits2_next)
  );

  // Bit 0 of a sliced real level is always 1, as every I level is odd, so c2_re, c1_re and bank_b_re
  // hold bits 6:1 and take bit 0 as a constant. Changed after the RTL freeze (cc66e05) because the
  // register comparison of whole sign-off run 17 showed synthesis removing these flip-flops, which the
  // comparison cannot pair with a constant.
  always_ff @(posedge clk) begin
    assert (c2_next_re[0] && c_next_re[0]);
  end

  msd_det_hold #(
    .WIDTH(25)
  ) u_layer2 (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[13]),
    .d({bits2_next, c2_next_im, c2_next_re[6:1]}),
    .q({bits2_first, c2_im, c2_re[6:1]})
  );

  assign c2_re[0] = 1'b1;

  // R products, with the points set up a stage early
  always_ff @(posedge clk) begin
    case (1'b1)
      stage[12]: begin
        bank_a_re <= c3_re;
        bank_a_im <= c3_im;
      end
      stage[13]: begin
        bank_a_re <= c2_next_re;
        bank_a_im <= c2_next_im;
      end
      stage[18], stage[23]: begin
        bank_a_re <= c_next_re;
        bank_a_im <= c_next_im;
      end
      stage[19]: begin
        bank_a_re <= c1_re;
        bank_a_im <= c1_im;
      end
      default: begin
        bank_a_re <= c2_re;
        bank_a_im <= c2_im;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    case (1'b1)
      stage[13]: begin
        bank_b_re[6:1] <= c2_next_re[6:1];
        bank_b_im <= c2_next_im;
      end
      stage[18]: begin
        bank_b_re[6:1] <= c_next_re[6:1];
        bank_b_im <= c_next_im;
      end
      default: begin
        bank_b_re[6:1] <= c2_re[6:1];
        bank_b_im <= c2_im;
      end
    endcase
  end

  assign bank_b_re[0] = 1'b1;

  always_ff @(posedge clk) begin
    m0 <= bank_ra * bank_a_re;
    m1 <= bank_rb * bank_a_im;
    m2 <= bank_ra * bank_b_im;
    m3 <= bank_rb * bank_b_re;
  end

  assign product_re = 21'(m0) - 21'(m1);
  assign product_im = 21'(m2) + 21'(m3);

  // cancellation of layers 1 (stage 15) and 0 (stage 20)
  assign z_next_re = (stage[15] ? z1_base_re + 21'(offset_re) : w0_re) - product_re;
  assign z_next_im = (stage[15] ? z1_base_im + 21'(offset_im) : w0_im) - product_im;

  msd_det_hold #(
    .WIDTH(42)
  ) u_z1 (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[15]),
    .d({z_next_im, z_next_re}),
    .q({z1_im, z1_re})
  );

  msd_det_hold #(
    .WIDTH(42)
  ) u_z0 (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[20]),
    .d({z_next_im, z_next_re}),
    .q({z0_im, z0_re})
  );

  assign z2_next_re = z2_base_re + 21'(offset_re);
  assign z2_next_im = z2_base_im + 21'(offset_im);

  msd_det_hold #(
    .WIDTH(42)
  ) u_z2 (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[17]),
    .d({z2_next_im, z2_next_re}),
    .q({z2_im, z2_re})
  );

  always_ff @(posedge clk) begin
    w0_re <= z0_base_re + 21'(offset_re) - product_re;
    w0_im <= z0_base_im + 21'(offset_im) - product_im;
  end

  // Errors e_k = z_k - R_kk c_k, rounded to S(12,4). The z_k and the rounding half are set up a stage
  // early, so that only the product is subtracted.
  always_ff @(posedge clk) begin
    case (1'b1)
      stage[13]: begin
        e_base_re <= 22'(u3_re) + 22'sd8;
        e_base_im <= 22'(u3_im) + 22'sd8;
      end
      stage[17]: begin
        e_base_re <= 22'(z2_next_re) + 22'sd8;
        e_base_im <= 22'(z2_next_im) + 22'sd8;
      end
      stage[20]: begin
        e_base_re <= 22'(z1_re) + 22'sd8;
        e_base_im <= 22'(z1_im) + 22'sd8;
      end
      default: begin
        e_base_re <= 22'(z0_re) + 22'sd8;
        e_base_im <= 22'(z0_im) + 22'sd8;
      end
    endcase
  end

  assign e_re = e_base_re - 22'(m0);
  assign e_im = e_base_im - 22'(m1);
  assign e_round_re = saturate(e_re);
  assign e_round_im = saturate(e_im);

  // wide pair
  always_ff @(posedge clk) begin
    wide_z <= stage[14] | stage[19];
  end

  always_ff @(posedge clk) begin
    if (wide_z) begin
      wide_a_re <= z_next_re;
      wide_a_im <= z_next_im;
      wide_b_re <= {1'b0, wide_rinv};
      wide_b_im <= {1'b0, wide_rinv};
    end else begin
      wide_a_re <= 21'(e_round_re);
      wide_a_im <= 21'(e_round_im);
      wide_b_re <= 13'(e_round_re);
      wide_b_im <= 13'(e_round_im);
    end
  end

  // The left operand splits at bit 10 and the right one at bit 7, the lower halves unsigned.
  for (genvar p = 0; p < 2; p++) begin : gen_wide
    logic signed [20:0] left;
    logic signed [12:0] right;

    assign left = (p == 0) ? wide_a_re : wide_a_im;
    assign right = (p == 0) ? wide_b_re : wide_b_im;

    always_ff @(posedge clk) begin
      wide_high_high[p] <= $signed(left[20:10]) * $signed(right[12:7]);
      wide_high_low[p] <= $signed(left[20:10]) * $signed({1'b0, right[6:0]});
      wide_low_high[p] <= $signed({1'b0, left[9:0]}) * $signed(right[12:7]);
      wide_low_low[p] <= left[9:0] * right[6:0];
    end

    always_ff @(posedge clk) begin
      wide_sum[p] <= (34'(wide_high_high[p]) <<< 17) + (34'(wide_high_low[p]) <<< 10) + (34'(wide_low_high[p]) <<< 7) + 34'(wide_low_low[p]);
    end
  end

  assign wide_sum_re = wide_sum[0];
  assign wide_sum_im = wide_sum[1];

  // slicing of layers 1 (stage 18) and 0 (stage 23)
  assign slice_const = late_const;

  msd_det_slice u_slice_re (
    .value(wide_sum_re),
    .constellation(slice_const),
    .quadrature(1'b0),
    .level(c_next_re)
  );

  msd_det_slice u_slice_im (
    .value(wide_sum_im),
    .constellation(slice_const),
    .quadrature(1'b1),
    .level(c_next_im)
  );

  msd_det_bits u_bits (
    .level_re(c_next_re),
    .level_im(c_next_im),
    .constellation(slice_const),
    .bits(bits_next)
  );

  msd_det_hold #(
    .WIDTH(37)
  ) u_layer1 (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[18]),
    .d({bits2_first, bits_next, c_next_im, c_next_re[6:1]}),
    .q({bits2_middle, bits1_first, c1_im, c1_re[6:1]})
  );

  assign c1_re[0] = 1'b1;

  msd_det_hold #(
    .WIDTH(26)
  ) u_layer0 (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[23]),
    .d({bits_next, c_next_im, c_next_re}),
    .q({bits0, c0_im, c0_re})
  );

  // energy: e3 squared in stage 17, e2 in 21, e1 in 24, e0 in 28, with the rounding half first
  always_ff @(posedge clk) begin
    case (1'b1)
      stage[16]: energy_base <= 26'd8;
      stage[27]: energy_base <= energy_all;
      default: energy_base <= energy;
    endcase
  end

  assign energy_sum = energy_base + 26'(wide_sum_re) + 26'(wide_sum_im);
  assign distance_next = (|energy_sum[25:20]) ? 16'hFFFF : energy_sum[19:4];

  // scale product in stage 29 on the byte halves of the distance and the scale
  always_ff @(posedge clk) begin
    scale_part[0] <= distance[7:0] * end_scale[7:0];
    scale_part[1] <= distance[7:0] * end_scale[15:8];
    scale_part[2] <= distance[15:8] * end_scale[7:0];
    scale_part[3] <= distance[15:8] * end_scale[15:8];
  end

  assign scaled_next = 32'(scale_part[0]) + (32'(scale_part[1]) << 8) + (32'(scale_part[2]) << 8) + (32'(scale_part[3]) << 16);

  msd_det_hold #(
    .WIDTH(26)
  ) u_energy (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[17] | stage[21]),
    .d(energy_sum),
    .q(energy)
  );

  msd_det_hold #(
    .WIDTH(26)
  ) u_energy_all (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[24]),
    .d(energy_sum),
    .q(energy_all)
  );

  // bit chains towards the select unit
  msd_det_hold #(
    .WIDTH(13)
  ) u_first_middle (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[18]),
    .d({bits3_first, valid_first}),
    .q({bits3_middle, valid_middle})
  );

  msd_det_hold #(
    .WIDTH(37)
  ) u_late (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[26]),
    .d({bits3_middle, valid_middle, bits2_middle, bits1_first}),
    .q({bits3_late, valid, bits2_late, bits1_late})
  );

  msd_det_hold #(
    .WIDTH(16)
  ) u_distance (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[28]),
    .d(distance_next),
    .q(distance)
  );

  msd_det_hold #(
    .WIDTH(32)
  ) u_scaled (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[30]),
    .d(scaled_next),
    .q(scaled)
  );

  assign bits = {bits3_late, bits2_late, bits1_late, bits0};

endmodule
