.. ============================================================================
.. signoff-05.rst    full sign-off after the mapper fix, release candidate
.. ============================================================================

=============================================
signoff-05: full sign-off at POINTS = 2
=============================================

1 Run
=====

``make THREADS=8 signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
cd255a2, which adds the mapper's restart after a core reset (design review
finding F7) and the bench run ``reset_tone`` to the tree of run signoff-04,
with an empty build folder. The flow rebuilt the design from the RTL, the
sign-off command ran every check and wrote ``runs/signoff.csv``, and the own
checks followed. The target took 20 min 38 s at 8 threads.

2 Sign-off
==========

The verdict was SIGNOFF PASS:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 408 s
   PASS  slack        63 of 63 items passed, 416 s
   PASS  ir           2 of 2 items passed, 563 s
   PASS  drc          3 of 3 items passed, 688 s
   PASS  gatesim      24 of 24 items passed, 693 s
   PASS  mutants      2 of 2 items passed, 796 s
   PASS  rtl          7 of 7 items passed, 933 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS dmttx: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The following table gives the main figures against those of run
signoff-04. The extra flop and its logic changed synthesis by 455 cells, and
the layout moved with it.

==================================  ====================  ====================
Figure                              signoff-04            signoff-05
==================================  ====================  ====================
synthesized cells                   50,673                51,128
placed cells                        59,108                59,621
registers                           10,287                10,288
worst setup slack (func, SS)        +31.9 ps              +28.6 ps
worst hold slack (every mode, FF)   +8.4 ps               +9.9 ps
clock latency, skew, slew           287.8, 76.8, 30.8 ps  288.0, 78.1, 31.7 ps
power (workload window, TT)         140.0 mW              139.9 mW
static drop, VDD and VSS            1.85%, 2.05%          1.72%, 2.05%
DRC judged markers, router          0, 0                  0, 0
coverage, lines and branches        100%, 100%            100%, 100%
mutants, all and control            27 of 30, 19 of 20    30 of 30, 19 of 20
bench latency, symbol cycles        306, 68               306, 68
==================================  ====================  ====================

The worst setup path runs inside a twiddle multiplier of pass 1
(``g_twiddle[0].u_cmul.imag_low[0]`` to ``sum_im[21]``). The mutants count
the extra bench ``scan_clocks``. By the design's own bench alone, which is
what a release counts, 28 of 30 are caught. The one control survivor is
the mapper mutant that the README shows to be equivalent.

3 Own checks
============

The own checks all passed.

==========================  ==============================================
Check                       Result
==========================  ==============================================
equivalence                 RTL, synthesized and placed netlists, 39 s;
                            the broken netlist of the self-test caught
four-state reset check      no control output unknown after any reset
scan shift simulation       16 chains, 20,608 bits; a swapped SI caught
clock check, SS and FF      insertion 336.4 and 203.8 ps, skew 36.6 and
                            31.1 ps, stagger 4.87 and 4.92 ns
SLVT share, hold buffers    10.7% of cells, 5.0% of cell area
floorplan check             utilization 58.4%, chains 642 to 643 (0.16%)
shift IR at 1.25 times      VDD 0.134%, VSS 0.142% (limit 3%)
==========================  ==============================================

The stitch gave 4 lockup latches, one for each chain that holds
register-tree cells (chains 4, 8, 12 and 15, 635 cells).

4 Hold in the test modes
========================

``make hold_paths`` on this run's database gave the classes of the
following table in shift mode. Capture mode gave the same paths and
figures. Func mode differs only at the ports, where ``scan_in[7]`` reads
21.0 ps and the worst output is ``scan_out[9]`` at 39.2 ps.

========================  ==========  ================================================
Class                     Worst (ps)  Path
========================  ==========  ================================================
scan link                 9.98        ``cfg_out_gain[2]`` QN to ``cfg_out_gain[11]`` SI
to macro pin              12.78       MID3 write-mask register to the macro
register to register      14.41       ``beat_pipe[1][1]`` to ``beat_pipe[2][1]`` in pass 1
from input port           18.05       ``scan_in[7]`` to the first cell of chain 7
to output port            23.88       ``reg_rdata[22]``
lockup latch              29.82       the last core-tree cell of a chain to ``scan_lockup_4``
========================  ==========  ================================================

As in run signoff-04, all ten worst paths of each test mode are scan links
from one cell's QN straight to the next cell's SI under one group gate,
seven on one leaf buffer and three on sibling leaves, between 9.98 and
11.52 ps. None is a port, a lockup latch, a macro pin or a crossing between
shift groups.

5 Not checked
=============

Timing and power of paths through the register-file macros rest on the
kit's typical-only views with a 10% derate, so they are estimates. The DRC
deck sampled 52 of the die's 260 windows. The kit has no antenna rules. The
sign-off command's RTL-to-netlist comparison rests 1,204 of 33,425 compare
points on 20,000 random cycles, and the own equivalence check proved the
three netlists equal with scan held off.
