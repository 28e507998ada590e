// Normalization of the picked column, two rows a cycle: q = sat(rnd(v * yq, 19 - z), 11)
//
// The reciprocal square root holds yq, z and the zero flag for both row pairs of a column. A row pair
// leaves two cycles after it enters.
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
  // the rounding constant in the next cycle.
  localparam int SLICES = 4;

  logic signed [14:0] sample [4];
  logic signed [19:0] part [4][SLICES];
  logic signed [29:0] half;
  logic signed [29:0] half_parts;
  logic [3:0]         shift_parts;
  logic               zero_parts;

  // Up to eight terms are reduced by carry-save stages to two, so one carry-propagate add remains.
  // Unused terms are zero.
  function automatic logic [59:0] compress(logic [29:0] a, logic [29:0] b, logic [29:0] c);
    return {30'(((a & b) | (a & c) | (b & c)) << 1), a ^ b ^ c};
  endfunction

  function automatic logic [29:0] add_terms(input logic [29:0] term_0, term_1, term_2, term_3,
                                            term_4, term_5, term_6, term_7);
    logic [59:0] first_left;
    logic [59:0] first_right;
    logic [59:0] second_left;
    logic [59:0] second_right;
    logic [59:0] third;
    logic [59:0] fourth;
    first_left = compress(term_0, term_1, term_2);
    first_right = compress(term_3, term_4, term_5);
    second_left = compress(first_left[29:0], first_left[59:30], first_right[29:0]);
    second_right = compress(first_right[59:30], term_6, term_7);
    third = compress(second_left[29:0], second_left[59:30], second_right[29:0]);
    fourth = compress(third[29:0], third[59:30], second_right[59:30]);
    return fourth[29:0] + fourth[59:30];
  endfunction

  assign sample[0] = even_re;
  assign sample[1] = even_im;
  assign sample[2] = odd_re;
  assign sample[3] = odd_im;
  assign half = 30'sd1 <<< (5'd18 - 5'(shift));

  always_ff @(posedge clk) begin
    if (run) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          part[lane][slice] <= 20'(sample[lane]) * $signed({1'b0, 4'(yq >> (4 * slice))});
        end
      end
      half_parts <= half;
      shift_parts <= shift;
      zero_parts <= zero;
    end
  end

  logic signed [29:0] product [4];
  logic [3:0]         shift_q;
  logic               zero_q;

  always_ff @(posedge clk) begin
    if (run) begin
      for (int lane = 0; lane < 4; lane++) begin
        product[lane] <= add_terms(30'(part[lane][3]) <<< 12, 30'(part[lane][2]) <<< 8,
                                   30'(part[lane][1]) <<< 4, 30'(part[lane][0]), half_parts, '0, '0,
                                   '0);
      end
      shift_q <= shift_parts;
      zero_q <= zero_parts;
    end
  end

  // scale back and clamp; a zero norm gives a zero column
  function automatic logic signed [10:0] clamp(logic signed [29:0] value, logic [3:0] shift_value,
                                              logic zero_value);
    logic signed [29:0] shifted;
    shifted = value >>> (5'd19 - 5'(shift_value));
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

  assign even_q_re = clamp(product[0], shift_q, zero_q);
  assign even_q_im = clamp(product[1], shift_q, zero_q);
  assign odd_q_re = clamp(product[2], shift_q, zero_q);
  assign odd_q_im = clamp(product[3], shift_q, zero_q);

endmodule
