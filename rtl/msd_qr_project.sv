// Projection lane: one remaining column against the new Q column, one row a cycle
//
// A column starts with its inner product r = q^H v over four cycles, rounded to the working
// coefficient (frac 11) and to the stored R entry (frac 8). Six cycles after the start the same rows
// come back for the update v - rnd(r q, 10), and the updated rows are squared for the next layer's
// norm. A new column may start every four cycles. The rows are read at the start and seven cycles
// after it, the R entry leaves 7 cycles after the start, updated row i 10 + i cycles after it and the
// norm 17 cycles after it.
module msd_qr_project (
  input  logic               clk,
  input  logic               run,
  input  logic               start,
  input  logic signed [10:0] dot_q_re,
  input  logic signed [10:0] dot_q_im,
  input  logic signed [14:0] dot_v_re,
  input  logic signed [14:0] dot_v_im,
  input  logic signed [10:0] update_q_re,
  input  logic signed [10:0] update_q_im,
  input  logic signed [14:0] update_v_re,
  input  logic signed [14:0] update_v_im,
  output logic signed [11:0] r_re,
  output logic signed [11:0] r_im,
  output logic signed [14:0] v_re,
  output logic signed [14:0] v_im,
  output logic [27:0]        norm
);

  logic [11:1] started;

  always_ff @(posedge clk) begin
    if (run) begin
      started <= {started[10:1], start};
    end
  end

  // inner product
  // Each product is kept as two partial products of the low and high halves of v. The four parts of
  // a row are summed in the next cycle and accumulated in the one after.
  logic signed [8:0]  dot_v_re_low;
  logic signed [8:0]  dot_v_im_low;
  logic signed [17:0] dot_re_re_high;
  logic signed [17:0] dot_im_im_high;
  logic signed [17:0] dot_re_im_high;
  logic signed [17:0] dot_im_re_high;
  logic signed [19:0] dot_re_re_low;
  logic signed [19:0] dot_im_im_low;
  logic signed [19:0] dot_re_im_low;
  logic signed [19:0] dot_im_re_low;
  logic signed [28:0] row_re;
  logic signed [28:0] row_im;
  logic signed [28:0] sum_re;
  logic signed [28:0] sum_im;

  assign dot_v_re_low = {1'b0, dot_v_re[7:0]};
  assign dot_v_im_low = {1'b0, dot_v_im[7:0]};

  always_ff @(posedge clk) begin
    if (run) begin
      dot_re_re_high <= dot_q_re * $signed(dot_v_re[14:8]);
      dot_im_im_high <= dot_q_im * $signed(dot_v_im[14:8]);
      dot_re_im_high <= dot_q_re * $signed(dot_v_im[14:8]);
      dot_im_re_high <= dot_q_im * $signed(dot_v_re[14:8]);
      dot_re_re_low <= dot_q_re * dot_v_re_low;
      dot_im_im_low <= dot_q_im * dot_v_im_low;
      dot_re_im_low <= dot_q_re * dot_v_im_low;
      dot_im_re_low <= dot_q_im * dot_v_re_low;
      row_re <= (29'(dot_re_re_high) <<< 8) + 29'(dot_re_re_low) + (29'(dot_im_im_high) <<< 8) +
                29'(dot_im_im_low);
      row_im <= (29'(dot_re_im_high) <<< 8) + 29'(dot_re_im_low) - (29'(dot_im_re_high) <<< 8) -
                29'(dot_im_re_low);
      sum_re <= (started[2] ? 29'sd512 : sum_re) + row_re;
      sum_im <= (started[2] ? 29'sd512 : sum_im) + row_im;
    end
  end

  // coefficients
  function automatic logic signed [16:0] clamp_coefficient(logic signed [28:0] sum);
    logic signed [18:0] scaled;
    scaled = 19'(sum >>> 10);
    if (scaled > 19'sd65535) begin
      return 17'sd65535;
    end
    if (scaled < -19'sd65536) begin
      return -17'sd65536;
    end
    return scaled[16:0];
  endfunction

  function automatic logic signed [11:0] clamp_entry(logic signed [16:0] coefficient);
    logic signed [17:0] scaled;
    scaled = (18'(coefficient) + 18'sd4) >>> 3;
    if (scaled > 18'sd2047) begin
      return 12'sd2047;
    end
    if (scaled < -18'sd2048) begin
      return -12'sd2048;
    end
    return scaled[11:0];
  endfunction

  logic signed [16:0] coefficient_re;
  logic signed [16:0] coefficient_im;

  always_ff @(posedge clk) begin
    if (run && started[6]) begin
      coefficient_re <= clamp_coefficient(sum_re);
      coefficient_im <= clamp_coefficient(sum_im);
    end
  end

  assign r_re = clamp_entry(coefficient_re);
  assign r_im = clamp_entry(coefficient_im);

  // update, with the products split over the low and high halves of q as above
  logic signed [6:0]  update_q_re_low;
  logic signed [6:0]  update_q_im_low;
  logic signed [21:0] update_re_re_high;
  logic signed [21:0] update_im_im_high;
  logic signed [21:0] update_re_im_high;
  logic signed [21:0] update_im_re_high;
  logic signed [23:0] update_re_re_low;
  logic signed [23:0] update_im_im_low;
  logic signed [23:0] update_re_im_low;
  logic signed [23:0] update_im_re_low;
  logic signed [14:0] old_re;
  logic signed [14:0] old_im;
  logic signed [29:0] base_re;
  logic signed [29:0] base_im;
  logic signed [29:0] product_re;
  logic signed [29:0] product_im;
  logic signed [29:0] residual_re;
  logic signed [29:0] residual_im;

  assign update_q_re_low = {1'b0, update_q_re[5:0]};
  assign update_q_im_low = {1'b0, update_q_im[5:0]};

  always_ff @(posedge clk) begin
    if (run) begin
      update_re_re_high <= coefficient_re * $signed(update_q_re[10:6]);
      update_im_im_high <= coefficient_im * $signed(update_q_im[10:6]);
      update_re_im_high <= coefficient_re * $signed(update_q_im[10:6]);
      update_im_re_high <= coefficient_im * $signed(update_q_re[10:6]);
      update_re_re_low <= coefficient_re * update_q_re_low;
      update_im_im_low <= coefficient_im * update_q_im_low;
      update_re_im_low <= coefficient_re * update_q_im_low;
      update_im_re_low <= coefficient_im * update_q_re_low;
      old_re <= update_v_re;
      old_im <= update_v_im;
      product_re <= (30'(update_re_re_high) <<< 6) + 30'(update_re_re_low) -
                    (30'(update_im_im_high) <<< 6) - 30'(update_im_im_low);
      product_im <= (30'(update_re_im_high) <<< 6) + 30'(update_re_im_low) +
                    (30'(update_im_re_high) <<< 6) + 30'(update_im_re_low);
      // v - rnd(w, 10) = floor((1024 v + 511 - w) / 1024)
      base_re <= 30'($signed({old_re, 10'd511}));
      base_im <= 30'($signed({old_im, 10'd511}));
      residual_re <= base_re - product_re;
      residual_im <= base_im - product_im;
    end
  end

  function automatic logic signed [14:0] clamp_sample(logic signed [29:0] residual);
    logic signed [19:0] scaled;
    scaled = 20'(residual >>> 10);
    if (scaled > 20'sd16383) begin
      return 15'sd16383;
    end
    if (scaled < -20'sd16384) begin
      return -15'sd16384;
    end
    return scaled[14:0];
  endfunction

  assign v_re = clamp_sample(residual_re);
  assign v_im = clamp_sample(residual_im);

  // norm of the updated column
  logic signed [14:0] new_re;
  logic signed [14:0] new_im;

  always_ff @(posedge clk) begin
    if (run) begin
      new_re <= v_re;
      new_im <= v_im;
    end
  end

  msd_qr_norm #(
    .WIDTH(15),
    .SUM_WIDTH(32),
    .START(32'd8),
    .DROP(4)
  ) u_norm (
    .clk(clk),
    .run(run),
    .first(started[11]),
    .sample_re(new_re),
    .sample_im(new_im),
    .sum(norm)
  );

endmodule
