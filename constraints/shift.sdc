# banian_msd scan shift mode, in ps and fF

set clk_period 5000

# shift clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# test mode
# test_mode is held high, which bypasses the reset synchronizers. scan_en stays free, so its paths to
# the scan flops, the clock gates' test enables and the scan_out gates are timed at the shift clock.
set_case_analysis 1 [get_ports test_mode]

# CSR clock
# csr_clk gets no clock of its own here. The CSR gate is held open, so the CSR registers shift
# on every core edge of clk through the gate, with the latency from the clk port up to them.
# A generated clock on the gate's output would lose that latency, because OpenSTA passes no
# rising edge through an ICG with SE at 1 in the kit's Liberty.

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
# Every port takes half of the shift period.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set half_period [expr {$clk_period / 2}]

# streams
set stream_inputs [get_ports {chest_tdata[*] chest_tuser[*] chest_tvalid chest_tlast rxv_tdata[*] rxv_tuser[*] rxv_tvalid rxv_tlast llr_tready}]
set stream_outputs [get_ports {chest_tready rxv_tready llr_tdata[*] llr_tuser[*] llr_tvalid llr_tlast}]
set_input_delay {*}$core_clock -max $half_period $stream_inputs
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_output_delay {*}$core_clock -max $half_period $stream_outputs
set_output_delay {*}$core_clock -min 0 $stream_outputs

# AXI4-Lite
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$core_clock -max $half_period $axil_inputs
set_input_delay {*}$core_clock -min 0 $axil_inputs
set_output_delay {*}$core_clock -max $half_period $axil_outputs
set_output_delay {*}$core_clock -min 0 $axil_outputs

# divider phase, test and scan
set other_inputs [get_ports {csr_phase scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_clock -max $half_period $other_inputs
set_input_delay {*}$core_clock -min 0 $other_inputs
set_output_delay {*}$core_clock -max $half_period [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# scan_en reaches scan_out through the AND gate at each chain's end, a port-to-port path that the two
# half-period budgets leave no time for. The test protocol raises scan_en a whole shift cycle before
# scan_out is first compared, and the scan shift simulation asserts that, so the path gets two cycles.
set_multicycle_path -setup 2 -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
set_multicycle_path -hold 1 -from [get_ports scan_en] -to [get_ports {scan_out[*]}]

# resets
set_input_delay 0 -clock clk [get_ports {rst_n csr_rst_n}]

# rst_n and csr_rst_n are asserted asynchronously and in shift reach the registers past the
# bypassed synchronizers, so their paths keep a 1 ns bound from the port and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n csr_rst_n}]
set_false_path -hold -from [get_ports {rst_n csr_rst_n}]

# Reset assertion takes the ready and valid outputs low combinationally, in the cycle the port
# falls, as the interface requires, and the testbench checks them low right after each fall. Those
# port-to-port paths have no clock relation, so they are false. Release is timed at the registers.
set_false_path -from [get_ports {rst_n csr_rst_n}] -to [all_outputs]
