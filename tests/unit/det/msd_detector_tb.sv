// Unit testbench of msd_detector: model vectors issued one a frame with gaps, checked at the output and
// at the stage registers, with a reset in mid-traffic.
`timescale 1ns/1ps
module msd_detector_tb;

  parameter int NUM_BRANCHES = 4;
  localparam int MAX_TONES = 8192;
  localparam int FRAME = 8;
  localparam int MAX_LATENCY = 38;

  logic         clk;
  logic         rst;
  logic         issue;
  logic [95:0]  issue_x;
  logic [4:0]   issue_user;
  logic         issue_last;
  logic [2:0]   issue_const;
  logic [15:0]  issue_scale;
  logic [351:0] ctx_q;
  logic [47:0]  ctx_rdiag;
  logic [143:0] ctx_roff;
  logic [47:0]  ctx_rinv;
  logic [7:0]   ctx_order;
  logic         out_valid;
  logic [287:0] out_llr;
  logic [4:0]   out_user;
  logic         out_last;

  logic [735:0] stimulus [MAX_TONES];
  logic [295:0] expected [MAX_TONES];
  logic [855:0] debug [MAX_TONES];

  int           tones;
  longint       cycle;
  longint       issue_cycle [MAX_TONES];
  logic         flushed [MAX_TONES];
  int           issued;
  int           received_count;
  int           failures;
  int           stage_failures;
  int           latency_min;
  int           latency_max;
  int           reset_tone;
  string        path;

  msd_detector #(
    .NUM_BRANCHES(NUM_BRANCHES)
  ) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .issue(issue),
    .issue_x(issue_x),
    .issue_user(issue_user),
    .issue_last(issue_last),
    .issue_const(issue_const),
    .issue_scale(issue_scale),
    .ctx_q(ctx_q),
    .ctx_rdiag(ctx_rdiag),
    .ctx_roff(ctx_roff),
    .ctx_rinv(ctx_rinv),
    .ctx_order(ctx_order),
    .out_valid(out_valid),
    .out_llr(out_llr),
    .out_user(out_user),
    .out_last(out_last)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // probes of the branches
  logic [NUM_BRANCHES-1:0]       probe_valid;
  logic [NUM_BRANCHES-1:0][15:0] probe_distance;
  logic [NUM_BRANCHES-1:0][13:0] probe_c3;
  logic [NUM_BRANCHES-1:0][13:0] probe_c2;
  logic [NUM_BRANCHES-1:0][13:0] probe_c1;
  logic [NUM_BRANCHES-1:0][13:0] probe_c0;

  // The rotation gives the I part of y_k one stage before its Q part.
  logic [13:0]                   probe_y_re;

  always @(posedge clk) begin
    probe_y_re <= dut.y_component;
  end

  for (genvar b = 0; b < NUM_BRANCHES; b++) begin : gen_probe
    assign probe_valid[b] = dut.gen_branch[b].u_branch.valid;
    assign probe_distance[b] = dut.gen_branch[b].u_branch.distance;
    assign probe_c3[b] = {dut.gen_branch[b].u_branch.c3_im, dut.gen_branch[b].u_branch.c3_re};
    assign probe_c2[b] = {dut.gen_branch[b].u_branch.c2_im, dut.gen_branch[b].u_branch.c2_re};
    assign probe_c1[b] = {dut.gen_branch[b].u_branch.c1_im, dut.gen_branch[b].u_branch.c1_re};
    assign probe_c0[b] = {dut.gen_branch[b].u_branch.c0_im, dut.gen_branch[b].u_branch.c0_re};
  end

  function automatic logic [27:0] model_y(int n, int k);
    return debug[n][28*k +: 28];
  endfunction

  function automatic logic [39:0] model_u(int n, int k);
    return debug[n][112 + 40*k +: 40];
  endfunction

  function automatic logic [72:0] model_branch(int n, int b);
    return debug[n][272 + 73*b +: 73];
  endfunction

  task automatic stage_error(int n, string what, logic [63:0] got, logic [63:0] want);
    stage_failures++;
    if (stage_failures <= 20) begin
      $display("STAGE MISMATCH tone %0d %s: got %h want %h", n, what, got, want);
    end
  endtask

  // stage checks: y and u while they are held, the branch points and distances of valid branches
  task automatic check_stages(int n, int age);
    logic [72:0] want;
    logic        branch_valid;
    case (age)
      5, 7, 9, 11: begin
        if ({dut.y_component, probe_y_re} !== model_y(n, 3 - (age - 5) / 2)) begin
          stage_error(n, $sformatf("y%0d", 3 - (age - 5) / 2), 64'({dut.y_component, probe_y_re}), 64'(model_y(n, 3 - (age - 5) / 2)));
        end
      end
      14: begin
        if ({dut.u3_im, dut.u3_re} !== model_u(n, 3)) stage_error(n, "u3", 64'({dut.u3_im, dut.u3_re}), 64'(model_u(n, 3)));
        if ({dut.u2_im, dut.u2_re} !== model_u(n, 2)) stage_error(n, "u2", 64'({dut.u2_im, dut.u2_re}), 64'(model_u(n, 2)));
        if ({dut.u1_im, dut.u1_re} !== model_u(n, 1)) stage_error(n, "u1", 64'({dut.u1_im, dut.u1_re}), 64'(model_u(n, 1)));
        if ({dut.u0_im, dut.u0_re} !== model_u(n, 0)) stage_error(n, "u0", 64'({dut.u0_im, dut.u0_re}), 64'(model_u(n, 0)));
      end
      18: begin
        for (int b = 0; b < NUM_BRANCHES; b++) begin
          want = model_branch(n, b);
          if (want[0]) begin
            if (probe_c3[b] !== want[17 + 42 +: 14]) stage_error(n, $sformatf("branch %0d c3", b), 64'(probe_c3[b]), 64'(want[17 + 42 +: 14]));
            if (probe_c2[b] !== want[17 + 28 +: 14]) stage_error(n, $sformatf("branch %0d c2", b), 64'(probe_c2[b]), 64'(want[17 + 28 +: 14]));
          end
        end
      end
      20: begin
        for (int b = 0; b < NUM_BRANCHES; b++) begin
          want = model_branch(n, b);
          if (want[0] && probe_c1[b] !== want[17 + 14 +: 14]) stage_error(n, $sformatf("branch %0d c1", b), 64'(probe_c1[b]), 64'(want[17 + 14 +: 14]));
        end
      end
      24: begin
        for (int b = 0; b < NUM_BRANCHES; b++) begin
          want = model_branch(n, b);
          if (want[0] && probe_c0[b] !== want[17 +: 14]) stage_error(n, $sformatf("branch %0d c0", b), 64'(probe_c0[b]), 64'(want[17 +: 14]));
        end
      end
      29: begin
        for (int b = 0; b < NUM_BRANCHES; b++) begin
          want = model_branch(n, b);
          branch_valid = want[0];
          if (probe_valid[b] !== branch_valid) stage_error(n, $sformatf("branch %0d valid", b), 64'(probe_valid[b]), 64'(branch_valid));
          if (branch_valid && probe_distance[b] !== want[16:1]) stage_error(n, $sformatf("branch %0d D", b), 64'(probe_distance[b]), 64'(want[16:1]));
        end
      end
      default: begin
      end
    endcase
  endtask

  // Inputs change half a cycle before the edge. The context holds from the issue cycle through the
  // seven after it and is scrambled at other times, as are the beat and its settings outside the issue cycle.
  task automatic drive_idle(bit keep_context);
    issue = 1'b0;
    issue_x = {$urandom, $urandom, $urandom};
    issue_user = 5'($urandom);
    issue_last = 1'($urandom);
    issue_const = 3'($urandom);
    issue_scale = 16'($urandom);
    if (!keep_context) begin
      for (int w = 0; w < 11; w++) begin
        ctx_q[32*w +: 32] = $urandom;
      end
      ctx_rdiag = {$urandom, $urandom};
      ctx_roff = {$urandom, $urandom, $urandom, $urandom, $urandom};
      ctx_rinv = {$urandom, $urandom};
      ctx_order = 8'($urandom);
    end
  endtask

  task automatic drive_issue(int n);
    logic [735:0] word;
    word = stimulus[n];
    issue = 1'b1;
    issue_x = word[95:0];
    issue_user = word[100:96];
    issue_last = word[101];
    issue_const = word[104:102];
    issue_scale = word[120:105];
    ctx_q = word[472:121];
    ctx_rdiag = word[520:473];
    ctx_roff = word[664:521];
    ctx_rinv = word[712:665];
    ctx_order = word[720:713];
  endtask

  // output and stage monitor
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      for (int n = (issued > 6 ? issued - 6 : 0); n < issued; n++) begin
        if (!flushed[n]) begin
          check_stages(n, int'(cycle - issue_cycle[n]));
        end
      end
    end
    if (out_valid) begin
      while (received_count < issued && flushed[received_count]) begin
        received_count++;
      end
      if (received_count >= issued) begin
        failures++;
        $display("FAIL: out_valid with no tone in flight at cycle %0d", cycle);
      end else begin
        int latency;
        latency = int'(cycle - issue_cycle[received_count]);
        latency_min = (latency < latency_min) ? latency : latency_min;
        latency_max = (latency > latency_max) ? latency : latency_max;
        if ({out_last, out_user, out_llr} !== expected[received_count]) begin
          failures++;
          if (failures <= 10) begin
            $display("FAIL tone %0d: got %h", received_count, {out_last, out_user, out_llr});
            $display("          want %h", expected[received_count]);
          end
        end
        received_count++;
      end
    end
  end

  initial begin
    int gap;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/unit_det/vec_b4";
    end
    tones = 0;
    begin
      int fd;
      fd = $fopen({path, "/tones.txt"}, "r");
      if (fd == 0) begin
        $display("FAIL: no vectors in %s", path);
        $finish;
      end
      void'($fscanf(fd, "%d", tones));
      $fclose(fd);
    end
    $readmemh({path, "/stimulus.hex"}, stimulus, 0, tones - 1);
    $readmemh({path, "/expected.hex"}, expected, 0, tones - 1);
    $readmemh({path, "/debug.hex"}, debug, 0, tones - 1);

    cycle = 0;
    issued = 0;
    received_count = 0;
    failures = 0;
    stage_failures = 0;
    latency_min = 1 << 30;
    latency_max = 0;
    reset_tone = tones / 2;
    rst = 1'b1;
    drive_idle(1'b0);
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    for (int n = 0; n < tones; n++) begin
      // The tone after the reset comes in the first cycle with reset low.
      gap = (n == reset_tone + 1) ? 1 : int'(stimulus[n][724:721]);
      for (int c = 0; c < FRAME * (gap - 1) + (n == 0 ? 3 : 0); c++) begin
        drive_idle(1'b0);
        @(negedge clk);
      end
      drive_issue(n);
      issue_cycle[n] = cycle;
      flushed[n] = 1'b0;
      issued = n + 1;
      @(negedge clk);
      for (int c = 1; c < FRAME; c++) begin
        drive_idle(1'b1);
        @(negedge clk);
      end
      // reset in mid-traffic: the tones in flight are dropped
      if (n == reset_tone) begin
        drive_idle(1'b0);
        rst = 1'b1;
        for (int m = 0; m < issued; m++) begin
          if (int'(cycle - issue_cycle[m]) < dut.DETECT_LATENCY) begin
            flushed[m] = 1'b1;
          end
        end
        repeat (FRAME) @(negedge clk);
        rst = 1'b0;
      end
    end
    drive_idle(1'b0);
    repeat (64) @(negedge clk);

    if (received_count != issued) begin
      $display("FAIL: %0d tones issued, %0d received", issued, received_count);
      failures++;
    end
    $display("tones %0d, branches %0d, output mismatches %0d, stage mismatches %0d", tones, NUM_BRANCHES,
             failures, stage_failures);
    $display("latency %0d to %0d cycles from issue to out_valid", latency_min, latency_max);
    if (failures == 0 && stage_failures == 0 && latency_min == latency_max && latency_max <= MAX_LATENCY) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(2000.0 * MAX_TONES);
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
