// Unit testbench of msd_reset_sync
`timescale 1ns/1ps
module msd_reset_sync_tb;

  logic clk = 1'b0;
  logic rst_n_in = 1'b0;
  logic test_mode = 1'b0;
  logic rst;

  int errors = 0;
  int checks = 0;

  msd_reset_sync dut (
    .clk(clk),
    .rst_n_in(rst_n_in),
    .test_mode(test_mode),
    .rst(rst)
  );

  always #0.5 clk = ~clk;

  task automatic expect_reset(input logic sync_rst, input string what);
    checks++;
    if (rst !== sync_rst) begin
      errors++;
      $display("ERROR %0t %s: rst=%b, expected %b", $time, what, rst, sync_rst);
    end
  endtask

  task automatic step();
    @(posedge clk);
    #0.1;
  endtask

  initial begin
    // power-up with the reset asserted
    repeat (3) step();
    expect_reset(1'b1, "held in reset");

    // release between edges: rst falls on the third edge
    #0.3;
    rst_n_in = 1'b1;
    #0.05;
    expect_reset(1'b1, "release, before any edge");
    step();
    expect_reset(1'b1, "release, edge 1");
    step();
    expect_reset(1'b1, "release, edge 2");
    step();
    expect_reset(1'b0, "release, edge 3");
    repeat (4) step();
    expect_reset(1'b0, "running");

    // assertion between edges is seen on rst after the next edge
    #0.4;
    rst_n_in = 1'b0;
    #0.01;
    expect_reset(1'b0, "assert, before any edge");
    step();
    expect_reset(1'b1, "assert, edge 1");

    // a pulse shorter than a cycle still gives a full reset
    repeat (3) step();
    rst_n_in = 1'b1;
    step();
    step();
    #0.2;
    rst_n_in = 1'b0;
    #0.2;
    rst_n_in = 1'b1;
    #0.01;
    expect_reset(1'b1, "short pulse");
    step();
    expect_reset(1'b1, "short pulse, edge 1");
    step();
    expect_reset(1'b1, "short pulse, edge 2");
    step();
    expect_reset(1'b0, "short pulse, edge 3");

    // test mode follows the port without a clock
    test_mode = 1'b1;
    #0.05;
    expect_reset(1'b0, "test mode, released");
    #0.2;
    rst_n_in = 1'b0;
    #0.01;
    expect_reset(1'b1, "test mode, asserted");
    step();
    step();
    #0.2;
    rst_n_in = 1'b1;
    #0.01;
    expect_reset(1'b0, "test mode, released between edges");
    test_mode = 1'b0;
    #0.01;
    expect_reset(1'b1, "test mode left while the synchronizer still holds reset");
    repeat (3) step();
    expect_reset(1'b0, "functional after test mode");

    $display("msd_reset_sync_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
