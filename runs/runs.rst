=============
Table of Runs
=============

Each row is one run of the flow. WNS and TNS are setup at SS with the stage's
clocks (ideal before the tree), hold is the worst hold slack at FF where the
stage measures it, overflow is global-route overflow, and area is placed
standard-cell area without taps. A dash means the stage does not measure it.

=========  =========  ============  ==========  =========  ========  ==========  =====  ===========  ===============================
Run        Commit     Stage         WNS (ps)    TNS (ps)   Hold      Overflow    DRC    Area (um2)   Record
=========  =========  ============  ==========  =========  ========  ==========  =====  ===========  ===============================
trial-4    f71b39c    placement     +32.5       0          -         0           -      4,727        trial-lanes.rst
trial-8    f71b39c    placement     +29.1       0          -         0           -      7,166        trial-lanes.rst
place-1    adcd72c    placement     +16.8       0          -         0           -      7,186        place-density.rst
cts-a      adcd72c    clock tree    -111.9      -226.6     -58.7     -           -      -            backend-1.rst
cts-c      (1)        clock tree    +6.2        0          +14.5     -           -      -            backend-1.rst
groute-c   (1)        global route  +2.1        0          -23.7     0           -      -            backend-1.rst
droute-c   (1)        detail route  -           -          -         -           20979  -            backend-1.rst
=========  =========  ============  ==========  =========  ========  ==========  =====  ===========  ===============================

(1) The commit that adds ``flow/cts.tcl`` and ``flow/route.tcl``.
