// One 2,048 x 39 macro, with every input pin driven from a flop of its own
module msd_sram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata
);

  logic        ce_q;
  logic        we_q;
  logic [10:0] addr_q;
  logic [38:0] wdata_q;

  // The tone store holds ce low during reset, so these need no reset of their own.
  always_ff @(posedge clk) begin
    ce_q <= ce;
    we_q <= we;
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      addr_q <= addr;
    end
  end

  always_ff @(posedge clk) begin
    if (ce && we) begin
      wdata_q <= wdata;
    end
  end

  fakeram7_2048x39 u_ram (
    .clk(clk),
    .ce_in(ce_q),
    .we_in(we_q),
    .addr_in(addr_q),
    .wd_in(wdata_q),
    .rd_out(rdata)
  );

endmodule
