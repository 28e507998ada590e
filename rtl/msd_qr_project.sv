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

  // Up to eight terms are reduced by carry-save stages to two, so one carry-propagate add remains.
  // Unused terms are zero.
  function automatic logic [57:0] compress(logic [28:0] a, logic [28:0] b, logic [28:0] c);
    return {29'(((a & b) | (a & c) | (b & c)) << 1), a ^ b ^ c};
  endfunction

  function automatic logic [28:0] add_terms(input logic [28:0] term_0, term_1, term_2, term_3,
                                            term_4, term_5, term_6, term_7);
    logic [57:0] first_left;
    logic [57:0] first_right;
    logic [57:0] second_left;
    logic [57:0] second_right;
    logic [57:0] third;
    logic [57:0] fourth;
    first_left = compress(term_0, term_1, term_2);
    first_right = compress(term_3, term_4, term_5);
    second_left = compress(first_left[28:0], first_left[57:29], first_right[28:0]);
    second_right = compress(first_right[57:29], term_6, term_7);
    third = compress(second_left[28:0], second_left[57:29], second_right[28:0]);
    fourth = compress(third[28:0], third[57:29], second_right[57:29]);
    return fourth[28:0] + fourth[57:29];
  endfunction

  // Up to eight terms are reduced by carry-save stages to two, so one carry-propagate add remains.
  // Unused terms are zero.
  function automatic logic [59:0] compress_wide(logic [29:0] a, logic [29:0] b, logic [29:0] c);
    return {30'(((a & b) | (a & c) | (b & c)) << 1), a ^ b ^ c};
  endfunction

  function automatic logic [29:0] add_wide_terms(input logic [29:0] term_0, term_1, term_2, term_3,
                                                 term_4, term_5, term_6, term_7);
    logic [59:0] first_left;
    logic [59:0] first_right;
    logic [59:0] second_left;
    logic [59:0] second_right;
    logic [59:0] third;
    logic [59:0] fourth;
    first_left = compress_wide(term_0, term_1, term_2);
    first_right = compress_wide(term_3, term_4, term_5);
    second_left = compress_wide(first_left[29:0], first_left[59:30], first_right[29:0]);
    second_right = compress_wide(first_right[59:30], term_6, term_7);
    third = compress_wide(second_left[29:0], second_left[59:30], second_right[29:0]);
    fourth = compress_wide(third[29:0], third[59:30], second_right[59:30]);
    return fourth[29:0] + fourth[59:30];
  endfunction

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
      row_re <= add_terms(29'(dot_re_re_high) <<< 8, 29'(dot_re_re_low), 29'(dot_im_im_high) <<< 8,
                          29'(dot_im_im_low), '0, '0, '0, '0);
      row_im <= add_terms(29'(dot_re_im_high) <<< 8, 29'(dot_re_im_low), ~(29'(dot_im_re_high) <<< 8),
                          ~29'(dot_im_re_low), 29'sd2, '0, '0, '0);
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

  // update, with each product split over three slices of q (bits 10:8, 7:4 and 3:0)
  function automatic logic signed [4:0] slice_of(logic signed [10:0] value, int slice);
    if (slice == 2) begin
      return 5'($signed(value[10:8]));
    end
    return {1'b0, 4'(value >> (4 * slice))};
  endfunction

  logic signed [21:0] update_re_re [3];
  logic signed [21:0] update_im_im [3];
  logic signed [21:0] update_re_im [3];
  logic signed [21:0] update_im_re [3];
  logic signed [14:0] old_re;
  logic signed [14:0] old_im;
  logic signed [29:0] base_re;
  logic signed [29:0] base_im;
  logic signed [29:0] product_re;
  logic signed [29:0] product_im;
  logic signed [29:0] residual_re;
  logic signed [29:0] residual_im;

  always_ff @(posedge clk) begin
    if (run) begin
      for (int slice = 0; slice < 3; slice++) begin
        update_re_re[slice] <= coefficient_re * slice_of(update_q_re, slice);
        update_im_im[slice] <= coefficient_im * slice_of(update_q_im, slice);
        update_re_im[slice] <= coefficient_re * slice_of(update_q_im, slice);
        update_im_re[slice] <= coefficient_im * slice_of(update_q_re, slice);
      end
      old_re <= update_v_re;
      old_im <= update_v_im;
      product_re <= add_wide_terms(30'(update_re_re[2]) <<< 8, 30'(update_re_re[1]) <<< 4,
                                   30'(update_re_re[0]), ~(30'(update_im_im[2]) <<< 8),
                                   ~(30'(update_im_im[1]) <<< 4), ~30'(update_im_im[0]), 30'sd3, '0);
      product_im <= add_wide_terms(30'(update_re_im[2]) <<< 8, 30'(update_re_im[1]) <<< 4,
                                   30'(update_re_im[0]), 30'(update_im_re[2]) <<< 8,
                                   30'(update_im_re[1]) <<< 4, 30'(update_im_re[0]), '0, '0);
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
