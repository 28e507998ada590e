# Banian-MSD sign-off configuration, following the implementation
include = ["signoff/banian_msd.limits.toml", "signoff/bumps.toml"]
design = "design.json"

# The block is large: the mutant analysis that sets aside or proves a survivor needs more than the
# default minute under CI load, where one such mutant went unresolved.
patience = 2

# The layout judged: eco_vt (the second ECO round's database with its threshold voltage swaps) by
# default; -D layout=eco2, eco or final judges an earlier one.
[vars]
layout = "eco_vt"

[files]
synth = "build/banian_msd/synth.v"
odb = "build/banian_msd/$layout.odb"
gds = "build/banian_msd/$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"

# raw resets reach only their synchronizers and the ready and valid outputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "csr_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports: each clears the two first flops of its own synchronizer, whose plain third flop resets the domain, and closes the domain's ready and valid outputs at once; no other register or clock gate enable depends on the port or on the cleared flops"

[[crossing]]
scheme = "other"
from = ["rst_n", "csr_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers during shift, so the ports drive the resets directly"

# AXI4-Lite bits that the register map never uses
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "responses are OKAY (0) or SLVERR (2) only, so bit 0 of bresp and rresp is always 0"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]",
  "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "every register holds at most 16 bits, in bytes 0 and 1, so the upper half of wdata and its strobes are never read"
