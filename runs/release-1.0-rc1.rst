=============================================
Run Record: Release 1.0, First Candidate
=============================================

This candidate for release 1.0, commit 9363984, was not built from an empty
build folder, and its Liberty views were later replaced by views with the
sign-off derates. Release 1.0 itself is recorded in ``runs/release-1.0.rst``.

1. Run
======

The candidate is commit 9363984. Its run, release-1.0, was made in the clone of
run release-2 (``runs/release-2.rst``), whose build holds the layout of a
clean ``make signoff`` at commit c7a931a. The clone was taken to commit
9363984, and the steps below ran there one after another.

=========================  ============  ========================================================
Step                       Time          Result
=========================  ============  ========================================================
``make backend``           2 min 14 s    Only the views were rebuilt, since flow/views.tcl had
                                         changed; every earlier stage kept its stamp
``signoff run``            11 min 27 s   SIGNOFF PASS, 30 checks passed
``make own-checks``        15 min 4 s    Every own check passed (section 3)
``make check-abstract``    4 min 35 s    LEF pass; both Liberty views fail at 2 ps (section 3)
=========================  ============  ========================================================

The whole sequence took 33 minutes 20 seconds, with 8.6 GB of peak resident
memory in any one tool.

Between the two commits the RTL, the constraints and every flow script up to
the views are unchanged (``git diff c7a931a 9363984`` touches, among build
inputs, only flow/views.tcl), and make reruns a stage only when the content of
its inputs changes. The layout is therefore the one that a clean build of
9363984 would make, since the flow repeats at its pinned thread counts. This is
still not one ``make signoff`` from an empty build at the release commit, which
the release asks for; that run is open.

``signoff run --release`` was not run, because ``signoff/pending`` holds one
row (abstract-check).

2. Sign-off
===========

The sign-off run gave SIGNOFF PASS with 30 checks passed, and frozen,
antenna, levels and faults not applicable. Every layout figure equals
release-2's (setup +20.5 ps at SS, hold +9.3 ps at FF, skew 132.0 ps, power
77.3 mW, IR drop 1.41%). The checks that changed with the release commit gave
the results below.

=============  ========================================================================
Check          Result
=============  ========================================================================
rebuilt        3 of 3: the committed LEF and both Liberty views equal the ones just
               built
bench          16 of 16 items, the twelve listed runs with the SRAM-enable checks and
               the further run with seed 3
coverage       99.5% lines, 99.5% branches
gatesim        24 of 24
mutants        28 of 30 (4 more equivalent), control 20 of 20. Survivors
               ``u_ingress.slot1_tag[14]`` stuck at 1 and
               ``lanes[0].u_lane.product_low[3]`` stuck at 0, both argued in the README
record         23 of 23 within 2% of ``runs/signoff.csv``
=============  ========================================================================

3. Own Checks
=============

The project's own checks on the final layout of the release gave the results
below.

=======================  ==================================================================
Check                    Result
=======================  ==================================================================
Four-state, RTL          pass, control outputs known after each reset release
Four-state, netlist      pass (scan_out unknown in 167 samples, a note, not counted)
Scan shift               pass, 9 chains (1,198 or 1,199 flops on core_clk, 47 on reg_clk)
Vt mix                   86.0% RVT, 12.2% LVT, 1.8% SLVT of 52,929 cells, pass
Idle power ratio         0.304 mW against 29.863 mW, 1.02%, pass
Abstract check, LEF      pass, size and every pin's layer and edge as in the floorplan
Abstract check, SS       fail, 30 problems
Abstract check, FF       fail, 29 problems
=======================  ==================================================================

The abstract check is not part of ``make own-checks``. Without derates, every
input setup and hold arc of both Liberty views equals flat timing to 0.1 ps.
The failures are the four gaps of the Integration Notes, section 9: no OCV
derate in the models (input setup up to 30.6 ps and hold up to 28.0 ps
optimistic at SS), s_axis_tready's clock-to-output 24.2 ps short at SS
without derates (other late arcs within 6.4 ps), one clock-to-output arc per
output with the shortest path up to 78.3 ps earlier at SS, and hold arcs on
the two reset inputs that the block's constraints declare false. The check's
lines for the SS view against sign-off timing were::

    Interface Figure                   Arcs   Largest difference at    Liberty      Flat      Diff  Over   Verdict
    ingress   input setup               516   s_axis_tvalid rise         138.8     168.0     -29.2   516   FAIL
    ingress   clock to output             2   s_axis_tready rise         551.0     603.9     -53.0     2   FAIL
    egress    input setup                 2   m_axis_tready rise         134.2     164.7     -30.6     2   FAIL
    egress    clock to output, early    138   m_axis_tvalid fall         553.8     491.9      61.9   138   FAIL
    register  input setup                20   reg_req rise               211.9     224.3     -12.4    20   FAIL
    resets    input hold                  0   -                              -         -         -     4   FAIL

4. Views
========

The views of the release are listed below with their sizes and sha256 sums.
The LEF and both Liberty views are committed in ``views/`` and equal these
files. The GDS, netlist, SPEF and SDC stay in the build.

==================  ===========  ================================================================
File                Bytes        sha256
==================  ===========  ================================================================
ofd.gds             87,885,762   2bf22fc0cc9d01d5548272ef30f3f9b858be0b9f5d091c45a3df4b0f7b8d085b
ofd.v               6,694,915    2dc4a680ea4cfdf48fa3ec9d102694bd2d8ee2395a162f23ec73cdcd47d1e3e9
ofd_SS.spef         105,532,791  06928c431945f2327e5743d4887c7f3288c12b05f487090c02fda83d96395ce5
ofd_FF.spef         105,532,791  263a0d23e1eb70bfb971436b3d02175dc1935e93d10475fb0b212742128812b0
ofd_func.sdc        193,327      2ff615f9b5ad53b6f024f6f478cb786313e398ce016b5bf40ae9bf9c6ffff1f6
ofd_shift.sdc       199,988      c60cfd7bb1871354a423eb1e6e72b1559061dc2718f37f470752f289ccd1b69e
ofd.lef             69,776       d989e546e24c7477929b2d0ae6997ea95be2b46fb71f0f6412915a987d4f7d0f
ofd_SS.lib          291,444      748749719a6b3512cedee2ae6b7ac257e64fe3eeaf88a7029e82bc20abd3a460
ofd_FF.lib          290,803      61dbfb03a33fa4ba531d2d455849cd99f2ad2c06f3670608b03703672c337094
==================  ===========  ================================================================

The two SPEF files differ only in their date line, since the kit's extraction
rules have one corner.

5. Misses
=========

The abstract check fails as section 3 gives, and stands in
``signoff/pending``. The clean ``make signoff`` of the release commit from an
empty build folder was not run.
