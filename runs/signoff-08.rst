.. ============================================================================
.. signoff-08.rst    two-point sign-off with the size taken from a define
.. ============================================================================

=============================================
signoff-08: full sign-off at POINTS = 2
=============================================

1 Run
=====

``make THREADS=8 signoff`` in a fresh clone of commit 231be31 with an empty
build folder. That commit makes the package take its built size from the
define ``DMTTX_POINTS`` (2 when it is not defined), so that the derivative
dmttx4 can share the sources, and splits the sign-off configuration into the
block's own part and a part shared with dmttx4. The run shows whether the
block still reproduces its release 1.0 sign-off. The target took 17 min 47 s
at 8 threads, beside other runs.

2 Result
========

The verdict was SIGNOFF PASS, with the record check against the block's
rows in ``runs/signoff.csv``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 669 s
   PASS  rtl          7 of 7 items passed, 827 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dmttx: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

Every recorded figure equals that of runs signoff-05 and signoff-07 to the
last digit: 51,128 synthesized cells, setup +28.566 ps, hold +9.913 ps,
139.893 mW, 306 cycles of latency and 68 a symbol, cell area 8,810.56 um2.
The own checks passed (OWN CHECKS PASS) with the clock check's figures of
signoff-05: insertion 336.4 and 203.8 ps, skew 36.6 and 31.1 ps, stagger
4.87 and 4.92 ns, SLVT 10.7%, hold buffers 5.0%.

3 Not checked
=============

The limits of run signoff-05 apply unchanged (typical-only macro views, DRC
sampled in 52 of 260 windows, 1,204 compare points of the RTL comparison on
random cycles).
