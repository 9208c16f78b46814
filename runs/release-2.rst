==================================================
Run Record: Clean make signoff at the Head Commit
==================================================

1. Run
======

Run release-2 was ``make signoff`` in a fresh clone of commit c7a931a, the
head of main when the run started, whose ``build/`` pointed to an empty
folder. The commit holds the scripts of pass-3 with the shared ECO steps of
commit 19a7bda and the locked limits with the frozen outline as a goal. The
target emptied ``build/ofd``, built every stage from synthesis to the views,
ran ``signoff run signoff/ofd.toml`` and then ``make own-checks``. Nothing
else ran a detailed route beside it. The stage times are listed below
(``logs/runtime.txt``).

=================  ==========
Stage              Time (s)
=================  ==========
Synthesis          71
Scan replacement   9
Floorplan          7
Power grid         59
Placement          200
Stitching          108
Clock tree         282
Routing            4,964
ECO, first round   2,892
Extraction         23
ECO, second round  2,194
Finish             14
Views              144
=================  ==========

The build took 3 hours 3 minutes to the views, the sign-off run 11 minutes
and the own checks 15 minutes, 3 hours 28 minutes in all. The peak resident memory
of any one tool was 30.0 GB (29,974,452 kB) (GNU time on the whole target), in detailed
routing.

2. Result
=========

The sign-off run gave SIGNOFF PASS with 29 checks passed, and frozen,
antenna, rebuilt, levels and faults not applicable. The record check passed
23 of 23 figures and the goals check 4 of 4, the frozen die area among them.
Every own check passed. The design is therefore signed off at commit
c7a931a.

Every stage report equals pass-3's (``runs/backend-3.rst``): the route,
first ECO and second ECO summaries compare equal line for line, the first
round's extracted SPEF equals pass-3's apart from its date, and the LEF and
both Liberty views are byte for byte the same. The refactoring of commit
19a7bda therefore changed nothing, and the flow repeats at its pinned thread
counts. The main figures are listed below.

=====================================  ==========================================
Figure                                 release-2
=====================================  ==========================================
Setup, func, SS / TT / FF              +20.5 / +175.0 / +244.2 ps
Hold, func, SS / TT / FF               +35.4 / +21.0 / +9.3 ps
Setup and hold, shift                  +4.46 ns at SS, +9.3 ps at FF
Clock skew, sign-off                   132.0 ps
Port skew                              23.6 ps
Worst register clock-pin slew          38.3 ps
Placed cells, cell area, utilization   52,929, 8,104.1 um2, 54.96%
Router violations, DRC                 0, 0 (38,026 markers in 15 stock rules)
Wire, vias                             541,379 um, 647,437
Power, throughput run                  77.3 mW, 47.4 mW of it SRAM (estimate)
Static IR drop                         1.41% (9.8 mV)
Coverage, lines and branches           99.5%, 99.5%
Mutants, all and control               30 of 30, 18 of 20 (7 more equivalent)
=====================================  ==========================================

The mutant run of this commit left ``u_sched.issue_valid`` and a bank enable
of ``u_store0.banks[1]`` stuck at 1 as survivors. The bench at commit
61adafa checks the SRAM enables and catches both.

The own checks gave the results below.

=======================  ==================================================================
Check                    Result
=======================  ==================================================================
Four-state, RTL          pass, control outputs known after each reset release
Four-state, netlist      pass (scan_out unknown in 167 samples, a note, not counted)
Scan shift               pass, 9 chains (1,198 or 1,199 flops on core_clk, 47 on reg_clk)
Vt mix                   86.0% RVT, 12.2% LVT, 1.8% SLVT of 52,929 cells, pass
Idle power ratio         0.304 mW against 29.863 mW, 1.02%, pass
=======================  ==================================================================

3. Clock Tree
=============

``scripts/clock_report.tcl`` on the final layout with its extracted
parasitics gives the figures below, with SRAM clock pins counted among the
9,593 core_clk sinks. The skew at SS equals the sign-off figure.

