.. ============================================================================
.. release-1.3.rst    release 1.3, both sizes with spare cells
.. ============================================================================

=============================================
release-1.3: sign-off of the release commit
=============================================

1 Runs
======

Release 1.3 is commit a4be5b8 (tag ``v1.3``). It adds spare cells in the
base layers at both sizes, the metal-only ECO stage and its base-layer
check, and no functional change. Fresh clones of that commit, each with an
empty build folder, ran at 8 threads, one for each size. In each,
``make signoff`` rebuilt the design from the RTL to the GDS and the views,
ran the sign-off command and the own checks, and
``signoff run --release -j 8 --out build/signoff/NAME_release`` followed on
the same build. The runs overlapped in part.

The first two-point clone did not finish. Its sign-off command was killed
by the kernel for want of memory at 10:50, while the four-point run, the
ECO trial's route and GDS merges and its equivalence check ran beside it,
after placement, grid, structure and design had passed. Its own checks
passed. A second fresh clone (run signoff-16) repeated the whole command.
The first clone's layout served the ECO trial (run eco-01). Its DEF is
identical to that of signoff-16.

========================================================  ==================  ======
Command                                                   Time                Exit
========================================================  ==================  ======
``make POINTS=4 THREADS=8 signoff`` (run signoff-17)      about 89 min        0
``signoff run signoff/dmttx4.toml --release``             about 52 min        0
``make THREADS=8 signoff``, first clone                   killed (memory)     2
``make THREADS=8 signoff`` (run signoff-16)               about 71 min        0
``signoff run signoff/dmttx.toml --release``              about 49 min        0     
========================================================  ==================  ======

The times are long because up to three sign-off runs, the ECO trial and CI
shared the machine.

2 The derivative dmttx4
=======================

Both runs gave SIGNOFF PASS with nothing open, and the own checks passed,
the spare check among them. The record check found every figure equal to
the rows that run signoff-15 wrote; the figures of the two runs differ in
nothing but the simulator's run time.

.. code-block:: text

   make POINTS=4 signoff
   PASS  coverage     5 of 5 items passed, 1141 s
   PASS  gatesim      24 of 24 items passed, 2336 s
   PASS  mutants      2 of 2 items passed, 2658 s
   PASS  rtl          7 of 7 items passed, 3425 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dmttx4: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults
   OWN CHECKS PASS

   signoff run --release
   PASS  lock         3 of 3 items passed, 1 s
   PASS  coverage     5 of 5 items passed, 2024 s
   PASS  rtl          7 of 7 items passed, 2926 s
   PASS  mutants      2 of 2 items passed, 3114 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dmttx4: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

The release counts the design's own bench alone: 99.8% of lines and
branches, 28 of 30 mutants and 19 of 20 control mutants, the same survivors
as in release 1.2 (the two scan mutants that only ``scan_clocks`` catches
and the equivalent mapper mutant).

3 The block dmttx
=================

Both runs gave SIGNOFF PASS with nothing open, and the own checks passed.
The record check found every figure equal to the rows that run signoff-14
wrote; again only the simulator's run time differs.

.. code-block:: text

   make signoff
   PASS  coverage     5 of 5 items passed, 1704 s
   PASS  gatesim      24 of 24 items passed, 1986 s
   PASS  mutants      2 of 2 items passed, 2199 s
   PASS  rtl          7 of 7 items passed, 2568 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dmttx: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults
   OWN CHECKS PASS

   signoff run --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  coverage     5 of 5 items passed, 2251 s
   PASS  mutants      2 of 2 items passed, 2572 s
   PASS  rtl          7 of 7 items passed, 2910 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dmttx: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

By the design's own bench, which the release counts, coverage is 99.8% of
lines and branches, and 28 of 30 mutants and 19 of 20 control mutants are
caught, as in release 1.2.

4 Layout
========

Both layouts are those of the recorded runs: the DEF of signoff-16 is
byte-identical to that of signoff-14, and that of signoff-17 to that of
signoff-15. The pictures in ``runs/final.png`` and ``runs/final4.png``
come from them, with the spare clusters in black. Runs signoff-14 and
signoff-15 give the figures before and after the spares and read the paths
whose slack fell.

5 CI
====

``HOME= bash .ci/run`` in a fresh clone of commit a4be5b8 passed all 21
steps (``21 passed, 0 failed``, ``CI PASS``) in 42 min 25 s, beside both
release runs and the ECO trial's sign-off. The three new steps ran the
base-layer check's cases and the spare check on the placed design at both
sizes. A first CI run on the same commit was stopped by hand during the
dmttx4 steps, with every step before them passed, to keep the machine's
memory for the release runs.
