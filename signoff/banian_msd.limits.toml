# Banian-MSD limits, from the specification
kind = "block"
kit = "asap7"

# planned size about 150,000 synthesized cells at two branches, corrected from the trial
# syntheses, which gave about three times the first estimate of 50,000
cells = 300000

[limits]
ir_drop_pct = 3

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[timing]
max_delay_ns = 1.0

# core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# register interface clock, the core clock divided by two
[[timing.clock]]
name = "csr_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# channel estimates
[[timing.port]]
name = "chest_*"
modes = ["func"]
input_ns = [0.0, 0.500]

# received vectors
[[timing.port]]
name = "rxv_*"
modes = ["func"]
input_ns = [0.0, 0.450]

# LLRs
[[timing.port]]
name = "llr_*"
modes = ["func"]
output_ns = [0.0, 0.400]

# AXI4-Lite, on csr_clk
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

# every other port and direction: half of its clock's period
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# drive and load at every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each active macro
[power]
macro_mw.fakeram7_2048x39 = 3.0

# detection throughput, cycles per tone
[[goal]]
figure = "bench_detect_cycles_per_tone"
max = 8.0

# QR throughput, cycles per tone
[[goal]]
figure = "bench_qr_cycles_per_tone"
max = 16.0

# received vector to its LLRs, cycles
[[goal]]
figure = "bench_max_latency_cycles"
max = 40

# outline fixed at RTL freeze: 46% utilization at 1.30:1
[[goal]]
figure = "die_area_um2"
max = 111210
