// Constants, types and small functions of the banian_msd testbench
package msd_tb_pkg;

  // Stream sizes
  localparam int TONES = 996;
  localparam int CHANNEL_BEATS = 4 * TONES;
  localparam int NUM_CHANNELS = 4;

  // Case files, in the order of tests/gen_cases.py
  localparam int NUM_CASES = 9;
  localparam int CASE_SPAN = 2048;
  localparam int CASE_WORKLOAD = 0;
  localparam int CASE_MEDIUM = 1;
  localparam int CASE_BPSK = 2;
  localparam int CASE_QPSK = 3;
  localparam int CASE_QAM16 = 4;
  localparam int CASE_QAM64 = 5;
  localparam int CASE_QAM256 = 6;
  localparam int CASE_QAM1024 = 7;
  localparam int CASE_QAM4096 = 8;

  // Registers
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_SETTINGS = 8'h04;
  localparam logic [7:0] ADDR_LLR_SCALE = 8'h08;
  localparam logic [7:0] ADDR_ARM = 8'h0C;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_DROPS = 8'h14;
  localparam logic [7:0] ADDR_CHANNEL = 8'h18;
  localparam logic [7:0] ADDR_PACKET = 8'h1C;
  localparam logic [31:0] ID_VALUE = 32'h4D53_4430;
  localparam logic [31:0] LLR_SCALE_RESET = 32'h0000_0100;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // STATUS bits
  localparam int CHEST_DROP = 0;
  localparam int CHANNEL_SHORT = 1;
  localparam int CHANNEL_NO_TLAST = 2;
  localparam int CHANNEL_ABORTED = 3;
  localparam int RXV_STALE = 4;
  localparam int PACKET_NO_TLAST = 5;
  localparam int RXV_FAILED = 6;
  localparam int SETTINGS_LOCKED = 7;
  localparam int ARM_DISCARDED = 8;
  localparam int RXV_FIRST = 9;
  localparam logic [31:0] STATUS_ALL = 32'h0000_03FF;

  // Channel and packet states, as in the CHANNEL register
  localparam int EMPTY = 0;
  localparam int LOADING = 1;
  localparam int READY = 2;
  localparam int NOT_STARTED = 0;
  localparam int RUNNING = 1;
  localparam int ENDED = 2;

  // Timing bounds
  localparam int MIN_BEAT_SPACING = 8;
  localparam int LATENCY_BOUND = 40;
  localparam int QR_LATENCY = 124;
  localparam real DETECT_BOUND = 8.0;
  localparam real QR_BOUND = 16.0;

  // Offer modes of a single beat: the edge that may complete its handshake, or the first edge that
  // sees it offered, lies on a csr_clk edge or between two.
  localparam int OFFER_ANY = -1;
  localparam int ACCEPT_BETWEEN = 0;
  localparam int ACCEPT_ON_CSR = 1;
  localparam int OFFER_BETWEEN = 2;
  localparam int OFFER_ON_CSR = 3;

  typedef struct packed {
    logic [287:0] data;
    logic [4:0] user;
    logic last;
    logic [63:0] rxv_edge;
    logic [15:0] case_id;
    logic [15:0] index;
  } expected_t;

  // P is newer than C when (P - C) mod 16 lies in 1 to 7
  function automatic bit tag_newer(input logic [3:0] p, input logic [3:0] c);
    logic [3:0] difference;
    difference = p - c;
    return difference >= 4'd1 && difference <= 4'd7;
  endfunction

  function automatic bit tag_older(input logic [3:0] p, input logic [3:0] c);
    logic [3:0] difference;
    difference = p - c;
    return difference >= 4'd8;
  endfunction

  function automatic int bits_per_symbol(input int constellation);
    case (constellation)
      0: return 1;
      1: return 2;
      2: return 4;
      3: return 6;
      4: return 8;
      5: return 10;
      default: return 12;
    endcase
  endfunction

  function automatic string status_names(input logic [31:0] value);
    string text;
    string names[10];
    names = '{"CHEST_DROP", "CHANNEL_SHORT", "CHANNEL_NO_TLAST", "CHANNEL_ABORTED", "RXV_STALE",
              "PACKET_NO_TLAST", "RXV_FAILED", "SETTINGS_LOCKED", "ARM_DISCARDED", "RXV_FIRST"};
    text = "";
    for (int i = 0; i < 10; i++) begin
      if (value[i]) text = {text, (text == "") ? "" : " ", names[i]};
    end
    return (text == "") ? "none" : text;
  endfunction

endpackage
