==========================
Run Record: Release 1.0
==========================

1. Run
======

Release 1.0 is commit db9dab6. Its run, release-4, was ``make signoff`` in a
fresh clone of that commit, the head of main when the run started, whose
``build/`` pointed to an empty folder. The target emptied ``build/ofd``, built
every stage from synthesis to the views, ran ``signoff run signoff/ofd.toml``
and then ``make own-checks``, which now includes the abstract check. Since
``signoff/pending`` was empty, ``signoff run signoff/ofd.toml --release`` ran on
the same build as soon as the first sign-off run had ended, beside the own
checks and with its own output folder. Nothing else ran a detailed route beside
it.

An earlier run, release-3, had started the same way at commit cc62e39. It was
stopped during routing, once the views of commit db9dab6 were ready, since its
views would not have been those of the release.

The stage times are listed below (``logs/runtime.txt``).

=================  ==========
Stage              Time (s)
=================  ==========
Synthesis          66
Scan replacement   7
Floorplan          6
Power grid         55
Placement          151
Stitching          55
Clock tree         210
Routing            4,122
ECO, first round   2,357
Extraction         25
ECO, second round  2,234
Finish             18
Views              482
=================  ==========

The build took 2 hours 43 minutes to the views, the sign-off run 13 minutes
and the own checks 19 minutes, 3 hours 15 minutes in all. The release run took
13 minutes beside the own checks. The peak resident memory of any one tool was
30.1 GB (30,074,564 kB, GNU time on the whole target), in detailed routing. The
views take 482 s against 144 s in release-2, because each corner's models are
now measured again at seven loads under the sign-off derates.

2. Sign-off
===========

The sign-off run gave SIGNOFF PASS with 30 checks passed, and frozen, antenna,
levels and faults not applicable. The release run gave SIGNOFF PASS with the
same 30 checks passed, in 12 minutes 48 seconds with 8.8 GB of peak memory. The
rebuilt check passed 5 of 5: the committed LEF and the four Liberty views equal
the ones that this build made. The record check passed 23 of 23 figures and
the goals check 4 of 4. Some lines of the release run
(``signoff run signoff/ofd.toml --release``) are listed below::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  slack        36 of 36 items passed, 120 s
    PASS  lvs          7 of 7 items passed, 171 s
    PASS  ir           2 of 2 items passed, 552 s
    PASS  drc          3 of 3 items passed, 710 s
    PASS  mutants      2 of 2 items passed, 765 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS ofd: 30 passed; not applicable: frozen, antenna, levels, faults

Every stage report equals release-2's (``runs/release-2.rst``): the placement,
tree, route, first ECO and second ECO summaries compare equal, the netlist of
the views is byte for byte the same, and the GDS differs only in the date
fields of its 158 library and structure headers. Of the 110 figures of the
sign-off report, only the mutant scores and the RTL simulation time differ
from release-2's. The main figures are listed below.

=====================================  ==========================================
Figure                                 release-4
=====================================  ==========================================
Setup, func, SS / TT / FF              +20.5 / +175.0 / +244.2 ps
Hold, func, SS / TT / FF               +35.4 / +21.0 / +9.3 ps
Setup and hold, shift                  +4.46 ns at SS, +9.3 ps at FF
Clock skew, sign-off                   132.0 ps
Port skew                              23.6 ps
Worst register clock-pin slew          38.3 ps
Placed cells, cell area, utilization   52,929, 8,104.1 um2, 54.96%
Router violations, DRC                 0, 0
Wire, vias                             541,379 um, 647,437
Power, throughput run                  77.3 mW, 47.4 mW of it SRAM (estimate)
Static IR drop                         1.41% (9.8 mV)
Coverage, lines and branches           99.5%, 99.5%
Mutants, all and control               28 of 30 (4 more equivalent), 20 of 20
=====================================  ==========================================

The two surviving mutants are ``u_ingress.slot1_tag[14]`` stuck at 1 and
``lanes[0].u_lane.product_low[3]`` stuck at 0, as in the first candidate.
The README gives the reason why no test at the ports can catch either.

3. Own Checks
=============

The project's own checks on the final layout gave the results below.

=======================  ==================================================================
Check                    Result
=======================  ==================================================================
Four-state, RTL          pass, control outputs known after each reset release
Four-state, netlist      pass (scan_out unknown in 167 samples, a note, not counted)
Scan shift               pass, 9 chains (1,198 or 1,199 flops on core_clk, 47 on reg_clk)
Vt mix                   86.0% RVT, 12.2% LVT, 1.8% SLVT of 52,929 cells, pass
Idle power ratio         0.304 mW against 29.863 mW, 1.02%, pass
Abstract, LEF            pass, size and every pin's layer and edge as in the floorplan
Abstract, SS             pass, every figure within 0.05 ps of flat timing
Abstract, FF             pass, every figure within 0.05 ps of flat timing
=======================  ==================================================================

