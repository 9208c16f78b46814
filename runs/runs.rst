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
=========  =========  ============  ==========  =========  ========  ==========  =====  ===========  ===============================
