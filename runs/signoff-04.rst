.. ============================================================================
.. signoff-04.rst    full sign-off at two points a cycle, built size
.. ============================================================================

=============================================
signoff-04: full sign-off at POINTS = 2
=============================================

1 Run
=====

``make THREADS=8 signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
019a430, the first commit that builds at ``POINTS`` = 2 by default, with an
empty build folder. The flow rebuilt the design from the RTL to the GDS and
the views, the sign-off command ran every check against the specification's
limits for two points a cycle and wrote ``runs/signoff.csv``, and the
project's own checks followed. The target took 19 min 43 s at 8 threads, of
which the flow took 2 min 10 s.

2 Sign-off
==========

The verdict was SIGNOFF PASS:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 200 s
   PASS  bench        16 of 16 items passed, 378 s
   PASS  power        4 of 4 items passed, 524 s
   PASS  drc          3 of 3 items passed, 593 s
   PASS  ir           2 of 2 items passed, 616 s
   PASS  mutants      2 of 2 items passed, 699 s
   PASS  rtl          7 of 7 items passed, 891 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS dmttx: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The following table gives the main figures of the report.

==================================  =======================================
Figure                              Value
==================================  =======================================
synthesized cells                   50,673 (50,554 without buffers, ties)
placed cells                        59,108 (registers 10,287)
die                                 193.968 x 121.230 um (goal met)
utilization                         53.9% (cells, taps and macros over core)
worst setup slack                   +31.9 ps (func, SS)
worst hold slack                    +8.4 ps (every mode, FF)
clock latency, skew, slew           287.8 ps, 76.8 ps, 30.8 ps
power (workload window)             140.0 mW, of which macros 98.9
static drop                         VDD 1.85%, VSS 2.05% (limit 2.4%)
DRC judged markers, router          0, 0 (52 of 260 windows sampled)
coverage, lines and branches        100%, 100%
mutants, all and control            27 of 30, 19 of 20
bench latency, symbol cycles        306 (at most 312), 68 (at most 68)
==================================  =======================================

The worst setup path is inside the pass-2 engine (``base_second[1]`` into
the engine's queue). Four mutants survive, and the README lists each with
the reason it survives.

3 Own checks
============

The own checks all passed.

==========================  ==============================================
Check                       Result
==========================  ==============================================
equivalence                 RTL, synthesized and placed netlists, 38 s;
                            the broken netlist of the self-test caught
four-state reset check      no control output unknown after any reset
scan shift simulation       16 chains, 20,608 bits; a swapped SI caught
clock check, SS and FF      insertion 332.4 and 197.8 ps, skew 36.7 and
                            23.6 ps, stagger 4.87 and 4.92 ns
SLVT share, hold buffers    11.9% of cells, 5.5% of cell area
floorplan check             utilization 58.3%, chains 642 to 643 (0.16%)
shift IR at 1.25 times      VDD 0.129%, VSS 0.153% (limit 3%)
==========================  ==============================================

4 Hold in the test modes
========================

Run signoff-01, on commit 981fff5 at this size, had a worst hold slack of
+1.0 ps in shift and capture at FF. Its paths were not kept, and the scan
stitch has changed since (the macro clock domains now stay on the group gate
that synthesis gave them). ``make hold_paths`` on this run's database lists
the ten worst hold paths of each mode at FF, and the worst of each class.
The following table gives the classes in shift mode. Capture mode gave the
same ten paths and the same figures, except 13.5 ps at ``scan_in[12]``,
which func mode times at 16.4 ps.

========================  ==========  ================================================
Class                     Worst (ps)  Path
========================  ==========  ================================================
scan link                 8.45        ``u_pass2 ... base_first[0]`` QN to ``queue_re[0][4]`` SI
from input port           13.47       ``scan_in[12]`` to the first cell of chain 12
to macro pin              15.50       TT0 read-address register to the macro
register to register      16.19       ``mid_rd_addr[23]`` to the MID3 read-address register
lockup latch              28.43       the last cell of a chain to ``scan_lockup_8``
to output port            31.86       ``reg_rdata[9]``
========================  ==========  ================================================

All ten worst paths of each test mode are scan links from one cell's QN
straight to the next cell's SI, with under 0.2 ps of wire. Launch and
capture sit under the same group gate, eight of them on the same leaf
buffer and two on sibling leaves, so no port, lockup latch, macro pin or
crossing between shift groups is among them. Their slack is the cell's
clock-to-QN (24 to 25 ps at FF) less the SI hold time (7.6 ps), the 8 ps
uncertainty and what common-path pessimism removal leaves of the leaf's
skew, which gives 8.4 to 10.6 ps. The flow repairs hold to a 5 ps margin,
so it buffered none of them. The margin is above the 4 to 6 ps by which hold
inside a block can read worse in flat timing at the module, so nothing was
changed.

5 Not checked
=============

Timing and power of paths through the register-file macros rest on the
kit's typical-only views with a 10% derate, so they are estimates. The DRC
deck sampled 52 of the die's 260 windows. The kit has no antenna rules. The
sign-off command's RTL-to-netlist comparison notes that 1,206 of 33,422
compare points rest on 20,000 random cycles. The project's own equivalence
check, which fails on any point that it cannot prove, passed on the RTL, the
synthesized and the placed netlists, with scan held off as in func mode.
