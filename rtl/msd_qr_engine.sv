// Sorted QR engine: one 4x4 channel matrix in, Q, R, the reciprocal diagonals and the order out
//
// A tone moves through eight slots of 16 cycles each. All slots advance together at phase 15, and
// the shared units (norms, argmin, reciprocal square root, normalization and two projection lanes)
// follow a fixed schedule within the frame, so several tones are in flight and one leaves every 16
// cycles. The working columns rotate by one row every cycle, which lets every row-serial unit read
// and write one fixed position. When the finished tone in slot 7 has not been taken by phase 15, the
// whole engine stops until it is, so an accepted matrix always has room up to the output. A flush
// empties every slot at once.
module msd_qr_engine (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,
  input  logic         h_valid,
  output logic         h_ready,
  input  logic [9:0]   h_tone,
  input  logic [3:0]   h_tag,
  input  logic [383:0] h_matrix,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [9:0]   out_tone,
  output logic [3:0]   out_tag,
  output logic [351:0] out_q,
  output logic [47:0]  out_rdiag,
  output logic [143:0] out_roff,
  output logic [47:0]  out_rinv,
  output logic [7:0]   out_order
);

  // Schedule in cycles after a matrix enters slot 0; slot s holds the tone in cycles 16s to 16s+15.
  // Layer k takes its least norm at rsqrt_time(k), normalizes six cycles later, and its remaining
  // columns (in rising index order, by rank) start on a projection lane at the lane times. The ops of
  // one lane start at least four cycles apart modulo 16, and so do the norms that meet in one argmin.
  localparam int SLOTS = 8;
  localparam int LAST = SLOTS - 1;
  localparam logic [31:0] RSQRT_TIMES = {8'd113, 8'd86, 8'd57, 8'd19};
  localparam logic [47:0] LANE_TIMES = {8'd95, 8'd67, 8'd39, 8'd68, 8'd32, 8'd28};
  localparam logic [11:0] LANE_LAYERS = {2'd2, 2'd1, 2'd0, 2'd1, 2'd0, 2'd0};
  localparam logic [11:0] LANE_RANKS = {2'd0, 2'd0, 2'd2, 2'd1, 2'd1, 2'd0};
  localparam logic [17:0] LANE_ENTRIES = {3'd5, 3'd3, 3'd2, 3'd4, 3'd1, 3'd0};
  localparam logic [11:0] PAIR_ROWS = {2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0};
  localparam logic [11:0] PAIR_COLUMNS = {2'd3, 2'd3, 2'd2, 2'd3, 2'd2, 2'd1};

  // unit latencies in cycles
  localparam int INPUT_COMPARE = 6;
  localparam int RSQRT_YQ = 6;
  localparam int RSQRT_DIAGONAL = 8;
  localparam int NORMALIZE_WRITE = 2;
  localparam int LANE_UPDATE = 7;
  localparam int LANE_ENTRY = 7;
  localparam int LANE_WRITE = 10;
  localparam int LANE_NORM = 17;
  localparam int DONE_PHASE = int'(RSQRT_TIMES[31:24]) + RSQRT_YQ + NORMALIZE_WRITE + 2 - 16 * LAST;

  function automatic int rsqrt_time(int layer);
    return int'(RSQRT_TIMES[8 * layer +: 8]);
  endfunction

  function automatic int normalize_time(int layer);
    return rsqrt_time(layer) + RSQRT_YQ;
  endfunction

  // Projection ops 0 to 2 run on lane 0 and ops 3 to 5 on lane 1. Op x is the column of rank
  // LANE_RANKS[x] of layer LANE_LAYERS[x], and its R entry is number LANE_ENTRIES[x] (in layer and
  // rank order).
  function automatic int lane_time(int lane, int op);
    return int'(LANE_TIMES[8 * (3 * lane + op) +: 8]);
  endfunction

  function automatic int lane_layer(int lane, int op);
    return int'(LANE_LAYERS[2 * (3 * lane + op) +: 2]);
  endfunction

  function automatic int lane_rank(int lane, int op);
    return int'(LANE_RANKS[2 * (3 * lane + op) +: 2]);
  endfunction

  function automatic int lane_entry(int lane, int op);
    return int'(LANE_ENTRIES[3 * (3 * lane + op) +: 3]);
  endfunction

  function automatic int entry_base(int layer);
    return layer * (7 - layer) / 2;
  endfunction

  function automatic int pair_row(int pair);
    return int'(PAIR_ROWS[2 * pair +: 2]);
  endfunction

  function automatic int pair_column(int pair);
    return int'(PAIR_COLUMNS[2 * pair +: 2]);
  endfunction

  function automatic int read_slot(int time_value);
    return time_value / 16;
  endfunction

  function automatic int write_slot(int time_value);
    return (time_value + 1) / 16;
  endfunction

  function automatic logic [3:0] phase_of(int time_value);
    return 4'(time_value % 16);
  endfunction

  // Row i sits at position (i - t) mod 4 in cycle t, and a row written at the end of cycle t goes to
  // position (i - t - 1) mod 4.
  function automatic int read_position(int row, int time_value);
    return (row - time_value) & 3;
  endfunction

  function automatic int write_position(int row, int time_value);
    return (row - time_value - 1) & 3;
  endfunction

  function automatic logic [1:0] member(logic [3:0] set, int rank);
    int count;
    member = 2'd0;
    count = 0;
    for (int column = 0; column < 4; column++) begin
      if (set[column]) begin
        if (count == rank) begin
          member = 2'(column);
        end
        count = count + 1;
      end
    end
  endfunction

  // frame control
  logic [3:0]       phase;
  logic [15:0]      phase_hot;
  logic             run;
  logic             advance;
  logic [SLOTS-1:0] slot_valid;
  logic             out_taken;
  logic [3:0]       phase_next;
  logic             last_valid_next;

  assign advance = run && phase_hot[15];
  assign h_ready = !rst && advance;
  assign out_valid = !rst && slot_valid[LAST] && phase >= 4'(DONE_PHASE);
  assign out_taken = out_valid && out_ready;
  assign phase_next = run ? phase + 4'd1 : phase;
  assign last_valid_next = !flush && (advance ? slot_valid[LAST-1] : slot_valid[LAST] && !out_taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 4'd0;
      phase_hot <= 16'd1;
      run <= 1'b1;
      slot_valid <= '0;
    end else begin
      phase <= phase_next;
      phase_hot <= 16'd1 << phase_next;
      run <= phase_next != 4'd15 || !last_valid_next;
      if (flush) begin
        slot_valid[LAST-1:0] <= '0;
      end else if (advance) begin
        slot_valid[LAST-1:0] <= {slot_valid[LAST-2:0], h_valid};
      end
      slot_valid[LAST] <= last_valid_next;
    end
  end

  // slot storage
  logic signed [11:0] input_re [4][4];
  logic signed [11:0] input_im [4][4];
  logic signed [14:0] column_re [1:LAST-1][4][4];
  logic signed [14:0] column_im [1:LAST-1][4][4];
  logic signed [10:0] result_re [3][4];
  logic signed [10:0] result_im [3][4];
  logic signed [14:0] last_re [4];
  logic signed [14:0] last_im [4];
  logic [9:0]         tone [SLOTS];
  logic [3:0]         tag [SLOTS];
  logic [7:0]         order [1:LAST];
  logic [11:0]        rdiag [1:LAST][4];
  logic [11:0]        rinv [1:LAST][4];
  logic signed [11:0] entry_re [1:LAST-1][6];
  logic signed [11:0] entry_im [1:LAST-1][6];
  logic signed [11:0] roff_re [6];
  logic signed [11:0] roff_im [6];
  logic signed [14:0] column_re_next [1:LAST-1][4][4];
  logic signed [14:0] column_im_next [1:LAST-1][4][4];

  // columns still to be picked once layer k has taken its own
  function automatic logic [3:0] remaining(logic [7:0] picked, int layer);
    remaining = 4'b1111;
    for (int k = 0; k <= layer; k++) begin
      remaining[picked[2 * k +: 2]] = 1'b0;
    end
  endfunction

  // units
  logic signed [11:0] input_sample_re;
  logic signed [11:0] input_sample_im;
  logic [25:0]        input_norm;
  logic [27:0]        next_norm [4];
  logic [3:0]         next_pairs [4];
  logic [1:0]         least_index [4];
  logic               argmin_compare [4];
  logic               argmin_first [4];
  logic [27:0]        argmin_norm [4];
  logic [1:0]         argmin_index [4];
  logic               rsqrt_take;
  logic [27:0]        rsqrt_norm;
  logic [3:0]         rsqrt_pairs;
  logic [13:0]        rsqrt_yq;
  logic [3:0]         rsqrt_shift;
  logic               rsqrt_zero;
  logic [11:0]        rsqrt_rdiag;
  logic [11:0]        rsqrt_rinv;
  logic signed [14:0] normalize_re [2];
  logic signed [14:0] normalize_im [2];
  logic signed [10:0] normalized_re [2];
  logic signed [10:0] normalized_im [2];
  logic               lane_start [2];
  logic signed [10:0] dot_q_re [2];
  logic signed [10:0] dot_q_im [2];
  logic signed [14:0] dot_v_re [2];
  logic signed [14:0] dot_v_im [2];
  logic signed [10:0] update_q_re [2];
  logic signed [10:0] update_q_im [2];
  logic signed [14:0] update_v_re [2];
  logic signed [14:0] update_v_im [2];
  logic signed [11:0] lane_r_re [2];
  logic signed [11:0] lane_r_im [2];
  logic signed [14:0] lane_v_re [2];
  logic signed [14:0] lane_v_im [2];
  logic [27:0]        lane_norm [2];

  // Slot 0 rotates too, so the input norm reads row phase mod 4 of column phase / 4 at position 0.
  // That sample is registered a cycle early from position 1, or from the new matrix at phase 15.
  always_ff @(posedge clk) begin
    if (run) begin
      if (advance) begin
        input_sample_re <= h_matrix[11:0];
        input_sample_im <= h_matrix[23:12];
      end else begin
        input_sample_re <= input_re[phase_next[3:2]][1];
        input_sample_im <= input_im[phase_next[3:2]][1];
      end
    end
  end

  msd_qr_norm #(
    .WIDTH(12),
    .SUM_WIDTH(26),
    .START(26'd0)
  ) u_input_norm (
    .clk(clk),
    .run(run),
    .first(phase[1:0] == 2'd0),
    .sample_re(input_sample_re),
    .sample_im(input_sample_im),
    .sum(input_norm)
  );

  for (genvar k = 0; k < 4; k++) begin : g_argmin
    msd_qr_argmin u_argmin (
      .clk(clk),
      .run(run),
      .compare(argmin_compare[k]),
      .first(argmin_first[k]),
      .norm(argmin_norm[k]),
      .index(argmin_index[k]),
      .next_norm(next_norm[k]),
      .next_pairs(next_pairs[k]),
      .least_index(least_index[k])
    );
  end

  msd_qr_rsqrt u_rsqrt (
    .clk(clk),
    .run(run),
    .take(rsqrt_take),
    .norm(rsqrt_norm),
    .pairs(rsqrt_pairs),
    .yq(rsqrt_yq),
    .shift(rsqrt_shift),
    .zero(rsqrt_zero),
    .rdiag(rsqrt_rdiag),
    .rinv(rsqrt_rinv)
  );

  msd_qr_normalize u_normalize (
    .clk(clk),
    .run(run),
    .yq(rsqrt_yq),
    .shift(rsqrt_shift),
    .zero(rsqrt_zero),
    .even_re(normalize_re[0]),
    .even_im(normalize_im[0]),
    .odd_re(normalize_re[1]),
    .odd_im(normalize_im[1]),
    .even_q_re(normalized_re[0]),
    .even_q_im(normalized_im[0]),
    .odd_q_re(normalized_re[1]),
    .odd_q_im(normalized_im[1])
  );

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    msd_qr_project u_project (
      .clk(clk),
      .run(run),
      .start(lane_start[lane]),
      .dot_q_re(dot_q_re[lane]),
      .dot_q_im(dot_q_im[lane]),
      .dot_v_re(dot_v_re[lane]),
      .dot_v_im(dot_v_im[lane]),
      .update_q_re(update_q_re[lane]),
      .update_q_im(update_q_im[lane]),
      .update_v_re(update_v_re[lane]),
      .update_v_im(update_v_im[lane]),
      .r_re(lane_r_re[lane]),
      .r_im(lane_r_im[lane]),
      .v_re(lane_v_re[lane]),
      .v_im(lane_v_im[lane]),
      .norm(lane_norm[lane])
    );
  end

  // argmin inputs
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      argmin_compare[k] = 1'b0;
      argmin_first[k] = 1'b0;
      argmin_norm[k] = 28'(input_norm);
      argmin_index[k] = 2'd0;
    end

    for (int column = 0; column < 4; column++) begin
      if (phase_hot[phase_of(4 * column + INPUT_COMPARE)]) begin
        argmin_compare[0] = 1'b1;
        argmin_first[0] = column == 0;
        argmin_index[0] = 2'(column);
      end
    end

    for (int lane = 0; lane < 2; lane++) begin
      for (int op = 0; op < 3; op++) begin
        if (phase_hot[phase_of(lane_time(lane, op) + LANE_NORM)]) begin
          argmin_compare[lane_layer(lane, op) + 1] = 1'b1;
          argmin_first[lane_layer(lane, op) + 1] = lane_rank(lane, op) == 0;
          argmin_norm[lane_layer(lane, op) + 1] = lane_norm[lane];
          argmin_index[lane_layer(lane, op) + 1] =
            member(remaining(order[read_slot(lane_time(lane, op) + LANE_NORM)], lane_layer(lane, op)),
                   lane_rank(lane, op));
        end
      end
    end
  end

  // The reciprocal square root input is registered from the argmin next state in the cycle of the
  // last compare, so neither the select nor the compare sits in front of the normalizing shift.
  always_ff @(posedge clk) begin
    if (run) begin
      for (int k = 0; k < 4; k++) begin
        if (phase_hot[phase_of(rsqrt_time(k) - 1)]) begin
          rsqrt_norm <= next_norm[k];
          rsqrt_pairs <= next_pairs[k];
        end
      end
    end
  end

  always_comb begin
    rsqrt_take = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (phase_hot[phase_of(rsqrt_time(k) + RSQRT_YQ - 1)]) begin
        rsqrt_take = 1'b1;
      end
    end
  end

  // Operands are registered one cycle ahead, so the wide selects do not sit in front of the
  // multipliers. A row read at time T is taken at T - 1 from the slots as they stand then, with the
  // order of T - 1. A row that a unit writes in cycle T - 1 is not in the slots yet, so it is taken
  // straight from the unit's output instead. Reading the next state of the slots would give the same
  // operands, but it put the unit's clamp, the write select and the read select into one path.
  function automatic int held_slot(int time_value);
    return read_slot(time_value - 1);
  endfunction

  function automatic int held_position(int row, int time_value);
    return read_position(row, time_value - 1);
  endfunction

  // {hit, re, im} of a write in cycle T - 1 to row `row` of `column`, in the order of the next state
  // (normalization first, then the lanes)
  function automatic logic [30:0] written(int time_value, int row, logic [1:0] column,
                                          logic [7:0] picked, logic [59:0] normal,
                                          logic [59:0] lanes);
    written = '0;
    for (int k = 0; k < 3; k++) begin
      if (time_value - 1 - normalize_time(k) - NORMALIZE_WRITE == row / 2 &&
          column == picked[2 * k +: 2]) begin
        written = {1'b1, normal[30 * (row % 2) +: 30]};
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      for (int op = 0; op < 3; op++) begin
        if (time_value - 1 - lane_time(lane, op) - LANE_WRITE == row &&
            column == member(remaining(picked, lane_layer(lane, op)), lane_rank(lane, op))) begin
          written = {1'b1, lanes[30 * lane +: 30]};
        end
      end
    end
  endfunction

  function automatic logic [29:0] present(logic signed [14:0] re, logic signed [14:0] im,
                                          logic [30:0] bypass);
    if (bypass[30]) begin
      return bypass[29:0];
    end
    return {re, im};
  endfunction

  logic [59:0] normal_rows;
  logic [59:0] lane_rows;
  logic [29:0] normalize_row_next [2];
  logic [7:0]  read_order;
  logic [1:0]  read_column;

  assign normal_rows = {15'(normalized_re[1]), 15'(normalized_im[1]), 15'(normalized_re[0]),
                        15'(normalized_im[0])};
  assign lane_rows = {lane_v_re[1], lane_v_im[1], lane_v_re[0], lane_v_im[0]};

  // normalization inputs
  always_comb begin
    read_order = 8'd0;
    read_column = 2'd0;
    for (int half = 0; half < 2; half++) begin
      normalize_row_next[half] = {normalize_re[half], normalize_im[half]};
    end

    for (int k = 0; k < 3; k++) begin
      for (int pair = 0; pair < 2; pair++) begin
        if (phase_hot[phase_of(normalize_time(k) + pair - 1)]) begin
          read_order = order[held_slot(normalize_time(k) + pair)];
          read_column = read_order[2 * k +: 2];
          for (int half = 0; half < 2; half++) begin
            normalize_row_next[half] = present(
              column_re[held_slot(normalize_time(k) + pair)][read_column]
                       [held_position(2 * pair + half, normalize_time(k) + pair)],
              column_im[held_slot(normalize_time(k) + pair)][read_column]
                       [held_position(2 * pair + half, normalize_time(k) + pair)],
              written(normalize_time(k) + pair, 2 * pair + half, read_column, read_order,
                      normal_rows, lane_rows));
          end
        end
      end
    end

    // The last layer reads slot 7, which is already sorted and is not written in the cycle before
    // either read.
    for (int pair = 0; pair < 2; pair++) begin
      if (phase_hot[phase_of(normalize_time(3) + pair - 1)]) begin
        for (int half = 0; half < 2; half++) begin
          normalize_row_next[half] = {last_re[2 * pair + half], last_im[2 * pair + half]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      for (int half = 0; half < 2; half++) begin
        normalize_re[half] <= normalize_row_next[half][29:15];
        normalize_im[half] <= normalize_row_next[half][14:0];
      end
    end
  end

  // projection lane inputs
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_start[lane] = 1'b0;
      for (int op = 0; op < 3; op++) begin
        if (phase_hot[phase_of(lane_time(lane, op))]) begin
          lane_start[lane] = 1'b1;
        end
      end
    end
  end

  // Each op reads the Q column of its layer and its remaining column, at the start for the inner
  // product and LANE_UPDATE cycles later for the update.
  for (genvar lane = 0; lane < 2; lane++) begin : g_read
    for (genvar update = 0; update < 2; update++) begin : g_when
      logic [29:0] q_held;
      logic [29:0] v_held;
      logic [29:0] q_next;
      logic        unused_q_bits;
      logic [29:0] v_next;
      logic [7:0]  lane_order;
      logic [1:0]  q_column;
      logic [1:0]  v_column;

      always_comb begin
        lane_order = 8'd0;
        q_column = 2'd0;
        v_column = 2'd0;
        q_next = q_held;
        v_next = v_held;
        for (int op = 0; op < 3; op++) begin
          for (int row = 0; row < 4; row++) begin
            if (phase_hot[phase_of(lane_time(lane, op) + LANE_UPDATE * update + row - 1)]) begin
              lane_order = order[held_slot(lane_time(lane, op) + LANE_UPDATE * update + row)];
              q_column = lane_order[2 * lane_layer(lane, op) +: 2];
              v_column = member(remaining(lane_order, lane_layer(lane, op)), lane_rank(lane, op));
              q_next = present(
                column_re[held_slot(lane_time(lane, op) + LANE_UPDATE * update + row)][q_column]
                         [held_position(row, lane_time(lane, op) + LANE_UPDATE * update + row)],
                column_im[held_slot(lane_time(lane, op) + LANE_UPDATE * update + row)][q_column]
                         [held_position(row, lane_time(lane, op) + LANE_UPDATE * update + row)],
                written(lane_time(lane, op) + LANE_UPDATE * update + row, row, q_column, lane_order,
                        normal_rows, lane_rows));
              v_next = present(
                column_re[held_slot(lane_time(lane, op) + LANE_UPDATE * update + row)][v_column]
                         [held_position(row, lane_time(lane, op) + LANE_UPDATE * update + row)],
                column_im[held_slot(lane_time(lane, op) + LANE_UPDATE * update + row)][v_column]
                         [held_position(row, lane_time(lane, op) + LANE_UPDATE * update + row)],
                written(lane_time(lane, op) + LANE_UPDATE * update + row, row, v_column, lane_order,
                        normal_rows, lane_rows));
            end
          end
        end
      end

      // Q rows keep the low 11 of their 15 bits.
      assign unused_q_bits = ^{q_next[29:26], q_next[14:11]};

      if (update == 0) begin : g_dot
        assign q_held = {4'd0, dot_q_re[lane], 4'd0, dot_q_im[lane]};
        assign v_held = {dot_v_re[lane], dot_v_im[lane]};

        always_ff @(posedge clk) begin
          if (run) begin
            dot_q_re[lane] <= q_next[25:15];
            dot_q_im[lane] <= q_next[10:0];
            dot_v_re[lane] <= v_next[29:15];
            dot_v_im[lane] <= v_next[14:0];
          end
        end
      end else begin : g_update
        assign q_held = {4'd0, update_q_re[lane], 4'd0, update_q_im[lane]};
        assign v_held = {update_v_re[lane], update_v_im[lane]};

        always_ff @(posedge clk) begin
          if (run) begin
            update_q_re[lane] <= q_next[25:15];
            update_q_im[lane] <= q_next[10:0];
            update_v_re[lane] <= v_next[29:15];
            update_v_im[lane] <= v_next[14:0];
          end
        end
      end
    end
  end

  // working columns, next state
  always_comb begin
    for (int slot = 1; slot < LAST; slot++) begin
      for (int column = 0; column < 4; column++) begin
        for (int position = 0; position < 4; position++) begin
          if (!advance) begin
            column_re_next[slot][column][position] = column_re[slot][column][(position + 1) & 3];
            column_im_next[slot][column][position] = column_im[slot][column][(position + 1) & 3];
          end else if (slot == 1) begin
            column_re_next[slot][column][position] = 15'(input_re[column][(position + 1) & 3]) <<< 2;
            column_im_next[slot][column][position] = 15'(input_im[column][(position + 1) & 3]) <<< 2;
          end else begin
            column_re_next[slot][column][position] = column_re[slot - 1][column][(position + 1) & 3];
            column_im_next[slot][column][position] = column_im[slot - 1][column][(position + 1) & 3];
          end
        end
      end
    end

    // normalized rows overwrite the picked column
    for (int k = 0; k < 3; k++) begin
      for (int pair = 0; pair < 2; pair++) begin
        if (phase_hot[phase_of(normalize_time(k) + NORMALIZE_WRITE + pair)]) begin
          for (int column = 0; column < 4; column++) begin
            if (2'(column) == order[read_slot(normalize_time(k) + NORMALIZE_WRITE + pair)][2 * k +: 2]) begin
              for (int half = 0; half < 2; half++) begin
                column_re_next[write_slot(normalize_time(k) + NORMALIZE_WRITE + pair)][column]
                              [write_position(2 * pair + half, normalize_time(k) + NORMALIZE_WRITE + pair)] =
                  15'(normalized_re[half]);
                column_im_next[write_slot(normalize_time(k) + NORMALIZE_WRITE + pair)][column]
                              [write_position(2 * pair + half, normalize_time(k) + NORMALIZE_WRITE + pair)] =
                  15'(normalized_im[half]);
              end
            end
          end
        end
      end
    end

    // updated rows from the projection lanes
    for (int lane = 0; lane < 2; lane++) begin
      for (int op = 0; op < 3; op++) begin
        for (int row = 0; row < 4; row++) begin
          if (phase_hot[phase_of(lane_time(lane, op) + LANE_WRITE + row)]) begin
            for (int column = 0; column < 4; column++) begin
              if (2'(column) == member(remaining(order[read_slot(lane_time(lane, op) + LANE_WRITE + row)],
                                                 lane_layer(lane, op)), lane_rank(lane, op))) begin
                column_re_next[write_slot(lane_time(lane, op) + LANE_WRITE + row)][column]
                              [write_position(row, lane_time(lane, op) + LANE_WRITE + row)] = lane_v_re[lane];
                column_im_next[write_slot(lane_time(lane, op) + LANE_WRITE + row)][column]
                              [write_position(row, lane_time(lane, op) + LANE_WRITE + row)] = lane_v_im[lane];
              end
            end
          end
        end
      end
    end
  end

  // input slot and working slots
  always_ff @(posedge clk) begin
    if (run) begin
      for (int column = 0; column < 4; column++) begin
        for (int position = 0; position < 4; position++) begin
          if (advance) begin
            input_re[column][position] <= h_matrix[96 * column + 24 * position +: 12];
            input_im[column][position] <= h_matrix[96 * column + 24 * position + 12 +: 12];
          end else begin
            input_re[column][position] <= input_re[column][(position + 1) & 3];
            input_im[column][position] <= input_im[column][(position + 1) & 3];
          end
        end
      end
      for (int slot = 1; slot < LAST; slot++) begin
        for (int column = 0; column < 4; column++) begin
          for (int position = 0; position < 4; position++) begin
            column_re[slot][column][position] <= column_re_next[slot][column][position];
            column_im[slot][column][position] <= column_im_next[slot][column][position];
          end
        end
      end
    end
  end

  // Fields of one tone: each is written once, in the slot that follows its write cycle, and then
  // travels with the tone.
  always_ff @(posedge clk) begin
    if (advance) begin
      tone[0] <= h_tone;
      tag[0] <= h_tag;
      for (int slot = 1; slot < SLOTS; slot++) begin
        tone[slot] <= tone[slot - 1];
        tag[slot] <= tag[slot - 1];
      end
    end

    for (int k = 0; k < 4; k++) begin
      for (int slot = 1; slot < SLOTS; slot++) begin
        if (slot == write_slot(rsqrt_time(k))) begin
          if (run && phase_hot[phase_of(rsqrt_time(k))]) begin
            order[slot][2 * k +: 2] <= least_index[k];
          end
        end else if (slot > write_slot(rsqrt_time(k)) && advance) begin
          order[slot][2 * k +: 2] <= order[slot - 1][2 * k +: 2];
        end
      end

      for (int slot = 1; slot < SLOTS; slot++) begin
        if (slot == write_slot(rsqrt_time(k) + RSQRT_DIAGONAL)) begin
          if (run && phase_hot[phase_of(rsqrt_time(k) + RSQRT_DIAGONAL)]) begin
            rdiag[slot][k] <= rsqrt_rdiag;
            rinv[slot][k] <= rsqrt_rinv;
          end
        end else if (slot > write_slot(rsqrt_time(k) + RSQRT_DIAGONAL) && advance) begin
          rdiag[slot][k] <= rdiag[slot - 1][k];
          rinv[slot][k] <= rinv[slot - 1][k];
        end
      end
    end

    for (int lane = 0; lane < 2; lane++) begin
      for (int op = 0; op < 3; op++) begin
        for (int slot = 1; slot < LAST; slot++) begin
          if (slot == write_slot(lane_time(lane, op) + LANE_ENTRY)) begin
            if (run && phase_hot[phase_of(lane_time(lane, op) + LANE_ENTRY)]) begin
              entry_re[slot][lane_entry(lane, op)] <= lane_r_re[lane];
              entry_im[slot][lane_entry(lane, op)] <= lane_r_im[lane];
            end
          end else if (slot > write_slot(lane_time(lane, op) + LANE_ENTRY) && advance) begin
            entry_re[slot][lane_entry(lane, op)] <= entry_re[slot - 1][lane_entry(lane, op)];
            entry_im[slot][lane_entry(lane, op)] <= entry_im[slot - 1][lane_entry(lane, op)];
          end
        end
      end
    end
  end

  // Slot 7 takes the tone in sorted order and then stands still, so the outputs are stable. R[k][m]
  // is the entry of layer k for column order[m], whose rank is its place among the columns that
  // layer k projected.
  function automatic int rank_in_layer(logic [7:0] picked, int layer, logic [1:0] column);
    logic [3:0] projected;
    projected = remaining(picked, layer);
    rank_in_layer = 0;
    for (int lower = 0; lower < 4; lower++) begin
      if (lower < int'(column) && projected[lower]) begin
        rank_in_layer = rank_in_layer + 1;
      end
    end
  endfunction

  // The last layer takes its norm only after the move into slot 7, but its pick is simply the one
  // column left after the first three layers, so slot 7 is loaded in that order.
  logic [7:0] sorted;

  assign sorted = {member(remaining(order[LAST-1], 2), 0), order[LAST-1][5:0]};

  always_ff @(posedge clk) begin
    if (run) begin
      if (advance) begin
        for (int position = 0; position < 4; position++) begin
          for (int k = 0; k < 3; k++) begin
            result_re[k][position] <=
              column_re[LAST-1][sorted[2 * k +: 2]][(position + 1) & 3][10:0];
            result_im[k][position] <=
              column_im[LAST-1][sorted[2 * k +: 2]][(position + 1) & 3][10:0];
          end
          last_re[position] <= column_re[LAST-1][sorted[7:6]][(position + 1) & 3];
          last_im[position] <= column_im[LAST-1][sorted[7:6]][(position + 1) & 3];
        end
        for (int pair = 0; pair < 6; pair++) begin
          roff_re[pair] <= entry_re[LAST-1][entry_base(pair_row(pair)) +
                                            rank_in_layer(sorted, pair_row(pair),
                                                          sorted[2 * pair_column(pair) +: 2])];
          roff_im[pair] <= entry_im[LAST-1][entry_base(pair_row(pair)) +
                                            rank_in_layer(sorted, pair_row(pair),
                                                          sorted[2 * pair_column(pair) +: 2])];
        end
      end

      for (int pair = 0; pair < 2; pair++) begin
        if (phase_hot[phase_of(normalize_time(3) + NORMALIZE_WRITE + pair)]) begin
          for (int half = 0; half < 2; half++) begin
            last_re[2 * pair + half] <= 15'(normalized_re[half]);
            last_im[2 * pair + half] <= 15'(normalized_im[half]);
          end
        end
      end
    end
  end

  // outputs
  always_comb begin
    out_tone = tone[LAST];
    out_tag = tag[LAST];
    for (int row = 0; row < 4; row++) begin
      for (int k = 0; k < 3; k++) begin
        out_q[22 * (4 * k + row) +: 11] = result_re[k][row];
        out_q[22 * (4 * k + row) + 11 +: 11] = result_im[k][row];
      end
      out_q[22 * (12 + row) +: 11] = last_re[row][10:0];
      out_q[22 * (12 + row) + 11 +: 11] = last_im[row][10:0];
    end
    for (int k = 0; k < 4; k++) begin
      out_rdiag[12 * k +: 12] = rdiag[LAST][k];
      out_rinv[12 * k +: 12] = rinv[LAST][k];
      out_order[2 * k +: 2] = order[LAST][2 * k +: 2];
    end
    for (int pair = 0; pair < 6; pair++) begin
      out_roff[24 * pair +: 12] = roff_re[pair];
      out_roff[24 * pair + 12 +: 12] = roff_im[pair];
    end
  end

endmodule