The abstract check's lines for the SS views were::

    Interface Figure                  Paths   Largest difference at    Liberty      Flat      Diff  Over   Verdict
    ingress   input setup               516   s_axis_tdata[100] rise     -45.7     -45.7       0.0     0   ok
    ingress   input hold                516   s_axis_tdata[111] rise     144.2     144.2      -0.0     0   ok
    ingress   clock to output             2   s_axis_tready rise         603.9     603.9      -0.0     0   ok
    ingress   clock to output, early      2   s_axis_tready rise         461.7     461.8      -0.0     0   ok
    egress    input setup                 2   m_axis_tready rise         164.7     164.7       0.0     0   ok
    egress    input hold                  2   m_axis_tready rise         177.7     177.7       0.0     0   ok
    egress    clock to output           138   m_axis_tdata[62] rise      481.1     481.0       0.0     0   ok
    egress    clock to output, early    138   m_axis_tdata[62] rise      413.1     413.1       0.0     0   ok
    register  input setup                20   reg_addr[0] fall           160.1     160.1      -0.0     0   ok
    register  input hold                 20   reg_addr[0] rise           -88.6     -88.6       0.0     0   ok
    register  clock to output            66   reg_rdata[25] fall         194.8     194.8      -0.0     0   ok
    register  clock to output, early     66   reg_rdata[25] fall         168.0     168.1      -0.0     0   ok
    resets    input setup                 4   reg_rst_n fall             149.1     149.1       0.0     0   ok
    scan      input setup                18   scan_in[1] rise            -99.0     -99.0      -0.0     0   ok
    scan      input hold                 18   scan_in[3] fall            128.9     128.9      -0.0     0   ok
    scan      clock to output            18   scan_out[2] fall           496.1     496.1      -0.0     0   ok
    scan      clock to output, early     18   scan_out[7] fall           487.3     487.3      -0.0     0   ok

The Liberty views' values come from the same kind of flat timing that the check
reads, so agreement at the points of a table is expected. The check takes the
input figures from slacks rather than from the path sums that the views are
written from, reads the views through a chip netlist with -max and -min, and
compares at the loads of the port budgets, which lie between the points of the
tables. Before this release it was seen to fail on a setup value raised by
10 ps and on an early clock-to-output table raised by 5 ps.

4. Views
========

The views of the release are listed below with their sizes and sha256 sums.
The LEF and the four Liberty views are committed in ``views/`` and equal these
files. The GDS, netlist, SPEF and SDC stay in the build.

==================  ===========  ================================================================
File                Bytes        sha256
==================  ===========  ================================================================
ofd.gds             87,885,762   b5ea30bcab0efff7c257ef9b4a45036968aceb4a28819564ef8cd56bb39d591b
ofd.v               6,694,915    2dc4a680ea4cfdf48fa3ec9d102694bd2d8ee2395a162f23ec73cdcd47d1e3e9
ofd_SS.spef         105,532,793  48f4c8a908648f1db8b5c7b94aa88e40ace4b73986226d6d8a41fc769b0b5a53
ofd_FF.spef         105,532,793  c932c307940d79b89648cd6efddedafe1d35f65f3759ce118c34a8e6a93292ca
ofd_func.sdc        193,327      e1cf2678ace2068e3dccc11cafe6bcff6ea6dc9a375693ebcbc368aedb7b5591
ofd_shift.sdc       199,988      1b48492e016fe021e8ba213cee5250d97b4265aa4048fb4aa46e6f7ccfc777e0
ofd.lef             69,776       d989e546e24c7477929b2d0ae6997ea95be2b46fb71f0f6412915a987d4f7d0f
ofd_SS.lib          285,706      028bb0445bbd3522089e2dfaa533d466775b2fd661a8fc4766bac1b1668a9c32
ofd_SS_early.lib    285,718      82b134b156d80b78f58ec6ec60140252171ccfa89d47ab0fc74b1c042de984b1
ofd_FF.lib          285,121      8a7568d5a76f907d216d1567cdd9a4adf8b3237f3e22abf7188009bc08d3254c
ofd_FF_early.lib    285,053      197f4cea77c6a275ce8c75ef6a75d2349c20d0d2221f9261015b08ebe9883230
==================  ===========  ================================================================

The two SPEF files differ only in their date line, since the kit's extraction
rules have one corner.

5. Misses
=========

None. Every check of both sign-off runs passed or was not applicable, and
every own check passed. ``signoff/pending`` is empty.
