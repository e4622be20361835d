.. ============================================================================
.. checks-01.rst    flow checks seen to fail on bad input
.. ============================================================================

===========================================
checks-01: flow checks against bad input
===========================================

1 Runs
======

Each check that the flow stages make was run once on an input that breaks
it, and each stopped its stage with exit status 1. The following table gives
the input and the line that the stage printed. The bad inputs were scratch
copies under the build folder and are not kept.

==============================  ========================================  ==========================================================
Check                           Bad input                                 Result
==============================  ========================================  ==========================================================
unconstrained endpoint          flow SDC without a constraint on the      ``FLOW-FAIL: floorplan: check_setup reports gaps``,
                                ``scan_clk`` input                        naming ``scan_clk``
constraint that matches         flow SDC naming ``s_axis_tlost``          ``FLOW-FAIL: constraint matches nothing``
nothing                                                                   (``get_ports s_axis_tlost``)
illegal macro placement         west strip of -20 um (macro outside the   floorplan stage stopped at the first macro, which the
                                core)                                     router refused to place outside the core
illegal macro placement         channel of -9 um (macros overlap)         floorplan stage stopped at the second macro, which the
                                                                          router refused to place over the first
unconnected supply              VDD pin of one cell disconnected in the   ``FLOW-FAIL: check: 1 supply pins are not connected``
                                placed database
==============================  ========================================  ==========================================================

The first case was met for real on the first floorplan run, before the flow
SDC held ``scan_clk`` by case analysis. The unmatched name passed unnoticed
until the stage wrapped the timer's queries, because a list of patterns that
matches in part returns a result.

2 Not checked
=============

The flow's own checks of macro position (inside the core, on the grid, no
overlap) were not reached in the two macro cases, because the router's
placement command refused the position first. The supply case covered a pin
left off its net. A grid shape cut off from the rest was not tried.