==========  ========================  ========================  ========================
Clock       SS                        TT                        FF
==========  ========================  ========================  ========================
core_clk    297.4 ps, skew 132.0 ps   229.5 ps, skew 114.8 ps   194.6 ps, skew 105.9 ps
reg_clk     43.1 ps, skew 1.6 ps      32.5 ps, skew 1.4 ps      27.0 ps, skew 1.4 ps
==========  ========================  ========================  ========================

Each cell gives the mean insertion delay and the skew. The earliest sink is
in the logic band and the latest in the egress word registers. The final
layout holds 6,016 hold buffers (6,015 HB4xp67 and one BUFx2), from the
tree, global routing and both ECO rounds. The worst register clock-pin slew
is 45.4 ps at SS (38.3 ps at TT, the sign-off figure), and the worst pin in
the tree is 146.5 ps at the input of a leaf buffer. The second ECO round
split 13 nets whose extracted slew exceeded 280 ps, the same nets as in
pass-3, and afterwards no SRAM or channel register input is over 320 ps at
any corner (worst 253.1 ps at SS).

4. Worst Paths
==============

``scripts/worst_paths.tcl`` was run on the final layout with one corner
loaded, as sign-off loads it. Its worst slacks equal the sign-off figures.
Figures of paths through an SRAM rest on its typical-only view and are
estimates.

The ten worst setup endpoints at SS are listed below. Launch and capture
are the clock arrivals at the two registers' clock pins.

====  ============  ======  =========================================  ===========================  =======  =======  ==================================================
Rank  Class         Slack   Start                                      End                          Launch   Capture  Largest stages
====  ============  ======  =========================================  ===========================  =======  =======  ==================================================
1     reg to reg    +20.5   lanes[5].u_lane.wy[3]                      lanes[5].u_lane.vertical[4]  316.3    279.3    clock-to-output 153.9, INVx1 88.2, AO21x1 88.0
2     reg to reg    +20.7   lanes[3].u_lane.product_high[0]            lane_result[29]              328.9    285.0    clock-to-output 96.5, BUFx2 87.8, XOR2x2 74.7
3     reg to reg    +22.6   lanes[3].u_lane.wx_bottom[0]               lanes[3].u_lane.bottom[6]    332.5    281.1    clock-to-output 120.4, OR5x1 73.6, INVx1 65.5
4     reg to reg    +24.2   lanes[3].u_lane.wx_bottom[0]               lanes[3].u_lane.bottom[7]    332.5    281.1    clock-to-output 120.4, OR5x1 73.6, INVx1 65.5
5     reg to reg    +26.6   u_ingress.read_slot                        u_coord.c1_x0[40]            305.1    255.5    clock-to-output 130.9, AO21x1 82.5, AND3x1 68.6
6     reg to reg    +27.7   lanes[0].u_lane.wx_bottom[1]               lanes[0].u_lane.bottom[3]    303.1    260.8    clock-to-output 152.1, INVx1 92.1, AO21x1 64.9
7     port          +27.7   m_axis_tready                              credit_available             0.0      269.0    OR3x1 52.3, OR3x1 45.0, XOR2x2 44.5
8     reg to reg    +28.5   u_ingress.read_slot                        u_coord.c1_x0[0]             305.1    264.6    clock-to-output 130.9, OR5x1 77.6, XNOR2x2 66.9
9     reg to reg    +29.5   lanes[1].u_lane.wx_bottom[1]               lanes[1].u_lane.bottom[7]    333.3    282.7    clock-to-output 125.8, AO21x1 61.4, INVx1 60.0
10    reg to reg    +30.2   lanes[0].u_lane.wx_bottom[1]               lanes[0].u_lane.bottom[7]    303.1    262.9    clock-to-output 152.1, INVx1 92.1, AO21x1 64.9
====  ============  ======  =========================================  ===========================  =======  =======  ==================================================

