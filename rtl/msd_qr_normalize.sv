// Normalization of the picked column, two rows a cycle: q = sat(rnd(v * yq, 19 - z), 11)
//
// The reciprocal square root holds yq, z and the zero flag for both row pairs of a column. A row pair
// leaves two cycles after it enters. We scale the sample by 2^z before the product, so the product
// carries the rounding half at a fixed bit and leaves with a fixed shift of 19. The variable shift then
// sits in front of the multipliers instead of behind the adder, on the path into the working columns.
module msd_qr_normalize (
  input  logic               clk,
  input  logic               run,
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

  // Each product is registered as four partial products of 4-bit slices of yq, which are summed with
  // the rounding half in the next cycle.
  localparam int SLICES = 4;
  localparam logic signed [45:0] HALF = 46'sd1 <<< 18;

  logic signed [14:0] sample [4];
  logic signed [29:0] scaled [4];
  logic signed [33:0] part [4][SLICES];
  logic               zero_parts;

  // Up to eight terms are reduced by carry-save stages to two, so one carry-propagate add remains.
  // Unused terms are zero.
  function automatic logic [91:0] compress(logic [45:0] a, logic [45:0] b, logic [45:0] c);
    return {46'(((a & b) | (a & c) | (b & c)) << 1), a ^ b ^ c};
  endfunction

  function automatic logic [45:0] add_terms(input logic [45:0] term_0, term_1, term_2, term_3,
                                            term_4, term_5, term_6, term_7);
    logic [91:0] first_left;
    logic [91:0] first_right;
    logic [91:0] second_left;
    logic [91:0] second_right;
    logic [91:0] third;
    logic [91:0] fourth;
    first_left = compress(term_0, term_1, term_2);
    first_right = compress(term_3, term_4, term_5);
    second_left = compress(first_left[45:0], first_left[91:46], first_right[45:0]);
    second_right = compress(first_right[91:46], term_6, term_7);
    third = compress(second_left[45:0], second_left[91:46], second_right[45:0]);
    fourth = compress(third[45:0], third[91:46], second_right[91:46]);
    return fourth[45:0] + fourth[91:46];
  endfunction

  assign sample[0] = even_re;
  assign sample[1] = even_im;
  assign sample[2] = odd_re;
  assign sample[3] = odd_im;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_scale
    assign scaled[lane] = 30'(sample[lane]) <<< shift;
  end

  always_ff @(posedge clk) begin
    if (run) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          part[lane][slice] <= 34'(scaled[lane]) * $signed({1'b0, 4'(yq >> (4 * slice))});
        end
      end
      zero_parts <= zero;
    end
  end

  logic signed [45:0] product [4];
  logic               zero_q;

  always_ff @(posedge clk) begin
    if (run) begin
      for (int lane = 0; lane < 4; lane++) begin
        product[lane] <= add_terms(46'(part[lane][3]) <<< 12, 46'(part[lane][2]) <<< 8,
                                   46'(part[lane][1]) <<< 4, 46'(part[lane][0]), HALF, '0, '0, '0);
      end
      zero_q <= zero_parts;
    end
  end

  // scale back and clamp; a zero norm gives a zero column
  function automatic logic signed [10:0] clamp(logic signed [45:0] value, logic zero_value);
    logic signed [26:0] shifted;
    shifted = 27'(value >>> 19);
    if (zero_value) begin
      return 11'sd0;
    end
    if (shifted > 27'sd1023) begin
      return 11'sd1023;
    end
    if (shifted < -27'sd1024) begin
      return -11'sd1024;
    end
    return shifted[10:0];
  endfunction

  assign even_q_re = clamp(product[0], zero_q);
  assign even_q_im = clamp(product[1], zero_q);
  assign odd_q_re = clamp(product[2], zero_q);
  assign odd_q_im = clamp(product[3], zero_q);

endmodule
