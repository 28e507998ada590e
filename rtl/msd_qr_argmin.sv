// Running minimum of the column norms of one layer; the first column wins a tie
module msd_qr_argmin (
  input  logic        clk,
  input  logic        run,
  input  logic        compare,
  input  logic        first,
  input  logic [27:0] norm,
  input  logic [1:0]  index,
  output logic [27:0] least_norm,
  output logic [1:0]  least_index
);

  always_ff @(posedge clk) begin
    if (run && compare && (first || norm < least_norm)) begin
      least_norm <= norm;
      least_index <= index;
    end
  end

endmodule
