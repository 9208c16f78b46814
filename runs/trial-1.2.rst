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
Post-route rounds   ``flow/round_route.sh``     The router on the whole block (section 9)
Setup floor         ``flow/eco.tcl``            Both rounds repair setup to 22 ps at SS
==================  ==========================  ==============================================

The ECO level has its own stages in ``flow/eco_rtl.mk`` (patched copy and its
synthesis) and ``flow/eco_layout.mk`` (mapping onto spares, route, fill, GDS
and views), and its own sign-off configuration, ``signoff/ofd_eco.toml``.

2. Runs
=======

=========  =====================================================  ==================================
Run        What                                                   Reached
=========  =====================================================  ==================================
route-r5   ``flow/eco_route.sh`` on release-5's first-round       Routed, 0 violations
           database (``6_3_eco_open.odb``), 8 threads
tr-1.2a    Base with spares, ``make views`` in a build folder of  First post-route round (section 4)
           its own, 8 threads; stages up to CTS at 4 threads
eco-bench  ``signoff run signoff/ofd_eco.toml --only              SIGNOFF PARTIAL, 5 of 5 passed
           lock,design,bench,coverage,mutants``
tr-1.2b    ``make signoff`` in a fresh clone of commit 7f8cf41    Both sign-off runs (section 7)
           with an empty build folder
ref-1.2    The flow of commit 76d9b11 with ``flow/spares.tcl``    Clock-tree repair
           left out of placement, ``make cts``, 4 threads
att-1.2a   SRAM clock tap by measured arrival at SS, by           Clock-tree repair
           bisection (section 6), from tr-1.2b's stitched
           database, 4 threads
att-1.2b   The same at FF                                         Clock-tree repair
att-1.2c   Earliest measured tap at FF, no floor                  Clock-tree repair
att-1.2d   Earliest measured tap at FF, no earlier than the       Clock-tree repair
           earliest register (commit 453efe8)
tr-1.2c    ``make signoff`` in a fresh clone of commit 453efe8    Global route (section 7)
           with an empty build folder
ck-1.2     ``flow/eco_check.tcl`` (commit 55576c3) on tr-1.2b's   Rule check after attempt 2
           second post-route round, routed again with             (section 8)
           ``flow/eco_route.sh``, two attempts
eco-ck     The ECO's change and route of commit 55576c3 on        Stopped in attempt 3 (section 8)
           tr-1.2b's base, by hand
eco-pol    The ECO with each new flop storing its register's      rtl passes, equiv fails
           inverse (not committed), routed without the rule       (section 8)
           check; ``signoff --only
           lock,equiv,rtl,frozen,crossings,slack``
eco-inv    The ECO with a spare inverter after each new flop,     All six checks pass (section 8)
           the same route and checks, then ``--only crossings``
gcd-*      Round routes on the kit's example design ``gcd``       Section 9
rr-1.2     ``make route`` in a fresh clone of commit b239d45,     Second post-route round's route
           then ``make backend`` at commit 9cb059f                (section 9)
ms-1.2     The stages of ``make signoff`` at commit 35ff31f on    Both sign-off runs and own checks
           rr-1.2's build folder, from the second post-route      (section 10)
           round on
=========  =====================================================  ==================================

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

5. ECO on the Base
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

6. Hold Buffers at the SRAM Inputs
==================================

