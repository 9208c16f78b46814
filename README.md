# Sangeang-OFD

Sangeang-OFD is the occupancy flow decoder of an autonomous-driving planning SoC, built as one flat
ASAP7 hard macro named `ofd`. For each of eight future steps it backward-warps a 128 x 128 grid of
8-bit occupancy by a predicted flow field, multiplies the result by the step's predicted occupancy
and streams the product out, which also becomes the next step's source grid. Eight interpolation
lanes read 8 x 8-cell patches from two ping-pong grid stores of four 256 x 128 SRAMs each. The core
clock is 1.0 GHz at SS (0.63 V, 100 C); a 250 MHz register port runs on its own clock.

![Floorplan by unit](doc/floorplan.png)

The routed layout of run release-5 (release 1.1) with its standard cells coloured by unit, drawn by
`flow/unit_picture.py` (`make floorplan-picture`). Data flows from the ingress pins on the west edge
through the coordinate generator and scheduler to the patch registers and crossbar in the centre,
then through the lanes and the write collector to the egress pins on the east edge. The eight SRAMs
stand in four mirrored pairs along the south edge, with the bank registers of the grid stores in the
channels between each pair, and the register port and clocks enter on the north edge. A view of the
routed metal is in `doc/layout.png`.

**Release 1.2 is commit 2f9ee50, built from commit 164c477, and it is signed off at both levels.**
Run release-6, `make signoff` in a fresh clone of commit 164c477 with empty build folders, built
the base and the ECO level from synthesis to their views and ran both sign-off runs and both
levels' own checks. From that build the ECO level's LEF and Liberty views and the sign-off rows
of `ofd` and `ofd_eco` were committed, and `signoff run --release` on the same build, from commit
2f9ee50, gave SIGNOFF PASS for `signoff/ofd.toml` and for `signoff/ofd_eco.toml` with nothing
pending (`runs/release-1.2.rst`). Release 1.2 adds 645 spare cells to the base and makes CTRL bit
2, STOP_ON_ERROR, a metal-only ECO on the base's final layout (Specification, section 4, and
Interface Specification, sections 3.5, 6.3, 7 and 9); the released views are the ECO level's.
Its final layout, drawn by `flow/layout_picture.py`, is `runs/release-6-layout.png`. The earlier
releases are 1.1, commit 04297ca (run release-5, `runs/release-1.1.rst`), and 1.0, commit db9dab6
(run release-4, `runs/release-1.0.rst`).

## Targets and results

