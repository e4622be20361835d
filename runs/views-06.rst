.. ============================================================================
.. views-06.rst    hand-off views of revision B
.. ============================================================================

==========================================
views-06: views of revision B, compared
==========================================

1 Run
=====

``make views`` and ``make model_compare`` ran at both sizes in the working
copy on the layouts of runs signoff-20 and signoff-21 (commit 3088fae),
one session for each corner and mode: GDS, abstract, netlist, chain file,
SPEF at SS, TT and FF, the SDC of each mode, func models at SS, TT and FF
and shift models at SS and FF. The model comparison then timed each model
against flat timing of the routed layout, as runs views-02 to views-05 did.

2 Result
========

The chain file checked 10,306 links at two points and 12,270 at four. The
comparison gave the following.

========================================  ===============  ===============
Figure                                    two points       four points
========================================  ===============  ===============
figures compared                          124              124
largest difference outside insertion      1.1 ps           1.1 ps
clk_core insertion, SS, flat (min, max)   234.7, 327.4     231.4, 328.8
clk_core insertion, SS, model             247.0, 311.8     243.6, 313.1
========================================  ===============  ===============

The models carry the clock latency as the mean arrival at the registers,
so their insertion lies inside the flat spread by 11 to 16 ps at each end,
as in the earlier runs. Every port figure, setup and hold of the inputs and
clock to output of the outputs, lies within 1.1 ps of flat timing at both
sizes and in both modes.
