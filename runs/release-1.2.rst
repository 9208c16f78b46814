==========================
Run Record: Release 1.2
==========================

1. Run
======

Release 1.2 is commit 2f9ee50, built from commit 164c477. Its run,
release-6, was ``make signoff`` in a fresh clone of commit 164c477, the head
of main when the run started, whose ``build/`` pointed to an empty folder.
The target emptied ``build/ofd`` and ``build/ofd-eco``, built the base from
synthesis to its views at the pinned thread counts, ran ``signoff run
signoff/ofd.toml`` and ``make own-checks``, then built the ECO level on the
base's final layout to its views and ran ``signoff run signoff/ofd_eco.toml``
and ``make own-checks-eco``. Nothing else ran a detailed route beside it.
It ran from 22:19:59 to 02:54:59 UTC (4 h 35 min); the largest process held
27.5 GB.

The views and the sign-off record are generated from that build, so they
could not be committed before it. The ECO's sign-off run in the target
therefore failed on exactly two checks, rebuilt (the committed views were
still release 1.1's) and record (``runs/signoff.csv`` had no ``ofd_eco``
row), and passed the other 29. Its recipe ended with status 1, and make
exited with status 2. Every other part passed: the base's sign-off run and
both levels' own checks. On the same build, in a second clone of commit
164c477 whose ``build/`` pointed to the same folder:

- ``signoff run signoff/ofd.toml --record`` wrote the base's rows (SIGNOFF
  PASS, 28 checks passed, record not applicable), committed as cf6b1c5;
- the ECO's LEF and four Liberty views were committed in ``views/``
  (commit a289d37);
- ``signoff run signoff/ofd_eco.toml --record``, from that commit, wrote the
  ECO's rows (SIGNOFF PASS, 30 checks passed with rebuilt 5 of 5, record not
  applicable), committed as 2f9ee50;
- ``signoff run --release`` ran last for both levels, on the same build,
  from commit 2f9ee50 (section 2).

Those three commits change no input of any stage, so the build is that of
the release commit.

The stage times are listed below (``logs/runtime.txt`` of each level).

==================  ========
Stage               Time (s)
==================  ========
Synthesis           67
Scan replacement    7
Floorplan           7
Power grid          45
Placement           138
Stitching           45
Clock tree          290
Re-stitching        92
Tree repair         109
Global route        422
Detailed route      3,896
Post-route round 1  151
Round 1 route       2,581
Extraction          30
Post-route round 2  136
Round 2 route       2,538
Finish              17
Views               508
Base sign-off run   785
ECO synthesis       59
ECO change          8
ECO route           697
ECO finish          17
ECO views           466
ECO sign-off run    873
==================  ========

The clock tree and global route gave setup +21.2 and +20.2 ps at SS and hold
+14.5 and +10.1 ps at FF after repair, and the detailed route ended with 0
router violations. On the extracted layout before the first round, setup at
SS was +23.8 ps and hold at FF +6.1 ps. The first round changed 34 cells and
opened 67 nets, and the second 36 cells and 72 nets (setup +22.5 ps and hold
+5.9 ps before it). Each round's route (``flow/round_route.sh``) stopped in
its first attempt with DRT-1231 on the SE pin of
``u_store0.banks[1].u_bank.write_data[55]``, a register that neither round
touched; the second attempt, with that cell's four signal nets taken out as
well, routed with 0 router violations and 0 antenna violations:

.. code-block:: text

   6_4_eco_nets: DRT-1231 on u_store0.banks\[1\].u_bank.write_data\[55\]$_DFFE_PP_
   6_4_eco_nets: route attempt 2 of 4
   6_4_eco_nets: 1 cells without access before, wires of 4 nets taken out
   6_4_eco_nets: routed with 0 router violations

The ECO mapped its change onto 17 spares and changed 35 nets, 33 of which
were routed against held wires (``flow/eco_route.sh``). The rule check after
each attempt gave:

=======  ================  =========  ===========  ==================
Attempt  Routed and held   Released   Blockages    At a tile's edge
=======  ================  =========  ===========  ==================
1        3                 2          1            79
2        2                 1          1            79
3        0                 -          -            84
=======  ================  =========  ===========  ==================

The third attempt left 0 router violations and no violation between a routed
net and a held one; ``reports/change_route.txt`` lists the 84 markers within
50 nm of the check's tile lines, which the flow's check counts and leaves and
which the sign-off routing check did not report. Every figure above equals
that of runs rr-1.2 and ms-1.2 (Trial 1.2 record, sections 9 and 10).

2. Sign-off
===========

The release runs, ``signoff run signoff/ofd.toml --release`` and ``signoff
run signoff/ofd_eco.toml --release``, from commit 2f9ee50 on the release-6
build, side by side on seven cores each, both gave SIGNOFF PASS with
``signoff/pending`` empty:

.. code-block:: text

   SIGNOFF PASS ofd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ofd_eco: 31 passed; not applicable: antenna, levels, faults

