.. ============================================================================
.. release-1.1.rst    release 1.1, the block and the derivative dmttx4
.. ============================================================================

=============================================
release-1.1: sign-off of the release commit
=============================================

1 Runs
======

Release 1.1 is commit 8dd8cff (tag ``v1.1``). Two fresh clones of that
commit, each with an empty build folder, ran side by side at 8 threads, one
for each size. In each, ``make signoff`` rebuilt the design from the RTL to
the GDS and the views, ran the sign-off command and the own checks, and
``signoff run --release -j 8 --out build/signoff/release`` followed on the
same build.

========================================================  ============  ======
Command                                                   Time          Exit
========================================================  ============  ======
``make THREADS=8 signoff``                                29 min 36 s   0
``signoff run signoff/dmttx.toml --release``              19 min 49 s   0
``make POINTS=4 THREADS=8 signoff``                       37 min 30 s   0
``signoff run signoff/dmttx4.toml --release``             23 min 26 s   1
========================================================  ============  ======

2 The block dmttx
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
   PASS  coverage     5 of 5 items passed, 760 s
   PASS  mutants      2 of 2 items passed, 988 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dmttx: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

The release counts the design's own bench alone: 99.8% of lines and
branches, 28 of 30 mutants and 19 of 20 control mutants, as in release 1.0.
The survivors are the two scan mutants that only the extra run
``scan_clocks`` catches and the equivalent mapper mutant.

3 The derivative dmttx4
=======================

``make POINTS=4 signoff`` gave SIGNOFF OPEN, with every check passed except
coverage and mutants, which stand open on their rows in ``signoff/pending``,
and the own checks passed. Every figure equalled those of run signoff-10,
whose rows ``runs/signoff.csv`` holds, and the clock check repeated
insertion 314.0 and 199.0 ps at SS and FF.

.. code-block:: text

   make POINTS=4 signoff
   OPEN  coverage     1 of 2 items passed, 850 s
   OPEN  mutants      0 of 1 items passed, 916 s
   SIGNOFF OPEN dmttx4 (not signed off): 27 passed; open: coverage,
   mutants; not applicable: frozen, antenna, rebuilt, levels, faults
   OWN CHECKS PASS

The release run gave SIGNOFF FAIL:

.. code-block:: text

   FAIL  coverage     5 of 6 items passed, 513 s
           fail pending/run: nothing fails under the pending row
           dmttx4:coverage:run: remove the row
   FAIL  mutants      2 of 3 items passed, 1184 s
           fail pending/run: nothing fails under the pending row
           dmttx4:mutants:run: remove the row
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL dmttx4 (not signed off): 27 passed; failed: coverage,
   mutants; not applicable: frozen, antenna, rebuilt, levels, faults

A release does not run the extra bench ``meetings``, so the failure that
the two pending rows list does not occur there, and the sign-off command
fails each row for covering nothing. Without the rows the run outside a
release would fail instead. Every item of both checks but those two passed
at the release: 99.8% of lines and branches, 28 of 30 mutants and 19 of 20
control mutants by the design's own bench, the same survivors as the
block's. The derivative is therefore not signed off in this release, and
its only open cause is the locked case of ``meetings`` (run meetings-01,
review finding F11).

4 What is released
==================

Signed off: the block dmttx in func, shift and capture at SS, TT and FF,
with its hand-off views. Released as built and not signed off: the
derivative dmttx4, with the same views from ``make POINTS=4 views``, whose
figures the README's second target table gives. Listed open: the two rows
of dmttx4 and the known limits of the README's status section.
