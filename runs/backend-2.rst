==============================================
Run Record: First Pass to GDS and Sign-off
==============================================

1. Runs
=======

Run pass-1 took the scripts of commit ef10b56 (stitch, tree, routing, ECO,
finish and views) from the placed database of place-1 to GDS, and a full
``signoff run signoff/ofd.toml`` (both modes, SS, TT and FF) was made on it.
The run was made stage by stage into ``build/ofd``, not as one
``make signoff`` from a clean checkout.

Detailed routing converged as shown below, in 58 minutes on 8 threads with
a peak of 27 GB. The 20,979 violations of droute-c (``runs/backend-1.rst``)
were those of the first pass, not a failure to converge.

================  ==========
Pass              Violations
================  ==========
0 (initial)       21,038
1                 3,689
2                 2,705
3                 114
4                 11
5, 6              2
7                 0
================  ==========

2. Sign-off figures
===================

The sign-off run gave SIGNOFF FAIL, with 23 checks passed. The table gives
its figures (``report.json`` of the run). Figures that cross an SRAM rest on
its typical-only view and are estimates.

======================================  =======================================
Figure                                  pass-1
======================================  =======================================
Placed cells                            52,275
Die, core (um)                          214.97 x 172.80, 210.65 x 168.48
Utilization                             54.7%
Setup slack, func, SS / TT / FF (ps)    +13.4 / +163.3 / +225.6
Hold slack, func, SS / TT / FF (ps)     +38.3 / +18.7 / +5.5
Hold slack, shift, SS / TT / FF (ps)    -12.4 / -9.0 / -7.3
Clock slew at register pins, worst      91.4 ps (TT), limit 60 ps
Pins over the 320 ps slew limit         152 at SS, 36 at TT, 27 at FF
Router violations, DRC                  0, 0 (38,271 markers of stock rules)
Power, throughput run                   77.3 mW, of which 47.4 mW SRAM (estimate)
Static IR drop                          1.76% (12.3 mV)
======================================  =======================================

The failed checks were these:

- structure: reg_wdata[31:2] are unread and had no [[allow]] entry.
- crossings: the register-port crossings and the reset ports had no
  [[crossing]] entry.
- slack: in shift mode, core_rst_n into the first stage of the core reset
  synchronizer misses hold by 12.4 ps at SS. The synchronizer sits on the
  free-running branch, whose clock arrives 38 ps after the mean arrival at
  which the port's budget is set.
- clocks: u_store0.banks[1].enable sees a clock slew of 91.4 ps at TT.
- electrical: 152 pins over the slew limit at SS. The worst are the SE
  pins of the clock gates (616 ps), on the scan_en net, which the flow's
  repair never saw because scan_en is held at 0 in the functional
  constraints, and long data nets into the store write registers (567 ps).
- record: no ``runs/signoff.csv`` yet.

3. Fixes for the next pass
==========================

- ``flow/modes.tcl`` opens the shift paths (scan_en free, reset ports
  timed for hold) around every electrical and hold repair, so that the
  scan_en net and the reset ports are repaired too.
- ``repair_design`` runs with a 15 ps slew margin after the tree and after
  global routing, to cover the step from estimated to extracted wires.
- The ECO stage reads the slew at every register clock pin at SS and puts
  a buffer beside each one over 60 ps.
- The signoff configuration lists the crossings and the unread inputs
  (commit 6ad600a); structure and crossings then passed on this layout.

4. Own checks on this layout
============================

- Scan shift: the first simulation of the stitched netlist lost one bit in
  chains 3 and 4. The kit's models have no delays, so a flop behind one more
  clock buffer than its neighbour took the new value in the same edge. With
  10 ps on each flop output (commit 5de9e31) all nine chains shift.
- Vt mix: 86.0% RVT, 12.1% LVT, 1.9% SLVT of 52,275 cells.
- Idle power: 0.315 mW idle against 29.9 mW under load, 1.06%.
- Four-state check of the netlist: pass; scan_out is unknown after reset,
  since each chain ends on a data flop without reset.
