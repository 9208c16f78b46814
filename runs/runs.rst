=============
Table of Runs
=============

Each row is one run of the flow. WNS and TNS are setup at SS with the stage's
clocks (ideal before the tree), hold is the worst hold slack at FF where the
stage measures it, overflow is global-route overflow, and area is placed
standard-cell area without taps. A dash means the stage does not measure it.
Rows that reached sign-off give the sign-off command's figures, with hold as
the worst over both modes and all corners, DRC as its DRC count and area as
its cell area.

=========  =========  ============  ==========  =========  ========  ==========  =====  ===========  ===================================
Run        Commit     Stage         WNS (ps)    TNS (ps)   Hold      Overflow    DRC    Area (um2)   Record
=========  =========  ============  ==========  =========  ========  ==========  =====  ===========  ===================================
trial-4    f71b39c    placement     +32.5       0          -         0           -      4,727        trial-lanes.rst
trial-8    f71b39c    placement     +29.1       0          -         0           -      7,166        trial-lanes.rst
place-1    adcd72c    placement     +16.8       0          -         0           -      7,186        place-density.rst
cts-a      adcd72c    clock tree    -111.9      -226.6     -58.7     -           -      -            backend-1.rst
cts-c      (1)        clock tree    +6.2        0          +14.5     -           -      -            backend-1.rst
groute-c   (1)        global route  +2.1        0          -23.7     0           -      -            backend-1.rst
droute-c   (1)        detail route  -           -          -         -           20979  -            backend-1.rst
pass-1     ef10b56    sign-off      +13.4       0          -12.4     0           0      8,029        backend-2.rst
pass-2     8722ce7    sign-off      +16.6       0          -1.5      0           0      8,085        backend-3.rst
pass-3     (2)        sign-off      +20.5       0          +9.3      0           0      8,104        backend-3.rst
release-1  8722ce7    sign-off      +16.6       0          -1.5      0           0      8,085        release-1.rst
release-1  6bc8232    sign-off      +20.5       0          +9.3      0           0      8,104        release-1.rst
release-2  c7a931a    sign-off      +20.5       0          +9.3      0           0      8,104        release-2.rst
rel-1.0    9363984    sign-off      +20.5       0          +9.3      0           0      8,104        release-1.0-rc1.rst
release-3  cc62e39    routing       -           -          -         -           -      -            release-1.0.rst
release-4  db9dab6    sign-off      +20.5       0          +9.3      0           0      8,104        release-1.0.rst
cts-ch-a   (3)        clock tree    -           -          -         -           -      -            cts-channels.rst
cts-ch-b   (4)        clock tree    +8.0        0          +14.1     -           -      -            cts-channels.rst
cts-ch-b   (4)        global route  +3.8        0          +9.9      0           -      -            cts-channels.rst
cts-ch-b   (4)        detail route  +4.0        0          +3.2      -           0      -            cts-channels.rst
tr-1.1a    (5)        clock tree    +20.6       0          +14.2     -           -      7,839        trial-1.1.rst
tr-1.1a    (5)        global route  +20.2       0          +8.5      0           -      7,949        trial-1.1.rst
tr-1.1a3   (5)        clock tree    +20.6       0          +5.8      -           -      7,806        trial-1.1.rst
tr-1.1a3   (5)        global route  +20.0       0          +9.1      0           -      7,904        trial-1.1.rst
tr-1.1b    (5)        clock tree    +26.2       0          +14.0     -           -      7,660        trial-1.1.rst
tr-1.1b    (5)        global route  +21.2       0          +9.0      0           -      7,739        trial-1.1.rst
tr-1.1b    (5)        detail route  +4.3        0          +4.6      -           0      -            trial-1.1.rst
tr-1.1b    (5)        ECO, round 1  -           -          -         -           442    -            trial-1.1.rst
release-5  f075006    clock tree    +26.2       0          +14.0     -           -      7,660        release-1.1.rst
release-5  f075006    global route  +21.2       0          +9.0      0           -      7,739        release-1.1.rst
release-5  f075006    detail route  +4.3        0          +4.6      -           0      -            release-1.1.rst
release-5  f075006    sign-off      +21.0       0          +10.2     0           0      7,753        release-1.1.rst
tr-1.2a    (6)        placement     +16.8       0          -         0           -      7,270        trial-1.2.rst
tr-1.2a    (6)        clock tree    +21.2       0          +14.5     -           -      7,761        trial-1.2.rst
tr-1.2a    (6)        global route  +20.0       0          +10.0     0           -      -            trial-1.2.rst
tr-1.2a    (6)        detail route  +10.7       0          +3.3      -           0      -            trial-1.2.rst
tr-1.2b    7f8cf41    clock tree    +21.2       0          +14.5     -           -      7,761        trial-1.2.rst
tr-1.2b    7f8cf41    global route  +20.0       0          +10.0     0           -      -            trial-1.2.rst
tr-1.2b    7f8cf41    detail route  +10.7       0          +3.3      -           0      -            trial-1.2.rst
tr-1.2b    7f8cf41    sign-off      +26.1       0          +10.1     0           120    7,865        trial-1.2.rst
tr-1.2b    7f8cf41    ECO sign-off  +26.1       0          +10.1     0           120    7,865        trial-1.2.rst
ref-1.2    (7)        clock tree    +26.2       0          +14.0     -           -      7,660        trial-1.2.rst
att-1.2a   (8)        clock tree    +21.2       0          +15.0     -           -      -            trial-1.2.rst
att-1.2b   (8)        clock tree    +20.4       0          +14.9     -           -      -            trial-1.2.rst
att-1.2c   (8)        clock tree    +22.4       0          +15.0     -           -      -            trial-1.2.rst
att-1.2d   453efe8    clock tree    +21.2       0          +14.5     -           -      -            trial-1.2.rst
tr-1.2c    453efe8    clock tree    +21.2       0          +14.5     -           -      -            trial-1.2.rst
tr-1.2c    453efe8    global route  +20.2       0          +10.1     0           -      -            trial-1.2.rst
rr-1.2     (9)        clock tree    +21.2       0          +14.5     -           -      -            trial-1.2.rst
rr-1.2     (9)        global route  +20.2       0          +10.1     0           -      -            trial-1.2.rst
rr-1.2     (9)        detail route  +23.8       0          +6.1      -           0      -            trial-1.2.rst
rr-1.2     (9)        ECO, round 1  +22.5       0          +5.9      -           0      -            trial-1.2.rst
ms-1.2     (10)       sign-off      +23.4       0          +10.0     0           0      7,820        trial-1.2.rst
ms-1.2     (10)       ECO sign-off  +23.4       0          +7.8      0           0      7,820        trial-1.2.rst
release-6  164c477    clock tree    +21.2       0          +14.5     -           -      -            release-1.2.rst
release-6  164c477    global route  +20.2       0          +10.1     0           -      -            release-1.2.rst
release-6  164c477    detail route  +23.8       0          +6.1      -           0      -            release-1.2.rst
release-6  164c477    sign-off      +23.4       0          +10.0     0           0      7,820        release-1.2.rst
release-6  164c477    ECO sign-off  +23.4       0          +7.8      0           0      7,820        release-1.2.rst
=========  =========  ============  ==========  =========  ========  ==========  =====  ===========  ===================================

