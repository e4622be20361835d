.. ============================================================================
.. signoff-13.rst    two-point sign-off after the assertion change
.. ============================================================================

=============================================
signoff-13: full sign-off at POINTS = 2
=============================================

1 Run
=====

``make THREADS=8 signoff`` in a fresh clone of commit eafc6da with an empty
build folder, to show that the block still reproduces release 1.0 after the
schedule assertions were made to hold from the first reset on (review
finding F12) and the meeting run moved into the block's own configuration.
The flow took 5 min 39 s beside run signoff-12, and the sign-off command
and own checks 17 min 15 s beside that run's own checks and release run.

2 Result
========

The verdict was SIGNOFF PASS, and the own checks passed:

.. code-block:: text

   PASS  coverage     5 of 5 items passed, 363 s
   PASS  mutants      2 of 2 items passed, 800 s
   PASS  rtl          7 of 7 items passed, 903 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dmttx: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults
   OWN CHECKS PASS

The synthesized netlist is byte-identical to that of release 1.1, and every
recorded figure equals those of runs signoff-05 and signoff-08 to the last
digit: 51,128 synthesized cells, setup +28.566 ps, hold +9.913 ps,
139.89 mW, drop 1.72% on VDD and 2.05% on VSS, 306 cycles of latency and
68 a symbol. The clock check repeated insertion 336.4 and 203.8 ps, skew
36.6 and 31.1 ps, stagger 4.87 and 4.92 ns, 10.7% SLVT and 5.0% hold
buffers. Coverage was 100% of lines and branches and 30 of 30 and 19 of 20
mutants were caught with the extra runs (99.8%, 28 of 30 and 19 of 20 by the
design's own bench).

3 Not checked
=============

The limits of run signoff-05 apply unchanged. Of the RTL comparison's
33,425 compare points, 1,201 rest on random cycles, against 1,204 in run
signoff-05.
