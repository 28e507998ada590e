// Candidate list of the first-detected layer and the products that all branches share. s3 = u3 rinv3 is
// sliced into the nearest point a and a direction per component, and branch b takes a plus twice its
// offset times the direction. Because a branch's point is a + 2 delta, its layer-3 terms split into a
// shared product with a and small multiples of R that each branch adds itself: we form here
// W2 = (u2 - R23 a) rinv2, the bases Z_k = u_k - R_k3 a for k = 1, 2, 0, and the terms -2 R s of each
// component's direction s, which a branch adds times its offset. Layer 2 of a branch thus needs no
// multiplier of its own.
module msd_det_candidates #(
  parameter int NUM_BRANCHES = 4
) (
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic [17:4]                       stage,

  input  logic [2:0]                        front_const,
  input  logic [11:0]                       front_rinv2,
  input  logic [11:0]                       front_rinv3,
  input  logic [23:0]                       front_r23,
  input  logic [23:0]                       middle_r13,
  input  logic [23:0]                       middle_r23,
  input  logic [23:0]                       middle_r03,
  input  logic [23:0]                       late_r03,

  input  logic signed [19:0]                u_now,
  input  logic signed [19:0]                u2_re,
  input  logic signed [19:0]                u2_im,
  input  logic signed [19:0]                u1_re,
  input  logic signed [19:0]                u1_im,
  input  logic signed [19:0]                u0_re,
  input  logic signed [19:0]                u0_im,

  output logic [NUM_BRANCHES-1:0][6:0]      point_re,
  output logic [NUM_BRANCHES-1:0][6:0]      point_im,
  output logic [NUM_BRANCHES-1:0]           point_valid,

  output logic signed [25:0]                term_i_re,
  output logic signed [25:0]                term_q_re,
  output logic signed [25:0]                term_i_im,
  output logic signed [25:0]                term_q_im,
  output logic signed [31:0]                w2_re,
  output logic signed [31:0]                w2_im,
  output logic signed [20:0]                z1_re,
  output logic signed [20:0]                z1_im,
  output logic signed [20:0]                z2_re,
  output logic signed [20:0]                z2_im,
  output logic signed [20:0]                z0_re,
  output logic signed [20:0]                z0_im
);

  // branch offsets in I and Q
  function automatic int offset_i(input int branch);
    case (branch)
      1, 3, 7: return 1;
      4, 6: return -1;
      default: return 0;
    endcase
  endfunction

  function automatic int offset_q(input int branch);
    case (branch)
      2, 3, 6: return 1;
      5, 7: return -1;
      default: return 0;
    endcase
  endfunction

  logic signed [19:0] r23_operand;
  logic [11:0]        rinv_operand;
  logic signed [19:0] reciprocal_a;
  logic signed [16:0] reciprocal_part_high [2];
  logic [15:0]        reciprocal_part_low [2];
  logic signed [23:0] g23_re;
  logic signed [23:0] g23_im;
  logic signed [31:0] reciprocal_product;
  logic signed [30:0] u2_rinv2_re;

  logic [2:0]         slice_const;
  logic signed [6:0]  level;
  logic signed [6:0]  outer;
  logic               top;
  logic               bottom;
  logic               direction;
  logic signed [6:0]  a_re;
  logic signed [6:0]  a_im;
  logic               direction_re;
  logic               direction_im;
  logic               direction_re_held;
  logic               direction_im_held;
  logic signed [23:0] term_re;
  logic signed [23:0] term_im;

  logic signed [23:0] shared_a_next;
  logic signed [23:0] shared_b_next;
  logic signed [23:0] shared_a_left;
  logic signed [23:0] shared_b_left;
  logic signed [6:0]  shared_a_right;
  logic signed [6:0]  shared_b_right;
  logic signed [18:0] shared_a_high;
  logic signed [19:0] shared_a_low;
  logic signed [18:0] shared_b_high;
  logic signed [19:0] shared_b_low;
  logic signed [30:0] shared_a;
  logic signed [30:0] shared_b;
  logic signed [30:0] held_a;
  logic signed [30:0] held_b;
  logic signed [31:0] w2_re_next;
  logic signed [31:0] w2_im_next;

  logic signed [20:0] base_u;
  logic               base_quadrature;
  logic signed [20:0] base_next;

  logic [NUM_BRANCHES-1:0][6:0] point_next;
  logic [NUM_BRANCHES-1:0]      valid_next;
  logic [NUM_BRANCHES-1:0]      valid_re;

  // Reciprocal products: G23 = R23 rinv2 (stages 4, 5), s3 = u3 rinv3 (6, 7), u2 rinv2 (8, 9), each as
  // four partial products on the halves of both operands and their sum a stage later. The context
  // operands are set up a stage early, so only u_now passes a select on its way in.
  always_ff @(posedge clk) begin
    r23_operand <= stage[4] ? 20'(signed'(front_r23[23:12])) : 20'(signed'(front_r23[11:0]));
    rinv_operand <= (stage[5] | stage[6]) ? front_rinv3 : front_rinv2;
  end

  assign reciprocal_a = (stage[4] | stage[5]) ? r23_operand : u_now;

  always_ff @(posedge clk) begin
    reciprocal_part_high[0] <= $signed(reciprocal_a[19:10]) * $signed({1'b0, rinv_operand[5:0]});
    reciprocal_part_high[1] <= $signed(reciprocal_a[19:10]) * $signed({1'b0, rinv_operand[11:6]});
    reciprocal_part_low[0] <= reciprocal_a[9:0] * rinv_operand[5:0];
    reciprocal_part_low[1] <= reciprocal_a[9:0] * rinv_operand[11:6];
  end

  always_ff @(posedge clk) begin
    reciprocal_product <= (32'(reciprocal_part_high[1]) <<< 16) + (32'(reciprocal_part_high[0]) <<< 10) + (32'(reciprocal_part_low[1]) << 6) + 32'(reciprocal_part_low[0]);
  end

  msd_det_hold #(
    .WIDTH(24)
  ) u_g23_re (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[6]),
    .d(reciprocal_product[23:0]),
    .q(g23_re)
  );

  msd_det_hold #(
    .WIDTH(24)
  ) u_g23_im (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[7]),
    .d(reciprocal_product[23:0]),
    .q(g23_im)
  );

  msd_det_hold #(
    .WIDTH(31)
  ) u_u2_rinv2 (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[10]),
    .d(reciprocal_product[30:0]),
    .q(u2_rinv2_re)
  );

  // slicing of s3, I in stage 8 and Q in stage 9, past the end of the front window
  msd_det_hold #(
    .WIDTH(3)
  ) u_slice_const (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[7]),
    .d(front_const),
    .q(slice_const)
  );

  msd_det_slice u_slice (
    .value(34'(reciprocal_product)),
    .constellation(slice_const),
    .quadrature(stage[9]),
    .level(level)
  );

  // edges of the constellation, L - 1 = 2^half - 1 with BPSK taking the QPSK I levels
  assign outer = (slice_const == 3'd0) ? 7'sd1 : (7'sd1 <<< slice_const) - 7'sd1;
  assign top = level == outer;
  assign bottom = level == -outer;
  assign direction = bottom | (~top & reciprocal_product[16]);

  msd_det_hold #(
    .WIDTH(8)
  ) u_first_re (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[8]),
    .d({level, direction}),
    .q({a_re, direction_re})
  );

  msd_det_hold #(
    .WIDTH(8)
  ) u_first_im (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[9]),
    .d({level, direction}),
    .q({a_im, direction_im})
  );

  // Branch points. An offset along the direction always stays inside the constellation (the direction
  // points inward at an edge); one against it leaves where a is on an edge. BPSK takes no Q offset.
  for (genvar b = 0; b < NUM_BRANCHES; b++) begin : gen_branch
    localparam int OFFSET_I = offset_i(b);
    localparam int OFFSET_Q = offset_q(b);

    always_comb begin
      if (stage[8]) begin
        point_next[b] = level + ((OFFSET_I == 0) ? 7'sd0 : (((OFFSET_I > 0) == direction) ? 7'sd2 : -7'sd2));
        valid_next[b] = (OFFSET_I >= 0) | (~top & ~bottom);
      end else begin
        point_next[b] = level + ((OFFSET_Q == 0) ? 7'sd0 : (((OFFSET_Q > 0) == direction) ? 7'sd2 : -7'sd2));
        valid_next[b] = valid_re[b] & ((OFFSET_Q == 0) | ((slice_const != 3'd0) & ((OFFSET_Q > 0) | (~top & ~bottom))));
      end
    end
  end

  msd_det_hold #(
    .WIDTH(8*NUM_BRANCHES)
  ) u_points_re (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[8]),
    .d({valid_next, point_next}),
    .q({valid_re, point_re})
  );

  msd_det_hold #(
    .WIDTH(8*NUM_BRANCHES)
  ) u_points_im (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[9]),
    .d({valid_next, point_next}),
    .q({point_valid, point_im})
  );

  // Shared products with a: G23 a (stages 9, 10), then R13 a, R23 a, R03 a, the I part before the Q part.
  // All operands are set up a stage early.
  always_comb begin
    case (1'b1)
      stage[8]: begin
        shared_a_next = g23_re;
        shared_b_next = g23_im;
      end
      stage[9]: begin
        shared_a_next = g23_im;
        shared_b_next = g23_re;
      end
      stage[10]: begin
        shared_a_next = 24'(signed'(middle_r13[11:0]));
        shared_b_next = 24'(signed'(middle_r13[23:12]));
      end
      stage[11]: begin
        shared_a_next = 24'(signed'(middle_r13[23:12]));
        shared_b_next = 24'(signed'(middle_r13[11:0]));
      end
      stage[12]: begin
        shared_a_next = 24'(signed'(middle_r23[11:0]));
        shared_b_next = 24'(signed'(middle_r23[23:12]));
      end
      stage[13]: begin
        shared_a_next = 24'(signed'(middle_r23[23:12]));
        shared_b_next = 24'(signed'(middle_r23[11:0]));
      end
      stage[14]: begin
        shared_a_next = 24'(signed'(middle_r03[11:0]));
        shared_b_next = 24'(signed'(middle_r03[23:12]));
      end
      default: begin
        shared_a_next = 24'(signed'(middle_r03[23:12]));
        shared_b_next = 24'(signed'(middle_r03[11:0]));
      end
    endcase
  end

  // The right operands come straight from the slicer in stages 8 and 9 (I, then Q), then from its holds.
  always_ff @(posedge clk) begin
    shared_a_left <= shared_a_next;
    shared_b_left <= shared_b_next;
    shared_a_right <= (stage[8] | stage[9]) ? level : a_re;
    shared_b_right <= (stage[8] | stage[9]) ? level : a_im;
  end

  // Each product is split at bit 12 of its left operand and summed where it is used.
  always_ff @(posedge clk) begin
    shared_a_high <= $signed(shared_a_left[23:12]) * shared_a_right;
    shared_a_low <= $signed({1'b0, shared_a_left[11:0]}) * shared_a_right;
    shared_b_high <= $signed(shared_b_left[23:12]) * shared_b_right;
    shared_b_low <= $signed({1'b0, shared_b_left[11:0]}) * shared_b_right;
  end

  assign shared_a = (31'(shared_a_high) <<< 12) + 31'(shared_a_low);
  assign shared_b = (31'(shared_b_high) <<< 12) + 31'(shared_b_low);

  msd_det_hold #(
    .WIDTH(62)
  ) u_held (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[10]),
    .d({shared_b, shared_a}),
    .q({held_b, held_a})
  );

  // Direction terms for the branches, one R a stage: G23 in stage 11, R13 in 14, R23 in 16, R03 in 18.
  // Branch b adds dI_b term_i + dQ_b term_q to the component, which is -2 R delta_b.
  msd_det_hold #(
    .WIDTH(2)
  ) u_direction (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[10]),
    .d({direction_im, direction_re}),
    .q({direction_im_held, direction_re_held})
  );

  // R is picked a stage before its terms are formed
  always_ff @(posedge clk) begin
    case (1'b1)
      stage[10]: begin
        term_re <= g23_re;
        term_im <= g23_im;
      end
      stage[13]: begin
        term_re <= 24'(signed'(middle_r13[11:0]));
        term_im <= 24'(signed'(middle_r13[23:12]));
      end
      stage[15]: begin
        term_re <= 24'(signed'(middle_r23[11:0]));
        term_im <= 24'(signed'(middle_r23[23:12]));
      end
      default: begin
        term_re <= 24'(signed'(late_r03[11:0]));
        term_im <= 24'(signed'(late_r03[23:12]));
      end
    endcase
  end

  always_ff @(posedge clk) begin
    term_i_re <= direction_re_held ? -(26'(term_re) <<< 1) : 26'(term_re) <<< 1;
    term_q_re <= direction_im_held ? 26'(term_im) <<< 1 : -(26'(term_im) <<< 1);
    term_i_im <= direction_re_held ? -(26'(term_im) <<< 1) : 26'(term_im) <<< 1;
    term_q_im <= direction_im_held ? -(26'(term_re) <<< 1) : 26'(term_re) <<< 1;
  end

  // W2 = u2 rinv2 - G23 a, in stage 11
  assign w2_re_next = u2_rinv2_re - held_a + shared_a;
  assign w2_im_next = reciprocal_product - held_b - shared_b;

  msd_det_hold #(
    .WIDTH(64)
  ) u_w2 (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[11]),
    .d({w2_im_next, w2_re_next}),
    .q({w2_im, w2_re})
  );

  // Z bases, one component a stage from stage 12, with the component picked a stage early
  always_ff @(posedge clk) begin
    case (1'b1)
      stage[11]: base_u <= 21'(u1_re);
      stage[12]: base_u <= 21'(u1_im);
      stage[13]: base_u <= 21'(u2_re);
      stage[14]: base_u <= 21'(u2_im);
      stage[15]: base_u <= 21'(u0_re);
      default: base_u <= 21'(u0_im);
    endcase
  end

  assign base_quadrature = stage[13] | stage[15] | stage[17];
  assign base_next = base_quadrature ? base_u - 21'(shared_a) - 21'(shared_b) : base_u - 21'(shared_a) + 21'(shared_b);

  msd_det_hold #(
    .WIDTH(21)
  ) u_z1_re (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[12]),
    .d(base_next),
    .q(z1_re)
  );

  msd_det_hold #(
    .WIDTH(21)
  ) u_z1_im (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[13]),
    .d(base_next),
    .q(z1_im)
  );

  msd_det_hold #(
    .WIDTH(21)
  ) u_z2_re (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[14]),
    .d(base_next),
    .q(z2_re)
  );

  msd_det_hold #(
    .WIDTH(21)
  ) u_z2_im (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[15]),
    .d(base_next),
    .q(z2_im)
  );

  msd_det_hold #(
    .WIDTH(21)
  ) u_z0_re (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[16]),
    .d(base_next),
    .q(z0_re)
  );

  msd_det_hold #(
    .WIDTH(21)
  ) u_z0_im (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[17]),
    .d(base_next),
    .q(z0_im)
  );

endmodule
