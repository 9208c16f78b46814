==================================================
Run Record: Release 1.2 Trials
==================================================

1. Design
=========

Release 1.2 builds a base of ``ofd`` with spare cells and makes CTRL bit 2,
STOP_ON_ERROR, a metal-only ECO on the base's final layout. The base keeps the
RTL, testbench, constraints, outline, floorplan and clock-tree plan of release
1.1. Three changes come into the base flow:

==================  ==========================  ==============================================
Change              Script                      Work
==================  ==========================  ==============================================
Spare cells         ``flow/spares.tcl``         Clusters after global placement, FIRM
Post-route rounds   ``flow/eco_route.sh``       Only the opened nets are routed, other wires held
Setup floor         ``flow/eco.tcl``            Both rounds repair setup to 22 ps at SS
==================  ==========================  ==============================================

The ECO level has its own stages in ``flow/eco_rtl.mk`` (patched copy and its
synthesis) and ``flow/eco_layout.mk`` (mapping onto spares, route, fill, GDS
and views), and its own sign-off configuration, ``signoff/ofd_eco.toml``.

2. Runs
=======

==========  =======================================================  ==================================
Run         What                                                     Reached
==========  =======================================================  ==================================
route-r5    ``flow/eco_route.sh`` on release-5's first-round          Routed, 0 violations
            database (``6_3_eco_open.odb``), 8 threads
tr-1.2a     Base with spares, ``make views`` in a build folder of      First post-route round (section 5)
            its own, 8 threads; stages up to CTS at 4 threads
eco-bench   ``signoff run signoff/ofd_eco.toml --only                 SIGNOFF PARTIAL, 5 of 5 passed
            lock,design,bench,coverage,mutants``
==========  =======================================================  ==================================

3. Spare Cells
==============

The rows less the SRAM keep-outs and blockages cover 22,436.6 um2, so the pitch
for 40 clusters is sqrt(22,436.6 / 40) = 23.68 um. The grid is centred on the
core, 9 columns by 7 lines. 20 of its 63 points fall on no free row, which
leaves 43 clusters, since each of the four SRAM channels catches a grid column.
Each cluster holds two SDFHx1 flops (the master of all 9,632 design flops),
two each of INVx1, NAND2x1 and NOR2x1, one each of BUFx2, AOI21x1, OAI21x1,
AOI22x1, AO22x1 and XOR2x2, and a TIELOx1, all RVT, in two rows of about
3.8 um.

Run tr-1.2a printed, at placement and stitching:

.. code-block:: text

   spares: row area 22436.6 um2, pitch 23.68 um, 43 clusters of 15 cells, 20 grid points off the rows
   spares: 645 cells, 84.0 um2, flops SDFHx1_ASAP7_75t_R
   place: cells 46150, cell area 7270.0 um2, with spares
   place: cells 45505, cell area 7185.9 um2, without spares
   stitch: 86 unused spare flops left out of the chains
   restitch: 86 unused spare flops left out of the chains

Every spare is unchanged in master, place, orientation, status and pins from
global placement through the clock-tree repair, which a comparison script read
stage by stage and which reported each of six faults planted in a test
database. The spares' leakage with inputs low is 0.84 uW at SS and 0.074 uW at
TT (OpenSTA), about 0.2% of the standard-cell leakage.

The base against release-5 after the clock-tree repair (stage reports):

=================================  ==============  =============
Figure at 5_2_cts                  tr-1.2a         release-5
=================================  ==============  =============
Placed cells, without spares       49,080          48,888
Cell area, without spares (um2)    7,677.1         7,659.5
Hold buffers                       2,583           2,386
Hold buffers at SRAM inputs        1,728           1,495
Setup at SS (ps)                   +21.2           +26.2
core_clk skew at SS (ps)           67.8            84.7
=================================  ==============  =============

The hold buffers rise by 8.3%, all of it at the SRAM write-data inputs. The
SRAM clock taps are the same in both runs, but the hold misses before repair
at FF are deeper at banks 1 of both stores (-40.8 and -41.5 ps against -21.9
and -25.7 ps) and at bank 3 of store 1. The clusters that fall in the channels
move the bank registers and their channel branches. This is over the 2% that
the acceptance rule allows, and no remedy has been run yet.

4. Post-Route Rounds
====================

An ECO round of release 1.1 ran the detailed router on the whole block (5,536 s
and 3,319 s in release-5), which also rerouted wires that the round had not
touched. ``flow/eco_route.sh`` now writes the open database as DEF and routes
in a session of its own read from that DEF. There every net that keeps its
wires is made special, with its wires as special wiring, so the router routes
only the open nets. The signal wires on M1 and M2 that cross a changed cell are
released with it, since a held wire over a new pin cannot move. The routed
nets are encoded back into the open database, and the DEF that this writes
must give each routed net exactly its route. A violation left after 40 router
iterations releases the held nets in it for another attempt, three in all.

On release-5's own first-round database (56 open nets, 28 changed cells), run
route-r5 released 51 neighbours and routed the 107 nets in 17 min with no
violation and no antenna violation:

.. code-block:: text

   eco_export: 56 nets changed, 51 neighbours and 0 nets of earlier violations released, 107 nets to route, 28 changed cells
   eco: 50537 nets held with 1122008 shapes, 107 nets to route
   eco: 107 nets routed (changed 56, neighbour 51), layers M3 105, M2 107, M5 51, M4 74, M6 46, M1 107, M7 26

