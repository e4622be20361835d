.. ============================================================================
.. release-1.2.rst    release 1.2, both sizes signed off
.. ============================================================================

=============================================
release-1.2: sign-off of the release commit
=============================================

1 Runs
======

Release 1.2 is commit eafc6da (tag ``v1.2``). Two fresh clones of that
commit, each with an empty build folder, ran at 8 threads, one for each
size. In each, ``make signoff`` rebuilt the design from the RTL to the GDS
and the views, ran the sign-off command and the own checks, and
``signoff run --release -j 8 --out build/signoff/NAME_release`` followed on
the same build. The runs overlapped in part.

========================================================  ==================  ======
Command                                                   Time                Exit
========================================================  ==================  ======
``make POINTS=4 THREADS=8 signoff`` (run signoff-12)      31 min 48 s         0
``signoff run signoff/dmttx4.toml --release``             about 25 min        0
``make THREADS=8 signoff`` (run signoff-13)               5 min 39 s flow,    0
                                                          17 min 15 s after
``signoff run signoff/dmttx.toml --release``              about 17 min        0
========================================================  ==================  ======

2 The derivative dmttx4
=======================

Both runs gave SIGNOFF PASS with nothing open, and the own checks passed.
Every figure of the derivative's rows in ``runs/signoff.csv`` came out equal
to the recorded one, so the rows were not renewed.

.. code-block:: text

   make POINTS=4 signoff
   PASS  coverage     5 of 5 items passed, 533 s
   PASS  mutants      2 of 2 items passed, 898 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dmttx4: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults
   OWN CHECKS PASS

   signoff run --release
   PASS  coverage     5 of 5 items passed, 320 s
   PASS  mutants      2 of 2 items passed, 903 s
   PASS  rtl          7 of 7 items passed, 1486 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dmttx4: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

The release counts the design's own bench alone: 99.8% of lines and
branches, 28 of 30 mutants and 19 of 20 control mutants. The survivors are
the two scan mutants that only the extra run ``scan_clocks`` catches and the
equivalent mapper mutant, as for the block.

3 The block dmttx
=================

Both runs gave SIGNOFF PASS with nothing open, and the own checks passed.
Every figure of ``runs/signoff.csv`` came out equal to the recorded one, and
the clock check repeated insertion 336.4 and 203.8 ps and skew 36.6 and
31.1 ps at SS and FF. The block therefore reproduces release 1.0 and run
signoff-05.

.. code-block:: text

   make signoff
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dmttx: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults
   OWN CHECKS PASS

   signoff run --release
   PASS  coverage     5 of 5 items passed, 315 s
   PASS  mutants      2 of 2 items passed, 573 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dmttx: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

At the release the design's own bench covered 1,149 of 1,151 lines and 492
of 493 branches (the uncovered ones are in the shift-phase logic of the
clock control, which ``scan_clocks`` reaches), and caught 28 of 30 and 19 of
20 mutants, as in release 1.1.

4 CI
====

``HOME= bash .ci/run`` in a fresh clone of the release commit passed all 18
steps in 10 min 39 s (``18 passed, 0 failed``, CI PASS), beside the block's
release run. The new steps are the case generator's tests and the coverage
and mutant checks of dmttx4, which run ``meetings4``. With ``PATH`` cut to
``/usr/bin:/bin`` the same command printed ``1 passed, 17 failed`` and
exited with status 1.

5 What is released
==================

Signed off: the block dmttx and the derivative dmttx4, each in func, shift
and capture at SS, TT and FF, with their hand-off views (``make views`` and
``make POINTS=4 views``). Listed open: the known limits of the README's
status section.
