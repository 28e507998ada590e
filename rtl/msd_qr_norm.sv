// Sum of squares over the four rows of a column, one row a cycle, with its low DROP bits cut
module msd_qr_norm #(
  parameter int                   WIDTH = 15,
  parameter int                   SUM_WIDTH = 32,
  parameter logic [SUM_WIDTH-1:0] START = '0,
  parameter int                   DROP = 0
) (
  input  logic                        clk,
  input  logic                        run,
  input  logic                        first,
  input  logic signed [WIDTH-1:0]     sample_re,
  input  logic signed [WIDTH-1:0]     sample_im,
  output logic [SUM_WIDTH-DROP-1:0]   sum
);

  logic signed [2*WIDTH-1:0] square_re;
  logic signed [2*WIDTH-1:0] square_im;
  logic                      first_q;
  logic [SUM_WIDTH-1:0]      total;

  always_ff @(posedge clk) begin
    if (run) begin
      square_re <= sample_re * sample_re;
      square_im <= sample_im * sample_im;
      first_q <= first;
      total <= (first_q ? START : total) + SUM_WIDTH'(square_re) + SUM_WIDTH'(square_im);
    end
  end

  assign sum = total[SUM_WIDTH-1:DROP];

endmodule