A first version without the neighbours left two shorts between a new pin and a
held M2 wire after 64 iterations (26 min).

The DRT-1231 stop of release-5 (an SI pin of u_xbar.lanes[3].dx_delay[3], 39 um
from every changed cell) did not occur in route-r5, on the same database. With
every untouched net held, the router computes no access for pins that the
round did not open. The cause inside the router was not found, so a DRT-1231
on an opened net still releases the named cell's nets for another attempt.

In run tr-1.2a the first round repaired setup from +10.7 ps (extracted, before
the round) with 35 cells new or resized and opened 69 nets. Its route released
95 neighbours. The first attempt ended at 9 violations after 20 iterations,
having been at 4 in iterations 13 to 17. Four were spacing between a routed
net and an SRAM obstruction, and the rest lay between a routed net and one
held net. That led to the limit of 40 iterations. The second attempt released
the one held net named and ended with 3 violations, all between two released
neighbours and the SRAM of store 1, bank 1. Releasing held nets cannot mend
such a violation, and a third attempt would have repeated the second, so the
rule was changed: a released neighbour named in a violation keeps its legal
wires in the next attempt. The round's route was then run by hand with that
rule (two neighbours kept, the one held net released) and routed its 163 nets
in 1,228 s with no violation:

.. code-block:: text

   eco: 163 nets routed (changed 69, violation 1, neighbour 93), layers M3 161, M2 163, M4 140, M5 114, M6 104, M1 163, M7 71

Extracted after the first round, setup at SS was -0.3 ps on one path, through
a buffer that the round's slew repair had added (wire11987, 63.5 ps), and the
next path was at +28.4 ps. In release-5 the first round ended at +21.0 ps. The
second round repairs to 22 ps again.

The second round opened 73 nets on 37 new or resized cells, released 47
neighbours, and routed its 120 nets in the first attempt with no violation:

.. code-block:: text

   6_4_eco_nets: 120 nets routed (changed 73, neighbour 47), layers M3 116, M2 120, M1 120, M4 60, M5 22, M6 17, M7 10

The final layout, read with the SPEF of its own views by
``scripts/worst_paths.tcl`` and ``scripts/hold_buffers.tcl``, and
``scripts/vt_mix.tcl`` on the final database:

=================================  ==============  =============
Final figure                       tr-1.2a         release-5
=================================  ==============  =============
Setup, func, SS (ps)               +22.3           +21.0
Hold, func, FF (ps)                +10.2           +10.2
Hold buffers                       2,679           2,530
Hold buffers at SRAM inputs        1,729           1,608
Placed cells, without spares       49,652          49,450
Vt mix without spares (%)          85.0/13.0/2.0   84.9/13.0/2.1
=================================  ==============  =============

Setup at SS keeps the 21 ps of DR-19. The hold buffers are 5.9% above
release-5's, over the 2% bar, with the SRAM inputs the cause as in section 3.
These are the project's own scripts, not the sign-off command, which has not
been run on this layout.

6. ECO on the Base
==================

``flow/eco_change.tcl`` on the final layout of tr-1.2a used 15 spares of
clusters 37 and 38, 10 to 22 um from the registers that they join, and changed
31 nets. Every existing net that the change connects already had its wires on
M4 or below, so no buffered copy was needed, and the wires taken out lay on M1
to M4 only:

.. code-block:: text

   eco_change: 15 spares used, 31 nets changed
   eco_change: wires taken out on M1, M2, M3, M4
   chain spare_37_flop_1 ahead of reg_rdata\[1\]$_DFFE_PP_
   chain spare_38_flop_0 ahead of u_regs.frames\[27\]$_SDFFE_PP0P_

Its route on M2 to M4 ended each attempt with 8 minimum-area violations on M5,
each in the pin shape of an unread reg_wdata port, which no wire reaches and
which the round cannot change. Such violations are now listed and left by
``flow/eco_route.tcl``. Editing that script, an input of the base's rounds
too, made make start the base's first round again. That run was stopped, and
the ECO stages were run by hand on the base's final layout. With the rule, the
route left the 8 pin-shape violations listed and routed the 31 nets with no
other violation and no antenna violation, on M1 to M4:

.. code-block:: text

   change: 31 nets routed (changed 31), layers M2 31, M3 30, M4 22, M1 31

``signoff run signoff/ofd_eco.toml --only frozen`` against the base's final
database (run eco-frozen) first failed on M5 and V4 with one change, the VIA45
that takes reg_wdata[2] from its M5 pin down to M4, which the ECO must add. With
that net listed under except, with its reason:

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 93 s
           note: layer/M5: frozen.except allows 1 changes
           note: layer/V4: frozen.except allows 1 changes

with cells_added, cells_removed, cells_resized and cells_moved at 0 and
nets_rerouted at 31. M6 to M9 and V5 to V8 are unchanged. Not yet run on the
ECO layout: timing and the hold check on the new paths, equivalence,
crossings, the scan checks, DRC, LVS and the views.

7. Status
=========

Neither level has been run through the sign-off command, and the base's
layout was built partly by hand (section 4), so a clean ``make signoff`` is
still needed. Run eco-bench drew no mutant in the new logic of the patch, so
the mutant bars say nothing about it yet.
