===================================================
Run Record: Hold Buffers of Release 1.0 by Class
===================================================

1. Count
========

The hold buffers of release 1.0 were counted on the release-4 build by
``scripts/hold_buffers.tcl``. Each buffer of the final layout
(``6_4_eco_nets.odb``) is given the stage whose database first holds its
name, and the class of the loads that its output reaches through buffers,
inverters, delay cells and further hold buffers. The run was::

    HOLD_STAGES="cts:5_2_cts.odb groute:6_1_groute.odb route:6_2_route.odb
                 eco:6_3_eco.odb eco_nets:6_4_eco_nets.odb"
    openroad -no_init -no_splash -exit scripts/hold_buffers.tcl

It took 7.5 s and 0.8 GB. The final layout holds 6,016 hold buffers in
52,929 placed standard cells, which are the figures of the release record.
All but one are HB4xp67 delay cells, and the one BUFx2 was inserted at the
tree stage. The table below gives the count by stage and class, and the cell
area of each class.

==============  ======  =====  ======  =====  ======  ======  ======  =============
Stage           SI      D      SRAM    Port   Other   Mixed   Total   Removed later
==============  ======  =====  ======  =====  ======  ======  ======  =============
Tree            2,074   79     1,865   0      316     410     4,744   0
Global route    463     37     1       0      345     132     978     0
Detailed route  0       0      0       0      0       0       0       0
ECO, round 1    38      3      0       0      46      43      130     0
ECO, round 2    78      0      6       0      54      26      164     0
Total           2,653   119    1,872   0      761     611     6,016   0
Area (um2)      270.8   12.1   191.1   0.0    77.7    62.3    614.0
==============  ======  =====  ======  =====  ======  ======  ======  =============

The stage totals equal the ``RSZ-0032`` lines of the four repair logs (4,744,
978, 130 and 164), and no hold buffer was removed by a later stage. The 611
mixed buffers serve SI and SRAM inputs (260), SI and other loads (127), SI and
D (125), D and other loads (96), and SI, D and other loads (3).

For scale, the final layout has the endpoints below. SRAM inputs count every
connected SRAM input but the clock.

======  =======  =====  ===========  ============
Class   SI       D      SRAM input   Output port
======  =======  =====  ===========  ============
Pins    9,632    9,632  1,104        112
======  =======  =====  ===========  ============

The hold buffers take 614.0 um2, 7.6% of the 8,104.1 um2 of cells, and the
tree stage inserted 79% of them with its 15 ps margin. SI pins take the
largest share (44%), and the SRAM inputs take 1,872 buffers for 1,104 pins,
1.7 a pin. Only 119 serve a D pin alone, since most D paths end in the
enable multiplexer of their flop. The other class (761) stops at the first
logic gate, mostly the A1 pin of an AO21 (521 pins), the A2 pin of an AOI21
(453) and the A2 pin of an OA21 (325), and the endpoint behind that gate was
not traced. No hold buffer serves an output port. By placement, 3,267 of
the buffers stand in the channels between the SRAM pairs and 2,749 in the
logic band, and the loads of 2,623 of them lie in ``u_store0`` and
``u_store1``.

2. Estimated Against Extracted Hold Slack
=========================================

The global-route estimate of release-4 was compared with its extraction at
the same netlist, before either ECO round. The estimate read
``6_1_groute.odb``, loaded the SS and FF Liberty of ``flow/corners.tcl``,
read the SDC after ``set ::clock_tree_built 1`` on placement estimates, as
``flow/route.tcl`` of commit db9dab6 does, and then ran ``estimate_parasitics
-global_routing`` on the global routes stored in the database, without
routing again. The extraction read ``6_2_route.odb`` and
``6_2_route.spef`` at SS and FF before and after the SDC, as ``flow/eco.tcl``
does. Detailed routing adds only fill and wires, so both sessions hold the
same 30,263 hold-checked endpoints. Each session wrote its slacks with
``write_hold_classes`` of ``flow/hold_classes.tcl``, with the shift paths
open, and ``scripts/hold_compare.tcl`` compared the two files.

