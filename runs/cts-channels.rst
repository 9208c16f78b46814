==================================================
Run Record: Channel Branches of the Clock Tree
==================================================

1. Design
=========

The eight SRAMs of ``ofd`` stand in four mirrored pairs along the south
edge, and the bank registers sit in the 12 um channel between the two SRAMs
of each pair. In pass-3 the tree builder clustered the clock gates of the
whole block into one gate tree. One of its nets (``clknet_1_0_0_clk``, a
BUFx12f at 88, 74) fed two leaf buffers deep in two different channels and
a third in the band, and global routing gave it 57.5 fF and 350 ps at the
far leaf. Several data nets into the bank write registers came out of the
repair on global routes at 400 to 540 ps.

2. Cause
========

The global-route estimate did show the slow channel nets. The same nets
were read in the baseline ``6_1_groute.odb`` on global-route parasitics and
in pass-3's extracted SPEF after the first ECO round, and the two agree
within a few percent, as the table below shows. The wire model is
therefore not the cause.

=====================  ==========  ===========  ==========  ===========
Net                    Wire, GR    Slew, GR     Wire, SPEF  Slew, SPEF
=====================  ==========  ===========  ==========  ===========
clknet_1_0_0_clk       57.5 fF     349.8 ps     61.1 fF     385.6 ps
net13651               52.1 fF     449.2 ps     52.4 fF     460.6 ps
net13734               50.1 fF     538.7 ps     47.5 fF     454.2 ps
net13938               51.8 fF     433.9 ps     49.9 fF     403.2 ps
net13714               45.8 fF     375.9 ps     45.6 fF     334.4 ps
=====================  ==========  ===========  ==========  ===========

Slews are the worst load at SS. None of the ``net136xx`` to ``net139xx``
nets exists in ``5_2_cts.odb``. They are the nets of buffers that
``repair_design`` inserted after global routing. The repair judges a net
of its own new buffer on a Steiner estimate, and the incremental global
route that follows then takes that net around the SRAMs into the channel
at two to three times its span. Nothing judged those routes again before
detailed routing, and the hold buffers added later (``hold14143``, 571 ps)
were not judged either. The clock net is not the repair's to fix, since
``repair_design`` leaves clock nets alone.

3. Fix
======

The clock tree stage (``flow/cts.tcl``) now builds the channels from the
floorplan before the tree builder runs. Registers on the gated root net
that lie in one of the four channels move to a BUFx12f of their own at the
top of that channel, and every clock gate in a channel moves to the
channel's top, so that its own branch runs down the channel. The SRAMs are
then hung on the channel branch beside their pins, as before.

A first variant (cts-channels-a) also put the channel clock gates behind
the channel buffer. The gates then sat one level deeper than the others,
and the builder's latency balancing inserted 138 delay buffers instead of
47 and moved the mean insertion delay from 309.7 ps to 404.4 ps at SS, with
99.3 ps of skew. It was dropped after the tree stage, and its global route
was stopped unfinished. The second variant (cts-channels-b) keeps the gates
on the root net and inserted 59 delay buffers.

The routing stage (``flow/route.tcl``) now repairs slew and capacitance in
rounds. Each round is routed incrementally and judged again on its own
global routes, until no miss is left or three rounds have run. The same
rounds run once more after the hold repair. The log of cts-channels-b
shows the effect::

    groute: design round 1 starts with 456 slew and capacitance misses
    groute: design round 2 starts with 13 slew and capacitance misses
    groute: design round 3 starts with 0 slew and capacitance misses
    groute: timing round 1 starts with 0 slew and capacitance misses

The 13 misses of the second round are the ones that pass-3 carried into
detailed routing. The second ECO round stays the last scripted stage.

4. Results
==========

The table below compares pass-3 (the baseline ``5_2_cts.odb`` and
``6_1_groute.odb``) with cts-channels-b. Timing is the flow's own, with
both corners loaded, 5% derates and 10% on the SRAM, so figures that cross
an SRAM are estimates. Skew is the latest minus the earliest register
clock-pin arrival, SRAM clock pins included, from
``scripts/clock_report.tcl``. The tree stage is read on placement
estimates, the global route on global-route parasitics after its repair.

