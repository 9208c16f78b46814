=================================
Sangeang-OFD Integration Notes
=================================

1. Macro
========

``ofd`` is a flat ASAP7 hard macro with eight SRAMs inside. The SoC carries two
instances, one for each planning path. The instances share no logic or state.
Each has its own streams, register port, clocks and resets, although the clock
and reset nets may be shared between them. Both are copies of the same views.
Under uniform flow a frame takes about 17,000 core_clk cycles (17 us) at
LANES = 8.

The outline was fixed at RTL freeze (Specification, section 14.1) and is listed
below. The figures in these notes come from the ECO level of run release-6,
the clean ``make signoff`` of release 1.2 (Run Record: Release 1.2), whose
views are the ones handed off, unless a row names another run. Release 1.1's
figures are in Run Record: Release 1.1 and release 1.0's in Run Record:
Release 1.0. Figures that rest on the SRAM's typical-only view are marked as estimates.

=====================  ==============================
Item                   Value
=====================  ==============================
Die                    214.974 um x 172.800 um
Core                   210.654 um x 168.480 um
Die area               37,147.5 um2
Origin                 Lower left corner, at 0, 0
Placed cells           49,904 standard cells, 645 of them spares, and 8 SRAMs
=====================  ==============================

2. Pins and Routing
===================

The pins are placed as listed below. The SRAMs stand along the south edge, which
has no pin.

========  ============================================================  =====  ======
Edge      Ports                                                         Layer  Pins
========  ============================================================  =====  ======
West      s_axis_* (ingress, from the abutting NoC bridge)              M4     259
East      m_axis_* (egress, to the planner scratchpad)                  M4     70
North     core_clk, core_rst_n, reg_clk, reg_rst_n, register port,      M5     96
          scan_en, scan_in, scan_out
South     none                                                                 0
========  ============================================================  =====  ======

Signals inside the macro use M1 to M7, and M8 and M9 carry its power mesh. The
LEF obstructs every metal layer from M1 to M9 over the whole die, apart from the
pins, so the chip routes no signal across the macro and reaches each pin from
outside the die edge on the pin's own layer.

3. Power
========

The supply pins VDD and VSS are the macro's M9 straps, 1.6 um wide, which run
north to south over the core height at a pitch of 21.6 um per net. The chip's
grid connects to them from above. The figures to budget for each instance are
listed below.

=============================  =====================================================  ===========
Item                           Figure                                                 Run
=============================  =====================================================  ===========
SRAMs                          3 mW each, 24 mW per instance, assumed by the grid     limit
                               design and the drop analysis
Power in the throughput run    77.1 mW, of which 47.4 mW SRAM (estimate)              release-6
Idle standard-cell power       0.308 mW, 1.03% of full load (target at most 15%)      release-6
Static drop inside the macro   1.18%, 8.3 mV, an estimate (target at most 3%)         release-6
Vt mix                         84.9% RVT, 13.1% LVT, 2.0% SLVT of the cells other     release-6
                               than spares (targets SLVT at most 28%, RVT at least
                               35%)
=============================  =====================================================  ===========

The drop is measured with every M9 strap of the macro as a source, so the chip's
drop down to those straps adds to it. The chip's grid budget must therefore leave
room for the macro's 3%. The block idles through most of each planning cycle, so
the idle figure weighs most in its average power.

4. Clocks
=========

The macro has two clock ports, listed below. They need no phase relationship.
The minimum reset lengths of section 5 hold as stated while the core_clk
frequency lies between one half and 16/3 times the reg_clk frequency.

==========  ============  ==========  =================================================
Port        func          shift       Notes
==========  ============  ==========  =================================================
core_clk    1.0 GHz       100 MHz     Streams and core logic, gated inside the macro
reg_clk     250 MHz       100 MHz     Register port, asynchronous to core_clk
==========  ============  ==========  =================================================

Each clock port is assumed to be driven by a BUFx4 RVT or stronger. The macro
gates core_clk at its own root when it is idle, so the chip need not gate it.
Both clocks must run while their resets are low, because each reset is
synchronized to its clock. reg_clk may stop between accesses, with reg_req and
reg_ack at 0.

The insertion delay inside the macro, from the clock pin to the mean arrival at
the registers, is listed below for each of the two instances, which are copies
of the same views (run release-6, the sign-off figures from the extracted
parasitics). Clock skew is the sign-off figure over all register clock pins
for core_clk, and that of ``scripts/clock_report.tcl`` on the final layout for
reg_clk. The clock tree has a branch down each SRAM channel, and release 1.2's
core_clk insertion at SS is 10.3 ps earlier than release 1.1's (307.2 ps),
with 27.9 ps more skew.

