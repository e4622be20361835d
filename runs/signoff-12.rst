.. ============================================================================
.. signoff-12.rst    dmttx4 signed off with its meeting case
.. ============================================================================

=============================================
signoff-12: full sign-off at POINTS = 4
=============================================

1 Run
=====

``make POINTS=4 THREADS=8 signoff`` in a fresh clone of commit eafc6da with
an empty build folder. Against run signoff-10 that commit holds the RTL
change of review finding F12 (schedule assertions from the first reset on),
the synthesis reading of the RTL with assertions dropped, the meeting case
``meetings4`` as the derivative's extra run (run meetings-02), and an empty
``signoff/pending``. The target took 31 min 48 s at 8 threads, beside the
flow of run signoff-13.

2 Sign-off
==========

The verdict was SIGNOFF PASS, and the record check found every figure of
the derivative's rows in ``runs/signoff.csv`` unchanged:

.. code-block:: text

   PASS  coverage     5 of 5 items passed, 533 s
   PASS  gatesim      24 of 24 items passed, 672 s
   PASS  mutants      2 of 2 items passed, 898 s
   PASS  rtl          7 of 7 items passed, 1258 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dmttx4: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

The synthesized netlist is byte-identical to that of signoff-10, and the
figures equal those of signoff-10 to the last digit: 66,849 synthesized
cells, setup +29.263 ps, hold +8.527 ps, 158.01 mW, drop 2.11% on VDD and
VSS, 174 cycles of latency and 34 a symbol. The checks that failed in
signoff-10 now pass.

===============================  ==========================  ==========================
Check                            signoff-10                  signoff-12
===============================  ==========================  ==========================
coverage, lines and branches     open (``meetings`` fails)   100%, 100%
mutants, all and control         open (``meetings`` fails)   30 of 30, 19 of 20
by the design's own bench        99.8%, 28 of 30, 19 of 20   99.8%, 28 of 30, 19 of 20
===============================  ==========================  ==========================

The control survivor is the equivalent mapper mutant that the README
describes.

3 Own checks
============

The own checks passed (OWN CHECKS PASS). The equivalence check proved the
RTL, synthesized and placed netlists equal with scan held off and caught the
broken netlist of its self-test, the reset check passed, the scan shift
simulation checked 24,544 bits and caught a swapped scan input, and the clock
check repeated insertion 314.0 and 199.0 ps and skew 36.6 and 27.8 ps at SS
and FF, with stagger 4.91 and 4.94 ns, 8.6% SLVT and 4.4% hold buffers. The
floorplan check gave 56.7% utilization and chains of 765 to 766, and the
shift IR check 0.165% on VDD and 0.153% on VSS at 1.25 times.

4 Not checked
=============

The limits of run signoff-10 apply unchanged: typical-only macro views, the
DRC deck's sample of 62 of 308 windows, and 1,763 of 39,413 compare points
of the RTL comparison resting on random cycles.
