# banian_msd functional mode, in ps and fF

set clk_period 1000

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# CSR clock
# The CSR clock gate passes every second core pulse, chosen by csr_phase, so csr_clk is the
# core clock's edges 1, 2 and 5 at the gate's output (2 ns period, 500 ps high). It is named
# on the kit cell's pin, because sign-off reads the layout flat.
create_generated_clock -name csr_clk -source [get_ports clk] -edges {1 2 5} [get_pins u_csr_clock_gate.u_icg/GCLK]
set_clock_uncertainty -setup 30 [get_clocks csr_clk]
set_clock_uncertainty -hold 8 [get_clocks csr_clk]

# test mode
# test_mode is low in functional operation, where it would otherwise open port-to-port paths
# through the reset synchronizer bypass.
set_case_analysis 0 [get_ports test_mode]

# scan_en is low in functional operation. It fans out to every scan flop, and its paths are
# timed at the shift clock in the shift mode. The flow stages free it again after reading this
# file, so that the shift paths get hold repair.
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays get 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets
# Budgets count from each clock's mean arrival at its registers. For csr_clk that arrival
# already holds the latency from the clk port through the gate and the tree, so the AXI4-Lite
# delays count from the CSR clock edge as it is seen at the block's registers and take no
# -source_latency_included. That option would drop the latency up to the gate from the launch
# and hand it to the outside as extra budget.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set csr_clock [at_mean_arrival csr_clk]
set half_period [expr {$clk_period / 2}]

# channel estimates
set chest_inputs [get_ports {chest_tdata[*] chest_tuser[*] chest_tvalid chest_tlast}]
set_input_delay {*}$core_clock -max 500 $chest_inputs
set_input_delay {*}$core_clock -min 0 $chest_inputs
set_output_delay {*}$core_clock -max $half_period [get_ports chest_tready]
set_output_delay {*}$core_clock -min 0 [get_ports chest_tready]

# received vectors
set rxv_inputs [get_ports {rxv_tdata[*] rxv_tuser[*] rxv_tvalid rxv_tlast}]
set_input_delay {*}$core_clock -max 450 $rxv_inputs
set_input_delay {*}$core_clock -min 0 $rxv_inputs
set_output_delay {*}$core_clock -max $half_period [get_ports rxv_tready]
set_output_delay {*}$core_clock -min 0 [get_ports rxv_tready]

# LLRs
set llr_outputs [get_ports {llr_tdata[*] llr_tuser[*] llr_tvalid llr_tlast}]
set_output_delay {*}$core_clock -max 400 $llr_outputs
set_output_delay {*}$core_clock -min 0 $llr_outputs
set_input_delay {*}$core_clock -max $half_period [get_ports llr_tready]
set_input_delay {*}$core_clock -min 0 [get_ports llr_tready]

# AXI4-Lite
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$csr_clock -max 900 $axil_inputs
set_input_delay {*}$csr_clock -min 0 $axil_inputs
set_output_delay {*}$csr_clock -max 900 $axil_outputs
set_output_delay {*}$csr_clock -min 0 $axil_outputs

# divider phase, test and scan
set other_inputs [get_ports {csr_phase scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_clock -max $half_period $other_inputs
set_input_delay {*}$core_clock -min 0 $other_inputs
set_output_delay {*}$core_clock -max $half_period [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# resets
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock csr_clk [get_ports csr_rst_n]

# rst_n and csr_rst_n are asserted asynchronously and released through synchronizers, so their
# paths keep a 1 ns bound from the port and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n csr_rst_n}]
set_false_path -hold -from [get_ports {rst_n csr_rst_n}]

# Reset assertion takes the ready and valid outputs low combinationally, in the cycle the port
# falls, as the interface requires, and the testbench checks them low right after each fall. Those
# port-to-port paths have no clock relation, so they are false. Release is timed at the registers.
set_false_path -from [get_ports {rst_n csr_rst_n}] -to [all_outputs]