===========  ==========  ==========  ==========  ==========  ==========
Instance     Clock       SS          TT          FF          Skew, SS
===========  ==========  ==========  ==========  ==========  ==========
First path   core_clk    296.9 ps    227.2 ps    190.9 ps    113.4 ps
First path   reg_clk     43.0 ps     32.4 ps     26.9 ps     1.5 ps
Second path  core_clk    296.9 ps    227.2 ps    190.9 ps    113.4 ps
Second path  reg_clk     43.0 ps     32.4 ps     26.9 ps     1.5 ps
===========  ==========  ==========  ==========  ==========  ==========

The Liberty views give port timing against the clock pins, with the insertion
delay inside, so the chip's tree is balanced against those views and needs no
latency of its own for the macro.

While s_axis_tvalid is 1 the macro keeps its clock running, even with
CTRL.ENABLE at 0. A source with nothing to send should keep s_axis_tvalid at 0
so that the clock can stop.

5. Resets
=========

core_rst_n and reg_rst_n are asynchronous and active low, and each is
synchronized inside the macro in its own domain. Their minimum lengths are
listed below.

=============  ==========================  ========================================================
Port           Minimum time low            and longer than
=============  ==========================  ========================================================
core_rst_n     16 core_clk cycles (16 ns)  3 reg_clk cycles, while reg_rst_n is low with it
reg_rst_n      8 reg_clk cycles (32 ns)    2 reg_clk cycles plus 3 core_clk cycles
=============  ==========================  ========================================================

The first term is the longer one while the core_clk frequency lies between one
half and 16/3 times the reg_clk frequency, as at the rated clocks of both modes.
At power-up both resets are held low until both clocks run, and each length
counts from the time at which both clocks run. They may be released in either
order, and the two instances need no order between them. Software then reads
ID (0x4F4644 in bits 31:8, LANES in bits 7:0) and writes CTRL.ENABLE.

A core reset in mid-frame abandons the frame. The egress sink sees the step cut
short without a tlast, and the source is left holding a beat of the abandoned
frame. Either the source is reset together with the macro, or software recovers
with CTRL.DISCARD as the Interface Specification, section 9, gives. A
register-port reset leaves the frame and the streams undisturbed.

6. Register Port
================

The register port is a four-phase handshake on reg_clk (Interface Specification,
section 5). The requester sits in the reg_clk domain. An access takes at least
8 reg_clk cycles (32 ns) from one request to the next. An access made during a
core reset is held until the reset ends, so a requester's time-out must be
longer than the longest core reset plus one access.

7. Port Budgets
===============

The neighbours must meet the budgets listed below. An input delay is the time
that the outside logic takes before the pin, and an output delay the time that
it needs after the pin. Every budget counts from the mean clock arrival at the
macro's registers, and the minimum of each is 0.

=================  ===========================  ===============  ===============  ======  ==========
Interface          Neighbour                    Before input     After output     Load    Driver
=================  ===========================  ===============  ===============  ======  ==========
Ingress            NoC bridge, abutting         400 ps           400 ps           4 fF    BUFx2 RVT
Egress             Planner scratchpad           450 ps           450 ps           10 fF   BUFx2 RVT
Register port      Requester on reg_clk         2.0 ns           2.0 ns           4 fF    BUFx2 RVT
Scan ports         Test controller              50% of period    50% of period    4 fF    BUFx2 RVT
Every port, shift  Test controller              5 ns             5 ns             4 fF    BUFx2 RVT
=================  ===========================  ===============  ===============  ======  ==========

Every output comes from a register, and every data, address and framing input is
registered in the macro's first stage. The handshake inputs s_axis_tvalid,
m_axis_tready and reg_req pass through the logic that decides which registers
load before they reach them (Specification, section 16.2). m_axis_tready has the
least room, +27.7 ps at SS in run release-2, so the planner scratchpad must hold its
450 ps budget. No arc of the Liberty views passes through an SRAM.

8. Scan
=======

The test ports are scan_en, scan_in[8:0] and scan_out[8:0]. Chains 0 to 7 are on
core_clk and hold 1,198 or 1,199 flops each. Chain 8 is on reg_clk and holds 47
flops. In functional mode scan_en is held at 0. In scan shift it is held at 1,
both clocks run at 100 MHz, and every clock gate inside the macro passes its
clock. A load therefore takes 1,199 shift cycles (about 12 us). The scan flop
of the kit has only an inverted output, so a chain may deliver its pattern true
or inverted at scan_out, depending on the number of inversions along it.

The build writes the order of each chain to ``build/ofd/scan_chains.txt``, one
line per flop from scan_in onwards. ``scripts/scan_shift.sh NETLIST CHAINS``
shifts a pattern through every chain of a netlist in mode shift and checks that
each arrives intact, true or inverted, at its scan_out. The release run passes it
on the final netlist (section 9).

9. Hand-off Views
=================

The views listed below are handed over. They all come from one clean build of
one checkout, made by ``make signoff`` (or ``make views`` on a built layout),
together with the sign-off run record of that build. The LEF and the four
Liberty views are also committed in ``views/`` and checked by the sign-off run
against the ones that the build makes.

