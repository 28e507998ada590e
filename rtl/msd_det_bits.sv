// Gray-coded bits of a constellation point in LLR order, most significant I bit first
module msd_det_bits (
  input  logic signed [6:0] level_re,
  input  logic signed [6:0] level_im,
  input  logic [2:0]        constellation,
  output logic [11:0]       bits
);

  logic [2:0] half;
  logic [5:0] mask;
  logic [5:0] index_re;
  logic [5:0] index_im;
  logic [5:0] gray_re;
  logic [5:0] gray_im;

  assign half = (constellation == 3'd0) ? 3'd1 : constellation;
  assign mask = (6'd1 << half) - 6'd1;

  // index (a + L - 1) / 2 is floor(a / 2) with its top bit inverted
  assign index_re = (level_re[6:1] ^ (6'd1 << (half - 3'd1))) & mask;
  assign index_im = (level_im[6:1] ^ (6'd1 << (half - 3'd1))) & mask;
  assign gray_re = index_re ^ (index_re >> 1);
  assign gray_im = index_im ^ (index_im >> 1);

  always_comb begin
    bits = '0;
    for (int t = 0; t < 6; t++) begin
      if (3'(t) < half) begin
        bits[4'(t)] = gray_re[3'(half - 3'd1 - 3'(t))];
        bits[4'(half) + 4'(t)] = gray_im[3'(half - 3'd1 - 3'(t))];
      end
    end
  end

endmodule