Run tr-1.2b repeated tr-1.2a's stages up to the clock-tree repair exactly
(2,583 hold buffers after it). Run ref-1.2 is the same flow with the spares
left out, and it repeated release-5 exactly there (2,386 hold buffers, setup
+26.2 ps at SS, core_clk skew 84.7 ps), so the rise is the spares' doing.
Both runs place the bank registers in the same regions, and the tree builder
moves the same clock gates to the same channel tops. Read path by path at FF
on the re-stitched database (``report_checks -format full_clock_expanded``
to each SRAM's pins), the worst hold miss of store 0, bank 1 is:

=========================================  ==============  ==============
At FF, store 0 bank 1                      ref-1.2         tr-1.2b
=========================================  ==============  ==============
Write-data register's clock pin (launch)   170.1 ps        168.2 ps
Channel branch buffer, channel 1           160.8 ps        173.4 ps
SRAM clock pin (capture)                   205.1 ps        217.9 ps
Worst hold slack at the SRAM's inputs      -21.9 ps        -40.8 ps
=========================================  ==============  ==============

The SRAM's clock buffer hangs on the channel branch's net (one level above
the leaf buffer nearest its pin), and the builder's delay chain ahead of
that branch came out one buffer different with the spares in place, which
made the branch and both SRAMs of bank 1 13 ps later. In both runs the SRAM
is clocked 35 to 50 ps after the write-data registers, which sit on a gated
branch, so every write-data input needs hold buffers and any shift of the
branch changes their count.

Each attempt below chooses the SRAM's tap by measured arrival after the tree
is built, from the nets between the nearest leaf's input and the gate that
drives the branch. Each ran the tree, re-stitch and tree-repair stages from
tr-1.2b's stitched database at 4 threads:

========  ==============================================  ============  ==============  ========  =======
Run       Choice of tap                                   Hold buffers  At SRAM inputs  Setup SS  Skew SS
========  ==============================================  ============  ==============  ========  =======
tr-1.2b   One level above the nearest leaf (release 1.1)  2,583         1,728           +21.2     67.8
att-1.2a  Bisection for one buffer (15 ps) ahead of the   2,795         1,911           +21.2     67.8
          mean of the SRAM's input registers at SS
att-1.2b  The same at FF, 20 ps ahead                     2,346         1,428           +20.4     67.8
att-1.2c  Earliest at FF                                  1,279         331             +22.4     (170.7)
att-1.2d  Earliest at FF, no earlier than the earliest    2,202         1,341           +21.2     67.8
          register at either corner
========  ==============================================  ============  ==============  ========  =======

att-1.2a moved the SRAMs later at FF: the wire down the channel adds more
delay at FF, where the cells are faster, than at SS. att-1.2b took the root
net of the gated clock for all eight SRAMs, since the bisection assumed that
a higher net arrives earlier, while its longer wire to the SRAM's buffer
takes the gain back. att-1.2c measured every level and took the earliest,
which clocked SRAMs up to 100 ps ahead of every register, so the skew that
the flow reports over all sinks, SRAMs included, rose to 170.7 ps. att-1.2d
keeps the SRAMs no earlier than the earliest register and is the rule now in
``flow/cts.tcl`` (commit 453efe8, Specification, section 9.1). Its SRAMs
are clocked within 15 ps of the mean arrival at their input registers at FF,
against 15 to 50 ps after it before.

7. Run tr-1.2b
==============

Run tr-1.2b was ``make signoff`` in a fresh clone of commit 7f8cf41 whose
``build/`` pointed to an empty folder, with nothing else routing beside it up
to the detailed route. It built the base to its views in 3 h 18 min and the
ECO level to its views 23 min later. The base's sign-off run was started by
hand on the finished base while the ECO level was being built, so the make
was stopped when it reached that run, and the ECO's sign-off run and the own
checks were then started by hand on the same build. The stage times
(``logs/runtime.txt`` of each level) are listed below.

==================  ========
Stage               Time (s)
==================  ========
Synthesis           79
Scan replacement    9
Floorplan           8
Power grid          60
Placement           173
Stitching           51
Clock tree          189
Re-stitching        122
Tree repair         146
Global route        668
Detailed route      4,994
Post-route round 1  257
Round 1 route       3,389
Extraction          39
Post-route round 2  184
Round 2 route       725
Finish              24
Views               739
ECO synthesis       99
ECO change          13
ECO route           339
ECO finish          26
ECO views           890
==================  ========

The first post-route round's route took two attempts: the first ended with
two violations, both between a released neighbour and an SRAM, and the
second kept those two neighbours and routed 162 nets clean. The second round
routed 118 nets clean in its first attempt. The ECO used the same 15 spares
and changed the same 31 nets as in tr-1.2a, routed on M1 to M4.

``signoff run signoff/ofd.toml`` on the base gave SIGNOFF FAIL: 27 checks
passed, and routing and drc failed:

.. code-block:: text

   FAIL  routing      5 of 16 items passed, 1643 s
           fail rules/Corner_Spacing/M2: 53 ...
           fail rules/Corner_Spacing/M3: 122 ...
   FAIL  drc          3 of 7 items passed, 1665 s
           fail rule/M2.S.6: 27 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
           fail rule/M3.S.6: 79 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL ofd (not signed off): 27 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults

The routing check lists 245 violations, corner spacing and end-of-line rules
on M2 to M5. 218 of them involve a net that one of the two post-route rounds
routed, and 27 involve neither. The route session of a round holds every
untouched net as special wiring, and the router does not apply these rules
against special wiring, so it reported none of them. ``flow/eco_check.tcl``
(section 8) runs the router's own rule check on a round's result with every
net regular.

``signoff run signoff/ofd_eco.toml`` on the ECO gave SIGNOFF FAIL with 26
checks passed. lock, frozen (15 of 15), equiv, crossings, slack (36 of 36),
bench (16 of 16), coverage, mutants, gatesim, goals (7 of 7) and the rest
passed. It failed:

- routing and drc, with the base's violations and one more corner-spacing
  violation on M2;
- rebuilt, since ``views/`` still holds release 1.1's views;
- record, since ``runs/signoff.csv`` has no row for ``ofd_eco`` yet;
- rtl: "4 of 9667 registers' next states differ from the RTL: enable,
  read_data[2], u_reg_port.write_data[2], u_regs.stop_on_error", while
  equiv, against the patched RTL's synthesis, passed. The cause is not yet
  traced; both new flops are SDFHx1 with QN only, and their QN nets carry
  the RTL names.

The own checks (``make own-checks`` and ``make own-checks-eco``) passed
xcheck, scan-shift (9 chains), chain-order (9,632 flops in the base, 9,634
in the ECO, each in the listed order), vt-mix and idle power (0.307 and
0.308 mW, 1.03%) on both levels. check-abstract failed on the base, since the
open outputs of unused spares have no parasitics; with
``scripts/check_abstract.tcl`` counting those outputs (602 at SS) it passed
the LEF, SS and FF on the base's views. On the ECO's views, run before that
change, the LEF and FF passed and SS reported 587 problems, which have not
been read yet.

The base against release-5, from the sign-off report (``report.json``) of the
base's run, ``scripts/hold_buffers.tcl`` on the stage databases and
``scripts/vt_mix.tcl``:

=======================================  ==========================  ==========================
Figure                                   tr-1.2b base                release-5
=======================================  ==========================  ==========================
Setup, func, SS / TT / FF                +26.1 / +189.3 / +241.0 ps  +21.0 / +202.0 / +255.1 ps
Hold, func, SS / TT / FF                 +36.0 / +19.2 / +10.1 ps    +33.8 / +19.3 / +10.2 ps
Setup, shift, SS                         +4.49 ns                    +4.49 ns
Hold, shift, FF                          +10.1 ps                    +10.2 ps
Placed cells, without spares             49,652 (50,297 with)        49,450
Cell area, without spares                7,780.8 um2 (7,864.8 with)  7,752.5 um2
Hold buffers                             2,678                       2,530
core_clk skew, SS (sign-off)             106.7 ps                    85.5 ps
core_clk mean insertion, SS              296.9 ps                    307.2 ps
Port skew                                31.6 ps                     22.1 ps
Standard-cell power, throughput run      29.801 mW                   29.782 mW
Static IR drop                           1.17%, 8.2 mV               1.17%, 8.2 mV
Vt mix without spares, RVT / LVT / SLVT  85.0 / 13.0 / 2.0%          84.9 / 13.0 / 2.1%
=======================================  ==========================  ==========================

Setup at SS is 5.1 ps better and hold at FF 0.1 ps worse. Placed cells, cell
area and standard-cell power without spares are within 0.4% of release-5's.
Two figures miss the acceptance rule: the hold buffers are 5.9% above
release-5's (section 6), and the sign-off skew is 21.2 ps above. The latest
register at SS on the extracted parasitics is ``beat_step[0]`` at 361.5 ps,
alone behind a clone of its clock gate for the south-east region with four
delay buffers from the builder's balancing ahead of it, against 254.8 ps for
the earliest, a write-data register of store 1, bank 3. No remedy for the
skew has been run.

Run tr-1.2c, ``make signoff`` of commit 453efe8, repeated att-1.2d to the
tree repair and reached global route with 2,265 hold buffers (tr-1.2b 2,645,
release-5 2,412 there), setup +20.2 ps at SS and hold +10.1 ps at FF. Its
core_clk skew there was 99.1 ps in the flow's estimate, against tr-1.2b's
88.5 ps, with ``beat_step[0]`` the latest register in both. Its
detailed route was stopped by the kernel for lack of memory while both
sign-off runs of tr-1.2b ran beside it, so it has no routed figures.

8. Rule Check and the New Registers' Names
==========================================

Run ck-1.2 routed tr-1.2b's second post-route round again with the scripts
of commit 55576c3, stage by stage by hand. The first attempt routed the 118
nets as before; ``flow/eco_check.tcl`` then found 970 violations in 6 min,
317 of them between two nets, none between two routed nets and 653 of one
net, and released 375 held nets (365 of them still held in the next
attempt). The second attempt routed 483 nets with no router violation in
51 min, and its rule check then found 1,145 violations, 501 between a held
net and another, 4 between routed nets and 640 of one net, and released 385
held nets. The released nets, routed as regular ones, meet further held
nets in the same way, so releasing does not converge here: 317 violations
between two nets became 501. The round's route needs the rules applied
against every neighbour, not only against the nets it releases.

Run eco-ck made the ECO on tr-1.2b's base with the same scripts. Its rule
check found 38 violations (7 between two nets) after the first attempt and
134 (19 between two nets) after the second, since the released nets widen
the checked area into the base's own violations. It was stopped in its third
attempt. The ECO cannot be clean while its base is not.

The rtl check of tr-1.2b's ECO found the two new registers and the two that
read them different from the RTL. The new flops are SDFHx1, with QN only,
and stored their registers' values, so the nets named after the registers
carried the inverse. Run eco-pol let each new flop store its register's
inverse, so that the named QN net carries the value, with a spare inverter
for the logic that reads the inverse (16 spares, 33 nets):

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 87 s
   PASS  slack        36 of 36 items passed, 162 s
   PASS  frozen       15 of 15 items passed, 166 s
   FAIL  equiv        5 of 6 items passed, 220 s
           fail registers: 2 of 9633 registers' next states differ from the synthesised netlist: enable, read_data[2]
   PASS  rtl          7 of 7 items passed, 346 s

So rtl now passes and equiv fails on the two registers that read the new
ones, the reverse of tr-1.2b. The two checks take the new registers' values
in opposite polarities: equiv as the flop's stored state and rtl as the
value on the named net. A flop that stores the value with a spare inverter
driving the named net satisfies both readings. Run eco-inv made it so
(17 spares, 35 nets), and lock, frozen, slack, equiv and rtl passed:

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 93 s
   PASS  slack        36 of 36 items passed, 141 s
   PASS  equiv        6 of 6 items passed, 165 s
   PASS  rtl          7 of 7 items passed, 322 s

The crossing check then finds the new flops by their instance names, so the
ECO's [[crossing]] entry names ``spare_37_flop_1`` (write data bit 2) and
``spare_38_flop_0`` (STOP_ON_ERROR), with which ``--only crossings`` passed
7 of 7. Commit ``flow/eco_change.tcl`` and ``signoff/ofd_eco.toml`` hold
this variant. Its bench, gatesim and the other checks have not been run on
it.

9. Post-Route Rounds on the Whole Block
=======================================

``make signoff`` of commit b239d45 stopped in the base's first post-route
round. The held-wire route of ``flow/eco_route.sh`` left one router
violation that named no net that it could release, repeated the same
attempt four times and exited 1, so the build reached no sign-off run. The
runs below look for the cause of the held-wire route's rule violations and
try the two ways of routing a round. Runs gcd-* use the kit's example design
``gcd`` of OpenROAD-flow-scripts, routed by its stock flow (337 signal nets
and 430 cells), with the wires of every fourth signal net taken out (106
nets), 4 threads.

=============  ==============================================================  ======================================
Run            What                                                            Result
=============  ==============================================================  ======================================
gcd-base       ``drt::check_drc`` on the stock routed ``gcd``, whose router    5 markers, all within 30 nm of a
               reported 0 violations                                           line of the check's tiles
gcd-held       ``flow/eco_export.tcl``, ``eco_route.tcl``, ``eco_import.tcl``  Router 0 violations; the check after
               and ``eco_check.tcl`` of b239d45, one attempt                   the import 14 markers, 10 of them
                                                                               between two nets with a held one
gcd-session    ``drt::check_drc`` in a session read from gcd-held's routed     0 markers
               DEF, with the held nets as special wiring
gcd-regular    The same route with the held nets left regular and without      42 router violations after 40
               global routes                                                   iterations
gcd-plain      ``flow/round_route.sh`` (whole block, every net regular)        Router 0 violations; the check
                                                                               the 5 markers of gcd-base; 7 of
                                                                               the 337 other nets changed
gcd-m7         ``flow/eco_route.sh`` of commit d84b422 on M2 to M7             4 attempts: 9, 2, 1, 0 violations
                                                                               between a routed and a held net
gcd-m4         The same on M2 to M4                                            4 attempts: 10, 6, 3, 2; written
                                                                               with the route and listed
=============  ==============================================================  ======================================

gcd-session shows the cause: a rule check run in the route session, where
the held nets are special wiring, reports none of the corner-spacing and
end-of-line violations that the same check finds once every net is regular
again. The router therefore does not see them either, and a released net
that is routed against held wires meets new ones, which is why releasing
did not converge on tr-1.2b's rounds (section 8). gcd-regular shows that
held nets cannot simply stay regular: without global routes the router
cannot move them, and it ends with violations that it cannot repair.

gcd-plain is release 1.1's way, the router on the whole block with every
net regular: it routed the 106 nets with no violation and left the check
with gcd-base's markers only. It changed 7 of the 337 untouched nets,
among them two clock nets and one signal net that gained an M5 wire. So the
base's two rounds now route so (``flow/round_route.sh``), and the held-wire
route serves only the ECO level, which must leave M5 to M7 as they are.
For the ECO, an attempt now starts again only when it differs from the one
before: a held net in a violation of the check is released where the round
may change it (a signal net whose wires stay on the round's layers), and
otherwise the violation becomes a routing blockage of the next session.
Markers within 50 nm of a line of the check's tiles, every seventh
global-route cell, are counted and left, as gcd-base shows false ones there.
What the last attempt leaves is written with the route and listed in
``reports/NAME_route.txt``, and the sign-off routing check judges it.

Run rr-1.2 built the base in a fresh clone of commit b239d45 with ``make
route`` (the stages up to the detailed route, which the change does not
touch), and then ``make backend`` from the same build at commit 9cb059f,
with the rounds' routes on twelve threads. Its clock tree and global route
gave the figures of tr-1.2c (setup +21.2 and +20.2 ps at SS, hold +14.5 and
+10.1 ps at FF). This machine ran each stage 1.3 to 2.6 times slower than
tr-1.2b's did: the detailed route took 8,898 s (tr-1.2b 4,994 s), and CI ran
beside it for 18 minutes.

==================  ========
Stage               Time (s)
==================  ========
Synthesis           138
Scan replacement    18
Floorplan           13
Power grid          77
Placement           274
Stitching           157
Clock tree          497
Re-stitching        141
Tree repair         207
Global route        820
Detailed route      8,898
Post-route round 1  240
Round 1 route       5,549
Extraction          39
Post-route round 2  180
==================  ========

Before the first round the extracted layout had setup +23.8 ps at SS and
hold +6.1 ps at FF (tr-1.2b: +10.7 and +3.3). The round changed 34 cells
and took out the wires of 67 nets. Its route stopped in the first attempt
after 17 minutes with DRT-1231 on the SE pin of
``u_store0.banks[1].u_bank.write_data[55]``, a register in the store 0
channel that the round did not touch. The second attempt, with that cell's
four signal nets taken out as well, ended with 0 router violations and 0
antenna violations:

.. code-block:: text

   eco: DRT-1231 on u_store0.banks\[1\].u_bank.write_data\[55\]$_DFFE_PP_
   eco: route attempt 2 of 4
   eco: 1 cells without access before, wires of 4 nets taken out
   eco: routed with 0 router violations

Extracted after the round, setup at SS was +22.5 ps and hold at FF +5.9 ps.
The second round changed 36 cells and took out the wires of 72 nets. Its
route stopped in the first attempt with DRT-1231 on the same SE pin of
``u_store0.banks[1].u_bank.write_data[55]``, and its second attempt was
running when that session ended. Run ms-1.2 (section 10) takes the same
build folder on from there.

10. Run ms-1.2
==============

Run ms-1.2 ran the stages of ``make signoff`` at commit 35ff31f on rr-1.2's
build folder, without the target's first step, which empties the build
folders: ``make backend``, ``signoff run signoff/ofd.toml`` beside ``make -k
own-checks``, then ``make eco-backend``, ``signoff run signoff/ofd_eco.toml``
beside ``make -k own-checks-eco``. Commit 35ff31f differs from 9cb059f only in
documents. The stamp of each stage compares the content of its inputs, and
every stamp up to the first post-route round matched rr-1.2's, so those
stages were kept. The make started at the second round's target, whose
database rr-1.2 had not written: the extraction after the first round, the
second round and its route. The run is therefore not a single ``make
signoff`` from an empty build folder. The times below are this run's; those
of the kept stages are rr-1.2's (section 9). Beside it ran
only the example-design routes below, on one or two cores, and
single-thread reads of its databases.

==================  ========
Stage               Time (s)
==================  ========
Extraction          58
Post-route round 2  228
Round 2 route       6,007
Finish              24
Views, SS and FF    373 and 414
Views, func, shift  44 and 41
Base sign-off run   1,195
ECO synthesis       137
ECO change          13
ECO route           1,409
ECO finish          39
ECO views           385, 340, 45, 36
ECO sign-off run    1,538
==================  ========

The second round changed the same 36 cells and 72 nets as in rr-1.2. Its
route stopped again in the first attempt, after about 25 minutes, with
DRT-1231 on the SE pin of ``u_store0.banks[1].u_bank.write_data[55]``. The
second attempt, with that cell's four signal nets taken out, routed with 0
router violations and 0 antenna violations. That register's neighbours
(a DECAPx4 and a FILLER cell on its left, a DECAPx6 on its right, all in
place before the detailed route) and its pins' nets are the same in the
detailed route's database and in both rounds' open databases, so what the
rounds change does not reach it; the cause inside the router is not known.

``signoff run signoff/ofd.toml`` on the base:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1034 s
   PASS  drc          3 of 3 items passed, 1143 s
           note: the deck ran on 80 of the die's 396 windows; --seed draws others
           note: 37150 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ofd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The base's final layout, drawn by ``flow/layout_picture.py`` in the finish
stage, is ``runs/ms-1.2-layout.png``.

The own checks of the base passed: xcheck on the RTL and the final netlist,
scan-shift (9 chains), chain-order (9,632 flops in the listed order, 86
unused spare flops left out), vt-mix, idle power (0.307 mW, 1.03% of full
load) and check-abstract (LEF, SS and FF).

The ECO mapped its change onto 17 spares and changed 35 nets, 33 of which
were routed on M2 to M4 against held wires (``flow/eco_route.sh``). The rule
check after each attempt (``flow/eco_check.tcl``) gave:

=======  ================  =========  ===========  ==================
Attempt  Routed and held   Released   Blockages    At a tile's edge
=======  ================  =========  ===========  ==================
1        3                 2          1            79
2        2                 1          1            79
3        0                 -          -            84
=======  ================  =========  ===========  ==================

The third attempt left no violation between a routed net and a held one,
and 0 router violations; ``reports/change_route.txt`` lists the 84 markers
within 50 nm of the check's tile lines, which the check counts and leaves.
The sign-off routing check found none of them.

``signoff run signoff/ofd_eco.toml`` on the ECO:

.. code-block:: text

   FAIL  rebuilt      0 of 5 items passed, 1 s
           fail views/ofd.lef: differs from build/ofd-eco/views/ofd.lef
   PASS  frozen       15 of 15 items passed, 207 s
   PASS  equiv        6 of 6 items passed, 253 s
   PASS  bench        16 of 16 items passed, 306 s
   PASS  slack        36 of 36 items passed, 328 s
   PASS  routing      6 of 6 items passed, 882 s
   PASS  gatesim      24 of 24 items passed, 1149 s
   PASS  rtl          7 of 7 items passed, 1247 s
   PASS  drc          3 of 3 items passed, 1490 s
   PASS  mutants      2 of 2 items passed, 1538 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ofd_eco: run once with --record, and commit it
   SIGNOFF FAIL ofd_eco (not signed off): 29 passed; failed: rebuilt, record; not applicable: antenna, levels, faults

Every check of the ECO's design passed. rebuilt fails since ``views/``
holds release 1.1's views, which differ from the ECO's in the LEF and in
1,613 to 1,631 entries of each Liberty view, and record since
``runs/signoff.csv`` has no row for ``ofd_eco``: both are records of a
release. So the recipe of ``make signoff`` on this build would end with
status 1, and make with status 2. The
ECO's own checks passed: xcheck, scan-shift, chain-order (9,634 flops),
vt-mix, idle power and check-abstract (LEF, SS and FF). On tr-1.2b's ECO
views, check-abstract's SS comparison had reported 587 problems.

Both levels against release-5, from the sign-off reports (``report.json``)
and ``scripts/hold_buffers.tcl``, ``scripts/vt_mix.tcl`` and
``scripts/idle_power.sh`` on the base:

=======================================  ==========================  ==========================  ==========================
Figure                                   ms-1.2 base                 ms-1.2 ECO                  release-5
=======================================  ==========================  ==========================  ==========================
Setup, func, SS / TT / FF                +23.4 / +197.1 / +248.2 ps  +23.4 / +197.1 / +248.5 ps  +21.0 / +202.0 / +255.1 ps
Hold, func, SS / TT / FF                 +35.5 / +19.8 / +10.0 ps    +35.5 / +19.8 / +7.8 ps     +33.8 / +19.3 / +10.2 ps
Setup, shift, SS                         +4.49 ns                    +4.49 ns                    +4.49 ns
Hold, shift, FF                          +10.0 ps                    +7.8 ps                     +10.2 ps
Placed cells                             49,904 (49,259 without      49,904                      49,450
                                         spares)
Cell area                                7,819.6 um2 (7,735.6        7,819.6 um2                 7,752.5 um2
                                         without spares)
Hold buffers                             2,300                       -                           2,530
core_clk skew, SS (sign-off)             113.4 ps                    113.4 ps                    85.5 ps
core_clk mean insertion, SS              296.9 ps                    296.9 ps                    307.2 ps
Port skew                                29.8 ps                     29.8 ps                     22.1 ps
Worst clock-pin slew                     51.8 ps                     51.8 ps                     41.9 ps
Standard-cell power, throughput run      29.757 mW                   29.759 mW                   29.782 mW
Static IR drop                           1.18%, 8.3 mV               1.18%, 8.3 mV               1.17%, 8.2 mV
Vt mix without spares, RVT / LVT / SLVT  84.9 / 13.1 / 2.0%          -                           84.9 / 13.0 / 2.1%
Mutants, all / control                   28 of 30, 20 of 20          27 of 30, 19 of 20          28 of 30, 20 of 20
=======================================  ==========================  ==========================  ==========================

Standard-cell power is the sign-off power less the SRAMs' 47.359 mW
(estimate). The hold buffers were 2,202 after the tree repair, 2,265 after
global route and the detailed route, 2,266 after the first round and 2,300
after the second. Against release-5, setup at SS is 2.4 ps better, hold at
FF 0.2 ps worse on the base and 2.4 ps worse on the ECO, and the hold
buffers 9.1% fewer; the sign-off skew is 27.9 ps and the port skew 7.7 ps
above release-5's.

The path of a leftover router violation in ``flow/round_route.tcl``, which
writes the route and a MISS line, has not run: neither round left one. Two
bad inputs were tried on the example design's opened route with
``flow/round_route.sh``: with one cell placed on top of another, the router
stopped with DRT-0206 (connectivity), and the script exited 1 without
writing a database; with M3 to M7 blocked over a 1.6 um square in the
middle of the 8.6 um die, the router still had 9 violations in its third
iteration after 2.5 hours on one core and was stopped there.

11. Status
==========

Release 1.2 is signed off at both levels by run release-6, ``make signoff``
in a fresh clone of commit 164c477 with empty build folders (Run Record:
Release 1.2). Its stages repeat runs rr-1.2 and ms-1.2 figure for figure.
What stays open from these trials:

- The base's rounds route on the whole block (section 9), which does not
  hold the other wires as the plan asks.
- Both rounds' routes stop once with DRT-1231 on the same untouched pin, at
  a cost of about 25 minutes each (section 10); its cause is not known.
- The path of ``flow/round_route.tcl`` that writes a route with leftover
  router violations has not run (section 10).
- The base's sign-off skew is 27.9 ps over release-5's (section 10).
- Run eco-bench drew no mutant in the new logic of the patch.
