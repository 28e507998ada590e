// Unit testbench of the corrected fakeram7_2048x39 simulation model
`timescale 1ns/1ps
module fakeram7_2048x39_tb;

  logic        clk = 1'b0;
  logic        ce_in = 1'b0;
  logic        we_in = 1'b0;
  logic [10:0] addr_in = 11'd0;
  logic [38:0] wd_in = 39'd0;
  logic [38:0] rd_out;

  logic [38:0] reference [2048];
  logic        reference_known [2048];
  logic        four_state;
  logic        unknown_probe;

  int errors = 0;
  int checks = 0;

  fakeram7_2048x39 dut (
    .rd_out(rd_out),
    .addr_in(addr_in),
    .we_in(we_in),
    .wd_in(wd_in),
    .clk(clk),
    .ce_in(ce_in)
  );

  always #0.5 clk = ~clk;

  task automatic check(input logic condition, input string what);
    checks++;
    if (condition !== 1'b1) begin
      errors++;
      $display("ERROR %0t %s", $time, what);
    end
  endtask

  // one access on the next edge, then look at the result just after it
  task automatic access(input logic enable, input logic write, input logic [10:0] address,
                        input logic [38:0] data);
    ce_in = enable;
    we_in = write;
    addr_in = address;
    wd_in = data;
    @(posedge clk);
    #0.1;
  endtask

  task automatic expect_read(input logic [38:0] value, input string what);
    checks++;
    if (rd_out !== value) begin
      errors++;
      $display("ERROR %0t %s: read %h, expected %h", $time, what, rd_out, value);
    end
  endtask

  initial begin
    // The checks of unknown read data run only in a four-state simulator such as Icarus.
    unknown_probe = 1'bx;
    four_state = (unknown_probe === 1'bx);

    @(posedge clk);
    #0.2;

    // a write replaces the word
    access(1'b1, 1'b1, 11'd5, 39'h7F_FFFF_FFFF);
    access(1'b1, 1'b1, 11'd5, 39'h00_0000_0001);
    access(1'b1, 1'b0, 11'd5, 39'h55_5555_5555);
    expect_read(39'h00_0000_0001, "second write replaces the first");

    // read data is the old word when the same edge writes
    access(1'b1, 1'b1, 11'd5, 39'h12_3456_789A);
    expect_read(39'h00_0000_0001, "read during write");
    access(1'b1, 1'b0, 11'd5, 39'd0);
    expect_read(39'h12_3456_789A, "read after write");

    // read data stays until the next edge, and is unknown after an edge with ce_in low
    #0.8;
    expect_read(39'h12_3456_789A, "read data held through the cycle");
    @(posedge clk);
    #0.1;
    expect_read(39'h12_3456_789A, "read data held by a second read of the same word");
    access(1'b0, 1'b0, 11'd5, 39'd0);
    if (four_state) begin
      check(^rd_out === 1'bx, "read data unknown after an edge with ce_in low");
    end

    // a write with ce_in low does nothing
    access(1'b0, 1'b1, 11'd5, 39'h00_FFFF_0000);
    access(1'b1, 1'b0, 11'd5, 39'd0);
    expect_read(39'h12_3456_789A, "write with ce_in low");

    // random traffic against a reference
    for (int word = 0; word < 2048; word++) begin
      reference_known[word] = 1'b0;
    end
    reference[5] = 39'h12_3456_789A;
    reference_known[5] = 1'b1;
    for (int operation = 0; operation < 4000; operation++) begin
      logic [10:0] address;
      logic [38:0] data;
      logic [38:0] old_word;
      logic        write;
      logic        known;
      address = 11'($urandom_range(63)) << 5 | 11'($urandom_range(3));
      data = {7'($urandom), 32'($urandom)};
      write = 1'($urandom_range(1));
      old_word = reference[address];
      known = reference_known[address];
      access(1'b1, write, address, data);
      if (known) begin
        expect_read(old_word, "random access");
      end
      if (write) begin
        reference[address] = data;
        reference_known[address] = 1'b1;
      end
    end

    $display("fakeram7_2048x39_tb: %0d checks, %0d errors, four-state %0d", checks, errors, four_state);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
