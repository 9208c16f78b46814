=================================================
Run Record: Placement Density and the Crossbar
=================================================

1. Observation
==============

The crossbar sits above the two middle SRAM pairs, where the read data of all
eight banks climbs to the patch registers and fans out to the lanes. With the
placer's target density at 0.62, the global-route congestion map showed 69% of
the gcells of the crossbar region (66 to 155 um by 92 to 129 um) at 80% usage
or more on their fullest layer, with a mean of 81%.

2. Change
=========

The target density was lowered to 0.50, close to the 52% core utilization, so
the placer spreads the crossbar over the whole logic band instead of packing it.
The netlist and every other setting stayed the same.

3. Result
========

The two trial runs were made on the same synthesized netlist of an earlier RTL
revision. Only the 0.50 run's report was kept (``place_congestion.txt`` of the
trial build), so the 0.62 figures below are those read from its log at the time.

==========================================  ============  ============
Figure                                      density 0.62  density 0.50
==========================================  ============  ============
Crossbar gcells at 80% or more              69%           46%
Crossbar mean usage                         81%           76%
Global-route overflow                       0             0
WNS at SS, ideal clocks                     +29 ps        +29 ps
==========================================  ============  ============

On the RTL of commit f71b39c the same setting reads a mean of 77.7% and 55% of
the crossbar gcells at 80% or more, with no overflow. Global routing still
needed 13 extra iterations to clear the crossbar, so detailed routing there
remains the main routing risk. The congestion map is ``doc/congestion.png``.
