.. ============================================================================
.. release-2.0.rst    release 2.0, revision B at both sizes
.. ============================================================================

=============================================
release-2.0: sign-off of the release commit
=============================================

1 Runs
======

Release 2.0 is commit 1012ed1 (tag ``v2.0``), base-layer revision B at both
sizes: the output mute in the RTL and the register-file ports gated by
their requests (run record signoff-20). Two fresh clones of that commit,
each with an empty build folder, ran at 8 threads, one for each size, side
by side. In each, ``make signoff`` rebuilt the design from the RTL to the
GDS and the views, ran the sign-off command and the own checks, and
``signoff run CONFIG.toml --release`` followed on the same build, so that
at most two sign-off runs ran at the same time.

=============================================================  ==================  ======
Command                                                        Time                Exit
=============================================================  ==================  ======
``make signoff``                                               about 3,520 s       0
``signoff run signoff/dmttx.toml --release -j 8``              2,294 s             0
``make POINTS=4 signoff``                                      about 3,870 s       0
``signoff run signoff/dmttx4.toml --release -j 8``             2,733 s             0
=============================================================  ==================  ======

The times of ``make signoff`` are from the clone's start to the end of its
log, with the two sizes running side by side.

2 Layouts
=========

Each rebuilt layout is byte-identical to that of the run which recorded
its rows in ``runs/signoff.csv``:

.. code-block:: text

   SHA-256 of 10_final.def                                            layout
   de7256a41b4d1ef84d45a0bf80e3e908b8f040ef383189541dd9eb8a4bece260   dmttx, as signoff-20
   173e326e08e3d3af09183f4c99a846c3b448378b3c720ca741604b7f4ce75adf   dmttx4, as signoff-21

The rows moved with the new layouts. Runs signoff-20 and signoff-21 wrote
them with ``--record`` on commits whose flow inputs are those of the
release, the file was committed in the release commit, and the record
check of the release runs compared every figure with it.

3 Results
=========

Both sign-off runs gave SIGNOFF PASS (29 checks, record 19 of 19, goals 5
of 5), and both own checks OWN CHECKS PASS: equivalence of the RTL, the
synthesized and the placed netlist, the four-state reset check, the scan
shift simulation of all 16 chains, the clock, floorplan, spare and shift
IR checks, and the directed mute bench on the final netlist from unknown
values and from a random start. Both ``--release`` runs gave SIGNOFF PASS
with nothing open. The figures equal those of runs signoff-20 and
signoff-21, which the README gives.

The test command (``HOME= bash .ci/run``) ran alone afterwards, on a fresh
clone of commit 571ee28, whose CI inputs are those of the release: 22 steps
passed in 1,554 s. That misses the aim of 20 minutes. The log gives no time
for each step, so which steps take most of it was not measured.

4 Release 1.4 from its tag
==========================

A fresh clone checked out at ``v1.4`` ran ``make`` (488 s) and ``make
ECO=mute metal_eco`` (85 s) at two points. The release 1.3 layout that the
mute was made on came out byte-identical to that of release 1.4 (DEF
SHA-256 3361951a...55b8), and so did the changed layout with the mute
(d84406f3...c481). The sign-off runs of ``make signoff`` at that tag and
the four-point build were not run again for this release; release 1.4's
own record gives them from fresh clones of its commit.