Some lines of the ECO level's release run:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  slack        36 of 36 items passed, 178 s
   PASS  frozen       15 of 15 items passed, 198 s
   PASS  routing      6 of 6 items passed, 768 s
   PASS  drc          3 of 3 items passed, 1077 s
   PASS  mutants      2 of 2 items passed, 1132 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s

The base's release run ended its last timed check at 1,030 s, the ECO's at
1,132 s. The rebuilt check found the committed LEF and Liberty views equal to
the ones that this build made, and the record check found every figure of
both levels within its bound of the rows written from this build.

The sign-off runs inside ``make signoff`` gave, for the base:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 470 s
   PASS  drc          3 of 3 items passed, 734 s
   PASS  mutants      2 of 2 items passed, 785 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ofd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and for the ECO level:

.. code-block:: text

   FAIL  rebuilt      0 of 5 items passed, 0 s
   PASS  frozen       15 of 15 items passed, 133 s
   PASS  routing      6 of 6 items passed, 535 s
   PASS  drc          3 of 3 items passed, 819 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL ofd_eco (not signed off): 29 passed; failed: rebuilt, record; not applicable: antenna, levels, faults

The base's record check compared against release 1.1's row. The drc check
ran the deck on 80 of the die's 396 windows and left 37,150 markers in 16
rules that stock blocks break too, as the command notes.

3. Against Release 1.1
======================

The table below sets both levels of release-6 against release-5, the run of
release 1.1. Timing, power and IR-drop figures come from the sign-off report
(``report.json``) of each level's run in ``make signoff``. Figures that
involve an SRAM rest on its typical-only view and are estimates. Hold
buffers come from ``scripts/hold_buffers.tcl``, insertion from
``scripts/clock_report.tcl`` on the final layout, and the Vt mix and idle
power from the own checks.

=======================================  ==========================  ==========================  ==========================
Figure                                   release-6 base              release-6 ECO (released)    release-5 (1.1)
=======================================  ==========================  ==========================  ==========================
Setup, func, SS / TT / FF                +23.4 / +197.1 / +248.2 ps  +23.4 / +197.1 / +248.5 ps  +21.0 / +202.0 / +255.1 ps
Hold, func, SS / TT / FF                 +35.5 / +19.8 / +10.0 ps    +35.5 / +19.8 / +7.8 ps     +33.8 / +19.3 / +10.2 ps
Setup, shift, SS                         +4.49 ns                    +4.49 ns                    +4.49 ns
Hold, shift, FF                          +10.0 ps                    +7.8 ps                     +10.2 ps
Placed cells                             49,904 (49,259 without      49,904                      49,450
                                         spares)
Cell area, utilization                   7,819.6 um2, 54.16%         7,819.6 um2, 54.16%         7,752.5 um2, 53.97%
Hold buffers                             2,300                       2,300                       2,530
core_clk skew, SS (sign-off)             113.4 ps                    113.4 ps                    85.5 ps
core_clk mean insertion, SS / TT / FF    296.9 / 227.2 / 190.8 ps    296.9 / 227.2 / 190.9 ps    307.2 / 235.7 / 198.5 ps
reg_clk insertion, SS / TT / FF          43.0 / 32.4 / 26.9 ps       -                           43.0 / 32.4 / 26.9 ps
Port skew                                29.8 ps                     29.8 ps                     22.1 ps
Worst register clock-pin slew            51.8 ps                     51.8 ps                     41.9 ps
Standard-cell power, throughput run      29.757 mW                   29.759 mW                   29.782 mW
Power, throughput run (all)              77.1 mW, 47.4 mW SRAM       77.1 mW, 47.4 mW SRAM       77.2 mW, 47.3 mW SRAM
Clock network power (sign-off)           6.22 mW                     6.22 mW                     6.29 mW
Idle standard-cell power                 0.307 mW, 1.03%             0.308 mW, 1.03%             0.316 mW, 1.06%
Vt mix without spares, RVT / LVT / SLVT  84.9 / 13.1 / 2.0%          84.9 / 13.1 / 2.0%          84.9 / 13.0 / 2.1%
Static IR drop                           1.18%, 8.3 mV               1.18%, 8.3 mV               1.17%, 8.2 mV
Wire, vias                               533,868 um, 622,176         534,346 um, 622,471         531,523 um, 622,068
Coverage, lines and branches             99.5%, 99.5%                99.6%, 99.5%                99.5%, 99.5%
Mutants, all and control                 29 of 30, 20 of 20          29 of 30, 20 of 20          28 of 30, 20 of 20
=======================================  ==========================  ==========================  ==========================

