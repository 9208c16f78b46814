# Sangeang-OFD

Sangeang-OFD is the occupancy flow decoder of an autonomous-driving planning SoC, built as one flat
ASAP7 hard macro named `ofd`. For each of eight future steps it backward-warps a 128 x 128 grid of
8-bit occupancy by a predicted flow field, multiplies the result by the step's predicted occupancy
and streams the product out, which also becomes the next step's source grid. Eight interpolation
lanes read 8 x 8-cell patches from two ping-pong grid stores of four 256 x 128 SRAMs each. The core
clock is 1.0 GHz at SS (0.63 V, 100 C); a 250 MHz register port runs on its own clock.

![Routed layout](doc/layout.png)

Routed layout (run pass-3, commit 6bc8232), M3 in green, M4 in orange and M5 in blue. The eight
SRAMs stand in four mirrored pairs along the south edge, with the bank registers in the channels
between each pair. Ingress enters on the west edge, egress leaves on the east edge, and the register
port and clocks are on the north edge.

**The design is not declared signed off yet.** The sign-off run on pass-3 gave SIGNOFF PASS, and
so did the continuation of the clean release-1 build at commit 6bc8232, with the same figures. The
one `make signoff` run from a clean checkout so far (release-1) was made at commit 8722ce7, before
the second ECO round, and did not pass. Sign-off needs one clean `make signoff` run at the current
commit to pass.

## Targets and results

The figures come from the runs named in each row; `runs/runs.rst` lists the runs. Run pass-3 is
the build of commit 6bc8232 (`runs/backend-3.rst`), with the sign-off record in `runs/signoff.csv`.
The SRAM has a typical-only Liberty view, derated by 10%, so every timing, power and IR-drop figure
that involves an SRAM is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | pass-3 |
| Bit-exact against the reference model | every egress beat | 12 of 12 bench runs on RTL; gate-level check 24 of 24 items on the synthesized and final netlists | pass-3 |
| Step period, uniform flow | step_cycles x lanes / 16384 <= 1.01 | 2060 cycles x 8 / 16384 = 1.006 | pass-3 |
| Latency, first-patch windows | <= 18 cycles | 16 cycles | pass-3 |
| Line and branch coverage | >= 90% | 99.5% lines, 99.5% branches | pass-3 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | pass-3 |
| Placed cells | about 50,000 | 52,929 (logic 42,115 at synthesis) | pass-3 |
| Starting utilization | 52% | 51.82% (54.96% routed) | place-1; pass-3 |
| Outline | 1.25:1 | die 214.974 x 172.800 um, core 210.654 x 168.480 um | place-1 |
| Setup, func, SS / TT / FF | >= 0 | +20.5 / +175.0 / +244.2 ps | pass-3 |
| Hold, func, SS / TT / FF | >= 0 | +35.4 / +21.0 / +9.3 ps | pass-3 |
| Setup and hold, shift | >= 0 | setup +4.46 ns at SS, hold +9.3 ps at FF | pass-3 |
| Slew, capacitance, clock-pin slew | kit limits, 60 ps at clock pins | 0 pins over, worst clock pin 38.3 ps | pass-3 |
| Clock skew, port skew | sign-off limits | 132.0 ps, 23.6 ps | pass-3 |
| Routing M1 to M7, DRC | 0 violations | 0 router violations, 0 DRC beyond a stock block's rules | pass-3 |
| Static IR drop | <= 3% per rail, 3 mW per SRAM | 1.41% (9.8 mV) | pass-3 |
| Power, throughput run | - | 77.3 mW, of which 47.4 mW SRAM (estimate) | pass-3 |
| Idle standard-cell power | <= 15% of full load | 0.304 mW against 29.863 mW, 1.02% | pass-3, `scripts/idle_power.sh` |
| Vt mix | SLVT <= 28%, RVT >= 35% | 1.8% SLVT, 86.0% RVT, 12.2% LVT of 52,929 cells | pass-3, `scripts/vt_mix.tcl` |
| Scan shift | every chain | 9 of 9 chains shift | pass-3, `scripts/scan_shift.sh` |
| Control outputs after reset | known | known on RTL and netlist | pass-3, `scripts/xcheck.sh` |

## Status

