// Detection datapath: rotation by Q^H, normalization by 1/K, the candidate list of the first-detected
// layer, NUM_BRANCHES branches through layers 2, 1 and 0, and max-log LLRs in stream order. The pipeline
// never stalls and takes one tone a frame. Its units share multipliers across the stages of a frame,
// which relies on issues being a whole number of frames (8 cycles) apart, as the frame schedule gives.
module msd_detector #(
  parameter int NUM_BRANCHES = 4
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         issue,
  input  logic [95:0]  issue_x,
  input  logic [4:0]   issue_user,
  input  logic         issue_last,
  input  logic [2:0]   issue_const,
  input  logic [15:0]  issue_scale,

  input  logic [351:0] ctx_q,
  input  logic [47:0]  ctx_rdiag,
  input  logic [143:0] ctx_roff,
  input  logic [47:0]  ctx_rinv,
  input  logic [7:0]   ctx_order,

  output logic         out_valid,
  output logic [287:0] out_llr,
  output logic [4:0]   out_user,
  output logic         out_last
);

  localparam int DETECT_LATENCY = 34;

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

  logic [DETECT_LATENCY:1] stage;

  logic [2:0]          front_const;
  logic [11:0]         front_rinv2;
  logic [11:0]         front_rinv3;
  logic [23:0]         front_r23;
  logic [2:0]          middle_const;
  logic [23:0]         middle_r13;
  logic [23:0]         middle_r23;
  logic [23:0]         middle_r03;
  logic [2:0]          late_const;
  logic [23:0]         late_r03;
  logic [2:0]          end_const;
  logic [15:0]         end_scale;
  logic [7:0]          end_order;
  logic [4:0]          end_user;
  logic                end_last;
  logic [11:0]         bank_ra;
  logic [11:0]         bank_rb;
  logic [11:0]         wide_rinv;

  logic signed [13:0]  y_component;
  logic signed [19:0]  u_now;
  logic signed [19:0]  u3_re;
  logic signed [19:0]  u3_im;
  logic signed [19:0]  u2_re;
  logic signed [19:0]  u2_im;
  logic signed [19:0]  u1_re;
  logic signed [19:0]  u1_im;
  logic signed [19:0]  u0_re;
  logic signed [19:0]  u0_im;

  logic [NUM_BRANCHES-1:0][6:0]  point_re;
  logic [NUM_BRANCHES-1:0][6:0]  point_im;
  logic [NUM_BRANCHES-1:0]       point_valid;
  logic signed [25:0]            term_i_re;
  logic signed [25:0]            term_q_re;
  logic signed [25:0]            term_i_im;
  logic signed [25:0]            term_q_im;
  logic signed [31:0]            w2_re;
  logic signed [31:0]            w2_im;
  logic signed [20:0]            z1_base_re;
  logic signed [20:0]            z1_base_im;
  logic signed [20:0]            z2_base_re;
  logic signed [20:0]            z2_base_im;
  logic signed [20:0]            z0_base_re;
  logic signed [20:0]            z0_base_im;

  logic [NUM_BRANCHES-1:0]       branch_valid;
  logic [NUM_BRANCHES-1:0][15:0] branch_distance;
  logic [NUM_BRANCHES-1:0][31:0] branch_scaled;
  logic [NUM_BRANCHES-1:0][47:0] branch_bits;

  msd_det_context #(
    .STAGES(DETECT_LATENCY)
  ) u_context (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .issue(issue),
    .issue_user(issue_user),
    .issue_last(issue_last),
    .issue_const(issue_const),
    .issue_scale(issue_scale),
    .ctx_rdiag(ctx_rdiag),
    .ctx_roff(ctx_roff),
    .ctx_rinv(ctx_rinv),
    .ctx_order(ctx_order),
    .stage(stage),
    .front_const(front_const),
    .front_rinv2(front_rinv2),
    .front_rinv3(front_rinv3),
    .front_r23(front_r23),
    .middle_const(middle_const),
    .middle_r13(middle_r13),
    .middle_r23(middle_r23),
    .middle_r03(middle_r03),
    .late_const(late_const),
    .late_r03(late_r03),
    .end_const(end_const),
    .end_scale(end_scale),
    .end_order(end_order),
    .end_user(end_user),
    .end_last(end_last),
    .bank_ra(bank_ra),
    .bank_rb(bank_rb),
    .wide_rinv(wide_rinv)
  );

  msd_det_rotate u_rotate (
    .clk(clk),
    .stage(stage[7:1]),
    .issue_x(issue_x),
    .ctx_q(ctx_q),
    .y_component(y_component)
  );

  msd_det_normalize u_normalize (
    .clk(clk),
    .scan_en(scan_en),
    .stage(stage[13:3]),
    .front_const(front_const),
    .y_component(y_component),
    .u_now(u_now),
    .u3_re(u3_re),
    .u3_im(u3_im),
    .u2_re(u2_re),
    .u2_im(u2_im),
    .u1_re(u1_re),
    .u1_im(u1_im),
    .u0_re(u0_re),
    .u0_im(u0_im)
  );

  msd_det_candidates #(
    .NUM_BRANCHES(NUM_BRANCHES)
  ) u_candidates (
    .clk(clk),
    .scan_en(scan_en),
    .stage(stage[17:4]),
    .front_const(front_const),
    .front_rinv2(front_rinv2),
    .front_rinv3(front_rinv3),
    .front_r23(front_r23),
    .middle_r13(middle_r13),
    .middle_r23(middle_r23),
    .middle_r03(middle_r03),
    .late_r03(late_r03),
    .u_now(u_now),
    .u2_re(u2_re),
    .u2_im(u2_im),
    .u1_re(u1_re),
    .u1_im(u1_im),
    .u0_re(u0_re),
    .u0_im(u0_im),
    .point_re(point_re),
    .point_im(point_im),
    .point_valid(point_valid),
    .term_i_re(term_i_re),
    .term_q_re(term_q_re),
    .term_i_im(term_i_im),
    .term_q_im(term_q_im),
    .w2_re(w2_re),
    .w2_im(w2_im),
    .z1_re(z1_base_re),
    .z1_im(z1_base_im),
    .z2_re(z2_base_re),
    .z2_im(z2_base_im),
    .z0_re(z0_base_re),
    .z0_im(z0_base_im)
  );

  for (genvar b = 0; b < NUM_BRANCHES; b++) begin : gen_branch
    msd_det_branch #(
      .OFFSET_I(offset_i(b)),
      .OFFSET_Q(offset_q(b))
    ) u_branch (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .entry(stage[8]),
      .point_re(point_re[b]),
      .point_im(point_im[b]),
      .point_valid(point_valid[b]),
      .term_i_re(term_i_re),
      .term_q_re(term_q_re),
      .term_i_im(term_i_im),
      .term_q_im(term_q_im),
      .middle_const(middle_const),
      .late_const(late_const),
      .bank_ra(bank_ra),
      .bank_rb(bank_rb),
      .wide_rinv(wide_rinv),
      .end_scale(end_scale),
      .u3_re(u3_re),
      .u3_im(u3_im),
      .w2_re(w2_re),
      .w2_im(w2_im),
      .z1_base_re(z1_base_re),
      .z1_base_im(z1_base_im),
      .z2_base_re(z2_base_re),
      .z2_base_im(z2_base_im),
      .z0_base_re(z0_base_re),
      .z0_base_im(z0_base_im),
      .valid(branch_valid[b]),
      .distance(branch_distance[b]),
      .scaled(branch_scaled[b]),
      .bits(branch_bits[b])
    );
  end

  msd_det_select #(
    .NUM_BRANCHES(NUM_BRANCHES)
  ) u_select (
    .clk(clk),
    .scan_en(scan_en),
    .stage(stage[33:29]),
    .valid(branch_valid),
    .distance(branch_distance),
    .scaled(branch_scaled),
    .bits(branch_bits),
    .end_const(end_const),
    .end_order(end_order),
    .end_user(end_user),
    .end_last(end_last),
    .out_llr(out_llr),
    .out_user(out_user),
    .out_last(out_last)
  );

  assign out_valid = stage[DETECT_LATENCY];

endmodule
