.. ============================================================================
.. release-2.2.rst    release 2.2, the compact build beside the three builds
.. ============================================================================

=============================================
release-2.2: sign-off of the release commit
=============================================

1 Runs
======

Release 2.2 is commit 2077ad3. It adds the compact build dmttx4_c (run
record signoff-23) beside dmttx, dmttx4 and the grade dmttx4_1250 of
release 2.1. Four fresh clones of that commit, each with an empty build
folder, ran at 8 threads, one for each configuration, with no more than two
sign-off runs at a time. In each, ``make signoff SIGNOFF_ARGS=--release``
rebuilt the design from the RTL to the GDS and the views, ran the sign-off
command with ``--release`` (``signoff run CONFIG.toml -j 8 --release``)
and then the own checks. Release 2.1 ran ``make signoff`` and a separate
``--release`` run on the same build; this release ran the release bars in
the make call's own sign-off run, which halves the time, so each
configuration has one sign-off run, and its SIGNOFF PASS is that of a
``--release`` run. The following table gives the commands in the order they
started, with the configuration whose run went on beside each for most of
its time.

==========================================================================  ==========  ======  =========
Command                                                                     Time        Exit    Beside
==========================================================================  ==========  ======  =========
``make POINTS=2 signoff SIGNOFF_ARGS=--release`` (dmttx)                    2,727 s     0       dmttx4
``make POINTS=4 signoff SIGNOFF_ARGS=--release`` (dmttx4)                   3,071 s     0       dmttx
``make POINTS=4 OUTLINE=c signoff SIGNOFF_ARGS=--release`` (dmttx4_c)       4,004 s     0       grade
``make POINTS=4 GRADE=1250 signoff SIGNOFF_ARGS=--release`` (grade)         3,989 s     0       dmttx4_c
==========================================================================  ==========  ======  =========

The clones of dmttx and dmttx4 stood in a folder whose parent holds no
locked files, so their sign-off runs found nothing to compare for the lock
(``N/A lock``). ``signoff run signoff/CONFIG.toml --only lock`` on a clone of
2077ad3 beside the locked files then passed for both (3 of 3 items each).
The clones of the grade and the compact build stood beside the locked
files, and their runs compared the lock. Two first starts of those two
clones were stopped within six minutes, before their sign-off runs, to
move them there.

2 Layouts
=========

Each rebuilt layout is byte-identical to that of the run which recorded its
rows in ``runs/signoff.csv``, so the shared flow's changes for the compact
build (outline key, bump origin, pin moves) did not move the released
layouts:

.. code-block:: text

   SHA-256 of 10_final.def                                            layout
   de7256a41b4d1ef84d45a0bf80e3e908b8f040ef383189541dd9eb8a4bece260   dmttx, as signoff-20
   173e326e08e3d3af09183f4c99a846c3b448378b3c720ca741604b7f4ce75adf   dmttx4, as signoff-21
   8b43084a9e3f77e6533237a6c3b8dbb5f89302f5b4349bd04f8a9b930d5adcce   dmttx4_1250, as signoff-22
   61473b4926f2c33ca04c49d5a3f0a25cc497f423945d56ddb4c3662780410c3f   dmttx4_c, as signoff-23

The compact build's rows of ``runs/signoff.csv`` were written by run
signoff-23 with ``--record`` on the flow of this commit, committed in it,
and compared by the record check of its release run.

3 Results
=========

Every make call gave SIGNOFF PASS with the release bars and OWN CHECKS
PASS: 28 checks at dmttx and dmttx4, whose lock was compared apart, and 29
at the grade and the compact build, with the record at 19 of 19 items and
goals 5 of 5. The own checks were equivalence of the RTL, the synthesized
and the placed netlist, the four-state reset check, the scan shift
simulation of all 16 chains, the clock, floorplan, spare, shift IR and
scan-enable checks, the directed mute bench on the final netlist from
unknown values and from a random start, and at four points the pin check
against dmttx4's abstract of release 2.0 (the pin-order check for the
compact build). The figures equal those of runs signoff-20 to signoff-23,
which the README gives.

.. code-block:: text

   SIGNOFF PASS dmttx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dmttx4: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dmttx4_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dmttx4_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OWN CHECKS PASS (each of the four)

4 Test command
==============

The test command ran alone on the machine, with an empty ``HOME``, on a
fresh clone of commit 80439f5, which holds the release commit's CI script,
flow and configurations and this record's first text. The four lanes ran
side by side at 3 threads (dmttx) and 4 (each four-point build). All 45
steps passed in 1,750 s (29 min 10 s), 9 minutes over the aim of 20
minutes, against 1,187 s for release 2.1's three lanes at 5 threads. The
following table gives each step's time.

============================================  ==========
Step                                          Time
============================================  ==========
packages                                             3 s
model                                                2 s
case generator                                      34 s
design descriptions (three)                          1 s
dmttx function                                     740 s
dmttx global placement                              66 s
dmttx equivalence                                  243 s
dmttx early sign-off                               576 s
dmttx four short checks                             83 s
dmttx4 function                                    599 s
dmttx4 global placement                             76 s
dmttx4 equivalence                                 359 s
dmttx4 early sign-off                              527 s
dmttx4 five short checks                           103 s
dmttx4_1250 function                               659 s
dmttx4_1250 global placement                        67 s
dmttx4_1250 equivalence                            370 s
dmttx4_1250 early sign-off                         499 s
dmttx4_1250 five short checks                      105 s
dmttx4_c function                                  603 s
dmttx4_c global placement                           69 s
dmttx4_c equivalence                               387 s
dmttx4_c early sign-off                            484 s
dmttx4_c five short checks                         106 s
============================================  ==========

The short checks are the floorplan, spare, pin (pin order for the compact
build; none for dmttx) and reset checks and the directed mute bench. The
placed-design steps took 1 or 2 s each and are left out of the table.
Each lane took 1,650 to 1,710 s. The function runs, early sign-off and
equivalence take 1.3 to 1.9 times their release 2.1 times, since four lanes
share 15 cores. No other split of the threads, and no serial run, was
measured for this release, so the miss stands as found.
