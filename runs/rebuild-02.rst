.. ============================================================================
.. rebuild-02.rst    revision C rebuilt from fresh clones
.. ============================================================================

=============================================
rebuild-02: revision C from fresh clones
=============================================

1 Runs
======

Each build was made from a fresh clone directly below the project's parent
folder, with an empty build folder, at 8 threads, two builds at a time:
dmttx and dmttx4 from commit 6685c0f, the grade and the compact build from
commit 4a7c923, which adds only run records to it. The four-point builds
ran ``make signoff SIGNOFF_ARGS=--release``; dmttx ran ``make signoff``,
since its open bench rows fail the release bars.

2 Results
=========

The following table gives each build's verdicts and its final DEF against
that of runs signoff-24 to signoff-27.

===========  ====================================  ================  ======================
Build        Sign-off command                      Own checks        DEF against the run
===========  ====================================  ================  ======================
dmttx        SIGNOFF OPEN (bench and two goals)    OWN CHECKS PASS   equal byte for byte
dmttx4       SIGNOFF PASS, release bars            OWN CHECKS PASS   equal byte for byte
dmttx4_1250  SIGNOFF PASS, release bars            OWN CHECKS PASS   equal byte for byte
dmttx4_c     SIGNOFF PASS, release bars            OWN CHECKS PASS   equal byte for byte
===========  ====================================  ================  ======================

From the sign-off reports:

.. code-block:: text

   SIGNOFF OPEN dmttx (not signed off): 27 passed; open: bench, goals; not applicable: frozen,
       antenna, rebuilt, levels, faults
   SIGNOFF PASS dmttx4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dmttx4_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dmttx4_c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock was compared at every build, and the record check found every
recorded figure within its tolerance. The dmttx layout of run signoff-24,
made with the flow before commit d571c21, is therefore the one that the
committed flow builds. At dmttx the bench check failed as in run record
function-01, and the bench runs in the simulator passed among the own
checks.
