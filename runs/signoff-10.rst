.. ============================================================================
.. signoff-10.rst    full sign-off of dmttx4 from a fresh clone
.. ============================================================================

=============================================
signoff-10: full sign-off at POINTS = 4
=============================================

1 Run
=====

``make POINTS=4 THREADS=8 signoff SIGNOFF_ARGS=--record`` in a fresh clone
of commit d7b0b2e with an empty build folder. That commit holds the stitch
rule of review finding F9, the SLVT tree buffers of finding F10 at four
points and the pending rows of finding F11. The flow rebuilt the derivative
from the RTL to the GDS and the views, the sign-off command ran every check
on ``signoff/dmttx4.toml`` and wrote the derivative's rows of
``runs/signoff.csv``, and the own checks followed. The target took
17 min 39 s at 8 threads, beside a CI run.

2 Sign-off
==========

The verdict was SIGNOFF OPEN, with coverage and mutants open on their
listed rows and every other check passing:

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 272 s
   OPEN  coverage     1 of 2 items passed, 280 s
   PASS  slack        63 of 63 items passed, 283 s
   PASS  gatesim      24 of 24 items passed, 574 s
   OPEN  mutants      0 of 1 items passed, 576 s
   PASS  drc          3 of 3 items passed, 584 s
   PASS  ir           2 of 2 items passed, 624 s
   PASS  rtl          7 of 7 items passed, 806 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN dmttx4 (not signed off): 26 passed; open: coverage,
   mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table gives the main figures against run signoff-09.

==================================  ====================  ====================
Figure                              signoff-09            signoff-10
==================================  ====================  ====================
synthesized cells                   66,849                66,849
placed cells                        76,131                75,761
worst setup slack (func, SS)        +18.5 ps              +29.3 ps
worst hold slack (every mode, FF)   +8.8 ps               +8.5 ps
clock latency, skew, slew           294.0, 51.6, 31.1 ps  272.3, 49.8, 30.5 ps
power (workload window, TT)         158.1 mW              158.0 mW
static drop, VDD and VSS            2.12%, 2.17%          2.11%, 2.11%
DRC judged markers, router          0, 0                  0, 0
crossings                           9 of 10               10 of 10
bench latency, symbol cycles        174, 34               174, 34
==================================  ====================  ====================

The SLVT tree buffers took about 20 ps off the clock arrivals, and setup
gained 11 ps with them. The sign-off command's clock skew is the spread of
``scan_clk`` over both trees in the test modes (clocking document,
section 5).

3 Own checks
============

The own checks all passed.

==========================  ==============================================
Check                       Result
==========================  ==============================================
equivalence                 RTL, synthesized and placed netlists, 28 s,
                            the broken netlist of the self-test caught
four-state reset check      no control output unknown after any reset
scan shift simulation       16 chains, 24,544 bits, a swapped SI caught
clock check, SS and FF      insertion 314.0 and 199.0 ps, skew 36.6 and
                            27.8 ps, stagger 4.91 and 4.94 ns
SLVT share, hold buffers    8.6% of cells, 4.4% of cell area
floorplan check             utilization 56.7%, chains 765 to 766 (0.13%)
shift IR at 1.25 times      VDD 0.165%, VSS 0.153% (limit 3%)
==========================  ==============================================

The stitch gave 4 lockup latches (chains 8, 11, 12 and 15), and the chain
file of the views was checked link by link on the routed netlist (12,267
links). ``make POINTS=4 hold_paths`` on the same database gave, in shift
mode at FF, a scan link at 8.55 ps as the worst path, then a macro pin at
13.89 ps, register to register at 16.48 ps, an input port at 18.73 ps, an
output port at 23.98 ps and a lockup latch at 26.21 ps.

4 Not checked
=============

The coverage and mutant checks did not judge the design at four points,
because the run ``meetings`` fails first (record meetings-01). Timing and
power through the register-file macros rest on typical-only views with a
10% derate. The DRC deck sampled 62 of the die's 308 windows, and the RTL
comparison rests 1,760 of 39,413 compare points on 20,000 random cycles.
