// Reciprocal square root of a column norm for the sorted QR
//
// A norm n is normalized by an even shift 2z into [2^26, 2^28), a 64-entry table gives the seed g and
// its rounded square, and one Newton step gives yq = 1/sqrt(n') in U(15,14). The same pipeline then
// forms R[k][k] = sqrt(n) and the stored reciprocal. The leading zero pairs of n come with it from the
// argmin. One request may enter every cycle. yq, z and the zero flag leave six cycles after the
// request and are held until the next take, rinv and rdiag leave eight cycles after it.
module msd_qr_rsqrt (
  input  logic        clk,
  input  logic        run,
  input  logic        take,
  input  logic [27:0] norm,
  input  logic [3:0]  pairs,
  output logic [13:0] yq,
  output logic [3:0]  shift,
  output logic        zero,
  output logic [11:0] rdiag,
  output logic [11:0] rinv
);

  // 49152 - rnd(m16 * a16, 16) is taken as (CORRECTION_BASE - m16 * a16) >> 16
  localparam logic [31:0] CORRECTION_BASE = 32'd3221258239;

  // Up to eight terms are reduced by carry-save stages to two, so one carry-propagate add remains.
  // Unused terms are zero.
  function automatic logic [63:0] compress(logic [31:0] a, logic [31:0] b, logic [31:0] c);
    return {32'(((a & b) | (a & c) | (b & c)) << 1), a ^ b ^ c};
  endfunction

  function automatic logic [31:0] add_terms(input logic [31:0] term_0, term_1, term_2, term_3,
                                            term_4, term_5, term_6, term_7);
    logic [63:0] first_left;
    logic [63:0] first_right;
    logic [63:0] second_left;
    logic [63:0] second_right;
    logic [63:0] third;
    logic [63:0] fourth;
    first_left = compress(term_0, term_1, term_2);
    first_right = compress(term_3, term_4, term_5);
    second_left = compress(first_left[31:0], first_left[63:32], first_right[31:0]);
    second_right = compress(first_right[63:32], term_6, term_7);
    third = compress(second_left[31:0], second_left[63:32], second_right[31:0]);
    fourth = compress(third[31:0], third[63:32], second_right[63:32]);
    return fourth[31:0] + fourth[63:32];
  endfunction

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

  // normalize
  logic [27:11] normalized;
  logic [3:0]  shift_1;
  logic        zero_1;
  // shift by 2z as four fixed steps
  logic [27:0] shifted;

  always_comb begin
    shifted = norm;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      if (pairs[bit_index]) begin
        shifted = shifted << (2 << bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      normalized <= shifted[27:11];
      shift_1 <= pairs;
      zero_1 <= norm == 28'd0;
    end
  end

  // seed table
  logic [5:0]  index;
  logic [11:0] seed;
  logic [15:0] seed_square;

  assign index = normalized[27] ? {1'b1, normalized[26:22]} : {1'b0, normalized[25:21]};

  always_comb begin
    case (index)
      6'd0: {seed, seed_square} = {12'd4064, 16'd64516};
      6'd1: {seed, seed_square} = {12'd4003, 16'd62594};
      6'd2: {seed, seed_square} = {12'd3945, 16'd60793};
      6'd3: {seed, seed_square} = {12'd3889, 16'd59079};
      6'd4: {seed, seed_square} = {12'd3835, 16'd57450};
      6'd5: {seed, seed_square} = {12'd3784, 16'd55932};
      6'd6: {seed, seed_square} = {12'd3734, 16'd54464};
      6'd7: {seed, seed_square} = {12'd3687, 16'd53101};
      6'd8: {seed, seed_square} = {12'd3641, 16'd51785};
      6'd9: {seed, seed_square} = {12'd3597, 16'd50541};
      6'd10: {seed, seed_square} = {12'd3554, 16'd49340};
      6'd11: {seed, seed_square} = {12'd3513, 16'd48208};
      6'd12: {seed, seed_square} = {12'd3473, 16'd47116};
      6'd13: {seed, seed_square} = {12'd3435, 16'd46091};
      6'd14: {seed, seed_square} = {12'd3398, 16'd45103};
      6'd15: {seed, seed_square} = {12'd3362, 16'd44153};
      6'd16: {seed, seed_square} = {12'd3327, 16'd43238};
      6'd17: {seed, seed_square} = {12'd3293, 16'd42359};
      6'd18: {seed, seed_square} = {12'd3261, 16'd41540};
      6'd19: {seed, seed_square} = {12'd3229, 16'd40728};
      6'd20: {seed, seed_square} = {12'd3198, 16'd39950};
      6'd21: {seed, seed_square} = {12'd3168, 16'd39204};
      6'd22: {seed, seed_square} = {12'd3139, 16'd38490};
      6'd23: {seed, seed_square} = {12'd3110, 16'd37782};
      6'd24: {seed, seed_square} = {12'd3083, 16'd37128};
      6'd25: {seed, seed_square} = {12'd3056, 16'd36481};
      6'd26: {seed, seed_square} = {12'd3029, 16'd35839};
      6'd27: {seed, seed_square} = {12'd3004, 16'd35250};
      6'd28: {seed, seed_square} = {12'd2979, 16'd34666};
      6'd29: {seed, seed_square} = {12'd2955, 16'd34109};
      6'd30: {seed, seed_square} = {12'd2931, 16'd33558};
      6'd31: {seed, seed_square} = {12'd2908, 16'd33033};
      6'd32: {seed, seed_square} = {12'd2874, 16'd32265};
      6'd33: {seed, seed_square} = {12'd2831, 16'd31307};
      6'd34: {seed, seed_square} = {12'd2789, 16'd30385};
      6'd35: {seed, seed_square} = {12'd2750, 16'd29541};
      6'd36: {seed, seed_square} = {12'd2712, 16'd28730};
      6'd37: {seed, seed_square} = {12'd2675, 16'd27952};
      6'd38: {seed, seed_square} = {12'd2641, 16'd27246};
      6'd39: {seed, seed_square} = {12'd2607, 16'd26549};
      6'd40: {seed, seed_square} = {12'd2574, 16'd25881};
      6'd41: {seed, seed_square} = {12'd2543, 16'd25261};
      6'd42: {seed, seed_square} = {12'd2513, 16'd24669};
      6'd43: {seed, seed_square} = {12'd2484, 16'd24103};
      6'd44: {seed, seed_square} = {12'd2456, 16'd23562};
      6'd45: {seed, seed_square} = {12'd2429, 16'd23047};
      6'd46: {seed, seed_square} = {12'd2403, 16'd22556};
      6'd47: {seed, seed_square} = {12'd2377, 16'd22071};
      6'd48: {seed, seed_square} = {12'd2353, 16'd21627};
      6'd49: {seed, seed_square} = {12'd2329, 16'd21188};
      6'd50: {seed, seed_square} = {12'd2306, 16'd20772};
      6'd51: {seed, seed_square} = {12'd2283, 16'd20360};
      6'd52: {seed, seed_square} = {12'd2261, 16'd19969};
      6'd53: {seed, seed_square} = {12'd2240, 16'd19600};
      6'd54: {seed, seed_square} = {12'd2219, 16'd19234};
      6'd55: {seed, seed_square} = {12'd2199, 16'd18889};
      6'd56: {seed, seed_square} = {12'd2180, 16'd18564};
      6'd57: {seed, seed_square} = {12'd2161, 16'd18242};
      6'd58: {seed, seed_square} = {12'd2142, 16'd17923};
      6'd59: {seed, seed_square} = {12'd2124, 16'd17623};
      6'd60: {seed, seed_square} = {12'd2106, 16'd17325};
      6'd61: {seed, seed_square} = {12'd2089, 16'd17047};
      6'd62: {seed, seed_square} = {12'd2072, 16'd16770};
      6'd63: {seed, seed_square} = {12'd2056, 16'd16512};
      default: {seed, seed_square} = {12'd0, 16'd0};
    endcase
  end

  // The Newton products are split over slices of one operand. m16 * a16 is formed as the unrounded
  // mantissa times the four 4-bit slices of a16, plus a16 itself when the rounding bit is set.
  logic [11:0] seed_table;
  logic [15:0] seed_square_table;
  logic [15:0] upper_table;
  logic        round_table;
  logic [16:0] mantissa_table;
  logic [3:0]  shift_table;
  logic        zero_table;

  always_ff @(posedge clk) begin
    if (run) begin
      seed_table <= seed;
      seed_square_table <= seed_square;
      upper_table <= normalized[27:12];
      round_table <= normalized[11];
      mantissa_table <= 17'(normalized[27:12]) + 17'(normalized[11]);
      shift_table <= shift_1;
      zero_table <= zero_1;
    end
  end

  logic [11:0] seed_2;
  logic [19:0] square_part_2 [4];
  logic [15:0] square_round_2;
  logic [16:0] mantissa_2;
  logic [3:0]  shift_2;
  logic        zero_2;

  always_ff @(posedge clk) begin
    if (run) begin
      seed_2 <= seed_table;
      for (int slice = 0; slice < 4; slice++) begin
        square_part_2[slice] <= 20'(upper_table) * 20'(seed_square_table[4 * slice +: 4]);
      end
      square_round_2 <= round_table ? seed_square_table : 16'd0;
      mantissa_2 <= mantissa_table;
      shift_2 <= shift_table;
      zero_2 <= zero_table;
    end
  end

  logic [15:0] correction_3;
  logic [11:0] seed_3;
  logic [16:0] mantissa_3;
  logic [3:0]  shift_3;
  logic        zero_3;

  always_ff @(posedge clk) begin
    if (run) begin
      correction_3 <= 16'(add_terms(CORRECTION_BASE + 32'd5, ~(32'(square_part_2[3]) << 12),
                                    ~(32'(square_part_2[2]) << 8), ~(32'(square_part_2[1]) << 4),
                                    ~32'(square_part_2[0]), ~32'(square_round_2), '0, '0) >> 16);
      seed_3 <= seed_2;
      mantissa_3 <= mantissa_2;
      shift_3 <= shift_2;
      zero_3 <= zero_2;
    end
  end

  // For every n' the correction lies in [32515, 33023] and yq in [8192, 16383], so neither the
  // subtraction nor the clamp to 15 bits can bind. A zero norm gives a meaningless yq, which the
  // zero flag overrides downstream.
  logic [19:0] step_high_4;
  logic [19:0] step_low_4;
  logic [16:0] mantissa_4;
  logic [3:0]  shift_4;
  logic        zero_4;

  always_ff @(posedge clk) begin
    if (run) begin
      step_high_4 <= 20'(seed_3) * 20'(correction_3[15:8]);
      step_low_4 <= 20'(seed_3) * 20'(correction_3[7:0]);
      mantissa_4 <= mantissa_3;
      shift_4 <= shift_3;
      zero_4 <= zero_3;
    end
  end

  logic [13:0] yq_5;
  logic [16:0] mantissa_5;
  logic [3:0]  shift_5;
  logic        zero_5;

  always_ff @(posedge clk) begin
    if (run && take) begin
      yq_5 <= 14'(((28'(step_high_4) << 8) + 28'(step_low_4) + 28'd4096) >> 13);
      mantissa_5 <= mantissa_4;
      shift_5 <= shift_4;
      zero_5 <= zero_4;
    end
  end

  assign yq = yq_5;
  assign shift = shift_5;
  assign zero = zero_5;

  // diagonal and reciprocal
  logic [14:0] reciprocal;

  always_comb begin
    reciprocal = (15'(yq) + (15'd1 << (4'd9 - shift_5))) >> (4'd10 - shift_5);
  end

  // The diagonal product is registered as four partial products of 4-bit slices of yq and summed
  // with its rounding constant in an eighth stage.
  logic [20:0] diagonal_part_6 [4];
  logic [11:0] rinv_6;
  logic [3:0]  shift_6;

  always_ff @(posedge clk) begin
    if (run) begin
      for (int slice = 0; slice < 4; slice++) begin
        diagonal_part_6[slice] <= 21'(mantissa_5) * 21'(4'(yq >> (4 * slice)));
      end
      shift_6 <= shift_5;
      if (zero_5 || shift_5 > 4'd8 || reciprocal > 15'd4095) begin
        rinv_6 <= 12'd4095;
      end else begin
        rinv_6 <= reciprocal[11:0];
      end
    end
  end

  logic [29:0] diagonal_7;
  logic [3:0]  shift_7;

  always_ff @(posedge clk) begin
    if (run) begin
      diagonal_7 <= add_wide_terms(30'(diagonal_part_6[3]) << 12, 30'(diagonal_part_6[2]) << 8,
                                   30'(diagonal_part_6[1]) << 4, 30'(diagonal_part_6[0]),
                                   30'd1 << (5'd15 + 5'(shift_6)), '0, '0, '0);
      shift_7 <= shift_6;
      rinv <= rinv_6;
    end
  end

  logic [29:0] diagonal_scaled;

  assign diagonal_scaled = diagonal_7 >> (5'd16 + 5'(shift_7));
  assign rdiag = diagonal_scaled > 30'd2047 ? 12'd2047 : diagonal_scaled[11:0];

endmodule
