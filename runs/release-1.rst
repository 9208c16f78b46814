=========================================
Run Record: First Clean make signoff
=========================================

1. Run
======

Run release-1 was ``make signoff`` in a fresh clone of commit 8722ce7 whose
``build/`` pointed to an empty folder. The target emptied ``build/ofd``,
built every stage from synthesis to the views, ran
``signoff run signoff/ofd.toml`` and then ``make own-checks``. The stage
times are listed below (``logs/runtime.txt``). Routing shared the machine
with other runs, and the ECO stage was held for 37 minutes of its time so
that two detailed routes would not run at once within the 48 GB of the
machine.

=================  ==========
Stage              Time (s)
=================  ==========
Synthesis          74
Scan replacement   8
Floorplan          7
Power grid         51
Placement          173
Stitching          70
Clock tree         238
Routing            4,833
ECO                4,793
Finish             15
Views              143
=================  ==========

2. Result
=========

The run reached GDS and the full sign-off in both modes at SS, TT and FF. It
gave SIGNOFF FAIL with 26 checks passed, failed on slack, electrical and
record, exactly as pass-2 (``runs/backend-3.rst``), which ran the same
scripts stage by stage. Every figure that both runs report is the same,
among them the cell area of 8,085.3 um2, the wire length of 543,170 um,
setup slack +16.555 ps at SS and hold slack -1.504 ps at FF. The flow
therefore repeats exactly at its pinned thread counts. The misses were:

======================  ========================================================
Item                    Figure and cause
======================  ========================================================
electrical, slew        15 pins over 320 ps at SS, 13 at TT and FF, worst 461 ps
                        at ``u_store1.banks[1].u_bank.write_data[84]``; nets into
                        the SRAM channels routed two to three times their span
slack, hold, FF         3 of 20,464 endpoints, worst -1.5 ps, in both modes,
                        into bank write registers
record                  no ``runs/signoff.csv`` at this commit
======================  ========================================================

The second ECO round of commit 6bc8232 mends the first two (pass-3, SIGNOFF
PASS, and the continuation below), and ``runs/signoff.csv`` now exists. No row stands in
``signoff/pending``, since nothing fails at the current commit.

The project's own checks passed on this layout: the scan shift through all
nine chains, the four-state checks of the RTL and the netlist, and the Vt
mix (86.0% RVT, 12.2% LVT, 1.8% SLVT of 52,752 cells). The idle power ratio was
0.304 mW against 29.869 mW, 1.02%. ``make signoff`` ended with status 1,
from the sign-off verdict.

3. Continuation
===============

After the run ended, the same build was taken to commit 6bc8232 with
``make backend``, ``signoff run signoff/ofd.toml`` and ``make own-checks``.
Make kept every stage up to the first ECO round, whose inputs had not
changed, and ran the extraction, the second ECO round (33 minutes), fill and
the views. ``runs/signoff.csv`` of pass-3 was copied into the checkout,
untracked, so that the record check compares the two.

The sign-off run gave SIGNOFF PASS with 29 checks passed, the record check
among them (23 of 23 figures within 2%). Every figure it prints equals
pass-3's: setup +20.52 ps at SS, hold +9.25 ps at FF, cell area 8,104.1 um2,
wire length 541,380 um and power 77.315 mW. The own checks passed: the scan
shift through all nine chains, both four-state checks, the Vt mix (86.0%
RVT, 12.2% LVT, 1.8% SLVT of 52,929 cells) and the idle power ratio
(0.304 mW against 29.863 mW, 1.02%).

This is not one ``make signoff`` run, since the checkout changed commit
between the two parts, and commit 19a7bda, which moved the shared ECO steps
into ``flow/eco_steps.tcl``, came after it.
