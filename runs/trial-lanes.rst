==========================================
Run Record: Trial Placement and Lane Count
==========================================

1. Purpose
==========

The lane count is chosen between 4 and 8 from placed cells, not from
synthesized cells, because hold buffers, the clock tree and repair add cells
after synthesis (review finding DR-7). The full RTL was synthesized and placed
once at each lane count with the same floorplan rules, power grid and
placement settings (``make place LANES=8`` and ``make place LANES=4``, 4
threads).

2. Results
==========

The counts below come from ``build/ofd/synth/summary.txt``, the cell-type
report at the end of ``4_place.log`` and ``reports/place_timing.txt`` of each
build. Placed cells leave out tap and end cells and the SRAMs. Timing is at
SS with ideal clocks, since the tree comes later.

====================================  ===============  ===============
Figure                                LANES = 8        LANES = 4
====================================  ===============  ===============
Logic cells at synthesis              41,965           26,842
Flip-flops / clock gates              9,632 / 46       6,746 / 46
Buffers at synthesis                  3,572            2,247
Standard-cell area at synthesis       6,449 um2        4,202 um2
Placed cells                          45,194           29,130
Placed standard-cell area             7,166 um2        4,727 um2
Core                                  210.3 x 168.2    195.8 x 156.6
Utilization, floorplan / placed       51.97 / 52.49%   51.95 / 52.56%
WNS / TNS at SS, ideal clocks         +29.1 / 0 ps     +32.5 / 0 ps
====================================  ===============  ===============

3. Decision
===========

The plan expects the tree, hold repair at the SRAM inputs and on scan paths,
and timing repair to add 6,000 to 11,000 cells after placement. That puts
LANES = 8 at about 51,000 to 56,000 placed cells and LANES = 4 at about 35,000
to 40,000, so LANES = 8 is nearer the planned 50,000 and stays the default.
Its synthesized count is 9% below the plan's 46,000, which is within the 10%
that the plan allows before the planned size is corrected.

These figures were taken on the RTL of commit f71b39c. The later change of
commit f0ba6f6 (reset on the egress tlast and tuser registers) adds four
reset multiplexers and does not move the choice.
