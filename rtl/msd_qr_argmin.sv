// Running minimum of the column norms of one layer; the first column wins a tie
//
// The count of leading zero pairs of the least norm is kept with it, so the reciprocal square root
// does not have to find it. Both leave as the next state, which the engine registers in the cycle of
// the last compare.
module msd_qr_argmin (
  input  logic        clk,
  input  logic        run,
  input  logic        compare,
  input  logic        first,
  input  logic [27:0] norm,
  input  logic [1:0]  index,
  output logic [27:0] next_norm,
  output logic [3:0]  next_pairs,
  output logic [1:0]  least_index
);

  // largest z in 0..13 with norm * 4^z below 2^28
  logic [27:0] least_norm;
  logic [3:0]  least_pairs;
  logic [3:0]  pairs;
  logic        take;

  always_comb begin
    pairs = 4'd0;
    for (int count = 1; count <= 13; count++) begin
      if ((norm >> (28 - 2 * count)) == 28'd0) begin
        pairs = 4'(count);
      end
    end
  end

  assign take = compare && (first || norm < least_norm);
  assign next_norm = take ? norm : least_norm;
  assign next_pairs = take ? pairs : least_pairs;

  always_ff @(posedge clk) begin
    if (run && take) begin
      least_norm <= norm;
      least_pairs <= pairs;
      least_index <= index;
    end
  end

endmodule