Every figure comes from the run named in its row, and `runs/runs.rst` lists the runs. release-6 is
`make signoff` in a fresh clone of commit 164c477, the build of release 1.2 (`runs/release-1.2.rst`,
which also gives the table against release 1.1). Its figures are those of the ECO level, whose
views are released, with the base's in brackets where they differ. Rows that release 1.2 did not
change name the run that measured them. The SRAM has a typical-only Liberty view, derated by 10%, so
every timing, power and IR-drop figure that involves an SRAM is an estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | --release SIGNOFF PASS at both levels: 31 checks passed for `ofd_eco`, 29 for `ofd` | release-6 |
| Bit-exact against the reference model | every egress beat | 12 of 12 listed bench runs and four further runs on RTL, with the SRAM-enable checks; gate-level check 24 of 24 items on the synthesized and final netlists (base: 12 listed runs and one further run) | release-6 |
| Step period, uniform flow | step_cycles x lanes / 16384 <= 1.01 | 2060 cycles x 8 / 16384 = 1.006 | release-6 |
| Latency, first-patch windows | <= 18 cycles | 16 cycles | release-6 |
| Line and branch coverage | >= 90% | 99.6% lines, 99.5% branches (base 99.5%, 99.5%) | release-6 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (base the same) | release-6 |
| Placed cells | about 50,000 | 49,904, of them 645 spare cells and 2,300 hold buffers (logic 41,995 at synthesis; base 42,115) | release-6, `scripts/hold_buffers.tcl` |
| Starting utilization | 52% | 51.82% (54.16% routed, spares included) | place-1; release-6 |
| Outline | 1.25:1, frozen | die 214.974 x 172.800 um, core 210.654 x 168.480 um | release-6 |
| Setup, func, SS / TT / FF | >= 0 | +23.4 / +197.1 / +248.5 ps (base +248.2 at FF) | release-6 |
| Hold, func, SS / TT / FF | >= 0 | +35.5 / +19.8 / +7.8 ps (base +10.0 at FF) | release-6 |
| Setup and hold, shift | >= 0 | setup +4.49 ns at SS, hold +7.8 ps at FF (base +10.0) | release-6 |
| Slew, capacitance, clock-pin slew | kit limits, 60 ps at clock pins | 0 pins over, worst clock pin 51.8 ps | release-6 |
| Clock skew, port skew | sign-off limits | 113.4 ps, 29.8 ps | release-6 |
| Insertion delay, core_clk SS / TT / FF | - | 296.9 / 227.2 / 190.9 ps | release-6 |
| Routing M1 to M7, DRC | 0 violations | 0 router violations, 0 DRC beyond a stock block's rules | release-6 |
| Static IR drop | <= 3% per rail, 3 mW per SRAM | 1.18% (8.3 mV) | release-6 |
| Power, throughput run | - | 77.1 mW, of which 47.4 mW SRAM (estimate) | release-6 |
| Idle standard-cell power | <= 15% of full load | 0.308 mW against 29.727 mW, 1.03% (base 0.307 mW, 1.03%) | release-6, `scripts/idle_power.sh` |
| Vt mix | SLVT <= 28%, RVT >= 35% | 2.0% SLVT, 84.9% RVT, 13.1% LVT of the 49,259 cells other than spares, without a swap stage | release-6, `scripts/vt_mix.tcl` |
| Scan shift, chain order | every chain | 9 of 9 chains shift; 9,634 flops in the listed order (base 9,632) | release-6, `scripts/scan_shift.sh`, `scripts/check_chain_order.py` |
| Control outputs after reset | known | known on RTL and netlist | release-6, `scripts/xcheck.sh` |
| Abstracts against the routed block | LEF exact, Liberty within 2 ps | LEF pass; Liberty within 0.1 ps at both corners | release-6, `scripts/check_abstract.tcl` |

## Status

RTL freeze is declared at the RTL of commit f0ba6f6, with the outline of the Specification, section
14.1. A later RTL change needs a reason from a report, a review finding or a failing test.

Release 1.2 (spare cells and the STOP_ON_ERROR metal-only ECO) is signed off at commit 2f9ee50,
at both levels, by run release-6 (`runs/release-1.2.rst`). Release 1.1 (clock tree and hold
recovery) was signed off at commit 04297ca, and it met its
acceptance rule: setup in func at SS +21.0 ps (at least +20.5), hold at FF +10.2 ps in func and
shift (at least +5), and hold buffers (2,530 against 6,016), placed cells (49,450 against 52,929),
cell area (7,752.5 against 8,104.1 um2), core_clk skew at SS (85.5 against 132.0 ps) and
standard-cell power in the throughput run (29.782 against 29.863 mW) all below release 1.0's
(`runs/release-1.1.rst`, section 3). Release 1.0 stays available at commit db9dab6.

Closed:
- The specification, interface and integration notes, and the review table DR-1 to DR-10
  (`doc/`). The reference model and its vectors. The full-size RTL at LANES = 8 and the
  self-checking testbench with its twelve runs, one further run and the SRAM-enable checks.
- Constraints for `func` and `shift`, and the flow from synthesis to GDS and the hand-off views
  (`make backend`), with the LEF and the four Liberty views committed in `views/`.
- Sign-off: release 1.2, run release-6 (above), with `signoff run --release` for `ofd` and
  `ofd_eco`. Release 1.1 at commit 04297ca, run release-5; release 1.0 at commit db9dab6, run
  release-4; and the earlier clean run release-2 at commit c7a931a.