=====================  ============================================================  ==============================
View                   Contents                                                      How it is made
=====================  ============================================================  ==============================
GDS                    Layout of the macro, SRAM layouts merged                      KLayout, from the final DEF
LEF                    Outline, pins, obstructions and the M9 supply straps          OpenROAD write_abstract_lef
Liberty, SS, late      Timing at SS, 0.63 V, 100 C, with the extracted parasitics    OpenROAD write_timing_model,
                       and the sign-off derates, latest clock-to-output              values from flat timing
Liberty, SS, early     As above, earliest clock-to-output                            As above
Liberty, FF, late      Timing at FF, otherwise as at SS                              As above
Liberty, FF, early     As above, earliest clock-to-output                            As above
Netlist                Verilog of the final layout, scan chains included, without    OpenROAD write_verilog
                       fill, tap and decap cells
SPEF                   Extracted parasitics of the final layout                      OpenROAD extract_parasitics
SDC                    Constraints of the modes func and shift                       OpenROAD write_sdc
=====================  ============================================================  ==============================

The chip reads each corner's late view for max paths and its early view for min
paths, and applies no derate of its own to the macro, because the views carry
the block's 5% OCV already. In OpenSTA this is done as follows::

    read_liberty -corner SS -max views/ofd_SS.lib
    read_liberty -corner SS -min views/ofd_SS_early.lib
    set_timing_derate -early 1.0 -cell_delay [get_lib_cells */ofd]
    set_timing_derate -late  1.0 -cell_delay [get_lib_cells */ofd]

Each corner's views are written in a session of their own with only that
corner loaded, so that the fast views carry fast delays. OpenROAD's model
writer gives the arcs, their tables and the clock tree arcs, but it drops every
derate and keeps only the latest clock-to-output. The flow therefore measures
the block again with the sign-off derates, ideal clock edges and zero port
delays, and writes each setup and hold value and each clock-to-output table
over the model's own (``flow/model_ocv.tcl``). A clock-to-output table is
measured at the seven loads of the model's index, which is shifted up by the
output pin's capacitance, since the model's index counts that wire inside the
macro. The late view holds the latest clock-to-output and the early view the
earliest, and both hold the same setup and hold values. The views are written
without the func constraints' driving cells, so that the chip's own drivers are
not counted twice. The reset inputs carry setup arcs only, since the block's
constraints give them no hold check. The kit's extraction rules have one corner,
so the SPEF is the same for SS and FF. The SRAM has only a typical view inside
the macro, derated by 10%, so every timing figure of the views that rests on an
SRAM path inside the macro is an estimate. No port arc passes through an SRAM.

The abstracts were checked against the routed block with
``scripts/check_abstract.tcl`` (``make check-abstract``), as listed below.

The LEF has the size of the routed die, and every pin lies on the layer and
edge that the floorplan gives, with the supplies on M9. Each corner's two
Liberty views are read by OpenSTA as shown above, in a netlist that holds one
instance of the block with a chip port on each of its pins, and the boundary
figures are compared with flat timing of the routed block at the same corner,
read by OpenROAD with the views' own SPEF and the sign-off derates. Both sides
have the same clocks, ideal edges at the ports and the loads of the port
budgets, which lie between the points of the models' tables. The tolerance is
2 ps, a quarter of the 8 ps hold uncertainty.

Note that the views' values come from the same kind of flat timing that the
check reads, so agreement at the points of a table is expected. The check shows
that the chip's timer reads the views as written (arc types, the -max and -min
views, the shifted load index and the interpolation between its points), and
that no port, arc or path is missing on either side.

The largest differences, Liberty less flat, are listed below (check-abstract on
the views of release 1.0, run release-4). A negative
figure in setup, hold or late clock-to-output, and a positive one in early
clock-to-output, would be optimistic for the chip.

===========================  ================  ================
Figure                       SS                FF
===========================  ================  ================
Input setup                  0.0               0.0
Input hold                   0.0               0.0
Clock to output, late        0.0               0.0
Clock to output, early       0.0               0.0
===========================  ================  ================

10. Rebuilding
==============

The views are rebuilt from a clean checkout with ``make signoff``, which empties
``build/ofd``, builds every stage from synthesis to the views, runs the sign-off
command and the project's own checks. It takes about three and a half hours on
this flow's pinned thread counts (8 for routing, 4 elsewhere) and needs about
30 GB of memory during detailed routing. The tools are listed in the README. The
flow repeats exactly at those thread counts, so two clean builds of one commit
give equal views.

11. Open Items
==============

The items below are open at the release and stand in the README.

- Setup at SS has +21.0 ps and hold at FF +10.2 ps, and every path through an
  SRAM rests on its typical-only view.
- s_axis_tvalid, m_axis_tready and reg_req pass through logic before their
  first registers, within their port budgets.
