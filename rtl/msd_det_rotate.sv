// Rotation y = Q^H x of the received vector, first-detected layer first. Eight multipliers form one real
// component a cycle from a column of Q and the whole beat, in the order y3 I, y3 Q, y2 I, ..., y0 Q, so
// y_component gives component c in stage 4 + c, the order in which the normalization takes them. Every
// product is split on the beat sample into two partial products, which are summed over the rows in the
// next stage and rounded and saturated in the one after. Q is read straight from the context, which holds
// through stage 7.
module msd_det_rotate (
  input  logic                clk,
  input  logic [7:1]          stage,
  input  logic [95:0]         issue_x,
  input  logic [351:0]        ctx_q,
  output logic signed [13:0]  y_component
);

  logic               rotating;
  logic               quadrature;
  logic [1:0]         column;
  logic [95:0]        x_operand;
  logic [3:0][10:0]   q_operand_a;
  logic [3:0][11:0]   q_operand_b;
  logic signed [16:0] part_a_high [4];
  logic signed [17:0] part_a_low [4];
  logic signed [17:0] part_b_high [4];
  logic signed [18:0] part_b_low [4];
  logic signed [25:0] half_sum [2];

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

  // component c = stage: column 3 - c/2, the Q part on odd c
  assign quadrature = stage[1] | stage[3] | stage[5] | stage[7];

  always_comb begin
    case (1'b1)
      stage[2]: column = 2'd2;
      stage[4]: column = 2'd1;
      stage[6]: column = 2'd0;
      default: column = 2'd3;
    endcase
  end

  // Operands. The I part is q_re x_re + q_im x_im and the Q part q_re x_im - q_im x_re, so the Q part
  // swaps the halves of the beat and negates q_im, which needs one more bit. It uses the column of the
  // I part before it, so both are done on the registered operands, away from the context inputs. The
  // beat is kept in its operand register, whose halves swap back for the next I part.
  for (genvar i = 0; i < 4; i++) begin : gen_operand
    logic signed [10:0] q_re;
    logic signed [10:0] q_im;

    assign q_re = ctx_q[88 * int'(column) + 22 * i +: 11];
    assign q_im = ctx_q[88 * int'(column) + 22 * i + 11 +: 11];

    always_ff @(posedge clk) begin
      if (quadrature) begin
        q_operand_b[i] <= -q_operand_b[i];
      end else begin
        q_operand_a[i] <= q_re;
        q_operand_b[i] <= 12'(q_im);
      end
      if (rotating) begin
        x_operand[24*i +: 12] <= x_operand[24*i+12 +: 12];
        x_operand[24*i+12 +: 12] <= x_operand[24*i +: 12];
      end else begin
        x_operand[24*i +: 12] <= issue_x[24*i +: 12];
        x_operand[24*i+12 +: 12] <= issue_x[24*i+12 +: 12];
      end
    end
  end

  // partial products on the upper and lower six bits of each sample
  for (genvar i = 0; i < 4; i++) begin : gen_row
    logic signed [10:0] q_a;
    logic signed [11:0] q_b;
    logic signed [5:0]  x_a_high;
    logic signed [6:0]  x_a_low;
    logic signed [5:0]  x_b_high;
    logic signed [6:0]  x_b_low;

    assign q_a = q_operand_a[i];
    assign q_b = q_operand_b[i];
    assign x_a_high = x_operand[24*i+6 +: 6];
    assign x_a_low = {1'b0, x_operand[24*i +: 6]};
    assign x_b_high = x_operand[24*i+18 +: 6];
    assign x_b_low = {1'b0, x_operand[24*i+12 +: 6]};

    always_ff @(posedge clk) begin
      part_a_high[i] <= q_a * x_a_high;
      part_a_low[i] <= q_a * x_a_low;
      part_b_high[i] <= q_b * x_b_high;
      part_b_low[i] <= q_b * x_b_low;
    end
  end

  // Rows 0 and 1 take the rounding half, rows 2 and 3 are summed apart.
  for (genvar h = 0; h < 2; h++) begin : gen_half
    always_ff @(posedge clk) begin
      half_sum[h] <= (h == 0 ? 26'sd512 : 26'sd0)
                   + (26'(part_a_high[2*h]) <<< 6) + 26'(part_a_low[2*h])
                   + (26'(part_b_high[2*h]) <<< 6) + 26'(part_b_low[2*h])
                   + (26'(part_a_high[2*h+1]) <<< 6) + 26'(part_a_low[2*h+1])
                   + (26'(part_b_high[2*h+1]) <<< 6) + 26'(part_b_low[2*h+1]);
    end
  end

  always_ff @(posedge clk) begin
    y_component <= saturate(half_sum[0] + half_sum[1]);
  end

endmodule
