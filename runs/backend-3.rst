==============================================
Run Record: Second Pass and the Channel Nets
==============================================

1. Run pass-2
=============

Run pass-2 took the scripts of commit 8722ce7 from the placed database of
place-1 through the tree, routing, the ECO, fill and views, stage by stage
into ``build/ofd``, and a full ``signoff run signoff/ofd.toml`` was made on
it. The tree and global routing gave the figures of cts-c and groute-c again
(``runs/backend-1.rst``), since their inputs were unchanged apart from the
repair of the shift paths. Detailed routing converged to 0 violations in
58 minutes, as in pass-1.

The ECO found 49 nets over the slew limit with its 15 ps margin, inserted 36
buffers and 130 hold buffers, and changed 170 cells in all. Its detailed
route took 42 minutes (violations 1,373, 447, 423, 5, 1, 1, 0) with a peak
of 28.9 GB.

2. Sign-off figures
===================

The sign-off run gave SIGNOFF FAIL with 26 checks passed, against 23 in
pass-1. Structure, crossings and clocks now pass. The figures below come from
``report.json`` of the run. Figures that cross an SRAM rest on its
typical-only view and are estimates.

======================================  ==================  ==================
Figure                                  pass-1              pass-2
======================================  ==================  ==================
Placed cells                            52,275              52,752
Setup slack, func, SS (ps)              +13.4               +16.6
Hold slack, func, FF (ps)               +5.5                -1.5
Hold slack, shift, SS (ps)              -12.4               +31.0
Worst clock slew at a register pin      91.4 ps             38.3 ps
Pins over the 320 ps slew limit, SS     152                 15
Clock skew (sign-off's figure)          235.6 ps            161.2 ps
Power, throughput run                   77.3 mW             77.3 mW
Static IR drop                          1.76%               1.60%
DRC, router violations                  0, 0                0, 0
======================================  ==================  ==================

The failed checks were these:

- slack: three endpoints at FF miss hold by at most 1.5 ps, in both modes,
  all into bank write registers (``beat_data[19]`` to
  ``u_store1.banks[2].u_bank.write_data[83]``, and two from the bank select
  registers). The ECO's hold repair used a 5 ps margin on its own timing
  before rerouting, and the rerouted wires took it away.
- electrical: 15 pins over 320 ps at SS (13 at TT and FF), up to 461 ps.
- record: no ``runs/signoff.csv`` yet.

The own checks on this layout passed: the scan shift through all nine
chains, the four-state check of the netlist, the Vt mix (86.0% RVT, 12.2%
LVT, 1.8% SLVT of 52,752 cells) and the idle power ratio (0.304 mW against
29.869 mW, 1.02%).

3. Diagnosis of the slew misses
===============================

Every pin over the limit lies on one of twelve nets into the SRAM channels.
The bank write registers sit in the 12 um channels beside the SRAM pins, and
their data comes from the collector in the logic band above. The nets were
read in the extracted layout of the ECO (``openroad`` with the SPEF of the
views):

=====================  ===============  ==============  ==========  =========
Net                    Driver           Loads           Wire cap    Slew
=====================  ===============  ==============  ==========  =========
net13651               BUFx16f at       6, in channels  52.4 fF     461 ps
                       (126, 65)        0 and 1
net13734               BUFx6f at        1, channel 2    47.5 fF     454 ps
                       (88, 73)
net13938               BUFx16f at       3, channels     49.9 fF     403 ps
                       (87, 68)         2 and 3
clknet_1_0_0_clk       BUFx12f at       4 leaf          61.1 fF     386 ps
                       (87, 73)         buffers
=====================  ===============  ==============  ==========  =========

A wire capacitance near 50 fF is two to three times the span between driver
and loads, so these nets detour into and along the channels. The repairs
before detailed routing judged them on wire estimates that did not show the
detour, and the first ECO round, whose repair again estimates each new
net's wire, bought only 30 ps on the worst of them. One clock net of the
register tree spans 120 um by 95 um with a single BUFx12f, and its two far
leaf buffers in the SRAM band see 381 and 386 ps.

4. Fix
======

A second ECO round, ``flow/eco_nets.tcl``, reads the first round's extracted
wires. Each net with a load over 280 ps gets one buffer for those loads,
placed halfway between the driver and their centre. A point that falls on an
SRAM or in the 2 um gaps between bank pairs moves to the nearest free edge,
which for these nets is the channel. Clock nets take the tree's BUFx12f.
Hold is then repaired with a 10 ps margin, and only the new and resized
cells move before the reroute. A trial of the round up to the reroute put
13 buffers in channels 0, 1 and 2 and 164 hold buffers, and brought the
slow branch of the tree from 428.8 ps to 388.6 ps at SS on the flow's
estimates.

5. Run pass-3
=============

Run pass-3 added the second round to the build of pass-2 (``make eco-nets``,
then ``make views``), so every stage before it is that of pass-2. The round
inserted the 13 buffers of the trial and 164 hold buffers, changed 177 cells,
rerouted 350 nets and kept 96,006 of 96,262 fill cells. Its detailed route
took 32 minutes (violations 678, 312, 309, 1, 0) with a peak of 28.8 GB, and
the whole round 37 minutes.

The sign-off run on it (``signoff run signoff/ofd.toml --record``) gave
SIGNOFF PASS, with 28 checks passed and frozen, antenna, rebuilt, levels,
faults and record not applicable (record because this run wrote
``runs/signoff.csv``).

======================================  ==================  ==================
Figure                                  pass-2              pass-3
======================================  ==================  ==================
Placed cells                            52,752              52,929
Cell area (um2)                         8,085               8,104
Setup slack, func, SS / TT / FF (ps)    +16.6 / +165.3 /    +20.5 / +175.0 /
                                        +233.9              +244.2
Hold slack, func, SS / TT / FF (ps)     +31.0 / +15.6 /     +35.4 / +21.0 /
                                        -1.5                +9.3
Hold slack, shift, FF (ps)              -1.5                +9.3
Pins over the 320 ps slew limit, SS     15                  0
Clock skew (sign-off's figure)          161.2 ps            132.0 ps
Port skew                               34.3 ps             23.6 ps
Power, throughput run                   77.3 mW             77.3 mW
Static IR drop                          1.60%               1.41% (9.8 mV)
DRC, router violations                  0, 0                0, 0
Mutants caught, all / control           28 of 30, 18 of 20  29 of 30, 18 of 20
======================================  ==================  ==================

The skew fell from 161.2 ps to 132.0 ps. Before the round, the two leaf
buffers behind the split clock net ended the latest branch of the tree
(428.8 ps at SS in the round's own report, against a mean of 308.6 ps). How
much of the gain the clock buffer gave, and how much the hold buffers and
the reroute, was not measured. The flow's timing after the round's edits,
made with the new nets unextracted, is not a sign-off figure and is not
repeated here.

6. Not run
==========

Pass-3 was built stage by stage, not by one ``make signoff`` from an empty
build. The clean run of ``make signoff`` that was made (release-1,
``runs/release-1.rst``) is at commit 8722ce7, before this round existed.
