.. ============================================================================
.. release-2.1.rst    release 2.1, the 1.25 GHz grade beside both sizes
.. ============================================================================

=============================================
release-2.1: sign-off of the release commit
=============================================

1 Runs
======

Release 2.1 is commit 73dbcd9. It adds the 1.25 GHz grade dmttx4_1250 of
the four-point build (run record signoff-22) beside dmttx and dmttx4 of
release 2.0. Three fresh clones of that commit, each with an empty build
folder, ran at 8 threads, one for each configuration, with no more than two
sign-off runs at a time. In each, ``make signoff`` rebuilt the design from
the RTL to the GDS and the views, ran the sign-off command and the own
checks, and ``signoff run CONFIG.toml --release`` followed on the same
build. The following table gives the commands in the order they ran, with
the configuration whose run went on beside each for most of its time.

=================================================================  ==========  ======  =========
Command                                                            Time        Exit    Beside
=================================================================  ==========  ======  =========
``make signoff`` (dmttx)                                           3,008 s     0       grade
``make POINTS=4 GRADE=1250 signoff``                               3,789 s     0       dmttx
``signoff run signoff/dmttx.toml --release -j 8``                  1,944 s     0       dmttx4
``make POINTS=4 signoff``                                          3,875 s     0       dmttx
``signoff run signoff/dmttx4_1250.toml --release -j 8``            3,395 s     0       dmttx4
``signoff run signoff/dmttx4.toml --release -j 8``                 3,117 s     0       grade
=================================================================  ==========  ======  =========

2 Layouts
=========

Each rebuilt layout is byte-identical to that of the run which recorded its
rows in ``runs/signoff.csv``, so neither the RTL nor what the flow builds
dmttx and dmttx4 from changed with the grade:

.. code-block:: text

   SHA-256 of 10_final.def                                            layout
   de7256a41b4d1ef84d45a0bf80e3e908b8f040ef383189541dd9eb8a4bece260   dmttx, as signoff-20
   173e326e08e3d3af09183f4c99a846c3b448378b3c720ca741604b7f4ce75adf   dmttx4, as signoff-21
   8b43084a9e3f77e6533237a6c3b8dbb5f89302f5b4349bd04f8a9b930d5adcce   dmttx4_1250, as signoff-22

The grade's rows of ``runs/signoff.csv`` were written by run signoff-22
with ``--record`` on the flow of this commit, committed in it, and compared
by the record check of the release runs.

3 Results
=========

Every ``make signoff`` gave SIGNOFF PASS (29 checks, record 19 of 19,
goals 5 of 5) and OWN CHECKS PASS: equivalence of the RTL, the synthesized
and the placed netlist, the four-state reset check, the scan shift
simulation of all 16 chains, the clock, floorplan, spare, shift IR and
scan-enable checks, the directed mute bench on the final netlist from
unknown values and from a random start, and at four points the pin check
against dmttx4's abstract of release 2.0. Every ``--release`` run gave
SIGNOFF PASS with nothing open. The figures equal those of runs signoff-20,
signoff-21 and signoff-22, which the README gives. The grade's extra runs
``mute4_1250`` and ``meetings4_1250`` ran at 0.8 ns in its coverage and
mutant checks and passed. The two four-point abstracts built from the
release commit are equal in outline and in all 224 pins
(``scripts/pin_compare.py``), and the two files differ only in their first
line.

4 Test command
==============

The test command ran alone on the machine, with an empty ``HOME``, on a fresh
clone of the release commit, first as it runs in CI, with the three builds'
lanes side by side at 5 threads each, and then with ``CI_LANES=serial``,
which runs the same steps one after another at the same thread count, to
time each step alone. Side by side, all 34 steps passed in 1,187 s
(19 min 47 s), within the aim of 20 minutes. The following table gives each
step's time in both runs.

============================================  ==========  ==========
Step                                          Beside      Alone
============================================  ==========  ==========
packages                                             2 s         3 s
model                                                1 s         2 s
case generator                                      20 s        34 s
dmttx4 design description                            0 s         0 s
dmttx4_1250 design description                       1 s         1 s
dmttx function                                     323 s       391 s
dmttx global placement                              42 s        46 s
dmttx equivalence                                  187 s       221 s
dmttx placed design                                  2 s         4 s
dmttx early sign-off                               317 s       414 s
dmttx floorplan check                               26 s        30 s
dmttx spare check                                    4 s         7 s
dmttx reset check                                    2 s         3 s
dmttx directed mute bench                           38 s        46 s
dmttx4 function                                    388 s       433 s
dmttx4 global placement                             46 s        68 s
dmttx4 equivalence                                 274 s       329 s
dmttx4 placed design                                 1 s         2 s
dmttx4 early sign-off                              381 s       506 s
dmttx4 floorplan check                              22 s        38 s
dmttx4 spare check                                   5 s         7 s
dmttx4 pin comparison                                2 s         3 s
dmttx4 reset check                                   1 s         3 s
dmttx4 directed mute bench                          33 s        40 s
dmttx4_1250 function                               412 s       438 s
dmttx4_1250 global placement                        54 s        55 s
dmttx4_1250 equivalence                            274 s       300 s
dmttx4_1250 placed design                            2 s         2 s
dmttx4_1250 early sign-off                         356 s       407 s
dmttx4_1250 floorplan check                         23 s        36 s
dmttx4_1250 spare check                              5 s         8 s
dmttx4_1250 pin comparison                           2 s         3 s
dmttx4_1250 reset check                              1 s         2 s
dmttx4_1250 directed mute bench                     34 s        42 s
============================================  ==========  ==========

Run one after another at the same 5 threads, the same steps took 3,926 s
(34 passed, 0 failed), so the side-by-side lanes save 2,739 s. The steps
add up to 3,281 s beside the other lanes and 3,926 s alone: every step of
20 s or more took 2 to 73% longer alone, on the same machine with nothing
else running. The cause was not looked into.
