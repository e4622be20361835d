.. ============================================================================
.. signoff-02.rst    full sign-off at four points a cycle
.. ============================================================================

=============================================
signoff-02: full sign-off at POINTS = 4
=============================================

1 Run
=====

``make THREADS=8 signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
7b3ec0d, at ``POINTS`` = 4. The flow rebuilt the design from the RTL to the
GDS and the views, the sign-off command ran every check and wrote
``runs/signoff.csv`` (its ``--record`` output), and the project's own checks
followed. The target took 26 min 47 s at 8 threads.

2 Sign-off
==========

The verdict was SIGNOFF PASS:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 508 s
   PASS  ir           2 of 2 items passed, 888 s
   PASS  drc          3 of 3 items passed, 963 s
   PASS  mutants      2 of 2 items passed, 1091 s
   PASS  rtl          7 of 7 items passed, 1304 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS dmttx: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The following table gives the main figures of the report.

==================================  =======================================
Figure                              Value
==================================  =======================================
synthesized cells                   66,697
placed cells                        75,853 (registers 12,252)
die                                 212.112 x 132.570 um
utilization                         53.4% (cells, taps and macros over core)
worst setup slack                   +19.4 ps (func, SS)
worst hold slack                    +7.3 ps (every mode, FF)
clock latency, skew, slew           296.1 ps, 69.1 ps, 30.6 ps
power (workload window)             158.4 mW, of which macros 98.8
static drop                         VDD 2.12%, VSS 2.09% (limit 2.4%)
DRC judged markers, router          0, 0 (62 of 308 windows sampled)
coverage, lines and branches        100%, 100%
mutants, all and control            27 of 30, 18 of 20
bench latency, symbol cycles        174, 34
==================================  =======================================

The worst setup path is inside a rotator of the pass-1 engine
(``g_rotate[3].u_rotate.rr[2]`` to ``v_re[17]``). The five surviving
mutants are listed in the README with the reason each survives.

3 Own checks
============

The equivalence check stopped in this run at its first step:
``scan_lockup_11 reaches rebuffer4845/A, not a scan input``. Repair had put
an inverter between a lockup latch and the next scan input, and the script
followed only buffers. The next commit lets it follow inverters too, and
``make equivalence`` on the same build then passed (RTL, synthesized and
placed netlists equivalent, 60 s). The other own checks passed in the run.

==========================  ==============================================
Check                       Result
==========================  ==============================================
four-state reset check      no control output unknown after any reset
scan shift simulation       16 chains, 24,544 bits; a swapped SI caught
clock check, SS and FF      insertion 340.7 and 204.7 ps, skew 31.3 and
                            22.6 ps, stagger 4.88 and 4.93 ns
SLVT share, hold buffers    12.4% of cells, 4.2% of cell area
floorplan check             utilization 56.6%, chains 765 to 766
shift IR at 1.25 times      VDD 0.174%, VSS 0.139% (limit 3%)
==========================  ==============================================

4 Not checked
=============

Timing and power of paths through the register-file macros rest on the
kit's typical-only views with a 10% derate, so they are estimates. The DRC
deck sampled 62 of the die's 308 windows. The kit has no antenna rules.

5 Confirming run
================

``make THREADS=8 signoff SIGNOFF_ARGS=--record`` ran again in a fresh clone
of commit 2ca6295, which differs from 7b3ec0d in the equivalence script and
in documents only. It gave SIGNOFF PASS with the same recorded figures, to
the last digit, and OWN CHECKS PASS, the equivalence check included, in
20 min 54 s (run signoff-03 in the run table).
