# Sangeang-OFD

Sangeang-OFD is the occupancy flow decoder of an autonomous-driving planning SoC, built as one flat
ASAP7 hard macro named `ofd`. For each of eight future steps it backward-warps a 128 x 128 grid of
8-bit occupancy by a predicted flow field, multiplies the result by the step's predicted occupancy
and streams the product out, which also becomes the next step's source grid. Eight interpolation
lanes read 8 x 8-cell patches from two ping-pong grid stores of four 256 x 128 SRAMs each. The core
clock is 1.0 GHz at SS (0.63 V, 100 C); a 250 MHz register port runs on its own clock.

![Floorplan by unit](doc/floorplan.png)

The routed layout of run release-2 with its standard cells coloured by unit, drawn by
`flow/unit_picture.py` (`make floorplan-picture`). Data flows from the ingress pins on the west edge
through the coordinate generator and scheduler to the patch registers and crossbar in the centre,
then through the lanes and the write collector to the egress pins on the east edge. The eight SRAMs
stand in four mirrored pairs along the south edge, with the bank registers of the grid stores in the
channels between each pair, and the register port and clocks enter on the north edge. A view of the
routed metal is in `doc/layout.png`.

**Release 1.0 is commit db9dab6, and it is signed off.** Run release-4, `make signoff` in a clean
clone of that commit with an empty build folder, gave SIGNOFF PASS with 30 checks passed, every own
check passed, and `signoff run --release` on the same build gave SIGNOFF PASS as well, with
`signoff/pending` empty (`runs/release-1.0.rst`). Its layout repeats that of run release-2, the
clean run of commit c7a931a, stage report for stage report. Release 1.0 hands over late and early
Liberty views at SS and FF that carry the sign-off derates.

## Targets and results

Every figure comes from the run named in its row, and `runs/runs.rst` lists the runs. release-4 is
`make signoff` in a clean clone of the release commit db9dab6 (`runs/release-1.0.rst`), and its
layout figures equal those of release-2 (`runs/release-2.rst`), whose worst paths and clock tree
are analysed there. The SRAM has a typical-only Liberty view, derated by 10%, so every timing,
power and IR-drop figure that involves an SRAM is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed; --release SIGNOFF PASS | release-4 |
| Bit-exact against the reference model | every egress beat | 12 of 12 listed bench runs and the further run on RTL, with the SRAM-enable checks; gate-level check 24 of 24 items on the synthesized and final netlists | release-4 |
| Step period, uniform flow | step_cycles x lanes / 16384 <= 1.01 | 2060 cycles x 8 / 16384 = 1.006 | release-4 |
| Latency, first-patch windows | <= 18 cycles | 16 cycles | release-4 |
| Line and branch coverage | >= 90% | 99.5% lines, 99.5% branches | release-4 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | release-4 |
| Placed cells | about 50,000 | 52,929 (logic 42,115 at synthesis) | release-4 |
| Starting utilization | 52% | 51.82% (54.96% routed) | place-1; release-4 |
| Outline | 1.25:1, frozen | die 214.974 x 172.800 um, core 210.654 x 168.480 um | release-4 |
| Setup, func, SS / TT / FF | >= 0 | +20.5 / +175.0 / +244.2 ps | release-4 |
| Hold, func, SS / TT / FF | >= 0 | +35.4 / +21.0 / +9.3 ps | release-4 |
| Setup and hold, shift | >= 0 | setup +4.46 ns at SS, hold +9.3 ps at FF | release-4 |
| Slew, capacitance, clock-pin slew | kit limits, 60 ps at clock pins | 0 pins over, worst clock pin 38.3 ps | release-4 |
| Clock skew, port skew | sign-off limits | 132.0 ps, 23.6 ps | release-4 |
| Insertion delay, core_clk SS / TT / FF | - | 297.4 / 229.5 / 194.6 ps | release-2, `scripts/clock_report.tcl` |
| Routing M1 to M7, DRC | 0 violations | 0 router violations, 0 DRC beyond a stock block's rules | release-4 |
| Static IR drop | <= 3% per rail, 3 mW per SRAM | 1.41% (9.8 mV) | release-4 |
| Power, throughput run | - | 77.3 mW, of which 47.4 mW SRAM (estimate) | release-4 |
| Idle standard-cell power | <= 15% of full load | 0.304 mW against 29.863 mW, 1.02% | release-4, `scripts/idle_power.sh` |
| Vt mix | SLVT <= 28%, RVT >= 35% | 1.8% SLVT, 86.0% RVT, 12.2% LVT of 52,929 cells, without a swap stage | release-4, `scripts/vt_mix.tcl` |
| Scan shift | every chain | 9 of 9 chains shift | release-4, `scripts/scan_shift.sh` |
| Control outputs after reset | known | known on RTL and netlist | release-4, `scripts/xcheck.sh` |
| Abstracts against the routed block | LEF exact, Liberty within 2 ps | LEF pass; Liberty within 0.05 ps at both corners | release-4, `scripts/check_abstract.tcl` |

## Status

RTL freeze is declared at the RTL of commit f0ba6f6, with the outline of the Specification, section
14.1. A later RTL change needs a reason from a report, a review finding or a failing test.

