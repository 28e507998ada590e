// Normalization u_k = y_k / K of the rotated vector. One multiplier takes the eight components in turn,
// I before Q and layer 3 first. It forms two partial products on the halves of 1/K, which the next stage
// adds with the rounding half. The latest component is also passed on unheld, where the reciprocal
// products of the candidate list take it.
module msd_det_normalize (
  input  logic                clk,
  input  logic                scan_en,
  input  logic [13:3]         stage,
  input  logic [2:0]          front_const,
  input  logic signed [13:0]  y_component,
  output logic signed [19:0]  u_now,
  output logic signed [19:0]  u3_re,
  output logic signed [19:0]  u3_im,
  output logic signed [19:0]  u2_re,
  output logic signed [19:0]  u2_im,
  output logic signed [19:0]  u1_re,
  output logic signed [19:0]  u1_im,
  output logic signed [19:0]  u0_re,
  output logic signed [19:0]  u0_im
);

  logic [15:0]        inverse_table;
  logic [15:0]        inverse;
  logic signed [22:0] part_high;
  logic signed [22:0] part_low;
  logic signed [31:0] product;

  // 1/K, U(16,10), for BPSK to 4096-QAM
  always_comb begin
    case (front_const)
      3'd0: inverse_table = 16'd1024;
      3'd1: inverse_table = 16'd1448;
      3'd2: inverse_table = 16'd3238;
      3'd3: inverse_table = 16'd6636;
      3'd4: inverse_table = 16'd13351;
      3'd5: inverse_table = 16'd26742;
      default: inverse_table = 16'd53503;
    endcase
  end

  msd_det_hold #(
    .WIDTH(16)
  ) u_inverse (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[3]),
    .d(inverse_table),
    .q(inverse)
  );

  always_ff @(posedge clk) begin
    part_high <= y_component * $signed({1'b0, inverse[15:8]});
    part_low <= y_component * $signed({1'b0, inverse[7:0]});
  end

  assign product = (32'(part_high) <<< 8) + 32'(part_low) + 32'sd1024;

  // |y| * 1/K stays below 2^30, so the 20-bit saturation never acts.
  always_ff @(posedge clk) begin
    u_now <= product[30:11];
  end

  msd_det_hold #(
    .WIDTH(20)
  ) u_u3_re (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[6]),
    .d(u_now),
    .q(u3_re)
  );

  msd_det_hold #(
    .WIDTH(20)
  ) u_u3_im (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[7]),
    .d(u_now),
    .q(u3_im)
  );

  msd_det_hold #(
    .WIDTH(20)
  ) u_u2_re (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[8]),
    .d(u_now),
    .q(u2_re)
  );

  msd_det_hold #(
    .WIDTH(20)
  ) u_u2_im (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[9]),
    .d(u_now),
    .q(u2_im)
  );

  msd_det_hold #(
    .WIDTH(20)
  ) u_u1_re (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[10]),
    .d(u_now),
    .q(u1_re)
  );

  msd_det_hold #(
    .WIDTH(20)
  ) u_u1_im (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[11]),
    .d(u_now),
    .q(u1_im)
  );

  msd_det_hold #(
    .WIDTH(20)
  ) u_u0_re (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[12]),
    .d(u_now),
    .q(u0_re)
  );

  msd_det_hold #(
    .WIDTH(20)
  ) u_u0_im (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[13]),
    .d(u_now),
    .q(u0_im)
  );

endmodule