- Hand-off: GDS, LEF, late and early Liberty at SS and FF, netlist, SPEF and SDC of the ECO level
  of the release-6 build, with sizes and sha256 sums in `runs/release-1.2.rst`. The LEF and the
  Liberty views are committed in `views/`, and the integration notes give release 1.2's figures.
- Release 1.1: the testbench is part of the lock, and `signoff lock` passes. The review table
  carries DR-11 to DR-17. Channel branches of the clock tree, scan chains stitched again in
  clock-leaf order, setup repair with 20 ps in hand, repair on global routes in at most three
  rounds (Specification, sections 9.1, 12 and 18). Hold buffers are counted by class and stage for
  both releases (`scripts/hold_buffers.tcl`, `runs/hold-buffers-1.0.rst`,
  `runs/release-1.1.rst`), and hold slack is written per endpoint class at the tree, global route
  and extracted stages (`flow/hold_classes.tcl`), from which the hold margins are set. The own
  checks compare the chain list with the final netlist in order (`scripts/check_chain_order.py`).
- Release 1.2 (`runs/release-1.2.rst`; trials in `runs/trial-1.2.rst`): the review table carries
  DR-18 to DR-22. Spare cells: 43 clusters of 15 RVT cells (645 cells, 84.0 um2) on a 23.68 um grid
  derived from the row area, placed FIRM after global placement by `flow/spares.tcl`; stitching,
  re-stitching and the chain checks leave the unused spare flops out and print their count. The
  base's post-route rounds run the router on the whole block with every wire regular
  (`flow/round_route.sh`), and both repair setup to 22 ps at SS. The ECO level's route holds every
  other wire (`flow/eco_route.sh`); the router's rule check on each result (`flow/eco_check.tcl`)
  releases a held net in a violation where the ECO may change it, or turns the violation into a
  blockage of the next attempt, and what the last attempt leaves is written with the route and
  listed in `reports/change_route.txt`. The STOP_ON_ERROR patch (`eco/rtl.patch`) and bench patch
  (`eco/tb.patch`) are applied to a copy by `make eco-rtl`, mapped onto spares by
  `flow/eco_change.tcl` (17 in run release-6, 35 nets changed, 33 routed against held wires in
  three attempts), and signed off by `signoff/ofd_eco.toml`: frozen (no cell added, removed,
  resized or moved), equiv, rtl and crossings pass. `scripts/check_abstract.tcl` passes over the
  open outputs of unused spares. Each SRAM's clock tap is chosen by measured arrival at FF (commit
  453efe8, Specification, section 9.1), which took the hold buffers after the tree repair from
  2,583 to 2,202, and to 2,300 in all against release-5's 2,530.
- Document corrections of issue 23: the register handshake's edges (an access takes 8 reg_clk cycles
  at the shortest), the gated clock during a register access, the reset lengths given in both clocks
  with the clock range in which 16 core_clk and 8 reg_clk cycles suffice, when FRAMES counts,
  stopping reg_clk, the extraction corner and the current margins (Interface Specification,
  sections 5.1, 6.6, 7, 8.1 and 8.4; Specification, sections 9.3 and 16.1; Integration Notes,
  sections 4, 5, 6 and 11).
- The worst paths of release 1.1 are in `runs/release-1.1.rst`, section 4, and those of release 1.0
  with the setup margin analysis in `runs/release-2.rst`, sections 4 and 5.

Open:
- `make signoff` from empty build folders builds views that differ from the committed ones until
  they are committed, so at a new release its ECO sign-off run fails rebuilt and record, as in run
  release-6, and the release is made by committing the views and the record of that build
  (`runs/release-1.2.rst`, section 1).
- The path of `flow/round_route.tcl` that writes a route with leftover router violations and a
  MISS line has not run: no round left one, and the two bad inputs tried on the kit's example
  design did not reach it (one stopped the router with DRT-0206, the other was stopped after 2.5
  hours).
