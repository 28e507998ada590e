// AXI4-Lite slave and register file on csr_clk. Each channel has one holding register: a write is
// carried out on the edge after both its address and its data are held, and a read is answered on the
// edge that accepts its address. ARM, the status flags and the drop counters live on the core side, so we
// read them here as inputs and change them with one-cycle pulses.
module msd_csr (
  input  logic        csr_clk,
  input  logic        csr_rst,
  input  logic        csr_rst_async_n,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic [2:0]  settings_const,
  output logic [3:0]  settings_tag,
  output logic [15:0] settings_scale,
  output logic        arm_set,
  output logic        arm_clear,
  output logic        drops_clear,
  output logic [9:0]  status_clear,

  input  logic        armed,
  input  logic [9:0]  status,
  input  logic [15:0] drops_chest,
  input  logic [15:0] drops_rxv,
  input  logic [19:0] channel_info,
  input  logic [31:0] packet_info
);

  localparam logic [31:0] ID_VALUE = 32'h4D53_4430;
  localparam logic [15:0] SCALE_DEFAULT = 16'h0100;
  localparam logic [2:0] CONST_INVALID = 3'd7;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // word index of each register
  localparam logic [2:0] INDEX_ID = 3'd0;
  localparam logic [2:0] INDEX_SETTINGS = 3'd1;
  localparam logic [2:0] INDEX_LLR_SCALE = 3'd2;
  localparam logic [2:0] INDEX_ARM = 3'd3;
  localparam logic [2:0] INDEX_STATUS = 3'd4;
  localparam logic [2:0] INDEX_DROPS = 3'd5;
  localparam logic [2:0] INDEX_CHANNEL = 3'd6;
  localparam logic [2:0] INDEX_PACKET = 3'd7;

  logic        port_open;

  logic        write_address_held;
  logic [7:0]  write_address;
  logic        write_data_held;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;
  logic        write_response_valid;
  logic [1:0]  write_response;

  logic        write_commit;
  logic        write_mapped;
  logic [2:0]  write_index;
  logic        settings_access;
  logic        scale_access;
  logic        write_locked;
  logic        write_invalid_const;
  logic        write_error;
  logic        settings_write;
  logic        scale_write;
  logic        arm_write;
  logic        status_write;
  logic        drops_write;
  logic [9:0]  status_mask;
  logic        settings_locked;

  logic        read_valid;
  logic [31:0] read_data;
  logic [1:0]  read_response;
  logic        read_mapped;
  logic [2:0]  read_index;
  logic [31:0] read_value;

  // Ready stays low while csr_rst is high as well. csr_rst_async_n is released
  // before csr_rst, and a transfer accepted on that edge would be wiped by the reset.
  assign port_open = csr_rst_async_n & ~csr_rst;

  assign s_axil_awready = ~write_address_held & port_open;
  assign s_axil_wready = ~write_data_held & port_open;
  assign s_axil_bvalid = write_response_valid & csr_rst_async_n;
  assign s_axil_bresp = write_response;
  assign s_axil_arready = ~read_valid & port_open;
  assign s_axil_rvalid = read_valid & csr_rst_async_n;
  assign s_axil_rdata = read_data;
  assign s_axil_rresp = read_response;

  // write holding registers
  always_ff @(posedge csr_clk) begin
    if (csr_rst) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
    end else if (write_response_valid && s_axil_bready) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
    end else begin
      write_address_held <= write_address_held | s_axil_awvalid;
      write_data_held <= write_data_held | s_axil_wvalid;
    end
  end

  always_ff @(posedge csr_clk) begin
    if (s_axil_awvalid && !write_address_held) begin
      write_address <= s_axil_awaddr;
    end
  end

  // no register has bits above 15
  always_ff @(posedge csr_clk) begin
    if (s_axil_wvalid && !write_data_held) begin
      write_data <= s_axil_wdata[15:0];
      write_strobe <= s_axil_wstrb[1:0];
    end
  end

  // write decode
  assign write_commit = write_address_held & write_data_held & ~write_response_valid;
  assign write_mapped = (write_address[7:5] == 3'b000) & (write_address[1:0] == 2'b00);
  assign write_index = write_address[4:2];
  assign settings_access = write_mapped & (write_index == INDEX_SETTINGS);
  assign scale_access = write_mapped & (write_index == INDEX_LLR_SCALE);
  assign write_locked = (settings_access | scale_access) & armed;
  assign write_invalid_const = settings_access & write_strobe[0] & (write_data[2:0] == CONST_INVALID);
  assign write_error = ~write_mapped | write_locked | write_invalid_const;

  assign settings_write = write_commit & settings_access & ~armed & ~write_invalid_const;
  assign scale_write = write_commit & scale_access & ~armed;
  assign arm_write = write_commit & write_mapped & (write_index == INDEX_ARM) & write_strobe[0];
  assign status_write = write_commit & write_mapped & (write_index == INDEX_STATUS);
  assign drops_write = write_commit & write_mapped & (write_index == INDEX_DROPS);
  assign status_mask = write_data[9:0] & {{2{write_strobe[1]}}, {8{write_strobe[0]}}};

  // write response
  always_ff @(posedge csr_clk) begin
    if (csr_rst) begin
      write_response_valid <= 1'b0;
    end else if (write_commit) begin
      write_response_valid <= 1'b1;
    end else if (s_axil_bready) begin
      write_response_valid <= 1'b0;
    end
  end

  always_ff @(posedge csr_clk) begin
    if (write_commit) begin
      write_response <= write_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

  // settings
  always_ff @(posedge csr_clk) begin
    if (csr_rst) begin
      settings_const <= 3'd0;
      settings_tag <= 4'd0;
    end else if (settings_write && write_strobe[0]) begin
      settings_const <= write_data[2:0];
      settings_tag <= write_data[7:4];
    end
  end

  always_ff @(posedge csr_clk) begin
    if (csr_rst) begin
      settings_scale <= SCALE_DEFAULT;
    end else if (scale_write) begin
      if (write_strobe[0]) begin
        settings_scale[7:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        settings_scale[15:8] <= write_data[15:8];
      end
    end
  end

  // SETTINGS_LOCKED flag
  always_ff @(posedge csr_clk) begin
    if (csr_rst) begin
      settings_locked <= 1'b0;
    end else if (write_commit && write_locked) begin
      settings_locked <= 1'b1;
    end else if (status_write && status_mask[7]) begin
      settings_locked <= 1'b0;
    end
  end

  // Pulses to the core side. A write of 1 to a set ARM sends nothing, so it cannot set ARM again just
  // after the block has cleared it.
  always_ff @(posedge csr_clk) begin
    if (csr_rst) begin
      arm_set <= 1'b0;
      arm_clear <= 1'b0;
      drops_clear <= 1'b0;
      status_clear <= 10'd0;
    end else begin
      arm_set <= arm_write & write_data[0] & ~armed;
      arm_clear <= arm_write & ~write_data[0];
      drops_clear <= drops_write;
      status_clear <= status_write ? status_mask : 10'd0;
    end
  end

  // read
  assign read_mapped = (s_axil_araddr[7:5] == 3'b000) & (s_axil_araddr[1:0] == 2'b00);
  assign read_index = s_axil_araddr[4:2];

  always_comb begin
    case (read_index)
      INDEX_ID: read_value = ID_VALUE;
      INDEX_SETTINGS: read_value = {24'd0, settings_tag, 1'b0, settings_const};
      INDEX_LLR_SCALE: read_value = {16'd0, settings_scale};
      INDEX_ARM: read_value = {31'd0, armed};
      INDEX_STATUS: read_value = {22'd0, status[9:8], settings_locked, status[6:0]};
      INDEX_DROPS: read_value = {drops_rxv, drops_chest};
      INDEX_CHANNEL: read_value = {12'd0, channel_info};
      INDEX_PACKET: read_value = packet_info;
    endcase
  end

  always_ff @(posedge csr_clk) begin
    if (csr_rst) begin
      read_valid <= 1'b0;
    end else if (!read_valid) begin
      read_valid <= s_axil_arvalid;
    end else if (s_axil_rready) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge csr_clk) begin
    if (s_axil_arvalid && !read_valid) begin
      read_data <= read_mapped ? read_value : 32'd0;
      read_response <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
