// Output FIFO of the LLR stream. The packet controller takes a credit with each issued beat and issues
// only while one is free, so every push finds room. The oldest beat sits in a head register that drives
// llr_* directly, and later beats wait in a bank behind it. We let llr_tready load only the head's valid
// flag, so the head is refilled, and the credit returned, on the edge after the one on which a beat leaves.
module msd_llr_out #(
  parameter int DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_async_n,
  input  logic         scan_en,

  input  logic         reserve,
  output logic         credit_ok,

  input  logic         push,
  input  logic [287:0] push_llr,
  input  logic [4:0]   push_user,
  input  logic         push_last,

  output logic [287:0] llr_tdata,
  output logic [4:0]   llr_tuser,
  output logic         llr_tlast,
  output logic         llr_tvalid,
  input  logic         llr_tready
);

  localparam int BANK_DEPTH = DEPTH - 1;
  localparam int WIDTH = 294;

  logic [WIDTH-1:0]      push_word;

  logic [BANK_DEPTH-1:0] write_select;
  logic [BANK_DEPTH-1:0] read_select;
  logic [BANK_DEPTH-1:0] entry_full;
  logic [BANK_DEPTH-1:0] entry_write;
  logic [BANK_DEPTH-1:0] entry_read;
  logic [BANK_DEPTH-1:0] entry_gclk;
  logic [WIDTH-1:0]      entry_masked [BANK_DEPTH];
  logic                  bank_empty;
  logic                  bank_write;
  logic [WIDTH-1:0]      bank_word;

  logic                  head_valid;
  logic                  head_valid_q;
  logic                  head_from_push;
  logic                  head_from_bank;
  logic                  head_load;
  logic                  head_gclk;
  logic [WIDTH-1:0]      head_data;

  logic                  credit_return;
  logic [DEPTH-1:0]      credits;

  assign push_word = {push_last, push_user, push_llr};

  // routing of a push and head refill
  assign bank_empty = ~|entry_full;
  assign head_from_push = push & ~head_valid & bank_empty;
  assign head_from_bank = ~head_valid & ~bank_empty;
  assign head_load = head_from_push | head_from_bank;
  assign bank_write = push & ~head_from_push;
  assign entry_write = write_select & {BANK_DEPTH{bank_write}};
  assign entry_read = read_select & {BANK_DEPTH{head_from_bank}};

  // bank pointers and occupancy, one-hot
  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= BANK_DEPTH'(1);
      read_select <= BANK_DEPTH'(1);
      entry_full <= '0;
    end else begin
      if (bank_write) begin
        write_select <= {write_select[BANK_DEPTH-2:0], write_select[BANK_DEPTH-1]};
      end
      if (head_from_bank) begin
        read_select <= {read_select[BANK_DEPTH-2:0], read_select[BANK_DEPTH-1]};
      end
      entry_full <= entry_write | (entry_full & ~entry_read);
    end
  end

  // bank entries, one clock gate each
  for (genvar i = 0; i < BANK_DEPTH; i++) begin : gen_entry
    logic [WIDTH-1:0] data;

    msd_clock_gate u_clock_gate (
      .clk(clk),
      .enable(entry_write[i]),
      .scan_en(scan_en),
      .gclk(entry_gclk[i])
    );

    always_ff @(posedge entry_gclk[i]) begin
      data <= push_word;
    end

    assign entry_masked[i] = data & {WIDTH{read_select[i]}};
  end

  always_comb begin
    bank_word = '0;
    for (int i = 0; i < BANK_DEPTH; i++) begin
      bank_word = bank_word | entry_masked[i];
    end
  end

  // head register
  msd_clock_gate u_head_clock_gate (
    .clk(clk),
    .enable(head_load),
    .scan_en(scan_en),
    .gclk(head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    head_data <= bank_empty ? push_word : bank_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_valid_q <= 1'b0;
    end else begin
      head_valid <= head_load | (head_valid & ~llr_tready);
      head_valid_q <= head_valid;
    end
  end

  // Credits as a thermometer code, so that credit_ok is a flop. The head never reloads in the cycle it
  // is sent, so a falling head_valid marks exactly one beat that has left.
  assign credit_return = head_valid_q & ~head_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= '1;
    end else if (reserve && !credit_return) begin
      credits <= {1'b0, credits[DEPTH-1:1]};
    end else if (credit_return && !reserve) begin
      credits <= {credits[DEPTH-2:0], 1'b1};
    end
  end

  assign credit_ok = credits[0];

  // stream port
  assign llr_tvalid = head_valid & rst_async_n;
  assign llr_tdata = head_data[287:0];
  assign llr_tuser = head_data[292:288];
  assign llr_tlast = head_data[293];

endmodule
