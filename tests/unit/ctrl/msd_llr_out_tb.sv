// Unit testbench of msd_llr_out, with stand-ins for the issue logic and the detector pipeline
`timescale 1ns/1ps
module msd_llr_out_tb;

  localparam int DEPTH = 6;
  localparam int DETECT_LATENCY = 33;
  localparam int WIDTH = 294;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_async_n;
  logic rst;

  always #0.5 clk = ~clk;

  assign rst_async_n = rst_n;

  msd_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(1'b0),
    .rst(rst)
  );

  logic         reserve;
  logic         credit_ok;
  logic         push;
  logic [287:0] push_llr;
  logic [4:0]   push_user;
  logic         push_last;
  logic [287:0] llr_tdata;
  logic [4:0]   llr_tuser;
  logic         llr_tlast;
  logic         llr_tvalid;
  logic         llr_tready = 1'b1;

  msd_llr_out #(
    .DEPTH(DEPTH)
  ) dut (
    .clk(clk),
    .rst(rst),
    .rst_async_n(rst_async_n),
    .scan_en(1'b0),
    .reserve(reserve),
    .credit_ok(credit_ok),
    .push(push),
    .push_llr(push_llr),
    .push_user(push_user),
    .push_last(push_last),
    .llr_tdata(llr_tdata),
    .llr_tuser(llr_tuser),
    .llr_tlast(llr_tlast),
    .llr_tvalid(llr_tvalid),
    .llr_tready(llr_tready)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input logic condition, input string what);
    checks++;
    if (condition !== 1'b1) begin
      errors++;
      $display("ERROR %0t %s", $time, what);
    end
  endtask

  // Issue stand-in: one beat may be issued in frame cycle 3 when a credit is free. The frame restarts
  // with the core reset, so that the first cycle after the reset is an issue cycle.
  logic [2:0] frame = 3'd0;
  logic       offer = 1'b0;
  int         cycle = 0;
  int         sequence_number = 0;
  int         reserves = 0;
  int         blocked = 0;

  assign reserve = offer & (frame == 3'd3) & credit_ok & ~rst;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    frame <= rst ? 3'd3 : frame + 3'd1;
    if (reserve) begin
      reserves <= reserves + 1;
    end
    if (offer && frame == 3'd3 && !credit_ok && !rst) begin
      blocked <= blocked + 1;
    end
  end

  // Detector stand-in: a beat leaves exactly DETECT_LATENCY cycles after its issue, and the core reset
  // drops everything in flight.
  logic [DETECT_LATENCY-1:0] in_flight = '0;
  int                        flight_number [DETECT_LATENCY];
  int                        flight_issue [DETECT_LATENCY];

  function automatic logic [WIDTH-1:0] beat_word(input int number);
    logic [WIDTH-1:0] word;
    for (int part = 0; part < 10; part++) begin
      word[part*32 +: 32] = 32'(number) * 32'h9E37_79B9 + 32'(part) * 32'h0101_0101;
    end
    word[293:288] = 6'(number * 7);
    return word;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
    end else begin
      in_flight <= {in_flight[DETECT_LATENCY-2:0], reserve};
    end
    for (int stage = DETECT_LATENCY - 1; stage > 0; stage--) begin
      flight_number[stage] <= flight_number[stage-1];
      flight_issue[stage] <= flight_issue[stage-1];
    end
    flight_number[0] <= sequence_number;
    flight_issue[0] <= cycle;
    if (reserve) begin
      sequence_number <= sequence_number + 1;
    end
  end

  assign push = in_flight[DETECT_LATENCY-1];
  assign {push_last, push_user, push_llr} = beat_word(flight_number[DETECT_LATENCY-1]);

  // Scoreboard: beats leave in push order, with their latency from the issue
  int expected_number [$];
  int expected_issue [$];
  int beats_out = 0;
  int latency_max = 0;
  int latency_min = 1000;
  int last_out_cycle = 0;
  int gap_max = 0;
  logic stall_valid_q = 1'b0;
  logic [WIDTH-1:0] stall_word_q = '0;

  always @(posedge clk) begin
    if (rst) begin
      expected_number.delete();
      expected_issue.delete();
    end else begin
      if (llr_tvalid && llr_tready) begin
        check(expected_number.size() != 0, "beat out of an empty FIFO");
        if (expected_number.size() != 0) begin
          check({llr_tlast, llr_tuser, llr_tdata} == beat_word(expected_number[0]),
                $sformatf("beat %0d out of order or corrupted", expected_number[0]));
          if (cycle - expected_issue[0] > latency_max) begin
            latency_max = cycle - expected_issue[0];
          end
          if (cycle - expected_issue[0] < latency_min) begin
            latency_min = cycle - expected_issue[0];
          end
          void'(expected_number.pop_front());
          void'(expected_issue.pop_front());
        end
        if (beats_out != 0 && cycle - last_out_cycle > gap_max) begin
          gap_max = cycle - last_out_cycle;
        end
        last_out_cycle = cycle;
        beats_out++;
      end
      if (push) begin
        expected_number.push_back(flight_number[DETECT_LATENCY-1]);
        expected_issue.push_back(flight_issue[DETECT_LATENCY-1]);
        check(expected_number.size() <= DEPTH, "more beats held than the FIFO has room for");
      end
    end

    // a beat offered and not taken stays, unchanged, until taken
    if (stall_valid_q && rst_async_n && !rst) begin
      check(llr_tvalid, "llr_tvalid fell without a handshake");
      check({llr_tlast, llr_tuser, llr_tdata} == stall_word_q, "llr data changed while stalled");
    end
    stall_valid_q <= llr_tvalid & ~llr_tready & rst_async_n;
    stall_word_q <= {llr_tlast, llr_tuser, llr_tdata};
  end

  // Credit model: a credit is taken by an issue and returns one edge after the edge its beat leaves on
  int credits_model = DEPTH;
  logic returned_q = 1'b0;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      credits_model = DEPTH;
      returned_q <= 1'b0;
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      check(credit_ok == (credits_model > 0), $sformatf("credit_ok %b with %0d credits free", credit_ok,
                                                        credits_model));
      credits_model = credits_model - int'(reserve) + int'(returned_q);
      returned_q <= llr_tvalid & llr_tready;
    end
  end

  task automatic step(input int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  task automatic reset_release();
    #0.3;
    rst_n = 1'b1;
    step(1);
    check(!llr_tvalid, "llr_tvalid during release");
    step(1);
    check(!llr_tvalid, "llr_tvalid during release");
    step(1);
    check(credit_ok && !llr_tvalid, "state after the core reset");
  endtask

  int start_reserves;
  int start_beats;
  int start_cycle;

  initial begin
    step(4);
    check(!llr_tvalid, "llr_tvalid in reset");
    reset_release();

    // full rate with llr_tready high: no issue is ever held back, and a beat leaves one cycle after its
    // push, DETECT_LATENCY + 1 cycles after its issue
    offer = 1'b1;
    step(100);
    start_reserves = reserves;
    start_beats = beats_out;
    start_cycle = cycle;
    step(1600);
    check(reserves - start_reserves == 200, $sformatf("%0d issues in 1600 cycles", reserves - start_reserves));
    check(beats_out - start_beats == 200, $sformatf("%0d beats in 1600 cycles", beats_out - start_beats));
    check(blocked == 0, "an issue waited for a credit at full rate");
    check(latency_min == DETECT_LATENCY + 1 && latency_max == DETECT_LATENCY + 1,
          $sformatf("latency from issue %0d to %0d", latency_min, latency_max));
    $display("full rate: %0d beats in %0d cycles, %0.2f cycles a beat, latency %0d",
             beats_out - start_beats, cycle - start_cycle,
             real'(cycle - start_cycle) / real'(beats_out - start_beats), latency_max);

    // llr_tready low: the credits run out after DEPTH issues, and nothing is lost
    @(posedge clk);
    #0.1;
    llr_tready = 1'b0;
    start_reserves = reserves;
    step(200);
    check(!credit_ok, "credit_ok high after a long stall");
    check(blocked > 0, "no issue waited during the stall");
    check(llr_tvalid, "nothing offered during the stall");
    check(expected_number.size() == DEPTH, $sformatf("%0d beats held after the stall",
                                                     expected_number.size()));
    check(reserves - start_reserves <= DEPTH, "more issues than credits during the stall");
    llr_tready = 1'b1;
    step(200);
    check(credit_ok, "credit_ok low after the stall");
    latency_max = 0;
    latency_min = 1000;
    step(400);
    check(latency_min == DETECT_LATENCY + 1 && latency_max == DETECT_LATENCY + 1,
          "latency back to its minimum after the stall");

    // random llr_tready
    for (int round = 0; round < 3000; round++) begin
      @(posedge clk);
      #0.1;
      llr_tready = ($urandom_range(99) < 60);
    end
    llr_tready = 1'b1;
    step(100);

    // short random stalls at full rate
    for (int round = 0; round < 2000; round++) begin
      @(posedge clk);
      #0.1;
      llr_tready = ($urandom_range(99) < 85);
    end

    // core reset in mid-traffic, between edges, with beats held and in flight
    llr_tready = 1'b0;
    step(20);
    check(llr_tvalid && in_flight != '0, "no traffic at the reset");
    #0.4;
    rst_n = 1'b0;
    #0.01;
    check(!llr_tvalid, "llr_tvalid high after rst_n fell");
    step(1);
    check(!llr_tvalid, "llr_tvalid high in reset");
    llr_tready = 1'b1;
    step(5);
    check(!llr_tvalid, "llr_tvalid high in reset");
    offer = 1'b0;
    reset_release();

    // an issue in the first cycle after the reset
    offer = 1'b1;
    start_reserves = reserves;
    start_beats = beats_out;
    step(1);
    offer = 1'b0;
    check(reserves == start_reserves + 1, "no issue in the first cycle after the reset");
    step(DETECT_LATENCY - 1);
    check(!llr_tvalid, "a beat left early");
    step(1);
    check(llr_tvalid && beats_out == start_beats, "beat not offered one cycle after its push");
    step(1);
    check(beats_out == start_beats + 1 && expected_number.size() == 0, "beat after the reset");

    // traffic again after the reset
    offer = 1'b1;
    step(800);
    offer = 1'b0;
    step(100);
    check(expected_number.size() == 0 && in_flight == '0, "beats left behind");
    check(credit_ok, "credits lost");

    $display("msd_llr_out_tb: %0d beats, longest gap %0d cycles, %0d checks, %0d errors", beats_out,
             gap_max, checks, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "FAIL: watchdog");
  end

endmodule
