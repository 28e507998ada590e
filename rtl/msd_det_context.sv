// Tone context of the detector and its stage timing. A tone's R, reciprocals, order and settings are
// written at issue into one slot of a three-slot ring, and every later stage reads the slot of the tone it
// is working on. Issues come in the frame's issue cycle only, so at most one tone is in any window of
// eight stages, and one slot index a window (front, middle, late) serves all of its readers. The slot is
// written again at the issue three frames later, so the fields of the last window (stages 25 on) are
// copied out in stage 24.
module msd_det_context #(
  parameter int STAGES = 30
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         issue,
  input  logic [4:0]   issue_user,
  input  logic         issue_last,
  input  logic [2:0]   issue_const,
  input  logic [15:0]  issue_scale,
  input  logic [47:0]  ctx_rdiag,
  input  logic [143:0] ctx_roff,
  input  logic [47:0]  ctx_rinv,
  input  logic [7:0]   ctx_order,

  output logic [STAGES:1] stage,

  output logic [2:0]   front_const,
  output logic [11:0]  front_rinv2,
  output logic [11:0]  front_rinv3,
  output logic [23:0]  front_r23,

  output logic [2:0]   middle_const,
  output logic [23:0]  middle_r13,
  output logic [23:0]  middle_r23,
  output logic [23:0]  middle_r03,

  output logic [2:0]   late_const,
  output logic [23:0]  late_r03,

  output logic [2:0]   end_const,
  output logic [15:0]  end_scale,
  output logic [7:0]   end_order,
  output logic [4:0]   end_user,
  output logic         end_last,

  output logic [11:0]  bank_ra,
  output logic [11:0]  bank_rb,
  output logic [11:0]  wide_rinv
);

  // slot record layout
  localparam int RDIAG = 0;
  localparam int ROFF = 48;
  localparam int RINV = 192;
  localparam int ORDER = 240;
  localparam int SCALE = 248;
  localparam int USER = 264;
  localparam int LAST = 269;
  localparam int WIDTH = 270;

  // off-diagonal pairs (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
  localparam int R01 = ROFF;
  localparam int R02 = ROFF + 24;
  localparam int R03 = ROFF + 48;
  localparam int R12 = ROFF + 72;
  localparam int R13 = ROFF + 96;
  localparam int R23 = ROFF + 120;

  logic [WIDTH-1:0]      record_in;
  logic [2:0][WIDTH-1:0] slot_record;
  logic [1:0]            write_slot;
  logic [1:0]            front_slot;
  logic [1:0]            middle_slot;
  logic [1:0]            late_slot;
  logic [WIDTH-1:0]      front_record;
  logic [WIDTH-1:0]      middle_record;
  logic [WIDTH-1:0]      late_record;

  function automatic logic [WIDTH-1:0] pick(input logic [2:0][WIDTH-1:0] records, input logic [1:0] slot);
    case (slot)
      2'd0: return records[0];
      2'd1: return records[1];
      default: return records[2];
    endcase
  endfunction

  // stage timing
  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= '0;
      write_slot <= 2'd0;
    end else begin
      stage <= {stage[STAGES-1:1], issue};
      if (issue) begin
        write_slot <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
      end
    end
  end

  // ring
  assign record_in = {issue_last, issue_user, issue_scale, ctx_order, ctx_rinv, ctx_roff, ctx_rdiag};

  for (genvar s = 0; s < 3; s++) begin : gen_slot
    msd_det_hold #(
      .WIDTH(WIDTH)
    ) u_slot (
      .clk(clk),
      .scan_en(scan_en),
      .load(issue && write_slot == 2'(s)),
      .d(record_in),
      .q(slot_record[s])
    );
  end

  // Each window takes its slot index, and the constellation, from the window before when the tone
  // enters it. The constellation travels in registers because every slicer starts from it.
  always_ff @(posedge clk) begin
    if (issue) begin
      front_slot <= write_slot;
      front_const <= issue_const;
    end
    if (stage[8]) begin
      middle_slot <= front_slot;
      middle_const <= front_const;
    end
    if (stage[16]) begin
      late_slot <= middle_slot;
      late_const <= middle_const;
    end
  end

  assign front_record = pick(slot_record, front_slot);
  assign middle_record = pick(slot_record, middle_slot);
  assign late_record = pick(slot_record, late_slot);

  // stages 1 to 8
  assign front_rinv2 = front_record[RINV + 24 +: 12];
  assign front_rinv3 = front_record[RINV + 36 +: 12];
  assign front_r23 = front_record[R23 +: 24];

  // stages 9 to 16
  assign middle_r13 = middle_record[R13 +: 24];
  assign middle_r23 = middle_record[R23 +: 24];
  assign middle_r03 = middle_record[R03 +: 24];

  // stages 17 to 24
  assign late_r03 = late_record[R03 +: 24];

  // stages 25 on
  msd_det_hold #(
    .WIDTH(33)
  ) u_end (
    .clk(clk),
    .scan_en(scan_en),
    .load(stage[24]),
    .d({late_record[LAST], late_record[USER +: 5], late_record[SCALE +: 16], late_record[ORDER +: 8], late_const}),
    .q({end_last, end_user, end_scale, end_order, end_const})
  );

  // Operands of the branches' R products, set up in the stage before each product
  always_ff @(posedge clk) begin
    if (stage[12]) begin
      bank_ra <= middle_record[RDIAG + 36 +: 12];
      bank_rb <= middle_record[RDIAG + 36 +: 12];
    end else if (stage[13]) begin
      bank_ra <= middle_record[R12 +: 12];
      bank_rb <= middle_record[R12 + 12 +: 12];
    end else if (stage[16]) begin
      bank_ra <= middle_record[RDIAG + 24 +: 12];
      bank_rb <= middle_record[RDIAG + 24 +: 12];
    end else if (stage[17]) begin
      bank_ra <= late_record[R02 +: 12];
      bank_rb <= late_record[R02 + 12 +: 12];
    end else if (stage[18]) begin
      bank_ra <= late_record[R01 +: 12];
      bank_rb <= late_record[R01 + 12 +: 12];
    end else if (stage[19]) begin
      bank_ra <= late_record[RDIAG + 12 +: 12];
      bank_rb <= late_record[RDIAG + 12 +: 12];
    end else begin
      bank_ra <= late_record[RDIAG +: 12];
      bank_rb <= late_record[RDIAG +: 12];
    end
  end

  // reciprocal of the branches' wide products
  assign wide_rinv = stage[15] ? middle_record[RINV + 12 +: 12] : late_record[RINV +: 12];

endmodule
