.. ============================================================================
.. release-1.0.rst    release 1.0 of the dmttx block
.. ============================================================================

=============================================
release-1.0: sign-off of the release commit
=============================================

1 Run
=====

Release 1.0 is commit 003805b (tag ``v1.0``). In a fresh clone of that
commit, with an empty build folder, two runs followed each other at 8
threads:

- ``make THREADS=8 signoff``, which rebuilt the design from the RTL to the
  GDS and the views, ran the sign-off command and the own checks (run
  signoff-07, 23 min 54 s), and
- ``signoff run signoff/dmttx.toml --release -j 8 --out
  build/signoff/release`` on the same build (14 min 50 s).

In the same commit, ``make THREADS=4 POINTS=4 placed_def`` built the
four-point derivative through placement without error.

The same pair of runs had passed on commit 471d573 (run signoff-06, 19 min
57 s, and a release run of 14 min 4 s), with the same verdicts and figures.
The extra run ``meetings`` was added after that, so the release moved to
003805b, whose RTL, constraints and flow are those of 471d573.

2 Verdicts
==========

Both runs gave SIGNOFF PASS with nothing open. The record check compared
every main figure with ``runs/signoff.csv`` of run signoff-05 and found them
equal, and every figure of the sign-off report but the simulator's run time
was the same as in signoff-05 to the last digit. The own checks of
signoff-07 all passed.

.. code-block:: text

   make signoff
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dmttx: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults
   OWN CHECKS PASS

   signoff run --release
   PASS  coverage     5 of 5 items passed, 445 s
   PASS  mutants      2 of 2 items passed, 784 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dmttx: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults

A release counts the design's own bench alone, without the extra bench
``scan_clocks``. The following table gives the figures that differ for that
reason.

==============================  ====================  ====================
Figure                          signoff-07            release
==============================  ====================  ====================
line coverage                   100%                  99.8% (1,134 of
                                                      1,136)
branch coverage                 100%                  99.8% (482 of 483)
mutants, all                    30 of 30              28 of 30
mutants, control                19 of 20              19 of 20
==============================  ====================  ====================

The two lines and the branch left out at the release are the shift-phase
step of the clock control, which only scan shift reaches. The two mutants
left at the release are the scan mutants that ``scan_clocks`` catches, and
the control survivor is the equivalent mapper mutant of the README. The
extra runs ``scan_clocks`` and ``meetings`` are not counted at a release.

3 Figures
=========

The figures are those of run signoff-05 (its record and the README's target
table): setup +28.6 ps and hold +9.9 ps over all modes and corners,
insertion 336.4 ps and skew 36.6 ps at SS, drop 1.72% (VDD) and 2.05% (VSS)
against 2.4%, 51,128 synthesized cells, a latency of 306 cycles and 68
cycles a symbol.

4 Not checked
=============

As in signoff-05, the macros' timing and power rest on typical-only views
with a 10% derate, the DRC deck sampled 52 of 260 windows, and the kit has
no antenna rules. The model comparison (views-02) and the bump study
(ir-02) ran on the database of signoff-05, which the release reproduced,
and were not repeated here.
