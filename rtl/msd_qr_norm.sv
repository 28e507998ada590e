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

  // Each square is kept as the sample times its low and high halves. The four parts are summed in
  // the next cycle and added into the total in the one after, so the sum leaves two cycles later than
  // a single-cycle accumulation would.
  localparam int LOW = WIDTH / 2;

  logic signed [LOW:0]           low_re;
  logic signed [LOW:0]           low_im;
  logic signed [2*WIDTH-LOW-1:0] high_re;
  logic signed [2*WIDTH-LOW-1:0] high_im;
  logic signed [WIDTH+LOW:0]     part_re;
  logic signed [WIDTH+LOW:0]     part_im;
  logic [SUM_WIDTH-1:0]          square;
  logic                          first_parts;
  logic                          first_square;
  logic [SUM_WIDTH-1:0]          total;

  // Up to eight terms are reduced by carry-save stages to two, so one carry-propagate add remains.
  // Unused terms are zero.
  function automatic logic [2*SUM_WIDTH-1:0] compress(logic [SUM_WIDTH-1:0] a, logic [SUM_WIDTH-1:0] b, logic [SUM_WIDTH-1:0] c);
    return {SUM_WIDTH'(((a & b) | (a & c) | (b & c)) << 1), a ^ b ^ c};
  endfunction

  function automatic logic [SUM_WIDTH-1:0] add_terms(input logic [SUM_WIDTH-1:0] term_0, term_1, term_2, term_3,
                                                     term_4, term_5, term_6, term_7);
    logic [2*SUM_WIDTH-1:0] first_left;
    logic [2*SUM_WIDTH-1:0] first_right;
    logic [2*SUM_WIDTH-1:0] second_left;
    logic [2*SUM_WIDTH-1:0] second_right;
    logic [2*SUM_WIDTH-1:0] third;
    logic [2*SUM_WIDTH-1:0] fourth;
    first_left = compress(term_0, term_1, term_2);
    first_right = compress(term_3, term_4, term_5);
    second_left = compress(first_left[SUM_WIDTH-1:0], first_left[2*SUM_WIDTH-1:SUM_WIDTH], first_right[SUM_WIDTH-1:0]);
    second_right = compress(first_right[2*SUM_WIDTH-1:SUM_WIDTH], term_6, term_7);
    third = compress(second_left[SUM_WIDTH-1:0], second_left[2*SUM_WIDTH-1:SUM_WIDTH], second_right[SUM_WIDTH-1:0]);
    fourth = compress(third[SUM_WIDTH-1:0], third[2*SUM_WIDTH-1:SUM_WIDTH], second_right[2*SUM_WIDTH-1:SUM_WIDTH]);
    return fourth[SUM_WIDTH-1:0] + fourth[2*SUM_WIDTH-1:SUM_WIDTH];
  endfunction

  assign low_re = {1'b0, sample_re[LOW-1:0]};
  assign low_im = {1'b0, sample_im[LOW-1:0]};

  always_ff @(posedge clk) begin
    if (run) begin
      high_re <= sample_re * $signed(sample_re[WIDTH-1:LOW]);
      high_im <= sample_im * $signed(sample_im[WIDTH-1:LOW]);
      part_re <= sample_re * low_re;
      part_im <= sample_im * low_im;
      first_parts <= first;
      square <= add_terms(SUM_WIDTH'(high_re) << LOW, SUM_WIDTH'(part_re), SUM_WIDTH'(high_im) << LOW,
                           SUM_WIDTH'(part_im), '0, '0, '0, '0);
      first_square <= first_parts;
      total <= (first_square ? START : total) + square;
    end
  end

  assign sum = total[SUM_WIDTH-1:DROP];

endmodule
