// Register bank of the detector, loaded once a tone through its own clock gate
module msd_det_hold #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  msd_clock_gate u_clock_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gclk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
