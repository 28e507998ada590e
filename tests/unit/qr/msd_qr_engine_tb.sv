// Unit testbench of msd_qr_engine against vectors from the reference model
`timescale 1ns/1ps
module msd_qr_engine_tb;

  localparam int MAX_TONES = 4096;
  localparam int RESET_TONES = 160;
  localparam int WATCHDOG_CYCLES = 400000;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         h_valid = 1'b0;
  logic         h_ready;
  logic [9:0]   h_tone = '0;
  logic [3:0]   h_tag = '0;
  logic [383:0] h_matrix = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [9:0]   out_tone;
  logic [3:0]   out_tag;
  logic [351:0] out_q;
  logic [47:0]  out_rdiag;
  logic [143:0] out_roff;
  logic [47:0]  out_rinv;
  logic [7:0]   out_order;

  msd_qr_engine dut (
    .clk(clk),
    .rst(rst),
    .flush(1'b0),
    .h_valid(h_valid),
    .h_ready(h_ready),
    .h_tone(h_tone),
    .h_tag(h_tag),
    .h_matrix(h_matrix),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_tone(out_tone),
    .out_tag(out_tag),
    .out_q(out_q),
    .out_rdiag(out_rdiag),
    .out_roff(out_roff),
    .out_rinv(out_rinv),
    .out_order(out_order)
  );

  always #0.5 clk = ~clk;

  // vectors
  logic [1023:0] vectors [MAX_TONES];
  int            tone_count;
  int            tone_limit;

  function automatic logic [383:0] matrix_of(int index);
    return vectors[index][383:0];
  endfunction

  function automatic logic [13:0] label_of(int index);
    return vectors[index][397:384];
  endfunction

  function automatic logic [599:0] expected_of(int index);
    return vectors[index][997:398];
  endfunction

  // stimulus and scoreboard state
  int    cycle = 0;
  int    errors = 0;
  int    checked = 0;
  int    next_in = 0;
  int    last_in = 0;
  bit    feeding = 1'b0;
  int    valid_percent = 100;
  int    ready_percent = 100;
  int    waiting_cycles = 0;
  int    expected [$];
  int    accepted_at [$];
  int    first_accept = -1;
  int    last_accept = -1;
  int    accepts = 0;
  int    first_output = -1;
  int    last_output = -1;
  int    outputs = 0;
  int    latency_min = 1 << 30;
  int    latency_max = 0;
  bit    holding = 1'b0;
  logic [613:0] held;

  function automatic logic [613:0] output_bundle();
    return {out_tone, out_tag, out_order, out_rinv, out_roff, out_rdiag, out_q};
  endfunction

  function automatic string field_report(logic [599:0] want);
    string text;
    text = "";
    if (out_q !== want[351:0]) begin
      text = {text, $sformatf(" q got %h want %h", out_q, want[351:0])};
    end
    if (out_rdiag !== want[399:352]) begin
      text = {text, $sformatf(" rdiag got %h want %h", out_rdiag, want[399:352])};
    end
    if (out_roff !== want[543:400]) begin
      text = {text, $sformatf(" roff got %h want %h", out_roff, want[543:400])};
    end
    if (out_rinv !== want[591:544]) begin
      text = {text, $sformatf(" rinv got %h want %h", out_rinv, want[591:544])};
    end
    if (out_order !== want[599:592]) begin
      text = {text, $sformatf(" order got %h want %h", out_order, want[599:592])};
    end
    return text;
  endfunction

  // drive on the falling edge
  always @(negedge clk) begin
    h_valid <= feeding && next_in < last_in && $urandom_range(99) < valid_percent;
    h_matrix <= matrix_of(next_in);
    {h_tone, h_tag} <= label_of(next_in);
    out_ready <= $urandom_range(99) < ready_percent;
  end

  // watch on the rising edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      if (h_ready || out_valid) begin
        errors++;
        $display("ERROR cycle %0d: h_ready=%b out_valid=%b during reset", cycle, h_ready, out_valid);
      end
      holding <= 1'b0;
    end else begin
      if (h_valid && h_ready) begin
        expected.push_back(next_in);
        accepted_at.push_back(cycle);
        if (first_accept < 0) begin
          first_accept = cycle;
        end
        last_accept = cycle;
        accepts++;
        next_in <= next_in + 1;
      end

      // a result must hold still until it is taken
      if (holding && out_valid !== 1'b1) begin
        errors++;
        $display("ERROR cycle %0d: out_valid dropped before out_ready", cycle);
      end
      if (holding && out_valid && output_bundle() !== held) begin
        errors++;
        $display("ERROR cycle %0d: output changed while waiting for out_ready", cycle);
      end
      holding <= out_valid && !out_ready;
      if (out_valid && !out_ready) begin
        waiting_cycles++;
      end
      held <= output_bundle();

      if (out_valid && out_ready) begin
        if (expected.size() == 0) begin
          errors++;
          $display("ERROR cycle %0d: result with no matrix in flight", cycle);
        end else begin
          int index;
          int latency;
          string report;
          index = expected.pop_front();
          latency = cycle - accepted_at.pop_front();
          if (latency < latency_min) begin
            latency_min = latency;
          end
          if (latency > latency_max) begin
            latency_max = latency;
          end
          report = field_report(expected_of(index));
          if ({out_tone, out_tag} !== label_of(index)) begin
            report = {report, $sformatf(" tone/tag got %h want %h", {out_tone, out_tag}, label_of(index))};
          end
          if (report != "") begin
            errors++;
            if (errors <= 20) begin
              $display("ERROR cycle %0d: tone %0d:%s", cycle, index, report);
            end
          end
          checked++;
          if (first_output < 0) begin
            first_output = cycle;
          end
          last_output = cycle;
          outputs++;
        end
      end
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    int waited;
    int limit;
    waited = 0;
    limit = 64 * (last_in - next_in) + 2000;
    while ((next_in < last_in || expected.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      errors++;
      $display("ERROR: %0d tones still in flight after %0d cycles", expected.size(), limit);
    end
  endtask

  task automatic clear_rates();
    first_accept = -1;
    last_accept = -1;
    accepts = 0;
    first_output = -1;
    last_output = -1;
    outputs = 0;
  endtask

  task automatic report_rates(string run_name);
    real input_rate;
    real output_rate;
    input_rate = accepts > 1 ? real'(last_accept - first_accept) / real'(accepts - 1) : 0.0;
    output_rate = outputs > 1 ? real'(last_output - first_output) / real'(outputs - 1) : 0.0;
    $display("%s: %0d tones, %0.3f cycles per accepted matrix, %0.3f cycles per result", run_name,
             outputs, input_rate, output_rate);
  endtask

  initial begin
    for (int index = 0; index < MAX_TONES; index++) begin
      vectors[index] = '1;
    end
    $readmemh("build/unit_qr/qr_vectors.hex", vectors);
    tone_count = 0;
    while (tone_count < MAX_TONES && vectors[tone_count][1023] == 1'b0) begin
      tone_count++;
    end
    // +tones=N runs a shorter sequence, for a slow four-state simulator
    if ($value$plusargs("tones=%d", tone_limit) && tone_limit < tone_count) begin
      tone_count = tone_limit;
    end else if (tone_count < 2000 + RESET_TONES) begin
      $display("ERROR: only %0d tones in build/unit_qr/qr_vectors.hex", tone_count);
      errors++;
    end

    wait_cycles(5);
    rst = 1'b0;

    // every tone at full rate, results taken at once
    clear_rates();
    feeding = 1'b1;
    next_in = 0;
    last_in = tone_count;
    drain();
    report_rates("full rate");
    $display("latency from h handshake to out handshake: %0d to %0d cycles", latency_min, latency_max);
    if (real'(last_accept - first_accept) / real'(accepts - 1) > 16.0) begin
      errors++;
      $display("ERROR: the engine took a matrix less often than once in 16 cycles");
    end

    // the same tones with gaps on h_valid and out_ready toggling
    clear_rates();
    valid_percent = 70;
    ready_percent = 60;
    next_in = 0;
    drain();
    report_rates("gaps and stalls");

    // out_ready mostly low, so the engine must stop with matrices in flight
    clear_rates();
    valid_percent = 100;
    ready_percent = 8;
    waiting_cycles = 0;
    next_in = tone_count / 2;
    drain();
    report_rates("long stalls");
    $display("long stalls: out_valid waited for out_ready in %0d cycles", waiting_cycles);

    // reset in mid-traffic: whatever was in flight is dropped, then tones flow again
    ready_percent = 100;
    next_in = 0;
    last_in = RESET_TONES;
    wait_cycles(16 * 20 + 7);
    rst = 1'b1;
    wait_cycles(3);
    expected.delete();
    accepted_at.delete();
    rst = 1'b0;
    next_in = RESET_TONES / 2;
    drain();
    clear_rates();
    ready_percent = 50;
    next_in = 0;
    last_in = RESET_TONES;
    wait_cycles(16 * 12 + 3);
    rst = 1'b1;
    wait_cycles(1);
    expected.delete();
    accepted_at.delete();
    rst = 1'b0;
    drain();
    feeding = 1'b0;
    wait_cycles(200);
    if (out_valid) begin
      errors++;
      $display("ERROR: out_valid with nothing in flight");
    end

    $display("%0d results checked, %0d errors", checked, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG_CYCLES * 1.0);
    $display("ERROR: watchdog expired");
    $display("FAIL");
    $finish;
  end

endmodule
