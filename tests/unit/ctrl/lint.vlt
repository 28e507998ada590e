`verilator_config
// No register has bits above 15, so the upper write bytes are never stored.
lint_off -rule UNUSEDSIGNAL -file "*/rtl/msd_csr.sv" -match "*'s_axil_wdata'[31:16]*"
lint_off -rule UNUSEDSIGNAL -file "*/rtl/msd_csr.sv" -match "*'s_axil_wstrb'[3:2]*"
// SETTINGS_LOCKED is kept on the CSR side, so the core's bit 7 is not read.
lint_off -rule UNUSEDSIGNAL -file "*/rtl/msd_csr.sv" -match "*'status'[7]*"
