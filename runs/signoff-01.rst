.. ============================================================================
.. signoff-01.rst    full sign-off at two points a cycle
.. ============================================================================

=============================================
signoff-01: full sign-off at POINTS = 2
=============================================

1 Run
=====

``make THREADS=8 signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
981fff5, which then built at ``POINTS`` = 2. The flow rebuilt the design
from the RTL to the GDS and the views, the sign-off command ran every check,
and the project's own checks followed. The whole target took 25 min 23 s.

2 Result
========

The verdict was SIGNOFF OPEN. Every check passed except the goals, which
were on the open-item list:

.. code-block:: text

   OPEN  goals        0 of 2 items passed, 0 s
           fail bench_symbol_cycles: 68 (at most 34) [open: ...]
           fail bench_latency_cycles: 306 (at most 184) [open: ...]
   SIGNOFF OPEN dmttx (not signed off): 27 passed; open: goals; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

The following table gives the main figures of the run.

==============================  ==============================
Figure                          Value
==============================  ==============================
synthesized cells               50,673
placed cells                    59,043
die                             193.968 x 121.230 um
worst setup slack               +35.3 ps (func, SS)
worst hold slack                +1.0 ps (capture and shift, FF)
clock latency, skew             287.5 ps, 74.9 ps
power (workload window)         139.5 mW, of which macros 98.9
static drop                     2.05% (VSS), limit 2.4%
DRC (judged rules), router      0, 0
coverage, lines and branches    100%, 100%
mutants, all and control        90%, 95%
bench latency, symbol cycles    306, 68
==============================  ==============================

The own checks all passed: equivalence (RTL, synthesized and placed
netlists), the four-state reset check, the scan shift simulation (16
chains, 20,608 bits), the clock check (insertion 331.3 and 200.6 ps, skew
35.3 and 30.7 ps at SS and FF, stagger 4.87 ns, SLVT 10.6% of cells, hold
buffers 5.2% of cell area), the floorplan check (utilization 58.1%, chains
642 to 643) and the shift IR check (0.146% at 1.25 times the power).

3 Decision
==========

The two goals are written for four points a cycle, where the bench gives
34 cycles a symbol and a latency of 174 cycles. The build was therefore
returned to ``POINTS`` = 4, whose run is signoff-02. This run stands as the
record of the two-point size.
