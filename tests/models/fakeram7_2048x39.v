// Simulation model of the fakeram7_2048x39 macro. Ports, parameters and read timing follow the kit's
// model, but a write replaces the stored word where the kit's model ORs the new word into the old one.
module fakeram7_2048x39 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  parameter BITS = 39;
  parameter WORD_DEPTH = 2048;
  parameter ADDR_WIDTH = 11;
  parameter corrupt_mem_on_X_p = 1;

  output reg [BITS-1:0]  rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  integer word;

  // Read data is the word before a same-edge write, and is unknown after an edge with ce_in low. An
  // unknown write enable or address spoils the whole array, as in the kit's model.
  always @(posedge clk) begin
    if (ce_in) begin
      if (corrupt_mem_on_X_p && ((^we_in === 1'bx) || (^addr_in === 1'bx))) begin
        for (word = 0; word < WORD_DEPTH; word = word + 1) begin
          mem[word] <= {BITS{1'bx}};
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {BITS{1'bx}};
    end
  end

endmodule