No SRAM path is among them. The worst SRAM-captured setup path has +223.7 ps
(``u_store0.banks[2].u_bank.write_data[19]`` to the SRAM's wd_in[19], whose
three largest stages are hold buffers of 115 to 123 ps), and the worst
SRAM-launched one has +229.2 ps (rd_out[111] of ``u_store1.banks[0]`` to
``patch[751]``, with the SRAM's clock-to-output of 239.8 ps derated). Both
are estimates.

The ten worst hold endpoints at FF are listed below.

====  ============  ======  =========================================  ===========================================  =========  =======
Rank  Class         Slack   Start                                      End                                          Launch     Capture
====  ============  ======  =========================================  ===========================================  =========  =======
1     reg to reg    +9.3    m_axis_tdata[39]                           u_egress.word[9][51], SI                     180.5      212.3
2     reg to reg    +9.3    lane_result[15]                            u_egress.word[13][3], SI                     188.9      213.2
3     reg to reg    +9.4    m_axis_tdata[40]                           u_egress.word[5][61], SI                     180.9      212.2
4     reg to reg    +9.5    m_axis_tdata[41]                           u_egress.word[12][56], SI                    181.0      213.1
5     reg to reg    +9.8    u_store0.banks[0].u_bank.write_data[120]   block_data[62], SI                           180.5      211.5
6     reg to reg    +10.1   lanes[3].u_lane.q[7]                       lanes[3].u_lane.product_high[5], SI          189.1      221.8
7     reg to reg    +10.5   lanes[1].u_lane.wx_delay[6]                lanes[1].u_lane.wx_delay[12], D              168.7      220.5
8     reg to reg    +10.5   u_store0.banks[2].u_bank.write_data[12]    block_data[7], SI                            182.1      210.6
9     reg to reg    +10.6   u_store1.banks[0].u_bank.write_data[17]    block_data[22], SI                           180.4      210.9
10    reg to reg    +10.7   lanes[5].u_lane.q_delay[21]                lanes[5].u_lane.q_delay[9], SI               176.6      212.3
====  ============  ======  =========================================  ===========================================  =========  =======

Nine of the ten are scan paths into SI, with one cell stage (the launching
flop's clock-to-output of 36 to 45 ps), and the capture clock is 25 to 52 ps
later than the launch. The worst SRAM-captured hold path has +18.4 ps
(``u_store1.banks[3].enable`` to the SRAM's ce_in, an estimate, since the
SRAM's 50 ps hold rests on its typical view). No endpoint has an
SRAM-launched path as its worst hold path: through the SRAMs' read data the
least hold slack at FF is +218.6 ps (``patch[318]``).

5. Setup Margin
===============

The +20.5 ps at SS is set by the lane arithmetic, the 16 to 18 cell stages
from the weight and product registers through the interpolation adders
(``wy``, ``wx_bottom`` and ``product_high`` to ``vertical``, ``bottom`` and
``lane_result``). On the worst path the launching flop is an SDFHx1 in RVT
with 154 ps of clock-to-output into its fanout, and the next two stages are
x1 RVT cells of 88 ps each. The launch clock arrives 37.0 ps after the
capture clock, of which clock reconvergence pessimism removal credits
25.8 ps back, so 11.2 ps of the margin goes to skew and OCV on the tree and
30 ps to the setup uncertainty.

The repair stops once no path is below zero, so the margin is what routing
and the ECO rounds added afterwards. Three changes would raise it, in order
of cost: a setup margin in the repairs after the tree and after global
routing (the Vt limits leave room, with 1.8% SLVT against at most 28%);
upsizing the launching flops and the first x1 stages of the lane paths; and
a shorter tree below the point where launch and capture part, whose OCV the
pessimism removal cannot credit. None was run.

6. Not Run
==========

The abstract check (``make check-abstract``) and the worst-path and clock
reports are not part of ``make signoff`` and ran on this build afterwards.
The views of this run were written by the ``flow/views.tcl`` of commit
c7a931a; the release run (``runs/release-1.0.rst``) rewrites them with the
later script.