- Release 1.2's aim that a base round route only the nets that it changed, with every other wire
  held, is not met: a router session that holds wires as special wiring does not check
  corner-spacing and end-of-line rules against them (run tr-1.2b, `runs/trial-1.2.rst`, section
  7), so the base's rounds reroute on the whole block. In run release-6 the base's sign-off skew is
  113.4 ps, 27.9 ps over release-5's, and its port skew 29.8 ps against 22.1 ps; both meet the
  sign-off's limits. The ECO level's hold at FF is +7.8 ps, 2.2 ps below the base's. No mutant was
  drawn in the patch's new logic, and the ECO's bench moves three datapath runs to further runs,
  which do not count at a release.
- The cause of the DRT-1231 stop inside the router is not known. In runs rr-1.2, ms-1.2 and release-6
  the routes of both rounds stopped with it on the same pin, the SE pin of
  `u_store0.banks[1].u_bank.write_data[55]`, a register that neither round touched and whose
  neighbours and nets are the same as at the detailed route, as release-5's did on an SI pin; in
  both rounds the retry with that cell's four signal nets taken out routed with 0 router
  violations. Each stop costs 17 to 25 minutes of the round.
- The SRAM inputs carry 1,357 of release-6's 2,300 hold buffers (release-5: 1,608 of 2,530).
- The Liberty views take their values from flat timing of the block, which the abstract check
  also reads, so the check shows that a chip's timer reads the views as written rather than
  characterizing them independently. No chip-level timing against the views has been run.
- Timing margins are small and partly estimates: setup +23.4 ps at SS and hold +7.8 ps at FF, and
  every path through an SRAM rests on its typical-only view.
- The mutant survivor that no test at the ports can catch: `u_ingress.slot1_tag[14]` stuck at 1,
  which repeats the grid-beat interlock condition that beat 0 has already met. Release 1.1's other
  survivor, `lanes[0].u_lane.product_low[3]` stuck at 0, was proved equivalent in run release-6:
  bits 3:0 of `product_low` are added to the zero low nibble of `product_high << 4` and never reach
  bits 15:8.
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
| `make ci` | The test command: bench, coverage and mutants in `signoff` for the base and the ECO, the LANES elaboration check, the four-state reset check, and synthesis through global placement with the floorplan check and `signoff --early` |
| `make synth`, `make floorplan`, `make place` | Flow stages into `build/ofd/`; a stage reruns when the content of its inputs changes |
| `make stitch`, `make tree`, `make restitch`, `make cts`, `make groute`, `make route`, `make eco`, `make eco-nets`, `make finish`, `make views` | The stages after placement; `make backend` runs them all |
| `make eco-rtl`, `make eco-synth` | The patched copy of the RTL and bench in `build/ofd-eco/src/`, and its synthesis, the ECO's equivalence reference |
| `make eco-change`, `make eco-finish`, `make eco-views` | The ECO on the base's final layout, its GDS and its views in `build/ofd-eco/`; `make eco-backend` runs them all |
| `make signoff` | Empties `build/ofd` and `build/ofd-eco`, builds the base to its views and runs `signoff run` on `signoff/ofd.toml` and its own checks, then builds the ECO and does the same with `signoff/ofd_eco.toml`; if any of them fails, its recipe ends with status 1 and make exits with status 2 |
| `make own-checks`, `make own-checks-eco` | Scan shift through every chain, the chain list against the netlist in order, four-state checks of the RTL and the netlist, Vt mix and idle power ratio on the routed layout, and the abstract check, for the base and for the ECO |
| `make bench-eco` | Bench, coverage and mutants of the ECO configuration on the patched copy |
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
| `signoff/` | Sign-off configurations of the base and the ECO, the locked limits and the pending list |
| `eco/` | The STOP_ON_ERROR patches of the RTL and the bench, and the ECO's design description |
| `doc/` | Specification, interface, integration notes, review table, pictures |
| `runs/` | Table of runs, run records and the sign-off record |
