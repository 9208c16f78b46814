====================================================
Run Record: First Clock Tree and Routing Attempts
====================================================

1. Runs
=======

The stages after placement (``flow/stitch.tcl``, ``flow/cts.tcl``,
``flow/route.tcl``) were first run on a copy of the placed database of commit
adcd72c, then as the chain of ``make route`` into ``build/ofd``. Figures are
the flow's own timing (both corners loaded, estimated parasitics, 5% derates,
10% on the SRAM), not sign-off figures. The figures below come from
``reports/cts_summary.txt`` and ``reports/route_summary.txt`` of each run.

===========  ================================  ===========  ===========  ==========
Run          Stage                             Hold bufs    SS WNS (ps)  FF hold
===========  ================================  ===========  ===========  ==========
cts-a        tree and repair, first script     13,054       -111.9 (1)   -58.7 (1)
cts-b        tree and repair, second script    9,959        -62.7 (1)    -53.4 (1)
cts-c        tree and repair, commit of this   4,011        +6.2         +14.5
             record
groute-c     global route and repair           -            +2.1         -23.7
===========  ================================  ===========  ===========  ==========

(1) Before repair. The repaired figures of cts-a and cts-b were not kept.

2. Diagnosis
============

The first tree and repair found 4,445 hold endpoints short at FF and inserted
13,054 hold buffers, which would have taken the placed count to about 62,000
cells. The worst hold endpoints that the logs name are scan inputs (SI) fed
straight from the previous flop of a chain, and the SRAM inputs, which need
about 50 ps of hold. Which share of the endpoints each kind made up was not
counted. The script of this commit hangs the SRAM clock pins on the register
tree after the build and repairs hold with a 15 ps margin. It left 4,011 hold
buffers and a tree skew of 93.5 ps at SS (70.8 ps at FF). The intermediate
scripts were not kept, so the effect of each change alone is not known.

After global routing the skew read 238 ps at SS, because one branch reached
530.9 ps against a mean of 346.0 ps. Repair after global routing closed setup
at SS (+2.1 ps) and left 86 ps of hold TNS at FF (worst -23.7 ps). Global
routing had no overflow.

Detailed routing (run droute-c, 8 threads, about 23 GB) ended its first pass
with 20,979 violations (``[INFO DRT-0199] Number of violations = 20979``).
Where they lie was not read before the session stopped; the congestion map
points at the crossbar and the middle SRAM channels.

3. Open
=======

The optimization iterations of detailed routing, the ECO stage, fill, GDS,
the views and the first sign-off run had not finished when this record was
written. The 530.9 ps branch of
the tree needs a look before routing is judged.
