// Normalization of the picked column, two rows a cycle: q = sat(rnd(v * yq, 19 - z), 11)
//
// A row pair enters with first high for the first pair of a column and leaves two cycles later.
module msd_qr_normalize (
  input  logic               clk,
  input  logic               run,
  input  logic               first,
  input  logic [13:0]        yq,
  input  logic [3:0]         shift,
  input  logic               zero,
  input  logic signed [14:0] even_re,
  input  logic signed [14:0] even_im,
  input  logic signed [14:0] odd_re,
  input  logic signed [14:0] odd_im,
  output logic signed [10:0] even_q_re,
  output logic signed [10:0] even_q_im,
  output logic signed [10:0] odd_q_re,
  output logic signed [10:0] odd_q_im
);

  // The reciprocal arrives for one cycle only, so it is held for the second row pair.
  logic [13:0] yq_hold;
  logic [3:0]  shift_hold;
  logic        zero_hold;
  logic [13:0] yq_now;
  logic [3:0]  shift_now;
  logic        zero_now;
  logic signed [29:0] half;

  assign yq_now = first ? yq : yq_hold;
  assign shift_now = first ? shift : shift_hold;
  assign zero_now = first ? zero : zero_hold;
  assign half = 30'sd1 <<< (5'd18 - 5'(shift_now));

  // Each product is registered as two partial products of the halves of yq, which are summed with
  // the rounding constant in the next cycle.
  logic signed [21:0] high_even_re;
  logic signed [21:0] high_even_im;
  logic signed [21:0] high_odd_re;
  logic signed [21:0] high_odd_im;
  logic signed [21:0] low_even_re;
  logic signed [21:0] low_even_im;
  logic signed [21:0] low_odd_re;
  logic signed [21:0] low_odd_im;
  logic signed [29:0] half_parts;
  logic [3:0]         shift_parts;
  logic               zero_parts;

  always_ff @(posedge clk) begin
    if (run) begin
      if (first) begin
        yq_hold <= yq;
        shift_hold <= shift;
        zero_hold <= zero;
      end
      high_even_re <= 22'(even_re) * $signed({1'b0, yq_now[13:7]});
      high_even_im <= 22'(even_im) * $signed({1'b0, yq_now[13:7]});
      high_odd_re <= 22'(odd_re) * $signed({1'b0, yq_now[13:7]});
      high_odd_im <= 22'(odd_im) * $signed({1'b0, yq_now[13:7]});
      low_even_re <= 22'(even_re) * $signed({1'b0, yq_now[6:0]});
      low_even_im <= 22'(even_im) * $signed({1'b0, yq_now[6:0]});
      low_odd_re <= 22'(odd_re) * $signed({1'b0, yq_now[6:0]});
      low_odd_im <= 22'(odd_im) * $signed({1'b0, yq_now[6:0]});
      half_parts <= half;
      shift_parts <= shift_now;
      zero_parts <= zero_now;
    end
  end

  logic signed [29:0] product_even_re;
  logic signed [29:0] product_even_im;
  logic signed [29:0] product_odd_re;
  logic signed [29:0] product_odd_im;
  logic [3:0]         shift_q;
  logic               zero_q;

  always_ff @(posedge clk) begin
    if (run) begin
      product_even_re <= (30'(high_even_re) <<< 7) + 30'(low_even_re) + half_parts;
      product_even_im <= (30'(high_even_im) <<< 7) + 30'(low_even_im) + half_parts;
      product_odd_re <= (30'(high_odd_re) <<< 7) + 30'(low_odd_re) + half_parts;
      product_odd_im <= (30'(high_odd_im) <<< 7) + 30'(low_odd_im) + half_parts;
      shift_q <= shift_parts;
      zero_q <= zero_parts;
    end
  end

  // scale back and clamp; a zero norm gives a zero column
  function automatic logic signed [10:0] clamp(logic signed [29:0] product, logic [3:0] shift_value,
                                              logic zero_value);
    logic signed [29:0] shifted;
    shifted = product >>> (5'd19 - 5'(shift_value));
    if (zero_value) begin
      return 11'sd0;
    end
    if (shifted > 30'sd1023) begin
      return 11'sd1023;
    end
    if (shifted < -30'sd1024) begin
      return -11'sd1024;
    end
    return shifted[10:0];
  endfunction

  assign even_q_re = clamp(product_even_re, shift_q, zero_q);
  assign even_q_im = clamp(product_even_im, shift_q, zero_q);
  assign odd_q_re = clamp(product_odd_re, shift_q, zero_q);
  assign odd_q_im = clamp(product_odd_im, shift_q, zero_q);

endmodule