Standard-cell power is the sign-off power less the SRAMs' 47.359 mW
(estimate). The ECO level's insertion is the sign-off's mean clock arrival;
the metal-only change leaves the clock tree as it is. The hold buffers, by
the stage that inserted them and the class of endpoint that they serve, are
listed below (``scripts/hold_buffers.tcl`` on the base's stage databases).

============  =====  ====  =====  ====  =====  =====  =====
Stage         SI     D     SRAM   Port  Other  Mixed  Total
============  =====  ====  =====  ====  =====  =====  =====
Tree repair   228    59    1,341  0     555    19     2,202
Global route  4      2     0      0     54     3      63
Round 1       0      0     1      0     0      0      1
Round 2       4      1     15     0     13     1      34
Total         236    62    1,357  0     622    23     2,300
============  =====  ====  =====  ====  =====  =====  =====

Against release-5, setup at SS is 2.4 ps better, hold at FF 0.2 ps worse on
the base and 2.4 ps worse on the ECO, the hold buffers 9.1% fewer (the SRAM
inputs 1,357 against 1,608), and the sign-off skew 27.9 ps and the port skew
7.7 ps higher; every figure meets its limit. The only mutant survivor, in both
levels, is ``u_ingress.slot1_tag[14]`` stuck at 1, whose reason the README
gives; the other survivor of release 1.1 was proved equivalent in this run.

4. Own Checks
=============

The project's own checks on the final layout of each level, from ``make
own-checks`` and ``make own-checks-eco`` inside ``make signoff``:

=======================  ==================================================  ==================================================
Check                    Base                                                ECO level
=======================  ==================================================  ==================================================
Four-state, RTL          pass                                                pass
Four-state, netlist      pass, scan_out unknown in 182 samples (a note)      pass, scan_out unknown in 182 samples (a note)
Scan shift               pass, 9 chains, 86 unused spare flops left out      pass, 9 chains, 84 unused spare flops left out
Chain order              pass, 9,632 flops in the listed order               pass, 9,634 flops in the listed order
Vt mix                   pass, 84.9 / 13.1 / 2.0% of 49,259 cells            pass, 84.9 / 13.1 / 2.0% of 49,259 cells
                         without spares                                      without spares
Idle power ratio         pass, 0.307 mW against 29.724 mW, 1.03%             pass, 0.308 mW against 29.727 mW, 1.03%
Abstract, LEF            pass                                                pass
Abstract, SS and FF      pass, within 0.1 ps of flat timing (2.0 ps bar)     pass, within 0.1 ps of flat timing (2.0 ps bar)
=======================  ==================================================  ==================================================

5. Views
========

The views of the release are the ECO level's, listed below with their sizes
and sha256 sums. The LEF and the four Liberty views are committed in
``views/`` and equal these files. The GDS, netlist, SPEF and SDC stay in the
build.

==================  ===========  ================================================================
File                Bytes        sha256
==================  ===========  ================================================================
ofd.gds             85,278,930   63feb3d19fe57e979c3d1eb841356079a39352e469412deacfcaf7686bdd35d3
ofd.v               6,460,343    7f5b3016d2685089599bf37c29507e09b8ba96ecfe92e181da3500aa68c62b6b
ofd_SS.spef         101,395,894  30906d43344077553afa3674f3047b60857931ff29d8a46aeb2118438835150e
ofd_FF.spef         101,395,894  0181a8f7d0d9c7ba7b709ce793a96692615a9e5442cb94e75ba843cd436b67e9
ofd_func.sdc        193,327      7543d7d5eca0757e566eb5c078f3397055dd8b997a6347252aa4d8ab02e25d10
ofd_shift.sdc       199,988      cca077365a7c7499c99ba6b98e33522e22d58656b847b04d5ca17c8ad4bc4fa7
ofd.lef             69,776       d989e546e24c7477929b2d0ae6997ea95be2b46fb71f0f6412915a987d4f7d0f
ofd_SS.lib          286,209      f9db67efe8369560b261b29491c0c49c4ff476c3e70d984f8b6f7bd60d96f4ae
ofd_SS_early.lib    286,221      bf08967c76145dda3d3eb855d3d7a4edd1115be32f66f4686f00201066b259b2
ofd_FF.lib          285,602      537f7b38ed1062aef320112fd6bdc6382a60e441fc7233e9bbf3a64545c4c03c
ofd_FF_early.lib    285,534      daa4ca305ae1d4fff768a1d6ea2a9a2d2b1bd82acf7415d766b1c73211ca4db2
==================  ===========  ================================================================

The ECO level's final layout, drawn by ``flow/layout_picture.py`` in its
finish stage, is ``runs/release-6-layout.png``.

6. Misses and What Was Not Run
==============================

The build's ECO sign-off run failed the rebuilt and record checks, as section
1 explains, so ``make signoff`` exited with status 2. Nothing else failed.

The items below were not run or not checked.

- No worst-path listing was made for this build.
- The cause of DRT-1231 inside the router is not known. It stopped both
  rounds' first attempts on the same untouched pin, at a cost of 2,581 and
  2,538 s for each round's two attempts together.
- The path of ``flow/round_route.tcl`` that writes a route with leftover
  router violations has not run, since no round left one.
- The base's rounds route on the whole block and do not hold the other wires.
- No mutant was drawn in the patch's new logic.
- No second clean build of the same commit was made. The stage reports that
  were compared (clock tree, global route, both rounds and the ECO route)
  equal those of runs rr-1.2 and ms-1.2 figure for figure, but not byte for
  byte.
- No chip-level timing against the views has been run.
