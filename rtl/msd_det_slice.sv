// Nearest level of one component with 16 fraction bits
module msd_det_slice (
  input  logic signed [33:0] value,
  input  logic [2:0]         constellation,
  input  logic               quadrature,
  output logic signed [6:0]  level
);

  logic [2:0]         half;
  logic signed [16:0] index;
  logic signed [16:0] upper;
  logic signed [16:0] lower;
  logic signed [16:0] clamped;
  logic               top;
  logic               bottom;

  // bits per dimension, BPSK taking the QPSK I levels
  assign half = (constellation == 3'd0) ? 3'd1 : constellation;
  assign upper = (17'sd1 <<< (half - 3'd1)) - 17'sd1;
  assign lower = -(17'sd1 <<< (half - 3'd1));

  assign index = value[33:17];
  assign top = index >= upper;
  assign bottom = index <= lower;
  assign clamped = top ? upper : (bottom ? lower : index);

  // The Q level of BPSK is 0, which no odd level reaches.
  assign level = (quadrature && constellation == 3'd0) ? 7'sd0 : {clamped[5:0], 1'b1};

endmodule
