# ----------------------------------------------------------------------------
# ofd.toml: sign-off configuration of the ofd hard macro
# ----------------------------------------------------------------------------

include = "signoff/ofd.limits.toml"
design  = "design.json"

[files]
synth = "build/ofd/synth/ofd.v"
odb   = "build/ofd/final/ofd.odb"
gds   = "build/ofd/final/ofd.gds"

# ---------------------------------------------------------------- memories

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis"

# ---------------------------------------------------------------- power

[power]
workload = "test=throughput"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"
