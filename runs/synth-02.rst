.. ============================================================================
.. synth-02.rst    synthesis at both POINTS values
.. ============================================================================

=====================================
synth-02: synthesis at POINTS 2 and 4
=====================================

1 Runs
======

``make synth POINTS=2`` and ``make synth POINTS=4`` were run on commit
64f5113, whose RTL is that of 6fa42de, with 8 threads. Each took 6 to 8 s.
The script, SDC and libraries are those of synth-01. The following table
gives the counts from the two synthesis reports.

===========================================  ================  ================
Figure                                       ``POINTS`` = 2    ``POINTS`` = 4
===========================================  ================  ================
cells, macros included                       51,717            67,243
registers                                    10,247            12,212
inverters                                    11,730            15,226
buffers                                      135               152
SLVT cells                                   7,110 (13.7%)     8,729 (13.0%)
cell area without the macros                 7,333.7 um2       9,382.0 um2
clock miss by the synthesis estimate         112 ps            122 ps
===========================================  ================  ================

``POINTS`` = 2 is the nearer of the two to the planned 50,000 cells, and the
build uses it. The figures match the trial counts that set that value, so
the RTL changes since then have not moved the cell count.

2 Timing estimate
=================

Synthesis puts the latest path in the pass-1 rotators at both sizes, from
``u_ifft.u_pass1.g_engine.u_engine.base_first[1]`` to
``u_rotate_first.rr[25]`` at 2, with ideal clocks and wires estimated by
fan-out. As in synth-01 the estimate is pessimistic: place-06 meets setup
at ``POINTS`` = 2 with 16.2 ps to spare.

.. code-block:: text

   cells 51717
   registers 10247
   area 10635.916
   [FLOW-040] ... the clock of 889 ps is missed by 112 ps, at clk_core,
   by an estimate of the layout ...

3 Not checked
=============

Equivalence and the testbench on the netlist were not run for this record.
