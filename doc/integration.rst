=================================
Sangeang-OFD Integration Notes
=================================

1. Macro
========

``ofd`` is a flat ASAP7 hard macro with eight SRAMs inside. The SoC carries two
instances, one for each planning path. The instances share no logic or state.
Each has its own streams, register port, clocks and resets, although the clock
and reset nets may be shared between them. Both are copies of the same views.

The die is 214.974 um x 172.800 um, with a core of 210.654 um x 168.480 um,
fixed at RTL freeze (Specification, section 14.1). The LEF of the build gives
the pins and obstructions. Under uniform flow a frame is planned to take about 17,000 core_clk cycles
(17 us) at LANES = 8.

2. Clocks
=========

The macro has two clock ports, listed below. They need no phase or frequency
relationship.

==========  ============  ==========  =================================================
Port        func          shift       Notes
==========  ============  ==========  =================================================
core_clk    1.0 GHz       100 MHz     Streams and core logic, gated inside the macro
reg_clk     250 MHz       100 MHz     Register port, asynchronous to core_clk
==========  ============  ==========  =================================================

Each clock port is assumed to be driven by a BUFx4 RVT or stronger. The macro
gates core_clk at its own root when it is idle, so the chip need not gate it.
Both clocks must run while their resets are low, because each reset is
synchronized to its clock. The Liberty views give port timing against the
clock pins, so the chip's tree is balanced against those views.

While s_axis_tvalid is 1 the macro keeps its clock running, even with
CTRL.ENABLE at 0. A source with nothing to send should keep s_axis_tvalid at 0
so that the clock can stop.

3. Resets
=========

core_rst_n and reg_rst_n are asynchronous and active low, and each is
synchronized inside the macro in its own domain. Their minimum lengths are
listed below.

=============  ========================  ==========
Port           Minimum time low          Clock
=============  ========================  ==========
core_rst_n     16 cycles (16 ns)         core_clk
reg_rst_n      8 cycles (32 ns)          reg_clk
=============  ========================  ==========

At power-up both resets are held low until both clocks run and for at least
these lengths. They may be released in either order, and the two instances need
no order between them. Software then reads ID (0x4F4644 in bits 31:8, LANES in
bits 7:0) and writes CTRL.ENABLE.

A core reset in mid-frame abandons the frame. The egress sink sees the step cut
short without a tlast, and the source is left holding a beat of the abandoned
frame. Either the source is reset together with the macro, or software recovers
with CTRL.DISCARD as the Interface Specification, section 9, gives. A
register-port reset leaves the frame and the streams undisturbed.

4. Register Port
================

The register port is a four-phase handshake on reg_clk (Interface Specification,
section 5). The requester sits in the reg_clk domain. An access takes at least
9 reg_clk cycles (36 ns) from one request to the next. An access made during a
core reset is held until the reset ends, so a requester's time-out must be
longer than the longest core reset plus one access.

5. Pin Sides
============

The pins are placed as listed below. The SRAMs stand along the south edge.

========  ============================================================  ======
Edge      Ports                                                         Pins
========  ============================================================  ======
West      s_axis_* (ingress, from the abutting NoC bridge)              259
East      m_axis_* (egress, to the planner scratchpad)                  70
North     core_clk, core_rst_n, reg_clk, reg_rst_n, register port,      96
          scan_en, scan_in, scan_out
South     none                                                          0
========  ============================================================  ======

Signals inside the macro use M1 to M7, and M8 and M9 carry its power mesh, so
chip signals are routed around the macro.

6. Power
========

The supply pins VDD and VSS are the macro's M9 straps, and the chip's grid
connects to them. The figures to budget for each instance are listed below.

=======================================  ==================================================
Item                                     Figure
=======================================  ==================================================
SRAMs                                    3 mW each, 24 mW per instance (assumed)
Standard cells at full load              Not measured yet (routed design, throughput run)
Standard cells at idle                   At most 15% of full load (target)
Static drop inside the macro             At most 3% per rail, from the M9 pins (target)
Vt mix                                   SLVT at most 28%, RVT at least 35% (target)
=======================================  ==================================================

The macro's drop is measured from its own M9 pins, and the chip's drop down to
those pins adds to it. The chip's grid budget must therefore leave room for the
macro's 3%. The block idles through most of each planning cycle, so the idle
figure weighs most in its average power.

7. Scan and Modes
=================

The test ports are scan_en, scan_in[8:0] and scan_out[8:0]. Chains 0 to 7 are on
core_clk and chain 8 is on reg_clk. In functional mode scan_en is held at 0. In
scan shift it is held at 1, both clocks run at 100 MHz, and every clock gate
inside the macro passes its clock. The lengths and order of the chains come with
the netlist of the build.

8. Port Budgets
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

Every input is registered in the macro's first stage and every output comes from
a register, so no arc of the macro's Liberty views passes through an SRAM.

9. Hand-off Views
=================

The views listed below are handed over. They all come from one clean build of
one checkout, made by the Makefile, together with the sign-off run record of that
build.

=====================  ================================================================
View                   Contents
=====================  ================================================================
GDS                    Layout of the macro
LEF                    Abstract with pins, blockages and the M9 supply straps
Liberty, SS            Timing at SS, 0.63 V, 100 C, with maximum RC
Liberty, FF            Timing at FF with minimum RC
Netlist                Verilog netlist of the final layout, scan chains included
SPEF                   Extracted parasitics of the final layout
SDC                    Constraints of the modes func and shift
=====================  ================================================================

Each Liberty view is written with only its own corner loaded, so that the fast
view carries the fast clock-to-output. The SRAM has only a typical view inside
the macro, derated by 10%, so the macro's internal timing figures that rest on it
are estimates.
