# ----------------------------------------------------------------------------
# ofd_eco.toml: sign-off of the STOP_ON_ERROR metal-only ECO
# ----------------------------------------------------------------------------

include = "signoff/ofd.limits.toml"
design  = "eco/design.json"

[files]
synth = "build/ofd-eco/synth/ofd.v"
odb   = "build/ofd-eco/final/ofd.odb"
gds   = "build/ofd-eco/final/ofd.gds"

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

# ---------------------------------------------------------------- frozen base

# The ECO is made on the base's final layout with the used spares' names
# kept, so no cell is added, removed or moved.
[frozen]
start  = "build/ofd/final/ofd.odb"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
except = ["reg_wdata[2]"]
reason = "metal-only ECO on the routed base: cells, places, fill, pins and outline stay, and the changed nets are routed on M1 to M4; reg_wdata[2], unread in the base, needs one VIA45 from its M5 pin down to M4"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# ---------------------------------------------------------------- structure

[[allow]]
what   = "unread_input"
names  = [
    "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]",
    "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]",
    "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
    "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]",
    "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"
]
reason = "only CTRL bits 2:0 and ERROR bit 0 take write data; writes to reserved bits are ignored (Interface Specification, section 6.1)"

# ---------------------------------------------------------------- crossings

# The two resets are asynchronous ports, each synchronized in its own
# domain (Specification, sections 9.2 and 9.6). Shift mode holds both
# synchronizers on their scan paths, so the entries are for func only.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_clock_ctrl.u_reset_sync.first_stage"]
modes  = ["func"]
reason = "core reset: asserted asynchronously, released through a two-stage synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reg_port.u_reset_sync.first_stage"]
modes  = ["func"]
reason = "register-port reset: asserted asynchronously, released through a two-stage synchronizer on reg_clk"

# The register port's four-phase handshake: the request level into the
# core domain and the acknowledge level back, each through two stages.
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_request_sync.d[0]", "u_reg_port.u_acknowledge_sync.d[0]"]
reason = "request and acknowledge levels of the four-phase register handshake (Specification, section 9.6)"

# The held address, write enable and write data are loaded on reg_clk
# before the request rises and stay until the acknowledge has returned
# low; the core uses them only in the cycle that the synchronized request
# performs the access. The read data is held by the core from the perform
# cycle until the request falls, and reg_rdata loads it only on the
# synchronized acknowledge. The new flops keep their spare names, which
# the crossing check reads: spare_37_flop_1 holds write data bit 2 and
# spare_38_flop_0 STOP_ON_ERROR, as flow/eco_change.tcl took them on the
# base of run tr-1.2b (its report lists the spares that it takes).
[[crossing]]
scheme = "qualified"
from   = ["address", "u_reg_port.write", "u_reg_port.write_data", "spare_37_flop_1"]
to     = ["discard", "enable", "read_data", "u_regs.error", "spare_38_flop_0"]
reason = "held register-port request, used by the core only when the synchronized request performs the access"

[[crossing]]
scheme = "qualified"
from   = ["read_data"]
to     = ["reg_rdata"]
reason = "held read data, loaded on reg_clk only when the synchronized acknowledge rises"

# ---------------------------------------------------------------- hand-off views

# The abstracts that chip integration reads are committed in views/ and must
# equal the ones that the build has just made.
[[rebuilt]]
committed = "views/ofd.lef"
built     = "build/ofd-eco/views/ofd.lef"

[[rebuilt]]
committed = "views/ofd_*.lib"
built     = "build/ofd-eco/views/ofd_*.lib"

# ---------------------------------------------------------------- further bench runs

# The sign-off bench takes at most twelve runs. The backpressure run with
# seed 3, listed before seed 12 replaced it, still runs here.
[[extra_bench]]
top      = "ofd_tb"
files    = ["build/ofd-eco/src/tb/models/fakeram_256x128.v", "build/ofd-eco/src/tb/ofd_tb.sv"]
plusargs = ["+test=backpressure +seed=3"]

# The ECO's bench holds the three runs of the STOP_ON_ERROR change
# (Interface Specification, sections 3.5, 6.3, 7 and 9) within the limit of
# twelve, so three datapath runs, which the change does not reach and which
# the base's bench counts at its release, run here as further runs.
[[extra_bench]]
top      = "ofd_tb"
files    = ["build/ofd-eco/src/tb/models/fakeram_256x128.v", "build/ofd-eco/src/tb/ofd_tb.sv"]
plusargs = ["+test=divergent +seed=1", "+test=extreme +seed=2", "+test=backpressure +seed=12"]
