==========================
Run Record: Release 1.1
==========================

1. Run
======

Release 1.1 is commit 04297ca, built from commit f075006. Its run,
release-5, was ``make
signoff`` in a fresh clone of that commit, the head of main when the run
started, whose ``build/`` pointed to an empty folder. The target emptied
``build/ofd``, built every stage from synthesis to the views at the pinned
thread counts, ran ``signoff run signoff/ofd.toml`` and then ``make
own-checks``. Nothing else ran a detailed route beside it.

The views and the sign-off record are generated from that build, so they
could not be committed before it. That first sign-off run therefore failed on
exactly two checks, rebuilt (the committed views were still release 1.0's) and
record (cell area 7,752.5 against the recorded 8,104.1 um2), and passed the
other 28. The LEF and the four Liberty views of the build were then committed
(commit 6b35cda), ``signoff run signoff/ofd.toml --record`` ran on the same
build (SIGNOFF PASS, 29 checks passed, record not applicable) and wrote
``runs/signoff.csv``, which was committed in turn (commit 04297ca), and
``signoff run signoff/ofd.toml --release`` ran last, on the same build, from
the commit that holds both (section 2). Those two commits change no input of
any stage, so the build is that of the release commit.

The stage times are listed below (``logs/runtime.txt``).

======================  ==========
Stage                   Time (s)
======================  ==========
Synthesis               83
Scan replacement        9
Floorplan               7
Power grid              57
Placement               200
Stitching               81
Clock tree              141
Re-stitching            77
Tree repair             108
Global route            481
Detailed route          5,504
ECO, first round        142
ECO, first route        5,536
Extraction              29
ECO, second round       124
ECO, second route       3,319
Finish                  16
Views                   496
======================  ==========

The build took 4 hours 33 minutes to the views (15:46 to 20:20 on the run's
clock), the sign-off run 13 minutes and the own checks 20 minutes. Since the
sign-off run had failed on rebuilt and record, ``make signoff`` ended with
exit status 1 after the own checks, which all passed. The first ECO round's route took two
attempts. The first stopped after about 43 minutes with ``[ERROR DRT-1231] Pin
u_xbar.lanes\[3\].dx_delay\[3\]$_DFF_P_/SI does not have access point``, the
same stop as in trial 1.1-b. The second started again from the round's global
routes in a new session, with the wires of that flop's four signal nets taken
out as well, and ended with 0 violations after 49 minutes. The second ECO
round routed at the first attempt with 0 violations. The peak memory of the
router was 25.9 GB, in the first ECO round's route.

2. Sign-off
===========

The release run (``signoff run signoff/ofd.toml --release``, from commit
04297ca on the release-5 build) gave SIGNOFF PASS with 30 checks passed, and
frozen, antenna, levels and faults not applicable. Its last timed check
ended at 868 s.
``signoff/pending`` is empty. The rebuilt check passed 5 of 5: the committed
LEF and the four Liberty views equal the ones that this build made. The record
check passed 23 of 23 figures and the goals check 4 of 4. Some lines of the
release run are listed below::

    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  slack        36 of 36 items passed, 146 s
    PASS  lvs          7 of 7 items passed, 229 s
    PASS  ir           2 of 2 items passed, 608 s
    PASS  drc          3 of 3 items passed, 832 s
    PASS  mutants      2 of 2 items passed, 868 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ofd: 30 passed; not applicable: frozen, antenna, levels, faults

3. Against Release 1.0
======================

The table below sets release-5 against release-4, the run of release 1.0.
Timing, power and IR-drop figures come from the sign-off report
(``report.json``) of each run's ``make signoff``. Figures that involve an
SRAM rest on its typical-only view and are estimates. Hold buffers come from
``scripts/hold_buffers.tcl``, and the Vt mix, idle power and scan figures from
the own checks.

========================================  =============================  =============================
Figure                                    release-4 (1.0)                release-5 (1.1)
========================================  =============================  =============================
Setup, func, SS / TT / FF                 +20.5 / +175.0 / +244.2 ps     +21.0 / +202.0 / +255.1 ps
Hold, func, SS / TT / FF                  +35.4 / +21.0 / +9.3 ps        +33.8 / +19.3 / +10.2 ps
Setup, shift, SS                          +4.46 ns                       +4.49 ns
Hold, shift, FF                           +9.3 ps                        +10.2 ps
Hold buffers                              6,016                          2,530
Placed cells                              52,929                         49,450
Cell area, utilization                    8,104.1 um2, 54.96%            7,752.5 um2, 53.97%
core_clk skew, SS (sign-off)              132.0 ps                       85.5 ps
core_clk mean insertion, SS / TT / FF     297.4 / 229.5 / 194.6 ps       307.2 / 235.7 / 198.5 ps
Port skew                                 23.6 ps                        22.1 ps
Worst register clock-pin slew             38.3 ps                        41.9 ps
Standard-cell power, throughput run       29.863 mW                      29.782 mW
Power, throughput run (all)               77.3 mW, 47.4 mW SRAM          77.2 mW, 47.3 mW SRAM
Clock network power (sign-off)            6.05 mW                        6.29 mW
Idle standard-cell power                  0.304 mW, 1.02%                0.316 mW, 1.06%
Vt mix, RVT / LVT / SLVT                  86.0 / 12.2 / 1.8%             84.9 / 13.0 / 2.1%
Static IR drop                            1.41%, 9.8 mV                  1.17%, 8.2 mV
Wire, vias                                541,379 um, 647,437            531,523 um, 622,068
Coverage, lines and branches              99.5%, 99.5%                   99.5%, 99.5%
Mutants, all and control                  28 of 30, 20 of 20             28 of 30, 20 of 20
========================================  =============================  =============================

Every figure of the acceptance rule moved the right way: setup at SS is
+21.0 ps against at least +20.5, hold at FF is +10.2 ps in func and shift
against at least +5, and hold buffers, placed cells, cell area, skew at SS and
standard-cell power in the throughput run are all lower than release-4's. The
mean insertion at SS rose by 9.8 ps and the clock network's power by
0.25 mW, while the power of the other standard cells fell by more. Both mutant survivors are the two of release 1.0
(``u_ingress.slot1_tag[14]`` stuck at 1 and ``lanes[0].u_lane.product_low[3]``
stuck at 0), whose reasons the README gives.

The hold buffers of release-5, by the stage that inserted them and the class
of endpoint that they serve, are listed below (``scripts/hold_buffers.tcl`` on
the stage databases of the build).

===========  =====  ====  =====  ====  =====  =====  =====
Stage        SI     D     SRAM   Port  Other  Mixed  Total
===========  =====  ====  =====  ====  =====  =====  =====
Tree repair  206    29    1,495  0     638    18     2,386
Global       4      3     13     0     5      1      26
route
Detailed     0      0     0      0     0      0      0
route
ECO, first   0      2     4      0     0      0      6
ECO, second  2      4     96     0     10     0      112
Total        212    38    1,608  0     653    19     2,530
===========  =====  ====  =====  ====  =====  =====  =====

Against release 1.0 (``runs/hold-buffers-1.0.rst``) the SI buffers fell from
2,653 to 212 and the mixed ones from 611 to 19, by the leaf-order scan, and
the D buffers from 119 to 38. The SRAM inputs, 1,608 against 1,872, are now
the largest class, followed by the first gates of other logic (653 against
761).

4. Worst Endpoints
==================

The ten worst setup endpoints at SS in func, from ``scripts/worst_paths.tcl``
on the final layout with the extracted parasitics (one corner a session, as
sign-off loads it), are listed below with their class. All ten are
register-to-register paths in the lanes.

==  ======  ============  ==============================================  ==========================================
#   Slack   Class         Start                                           End
==  ======  ============  ==============================================  ==========================================
1   +21.0   reg to reg    lanes[3].u_lane.product_high[0]                 lane_result[30]
2   +27.4   reg to reg    lanes[3].u_lane.product_high[0]                 lane_result[31]
3   +28.7   reg to reg    lanes[3].u_lane.wx_bottom[1]                    lanes[3].u_lane.bottom[6]
4   +32.2   reg to reg    lanes[3].u_lane.wx_bottom[1]                    lanes[3].u_lane.bottom[7]
5   +35.9   reg to reg    lanes[3].u_lane.product_high[0]                 lane_result[29]
6   +46.0   reg to reg    lanes[1].u_lane.wx_top[4]                       lanes[1].u_lane.top[6]
7   +48.8   reg to reg    lanes[3].u_lane.wx_bottom[1]                    lanes[3].u_lane.bottom[5]
8   +50.5   reg to reg    lanes[4].u_lane.wx_top[3]                       lanes[4].u_lane.top[7]
9   +54.8   reg to reg    lanes[0].u_lane.product_high[0]                 lane_result[7]
10  +55.0   reg to reg    lanes[2].u_lane.wx_top[1]                       lanes[2].u_lane.top[5]
==  ======  ============  ==============================================  ==========================================

The worst path has 19 cell stages from an SDFHx1 RVT flop, and its launch
clock arrives 61.7 ps after its capture clock (323.7 against 262.0 ps), the
skew between the leaf buffers of the lane's product register and of the result
register.

The ten worst hold endpoints at FF in func are listed below. Four are SRAM
write-data inputs (estimates), each already behind a hold buffer, and six are
short register-to-register paths from the ingress and coordinate registers.

==  ======  ==============  ==============================================  ==========================================
#   Slack   Class           Start                                           End
==  ======  ==============  ==============================================  ==========================================
1   +10.2   reg to reg      u_sched.spare_q[25]                             u_sched.work_q[25]
2   +10.2   reg to reg      u_ingress.slot1_data[98]                        u_coord.c1_wx[20]
3   +10.4   reg to reg      u_ingress.slot1_data[28]                        u_coord.c1_q[4]
4   +10.4   SRAM captured   u_store0.banks[2].u_bank.write_data[43]         u_store0.banks[2].u_bank.u_sram/wd_in[43]
5   +10.8   SRAM captured   u_store1.banks[0].u_bank.write_data[10]         u_store1.banks[0].u_bank.u_sram/wd_in[10]
6   +10.8   reg to reg      u_ingress.slot1_data[2]                         u_coord.c1_wx[2]
7   +10.9   SRAM captured   u_store1.banks[0].u_bank.write_data[11]         u_store1.banks[0].u_bank.u_sram/wd_in[11]
8   +11.0   SRAM captured   u_store0.banks[2].u_bank.write_data[85]         u_store0.banks[2].u_bank.u_sram/wd_in[85]
9   +11.1   reg to reg      u_ingress.slot1_data[36]                        u_coord.c1_wx[10]
10  +11.3   reg to reg      u_coord.c1_wx[32]                               group_wx[32]
==  ======  ==============  ==============================================  ==========================================

The sign-off report gives the same worst hold slack in shift as in func,
+10.2 ps at FF. The worst-path listing was run in func only, so the shift
mode's ten worst endpoints are not listed.

5. Own Checks
=============

The project's own checks (``make own-checks``) on the final layout of the
build gave the results below.

=======================  ==================================================================
Check                    Result
=======================  ==================================================================
Four-state, RTL          pass, control outputs known after each reset release
Four-state, netlist      pass (scan_out unknown in 182 samples, a note, not counted)
Scan shift               pass, 9 chains shifted at least 128 bits past their lengths
Chain order              pass, 9 chains, 9,632 flops in the listed order
Vt mix                   84.9% RVT, 13.0% LVT, 2.1% SLVT of 49,450 cells, pass
Idle power ratio         0.316 mW against 29.782 mW, 1.06%, pass
Abstract, LEF            pass, size and every pin's layer and edge as in the floorplan
Abstract, SS             pass, every figure within 0.05 ps of flat timing
Abstract, FF             pass, every figure within 0.05 ps of flat timing
=======================  ==================================================================

The scan shift simulation and the chain-order check read the netlist of the
views and the chain list that the re-stitch stage wrote, so the chains that
they follow are the ones in clock-leaf order. Chains 0 to 7 hold 1,198 or
1,199 flops and chain 8 holds 47, as in release 1.0.

6. Views
========

The views of the release are listed below with their sizes and sha256 sums.
The LEF and the four Liberty views are committed in ``views/`` and equal these
files. The GDS, netlist, SPEF and SDC stay in the build.

==================  ===========  ================================================================
File                Bytes        sha256
==================  ===========  ================================================================
ofd.gds             85,260,284   c9064be0e0871cdd963a5f463628ea3630dddaebc1a445f4f11319263a218e4d
ofd.v               6,418,482    e8c82de454afd600e8e514a3a6773a6c6b31c1c1a36a846ed4540c55fd04ea7a
ofd_SS.spef         101,539,591  1884cc07a934a5b13088fa7d3f0421c142662600bf9159ead4790792cd81c4c2
ofd_FF.spef         101,539,591  44235dee40c3b5c311e394fe5fad1559b01e0d3f7936b384a1132d2a7da25d60
ofd_func.sdc        193,087      a8ed5029a7e6ee2b9860730603985731319bd4bbfbc2a8cd110351c4a7d7d9c8
ofd_shift.sdc       200,444      dfada25f919e27acb2b6a0ab63950c231bf1d42728a7c2809b24dea1793d5872
ofd.lef             69,776       49272ca2fcf03ac598e198a0702ffb4e9f258a633189c92ccec282aa4c743994
ofd_SS.lib          285,795      0baa3cc6589e496986ee5a2d20905a500bc028b352bc22132eade68b64d24ca2
ofd_SS_early.lib    285,807      3e3a89c683e16d105ba4697953d2768fd024c80b80ce592a6cb661271a4b7ffd
ofd_FF.lib          285,163      b25e5d65ef6854d838f63cf6f720ae5d68fffd30f53cd3bd38d4828110594552
ofd_FF_early.lib    285,099      ccfa98a90d5f2b04583133825204fcfed54cece698e05174f20bfa8c55fc457a
==================  ===========  ================================================================

The insertion delay and the latency table of the integration notes are those
of this build (Sangeang-OFD Integration Notes, section 4).

7. Misses and What Was Not Run
==============================

The build's own sign-off run failed the rebuilt and record checks, as section
1 explains, and passed every other check. Nothing else failed.

The items below were not run or not checked.

- The worst-path listing was run in func only (section 4).
- The cause of the DRT-1231 in the first ECO round is not known. The retry
  of ``flow/eco_route.sh`` takes the named cell's signal wires out and starts
  the route again in a new session, which routed clean here. It has been seen
  on one layout only.
- A lower tree-stage hold margin for the SRAM inputs alone, which carry
  1,608 of the 2,530 hold buffers, was not tried.
- No second clean build of the same commit was made. The stages up to the
  first ECO round repeat trial 1.1-b: the re-stitch, global-route and
  detailed-route reports, the hold-class files of the tree, global-route and
  routed stages and the first ECO round's summary compare equal byte for
  byte.
