#!/usr/bin/env bash
# Four-state RTL simulation in Icarus: no control output of banian_msd may be unknown after reset
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${WORK:-$root/build/banian_msd/four_state}
mkdir -p "$work"

# sources
if [ -n "${RTL_FILES:-}" ]; then
  read -r -a sources <<<"$RTL_FILES"
elif [ -f "$root/design.json" ]; then
  mapfile -t sources < <(python3 -c 'import json, sys; [print(sys.argv[2] + "/" + f) for f in json.load(open(sys.argv[1]))["files"]]' "$root/design.json" "$root")
else
  sources=("$root"/rtl/*.sv)
fi

# A patch in PATCH is applied to copies of the sources in the work folder, so the check can be seen to fail.
if [ -n "${PATCH:-}" ]; then
  patch_file=$(realpath "$PATCH")
  copy="$work/patched"
  rm -rf "$copy"
  patched=()
  for file in "${sources[@]}"; do
    relative=$(realpath --relative-to="$root" "$file")
    if [[ $relative == ../* ]]; then
      echo "$file is outside the repository, so PATCH cannot apply to it" >&2
      exit 1
    fi
    mkdir -p "$copy/$(dirname "$relative")"
    cp "$file" "$copy/$relative"
    patched+=("$copy/$relative")
  done
  patch --batch --forward -p1 -d "$copy" <"$patch_file"
  sources=("${patched[@]}")
fi

cat >"$work/four_state_tb.sv" <<'EOF'
`timescale 1ns/1ps
module four_state_tb;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic csr_rst_n = 1'b0;
  logic csr_phase = 1'b0;

  wire chest_tready;
  wire rxv_tready;
  wire [287:0] llr_tdata;
  wire [4:0] llr_tuser;
  wire llr_tvalid;
  wire llr_tlast;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  wire [15:0] scan_out;

  banian_msd dut (
    .clk(clk),
    .rst_n(rst_n),
    .csr_rst_n(csr_rst_n),
    .csr_phase(csr_phase),
    .chest_tdata(96'd0),
    .chest_tuser(5'd0),
    .chest_tvalid(1'b0),
    .chest_tready(chest_tready),
    .chest_tlast(1'b0),
    .rxv_tdata(96'd0),
    .rxv_tuser(5'd0),
    .rxv_tvalid(1'b0),
    .rxv_tready(rxv_tready),
    .rxv_tlast(1'b0),
    .llr_tdata(llr_tdata),
    .llr_tuser(llr_tuser),
    .llr_tvalid(llr_tvalid),
    .llr_tready(1'b1),
    .llr_tlast(llr_tlast),
    .s_axil_awaddr(8'd0),
    .s_axil_awvalid(1'b0),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(32'd0),
    .s_axil_wstrb(4'd0),
    .s_axil_wvalid(1'b0),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(1'b1),
    .s_axil_araddr(8'd0),
    .s_axil_arvalid(1'b0),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(1'b1),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    csr_phase <= ~csr_phase;
  end

  int errors = 0;

  task automatic expect_known(string name, logic [4:0] value);
    if ($isunknown(value)) begin
      if (errors < 20) $display("%0.1f ns: %s is unknown (%b)", $realtime, name, value);
      errors++;
    end
  endtask

  // Checked from the fourth cycle of reset, through its release and 64 cycles after.
  initial begin
    repeat (3) @(negedge clk);
    repeat (80) begin
      @(negedge clk);
      if ($realtime > 8) begin
        rst_n = 1'b1;
        csr_rst_n = 1'b1;
      end
      expect_known("chest_tready", chest_tready);
      expect_known("rxv_tready", rxv_tready);
      expect_known("llr_tvalid", llr_tvalid);
      expect_known("s_axil_awready", s_axil_awready);
      expect_known("s_axil_wready", s_axil_wready);
      expect_known("s_axil_arready", s_axil_arready);
      expect_known("s_axil_bvalid", s_axil_bvalid);
      expect_known("s_axil_rvalid", s_axil_rvalid);

      // Sideband and responses come from registers without reset and are meaningful only while their
      // valid is high (Banian-MSD interface, AXI4-Lite), so they are checked only then.
      if (llr_tvalid === 1'b1) begin
        expect_known("llr_tlast", llr_tlast);
        expect_known("llr_tuser", llr_tuser);
      end
      if (s_axil_bvalid === 1'b1) expect_known("s_axil_bresp", s_axil_bresp);
      if (s_axil_rvalid === 1'b1) expect_known("s_axil_rresp", s_axil_rresp);
    end
    if (errors == 0) $display("PASS no control output unknown after reset");
    else $display("FAIL %0d unknown control outputs", errors);
    $finish;
  end
endmodule
EOF

iverilog -g2012 -s four_state_tb -o "$work/four_state_tb.vvp" "$work/four_state_tb.sv" \
  "$root/tests/models/ICGx1_ASAP7_75t_R.v" "$root/tests/models/fakeram7_2048x39.v" "${sources[@]}"
vvp -n "$work/four_state_tb.vvp" | tee "$work/four_state.log"
grep -q '^PASS' "$work/four_state.log"
