// Rotation y = Q^H x of the received vector, first-detected layer first. Eight multipliers form two complex
// products a cycle, so each y_k takes two cycles (rows 0 and 1, then rows 2 and 3), and y_3, y_2, y_1, y_0
// are ready in stages 5, 7, 9 and 11. Q is read straight from the context, which holds through stage 7.
// y_component gives the I part of y_k in the stage it is ready and the Q part in the next, the order in
// which the normalization takes them.
module msd_det_rotate (
  input  logic                clk,
  input  logic                scan_en,
  input  logic [10:1]         stage,
  input  logic [95:0]         issue_x,
  input  logic [351:0]        ctx_q,
  output logic signed [13:0]  y_component
);

  logic               rotating;
  logic [95:0]        x_beat;
  logic [2:0]         pair;
  logic [2:0]         group;
  logic [43:0]        q_pair;
  logic signed [22:0] product_rr [2];
  logic signed [22:0] product_ii [2];
  logic signed [22:0] product_ri [2];
  logic signed [22:0] product_ir [2];
  logic               first_half;
  logic signed [25:0] sum_re;
  logic signed [25:0] sum_im;
  logic               y_load;
  logic signed [13:0] y_im;

  function automatic logic signed [13:0] saturate(input logic signed [25:0] sum);
    logic signed [15:0] shifted;
    shifted = sum[25:10];
    if (shifted > 16'sd8191) begin
      return 14'sd8191;
    end
    if (shifted < -16'sd8192) begin
      return -14'sd8192;
    end
    return shifted[13:0];
  endfunction

  // The beat is taken in every cycle outside a rotation, so the issue cycle needs no enable.
  assign rotating = |stage[7:1];

  always_ff @(posedge clk) begin
    if (rotating) begin
      x_beat <= {x_beat[47:0], x_beat[95:48]};
    end else begin
      x_beat <= issue_x;
    end
  end

  // Pair p (stage p, issue cycle for p = 0) holds entries 4k + 2h and 4k + 2h + 1, k = 3 - p/2, h = p%2.
  always_comb begin
    pair = 3'd0;
    for (int t = 1; t < 8; t++) begin
      if (stage[t]) begin
        pair = 3'(t);
      end
    end
  end

  assign group = pair ^ 3'd6;

  always_ff @(posedge clk) begin
    q_pair <= ctx_q[44 * int'(group) +: 44];
  end

  // conj(q) x per row
  for (genvar j = 0; j < 2; j++) begin : gen_row
    logic signed [10:0] q_re;
    logic signed [10:0] q_im;
    logic signed [11:0] x_re;
    logic signed [11:0] x_im;

    assign q_re = q_pair[22*j +: 11];
    assign q_im = q_pair[22*j+11 +: 11];
    assign x_re = x_beat[24*j +: 12];
    assign x_im = x_beat[24*j+12 +: 12];

    always_ff @(posedge clk) begin
      product_rr[j] <= q_re * x_re;
      product_ii[j] <= q_im * x_im;
      product_ri[j] <= q_re * x_im;
      product_ir[j] <= q_im * x_re;
    end
  end

  // Rows 0 and 1 start the sum with the rounding half, rows 2 and 3 complete it.
  assign first_half = stage[2] | stage[4] | stage[6] | stage[8];

  always_ff @(posedge clk) begin
    sum_re <= (first_half ? 26'sd512 : sum_re) + 26'(product_rr[0]) + 26'(product_ii[0]) + 26'(product_rr[1]) + 26'(product_ii[1]);
    sum_im <= (first_half ? 26'sd512 : sum_im) + 26'(product_ri[0]) - 26'(product_ir[0]) + 26'(product_ri[1]) - 26'(product_ir[1]);
  end

  assign y_load = stage[4] | stage[6] | stage[8] | stage[10];

  msd_det_hold #(
    .WIDTH(14)
  ) u_y_im (
    .clk(clk),
    .scan_en(scan_en),
    .load(y_load),
    .d(saturate(sum_im)),
    .q(y_im)
  );

  always_ff @(posedge clk) begin
    y_component <= y_load ? saturate(sum_re) : y_im;
  end

endmodule
