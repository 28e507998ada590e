// Unit testbench of msd_clock_gate with the behavioural gate model
`timescale 1ns/1ps
module msd_clock_gate_tb;

  logic clk = 1'b0;
  logic enable;
  logic scan_en = 1'b0;
  logic gclk;

  logic random_mode = 1'b0;
  logic enable_random = 1'b0;
  logic [7:0] counter = 8'd0;
  logic [7:0] captured = 8'd0;
  logic [7:0] counter_before = 8'd0;
  int gclk_edges = 0;
  int expected_edges = 0;

  realtime clk_rise_time = 0.0;
  realtime clk_fall_time = 0.0;

  int errors = 0;
  int checks = 0;

  msd_clock_gate dut (
    .clk(clk),
    .enable(enable),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  always #0.5 clk = ~clk;

  task automatic check(input logic condition, input string what);
    checks++;
    if (condition !== 1'b1) begin
      errors++;
      $display("ERROR %0t %s", $time, what);
    end
  endtask

  // enable from a clk flop, as in the design
  always @(posedge clk) begin
    counter <= counter + 8'd1;
    if (random_mode) begin
      enable_random <= 1'($urandom_range(1));
    end
  end

  always @(posedge gclk) begin
    captured <= counter;
    gclk_edges++;
  end

  // the gated clock moves only with clk
  always @(posedge clk) begin
    clk_rise_time = $realtime;
  end

  always @(negedge clk) begin
    clk_fall_time = $realtime;
  end

  always @(posedge gclk) begin
    #0.01;
    check($realtime - clk_rise_time < 0.015, "gclk rose away from a clk edge");
  end

  always @(negedge gclk) begin
    #0.01;
    check($realtime - clk_fall_time < 0.015, "gclk fell away from a clk edge");
  end

  // The gate passes an edge when its enable is high just before that edge. Both are sampled 50 ps
  // ahead of the edge, where nothing in this bench moves.
  logic open_before_rise = 1'b0;

  // The gate's latch is unknown until clk first falls, as in the cell, so counting starts there.
  initial begin
    @(negedge clk);
    gclk_edges = 0;
    forever begin
      @(negedge clk);
      #0.45;
      open_before_rise = enable | scan_en;
      counter_before = counter;
      @(posedge clk);
      #0.1;
      if (open_before_rise) begin
        expected_edges++;
        check(gclk === 1'b1, "gclk low with the gate enabled");
        check(captured == counter_before, "gated flop did not capture the value before the edge");
      end else begin
        check(gclk === 1'b0, "gclk high with the gate closed");
      end
    end
  end

  logic enable_drive = 1'b0;
  assign enable = random_mode ? enable_random : enable_drive;

  initial begin
    // closed, then open
    repeat (4) @(posedge clk);
    check(gclk_edges == 0, "edges with the gate closed");
    #0.2;
    enable_drive = 1'b1;
    repeat (4) @(posedge clk);
    #0.2;
    check(gclk_edges == 4, "gate open for four cycles");

    // enable changes while clk is high never reach gclk
    enable_drive = 1'b0;
    #0.2;
    enable_drive = 1'b1;
    @(negedge clk);
    #0.2;
    enable_drive = 1'b0;
    @(posedge clk);
    #0.1;
    enable_drive = 1'b1;
    #0.2;
    enable_drive = 1'b0;
    repeat (2) @(posedge clk);

    // scan enable forces the gate open
    #0.2;
    scan_en = 1'b1;
    repeat (5) @(posedge clk);
    #0.2;
    scan_en = 1'b0;

    // random enable from a flop
    random_mode = 1'b1;
    repeat (300) @(posedge clk);
    random_mode = 1'b0;
    repeat (2) @(posedge clk);
    #0.2;

    check(gclk_edges == expected_edges, "edge count");
    $display("msd_clock_gate_tb: %0d gated edges, %0d checks, %0d errors", gclk_edges, checks, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