=========================================  ============  ============  ============  ============
Figure                                     pass-3 tree   trial tree    pass-3 GR     trial GR
=========================================  ============  ============  ============  ============
Setup WNS, SS (ps)                         +8.1          +8.0          +2.7          +3.8
Setup WNS, FF (ps)                         +250.5        +249.1        +243.7        +247.6
Setup TNS, SS and FF (ps)                  0             0             0             0
Hold WNS, SS (ps)                          +39.4         +32.8         +40.3         +43.2
Hold WNS, FF (ps)                          +8.2          +14.1         +10.0         +9.9
Hold TNS, SS and FF (ps)                   0             0             0             0
core_clk skew, SS (ps)                     89.8          73.7          142.2         118.2
core_clk skew, FF (ps)                     70.9          55.0          124.1         101.0
reg_clk skew, SS and FF (ps)               1.3, 0.9      1.3, 0.9      1.8, 1.5      1.8, 1.5
core_clk mean insertion, SS (ps)           309.7         323.7         332.2         336.5
core_clk mean insertion, FF (ps)           199.0         205.9         218.8         215.7
Worst register clock-pin slew, SS (ps)     98.3          48.0          101.2         52.6
Worst clock-tree pin slew, SS (ps)         134.3         90.0          349.8         180.6
Hold buffers in the database               4,744         4,373         5,722         4,736
Slew and capacitance misses                5, 0          5, 0          22, 1         0, 0
Global-route overflow                      -             -             0             0
Worst channel input slew, SS (ps)          257.8         257.8         538.7         271.4
Channel inputs over 320 ps, SS             0             0             14            0
=========================================  ============  ============  ============  ============

Channel inputs are the D and SI pins of the registers in the four channels
and every SRAM input but the clock (4,828 pins). The latest sink after
global routing is now in a channel (``u_store0.banks[2].address[1]``,
405.0 ps at SS against a mean of 336.5 ps), and the worst tree pin is the
input of the delay buffer ``delaybuf_20_core_clk`` at 180.6 ps.

5. Detailed Route
=================

After release-2 had ended, the trial's routing stage was run once more in
full, with the pinned 8 threads, global routing included (1 h 14 min, peak
28.8 GB, 0 router violations). Its extracted parasitics were compared with
pass-3's ``6_2_route`` at the same stage, before either ECO round, with
``scripts/clock_report.tcl`` and ``scripts/worst_paths.tcl`` (one corner a
session for the slacks). The table below gives the figures.

=========================================  ================  ================
Figure, detailed route, extracted          pass-3            trial
=========================================  ================  ================
Setup WNS, SS / FF (ps)                    +16.7 / +234.2    +4.0 / +245.3
Hold WNS, SS / FF (ps)                     +35.4 / -16.9     +19.5 / +3.2
core_clk skew, SS / FF (ps)                161.9 / 146.2     126.1 / 101.1
core_clk mean insertion, SS / FF (ps)      308.0 / 204.3     313.6 / 202.5
Worst register clock-pin slew, SS (ps)     99.5              52.4
Worst clock-tree pin slew, SS (ps)         383.5             178.3
Hold buffers                               5,722             4,736
Slew misses                                25                3
Channel inputs over 320 ps, SS             14                1
=========================================  ================  ================

The trial is better on every clock and electrical figure and on hold at FF,
but its setup at SS is 12.7 ps lower before the ECO rounds, so it is not
better on every figure at this stage either. The ECO rounds and sign-off of
the trial were not run.

6. Verdict
==========

The change is not adopted in this build. At global routing it is better
than pass-3 on skew, clock slew, the channel nets, the hold buffers, the
slew misses and setup at both corners, and hold at FF is 0.1 ps lower. At
the tree stage setup at SS is 0.1 ps lower, setup at FF 1.4 ps lower and
hold at SS 6.6 ps lower, all with the repair's own margin still in hand.
The rule for adoption compares sign-off figures, which need detailed
routing, both ECO rounds and a sign-off run of the trial, and then one
clean ``make signoff`` at the new head. Those take about seven hours on this
machine, beyond what was left beside the clean run of the current head
(``runs/release-2.rst``). The trial's code was not kept in the repository.
It was written again for release 1.1 and run first at the pinned 8 threads,
as ``runs/trial-1.1.rst`` records.

7. Not run
==========

The ECO rounds and sign-off were not run on the trial, so none of its
figures is a sign-off figure, and the number of nets that the second ECO
round would still find over 280 ps is not known.
The routing change was not run alone on the pass-3 tree, so its share of
the gain at global routing is not known. The TT corner was not loaded. The
routing stage ran with 3 threads instead of the pinned 8, through the
ROUTE_THREADS setting of the trial script.
