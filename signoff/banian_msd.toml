# Banian-MSD sign-off configuration, following the implementation
include = "signoff/banian_msd.limits.toml"
design = "design.json"

# The block is large: the mutant analysis that sets aside or proves a survivor needs more than the
# default minute under CI load, where one such mutant went unresolved.
patience = 2

[files]
synth = "build/banian_msd/synth.v"
odb = "build/banian_msd/final.odb"
gds = "build/banian_msd/final.gds"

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

# raw resets reach only their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "csr_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each released through its own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "csr_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers during shift, so the ports drive the resets directly"
