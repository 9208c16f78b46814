# ofd.limits.toml: sign-off limits of the ofd hard macro

kind = "block"
kit  = "asap7"

# Ceiling at twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3

# ---------------------------------------------------------------- clocks

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["core_clk", "reg_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ---------------------------------------------------------------- port budgets

# Ingress, against the abutting NoC bridge
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

# Egress, against the planner scratchpad across the cluster
[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
load_ff   = 10

# Register port, against reg_clk
[[timing.port]]
name      = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Test ports in every mode, and every port in scan shift
[[timing.port]]
name       = "scan_*"
input_pct  = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0, 50]
output_pct = [0, 50]

# Drivers and loads
[[timing.port]]
name   = ["core_clk", "reg_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

# ---------------------------------------------------------------- layout

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0

# ---------------------------------------------------------------- goals

# Step period under uniform flow, against 16,384 cells at LANES per cycle
[[goal]]
figure = "step_cycles_per_ideal"
value  = "bench_step_cycles * bench_lanes / 16384"
max    = 1.01

# Ingress handshake to egress handshake, windows in the first patch
[[goal]]
figure = "bench_latency_cycles"
max    = 18

# Outline fixed at RTL freeze: die 214.974 x 172.800 um, the core at 1.25:1
# and 52% starting utilization with a 2.16 um margin
[[goal]]
figure = "die_area_um2"
min    = 37147
max    = 37148