(1) The commit that adds ``flow/cts.tcl`` and ``flow/route.tcl``.

(2) The commit that adds ``flow/eco_nets.tcl``.

(3) A first variant of the channel branches, dropped after the clock tree
stage (mean insertion 404.4 ps and skew 99.3 ps at SS) and not committed.

(4) A commit that the repository does not hold. The trial's code was written
again for release 1.1 (``trial-1.1.rst``).

(5) The flow of the commit that adds ``flow/restitch.tcl``, run from the
working tree before that commit was made, from release-4's placement. Trial
1.1-a ran without the held channel gates, and trials 1.1-a and 1.1-a3 without
the re-stitch stage.

(6) The base flow of commit 8637737 (spare cells), run from the working tree
before that commit was made, with the post-route rounds of commits 78a6b3e and
a143d56. Areas include the 84.0 um2 of spare cells. The detail-route row is the
extracted layout before the first post-route round.

(7) The flow of commit 76d9b11 with ``flow/spares.tcl`` left out of
placement, to the tree repair.

(8) Variants of the SRAM clock tap in ``flow/cts.tcl`` on commit 76d9b11,
run from tr-1.2b's stitched database and not committed; att-1.2d is the
variant that commit 453efe8 holds.

(9) Commit b239d45 up to the detailed route, then commit 9cb059f from the
same build. The detail-route row is the extracted layout before the first
post-route round, and the round-1 row the extracted layout after it; their
DRC column is the router's count.

(10) Commit 35ff31f on rr-1.2's build folder, whose stages up to the first
post-route round it kept by their content stamps, from the second round to
both sign-off runs (``trial-1.2.rst``, section 10). The area includes the
84.0 um2 of spare cells.

Run release-6 is ``make signoff`` in a fresh clone of commit 164c477 with an
empty build folder, the build of release 1.2. Its detail-route row is the
extracted layout before the first post-route round, and its areas include the
84.0 um2 of spare cells.