Release 1.1 (clock tree and hold recovery, issue 13) is in progress, and release 1.0 stays the
current release until a clean run of release 1.1 meets its acceptance rule. The flow on main
builds release 1.1: channel branches of the clock tree, scan chains stitched again in clock-leaf
order, setup repair with 20 ps in hand and repair on global routes in at most three rounds
(Specification, sections 9.1, 12 and 18). Its trial 1.1-b, from release-4's placement, had 2,412
hold buffers, 49,310 cells, 7,738.8 um2 and 92.5 ps of skew at SS after global routing, against
5,722, 52,583, 8,069.1 um2 and 142.2 ps for release-4 at the same stage (`runs/trial-1.1.rst`).
Release 1.0's 6,016 hold buffers are counted by class in `runs/hold-buffers-1.0.rst`. The figures
in the table above are still release 1.0's, and release 1.0 is rebuilt from its own commit
db9dab6.

Closed:
- The specification, interface and integration notes, and the review table DR-1 to DR-10
  (`doc/`). The reference model and its vectors. The full-size RTL at LANES = 8 and the
  self-checking testbench with its twelve runs, one further run and the SRAM-enable checks.
- Constraints for `func` and `shift`, and the flow from synthesis to GDS and the hand-off views
  (`make backend`), with the LEF and the four Liberty views committed in `views/`.
- Sign-off: release 1.0 at commit db9dab6, run release-4 (above), with `signoff run --release`.
  The earlier clean run release-2 at commit c7a931a gave the same layout.
- Hand-off: GDS, LEF, late and early Liberty at SS and FF, netlist, SPEF and SDC of the release-4
  build, with sizes and sha256 sums in `runs/release-1.0.rst`. The abstract check passes.
- The worst paths and the setup margin are analysed in `runs/release-2.rst`, section 4 and 5.
- Release 1.1 so far: the testbench is part of the lock, and `signoff lock` passes. The review
  table carries DR-11 to DR-17. Release 1.0's hold buffers are counted by class and stage
  (`scripts/hold_buffers.tcl`), and hold slack is written per endpoint class at the tree, global
  route and extracted stages (`flow/hold_classes.tcl`), from which the tree and global-route hold
  margins are set. The own checks compare the chain list with the final netlist in order
  (`scripts/check_chain_order.py`).

Open:
- Release 1.1: no clean run of the flow on main has been made, so its sign-off, the views, the
  integration notes' latency table and `runs/signoff.csv` are still those of release 1.0.
- Trial 1.1-b did not reach sign-off. Its first ECO round's detailed route stops with DRT-1231 at
  an SI pin that the round had not touched. Routing that cell's nets again in the same session
  left 442 router violations, so that retry was taken out, and the round now fails on any router
  violation (`runs/trial-1.1.rst`, section 4). The flow on main therefore does not yet finish on
  the trial layout.
- The Liberty views take their values from flat timing of the block, which the abstract check
  also reads, so the check shows that a chip's timer reads the views as written rather than
  characterizing them independently. No chip-level timing against the views has been run.
- Timing margins are small and partly estimates: setup +20.5 ps at SS and hold +9.3 ps at FF, and
  every path through an SRAM rests on its typical-only view.
- Mutant survivors that no test at the ports can catch: `u_ingress.slot1_tag[14]` stuck at 1,
  which repeats the grid-beat interlock condition that beat 0 has already met, and
  `lanes[0].u_lane.product_low[3]` stuck at 0, which is equivalent, since bits 3:0 of
  `product_low` are added to the zero low nibble of `product_high << 4` and never reach bits 15:8.
- s_axis_tvalid, m_axis_tready and reg_req pass through logic before their first registers
  (Specification, section 16.2), which the plan's timing rules do not allow; all three meet their
  port budgets.
- The sign-off bench takes at most twelve runs, so `+test=backpressure +seed=3` runs as a further
  bench run of the sign-off configuration, which does not count at a release.
- The four-state check of the stitched netlist reports scan_out as unknown after reset, since each
  chain ends on a data flop without reset. It is printed and not counted.
- The clock-pin slew own check is not run, since the constraints set no clock-path slew limit;
  sign-off holds every register clock pin to 60 ps.

## Use

The tools needed are the `signoff` command (the project's sign-off), OpenROAD and OpenSTA with
OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys, Verilator, Icarus Verilog,
KLayout and Python 3.

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants in `signoff`, the LANES elaboration check, the four-state reset check, and synthesis through global placement with the floorplan check and `signoff --early` |
| `make synth`, `make floorplan`, `make place` | Flow stages into `build/ofd/`; a stage reruns when the content of its inputs changes |
| `make stitch`, `make tree`, `make restitch`, `make cts`, `make groute`, `make route`, `make eco`, `make eco-nets`, `make finish`, `make views` | The stages after placement; `make backend` runs them all |
| `make signoff` | Empties `build/ofd`, builds to the views, runs `signoff run signoff/ofd.toml` and `make own-checks` (about three and a half hours) |
| `make own-checks` | Scan shift through every chain, the chain list against the netlist in order, four-state checks of the RTL and the netlist, Vt mix and idle power ratio on the routed layout, and the abstract check |
| `make check-abstract` | The committed LEF against the floorplan, and each Liberty view against flat timing of the routed block |
| `make floorplan-picture` | Redraws `doc/floorplan.png` from the final layout |
| `make check-floorplan` | Utilization, keep-outs, pin sides, macro orientation, routing layers and scan flops of the placed design |
| `python3 model/gen_cases.py` | Writes the vectors in `tests/cases/` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file, top `ofd` |
| `tb/` | Top-level bench, four-state and scan benches, SRAM simulation model |
| `model/`, `tests/cases/` | Reference model and the vectors it generates |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/`, `scripts/`, `Makefile` | Synthesis and the implementation stages, own checks and reports |
| `views/` | LEF, and late and early Liberty at SS and FF, generated by `make views` |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, integration notes, review table, pictures |
| `runs/` | Table of runs, run records and the sign-off record |