Both sessions first reproduced the flow's own stage summaries, as the lines
below show. The estimate equals ``groute_repaired`` of the route report but
for setup at FF, which the flow gave as +243.7 ps. The extraction equals
``eco_before`` of the first ECO round::

    groute_again: SS setup WNS 2.7 TNS 0.0 hold WNS 40.3 TNS 0.0 ps
    groute_again: FF setup WNS 244.3 TNS 0.0 hold WNS 10.0 TNS 0.0 ps
    route_extracted: SS setup WNS 16.7 TNS 0.0 hold WNS 35.4 TNS 0.0 ps
    route_extracted: FF setup WNS 235.1 TNS 0.0 hold WNS -16.9 TNS -228.9 ps

The table below gives the result per class in ps. The gap is estimated minus
extracted slack, so a positive gap is an optimistic estimate. The near
columns keep the endpoints whose extracted FF slack is below 20 ps, which
are the ones a hold margin has to cover.

=====  =========  =========  =========  =========  =========  ========  ========  ========  =====  ========  ========  =====  =====
Class  Endpoints  Worst SS,  Worst FF,  Worst SS,  Worst FF,  Mean gap  Mean gap  Largest   Near   Mean gap  Largest   FF     FF
                  estimate   estimate   extracted  extracted  SS        FF        gap FF           near      gap near  < 0    < 5
=====  =========  =========  =========  =========  =========  ========  ========  ========  =====  ========  ========  =====  =====
SI     9,632      +40.3      +10.1      +35.4      -9.2       +2.5      +1.0      +26.5     1,527  +3.8      +26.5     7      45
D      9,630      +48.5      +10.0      +36.1      -16.9      +4.6      +1.8      +61.5     799    +10.3     +52.1     32     95
SRAM   1,104      +86.3      +12.5      +83.3      +11.6      -4.0      -6.4      +28.5     3      +10.1     +28.5     0      0
Port   112        +117.6     +53.2      +112.9     +51.2      +25.0     +16.6     +36.4     0      -         -         0      0
Other  9,785      +70.0      +23.1      +60.0      +8.1       +4.4      +0.3      +41.1     102    +16.9     +21.0     0      0
=====  =========  =========  =========  =========  =========  ========  ========  ========  =====  ========  ========  =====  =====

The 39 endpoints below zero at FF are 32 D and 7 SI pins, which make the
first ECO round's -228.9 ps. On average the estimate is close for SI and D,
but near zero slack the D pins lose 10.3 ps on average and up to 52.1 ps, and
the SI pins 3.8 ps and up to 26.5 ps. The SRAM inputs come out better
extracted than estimated by 6.4 ps on average at FF, and only three of them
end below 20 ps. The port gaps include the move of the mean clock arrival
from which the port delays are counted (218.8 ps estimated against 204.3 ps
extracted at FF), so they are not a wire figure alone. The other class holds
the 9,632 scan-enable pins, timed from the ``scan_en`` port with the shift
paths open, beside the clock-gate enables.

3. Checks Seen to Fail
======================

``scripts/hold_buffers.tcl`` was run with a misspelt final database and
with the two ECO rounds swapped. Both stopped with exit status 1::

    hold-buffers: FAIL database of stage eco_nets is missing: .../6_4_eco_net.odb
    hold-buffers: FAIL stage order is not growing: eco holds 5852 hold buffers, eco_nets held 6016

``scripts/hold_compare.tcl`` was run on a copy of the extracted file with one
line of three fields, and stopped with exit status 1::

    hold-compare: FAIL hold-classes: extracted_bad.txt line 101 not understood: SI u_bad/SI 12.0

The first version of ``write_hold_classes`` stopped on its own check, with a
scan-enable pin timed at SS but not at FF, because the endpoint count that
sized the search had not yet grown by the pins that the open shift paths
add. The procedure now runs a search first and fails if the result could
have been cut short.

The estimate session took 58 s and 1.8 GB, the extraction session 99 s and
2.6 GB, each at 4 threads.

4. Not Run
==========

The 1.1 layout does not exist yet, so none of these figures is a 1.1 figure.
The tree-stage estimate and the estimates after the ECO rounds were not
compared with extraction, and no SPEF of the final layout was made, since the
count reads connectivity only. The other class was not traced past its first
logic gate. No hold buffer was removed in release-4, so the removed column
has not yet counted one, and the failure on a buffer that cannot be
classified has not been seen. The slacks are those of the functional
constraints with the shift paths opened, as hold repair sees them, not those
of the sign-off shift mode, and the TT corner was not loaded.