RTL freeze is declared at the RTL of commit f0ba6f6, with the outline of the Specification, section
14.1. A later RTL change needs a reason from a report, a review finding or a failing test.

Closed:
- The specification, interface and integration notes, and the review table DR-1 to DR-10
  (`doc/`). The reference model and its vectors. The full-size RTL at LANES = 8, chosen from
  placed cells (`runs/trial-lanes.rst`), and the self-checking testbench with its twelve runs.
- Constraints for `func` and `shift`, and the flow from synthesis to GDS and the hand-off views:
  scan stitching in nine chains, the clock tree with the root gate after the port, routing on M1
  to M7, two scripted ECO rounds on the routed layout, fill, GDS, LEF, Liberty at SS and FF,
  netlist, SPEF and SDC (`make backend`).
- `make signoff`, which rebuilds from an empty `build/ofd` and runs the sign-off command and the
  project's own checks.

Open:
- A clean `make signoff` at the current commit. Release-1 (`runs/release-1.rst`) ran `make signoff`
  in a fresh clone of commit 8722ce7 with an empty build. It reached GDS and the full sign-off and
  gave SIGNOFF FAIL on 15 pins over the slew limit, three FF hold endpoints at -1.5 ps and the
  missing record, with exactly the figures of pass-2, so the flow repeats at its pinned thread
  counts. The second ECO round, added after it, mends those misses in pass-3. The same build, taken
  on to commit 6bc8232 with `make backend`, gave SIGNOFF PASS with pass-3's figures and passed the
  own checks, but that is not one `make signoff` run.
- Timing margins are small and partly estimates: setup +20.5 ps at SS and hold +9.3 ps at FF in
  pass-3, and every path through an SRAM rests on its typical-only view.
- Mutant survivors that no test at the ports can catch. In pass-3: `u_ingress.slot1_tag[14]` stuck
  at 1, which repeats the grid-beat interlock condition that beat 0 has already met, and
  `u_sched.issue_valid` and one SRAM bank enable stuck at 1, which only add SRAM reads whose data
  no output uses. Other draws of the same run (CI) also leave `lanes[0].u_lane.product_low[3]`
  stuck at 0: bits 3:0 of `product_low` are added to the zero low nibble of `product_high << 4`,
  so they never reach bits 15:8 of the sum, and the mutant is equivalent.
- `m_axis_tready` and `reg_req` reach their first registers through logic (the egress output
  multiplexer and FIFO pointers, and the reg-side load enable) rather than straight into a
  flip-flop as the plan's timing rules ask. Both meet timing in pass-3.
- `test=backpressure` with `+seed=12` (not one of the listed runs) fails a STATUS.HELD check in
  the bench itself; the bench's random pressure can lift its own stall early.
- At the 4:1 clock ratio every trial of `+test=reset_both` ends with the write performed, so the
  allowed outcome "no write" is never exercised.
- The four-state check of the stitched netlist reports scan_out as unknown after reset, since each
  chain ends on a data flop without reset. It is printed and not counted.

## Use

The tools needed are the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys, Verilator, Icarus Verilog,
KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants in `signoff`, the LANES elaboration check, the four-state reset check, and synthesis through global placement with the floorplan check and `signoff --early` |
| `make synth`, `make floorplan`, `make place` | Flow stages into `build/ofd/`; a stage reruns when the content of its inputs changes |
| `make cts`, `make route`, `make eco`, `make eco-nets`, `make finish`, `make views` | The stages after placement; `make backend` runs them all |
| `make signoff` | Empties `build/ofd`, builds to the views, runs `signoff run signoff/ofd.toml` and `make own-checks` (about three hours on 8 threads) |
| `make own-checks` | Scan shift through every chain, four-state checks of the RTL and the netlist, Vt mix and idle power ratio on the routed layout |
| `make check-floorplan` | Utilization, keep-outs, pin sides, macro orientation, routing layers and scan flops of the placed design |
| `python3 model/gen_cases.py` | Writes the vectors in `tests/cases/` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file, top `ofd` |
| `tb/` | Top-level bench, four-state and scan benches, SRAM simulation model |
| `model/`, `tests/cases/` | Reference model and the vectors it generates |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/`, `Makefile` | Synthesis and the implementation stages, own checks |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, integration notes, review table |
| `runs/` | Table of runs, run records and the sign-off record |
