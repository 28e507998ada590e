// Reset synchronizer with asynchronous assertion and synchronous release
module msd_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst
);

  logic meta_n;
  logic sync_n;
  logic rst_q;

  // two-flop synchronizer
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // Every flop of the domain takes its synchronous reset from this plain flop, the only load of the
  // two cleared flops. Their output falls between edges, so any other load would see the raw reset.
  always_ff @(posedge clk) begin
    rst_q <= ~sync_n;
  end

  // test mode bypass
  assign rst = test_mode ? ~rst_n_in : rst_q;

endmodule
