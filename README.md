# Sangeang-OFD

Sangeang-OFD is the occupancy flow decoder of an autonomous-driving planning SoC, built as one flat
ASAP7 hard macro named `ofd`. For each of eight future steps it backward-warps a 128 x 128 grid of
8-bit occupancy by a predicted flow field, multiplies the result by the step's predicted occupancy
and streams the product out, which also becomes the next step's source grid. Eight interpolation
lanes read 8 x 8-cell patches from two ping-pong grid stores of four 256 x 128 SRAMs each. The core
clock is 1.0 GHz at SS (0.63 V, 100 C); a 250 MHz register port runs on its own clock.

![Placed layout](doc/layout.png)

Placed layout at LANES = 8 (run place-1, commit adcd72c): the eight SRAMs stand in four mirrored
pairs on the south edge, ingress on the west, egress on the east, register port and clocks on the
north edge. The clock tree and routing are not built yet.

## Targets and results

The figures below come from the runs named in each row; `runs/runs.rst` lists the runs. The
SRAM's Liberty view is typical only and derated by 10%, so every timing figure that crosses an
SRAM is an estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bit-exact against the reference model | every egress beat | 12 of 12 bench runs pass | signoff `--only bench`, f0ba6f6 |
| Step period, uniform flow | step_cycles x lanes / 16384 <= 1.01 | 2060 cycles x 8 / 16384 = 1.006 | `test=throughput`, f0ba6f6 |
| Latency, first-patch windows | <= 18 cycles | 16 cycles | `test=latency`, f0ba6f6 |
| Line and branch coverage | >= 90% | 99.5% lines, 99.5% branches | signoff `--only coverage`, f0ba6f6 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | signoff `--only mutants`, f0ba6f6 |
| Placed cells | about 50,000 | 45,505 before the clock tree and hold repair | place-1, adcd72c |
| Starting utilization | 52% | 51.82% | place-1, adcd72c |
| Outline | 1.25:1 | core 210.65 x 168.48 um | place-1, adcd72c |
| Setup at SS after placement | within 50 ps of 1.0 ns | WNS +16.8 ps, TNS 0 (ideal clocks) | place-1, adcd72c |
| Global-route overflow | 0 | 0 | place-1, adcd72c; groute-c |
| Setup at SS, FF hold after the tree (flow's own timing) | met | +6.2 ps setup, +14.5 ps hold, 4,011 hold buffers | cts-c, see `runs/backend-1.rst` |
| Setup at SS, FF hold after global route (flow's own timing) | met | +2.1 ps setup, -23.7 ps hold (TNS -86 ps) | groute-c, see `runs/backend-1.rst` |
| Setup and hold, both modes, SS and FF, routed | met | not run yet | - |
| Static IR drop | <= 3% per rail | not run yet | - |
| Idle standard-cell power | <= 15% of full load | not run on a routed netlist yet | - |
| Vt mix | SLVT <= 28%, RVT >= 35% | not run on a routed netlist yet | - |
| Sign-off | SIGNOFF PASS | not run yet | - |

## Status

Closed: the specification and interface (`doc/`), the review table DR-1 to DR-10
(`doc/design_review.rst`), the reference model and its vectors, the full-size RTL at LANES = 8,
the self-checking bench, constraints for `func` and `shift`, and the flow through placement.
LANES = 8 was chosen from placed cells (`runs/trial-lanes.rst`).

Open:
- The stages after placement are written (`flow/stitch.tcl`, `cts.tcl`, `route.tcl`, `eco.tcl`,
  `finish.tcl`, `views.tcl`, with `make signoff` to run them all and the sign-off). Scan stitching,
  the clock tree and global routing have run (`runs/backend-1.rst`); detailed routing, the ECO,
  fill, GDS and the views have not finished (the first detailed-routing pass left 20,979
  violations), and neither `make signoff` nor a full `signoff` run
  has been made. Hold at FF is 23.7 ps short after global routing, and one clock branch arrives
  185 ps after the mean.
- The design is not signed off.
- `m_axis_tready` and `reg_req` reach their first registers through logic (the egress output
  multiplexer and FIFO pointers, and the reg-side load enable) rather than straight into a
  flip-flop as the plan's timing rules ask. Both paths meet timing after placement in place-1,
  whose worst path runs from the ingress read pointer into the C1 registers (+16.8 ps).
- Three mutants survive; none is seen at the ports: a slot tag bit that only repeats the grid-beat
  interlock condition, and two SRAM enables that add reads whose data nothing uses.
- `test=backpressure` with `+seed=12` (not one of the listed runs) fails a STATUS.HELD check in
  the bench itself; the bench's random pressure can lift its own stall early.
- The crossbar region reads 76% mean global-route usage with 49% of its gcells at 80% or more
  (`doc/congestion.png`); detailed routing there is the main routing risk.

## Use

The tools needed are the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys, Verilator, Icarus Verilog,
KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants in `signoff`, the LANES elaboration check, the four-state reset check, and synthesis through global placement with the floorplan check and `signoff --early` |
| `make synth`, `make floorplan`, `make place` | Flow stages into `build/ofd/`; a stage reruns when the content of its inputs changes |
| `make check-floorplan` | Utilization, keep-outs, pin sides, macro orientation, routing layers and scan flops of the placed design |
| `python3 model/gen_cases.py` | Writes the vectors in `tests/cases/` |
| `scripts/vt_mix.tcl`, `scripts/idle_power.sh`, `scripts/scan_shift.sh`, `scripts/xcheck.sh` | The project's own checks for what `signoff` does not measure |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file, top `ofd` |
| `tb/` | Top-level bench, four-state and scan benches, SRAM simulation model |
| `model/`, `tests/cases/` | Reference model and the vectors it generates |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/`, `Makefile` | Synthesis and the implementation stages, own checks |
| `signoff/` | Sign-off configuration and the locked limits |
| `doc/` | Specification, interface, integration notes, review table |
| `runs/` | Table of runs and run records |
