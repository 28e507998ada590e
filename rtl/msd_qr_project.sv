// Projection lane: one remaining column against the new Q column, one row a cycle
//
// A column starts with its inner product r = q^H v over four cycles, rounded to the working
// coefficient (frac 11) and to the stored R entry (frac 8). Six cycles after the start the same rows
// come back for the update v - rnd(r q, 10), and the updated rows are squared for the next layer's
// norm. A new column may start every four cycles; the updated row i leaves 8 + i cycles after the
// start and the norm 14 cycles after it.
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

  logic [9:1] started;

  always_ff @(posedge clk) begin
    if (run) begin
      started <= {started[8:1], start};
    end
  end

  // inner product
  logic signed [25:0] dot_re_re;
  logic signed [25:0] dot_im_im;
  logic signed [25:0] dot_re_im;
  logic signed [25:0] dot_im_re;
  logic signed [28:0] sum_re;
  logic signed [28:0] sum_im;

  always_ff @(posedge clk) begin
    if (run) begin
      dot_re_re <= dot_q_re * dot_v_re;
      dot_im_im <= dot_q_im * dot_v_im;
      dot_re_im <= dot_q_re * dot_v_im;
      dot_im_re <= dot_q_im * dot_v_re;
      sum_re <= (started[1] ? 29'sd512 : sum_re) + 29'(dot_re_re) + 29'(dot_im_im);
      sum_im <= (started[1] ? 29'sd512 : sum_im) + 29'(dot_re_im) - 29'(dot_im_re);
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
    if (run && started[5]) begin
      coefficient_re <= clamp_coefficient(sum_re);
      coefficient_im <= clamp_coefficient(sum_im);
    end
  end

  assign r_re = clamp_entry(coefficient_re);
  assign r_im = clamp_entry(coefficient_im);

  // update
  logic signed [27:0] update_re_re;
  logic signed [27:0] update_im_im;
  logic signed [27:0] update_re_im;
  logic signed [27:0] update_im_re;
  logic signed [14:0] old_re;
  logic signed [14:0] old_im;
  logic signed [29:0] residual_re;
  logic signed [29:0] residual_im;

  always_ff @(posedge clk) begin
    if (run) begin
      update_re_re <= coefficient_re * update_q_re;
      update_im_im <= coefficient_im * update_q_im;
      update_re_im <= coefficient_re * update_q_im;
      update_im_re <= coefficient_im * update_q_re;
      old_re <= update_v_re;
      old_im <= update_v_im;
      // v - rnd(w, 10) = floor((1024 v + 511 - w) / 1024)
      residual_re <= 30'(old_re) * 30'sd1024 + 30'sd511 - 30'(update_re_re) + 30'(update_im_im);
      residual_im <= 30'(old_im) * 30'sd1024 + 30'sd511 - 30'(update_re_im) - 30'(update_im_re);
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
    .first(started[9]),
    .sample_re(new_re),
    .sample_im(new_im),
    .sum(norm)
  );

endmodule
