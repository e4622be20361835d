.. ============================================================================
.. release-1.4.rst    release 1.4, the output mute at both sizes
.. ============================================================================

=============================================
release-1.4: sign-off of the release commit
=============================================

1 Runs
======

Release 1.4 is commit 3d6bbba (tag ``v1.4``). It adds the output mute at
both sizes, made in metal alone on the spares of the release 1.3 layouts
(specification section 11, run eco-02), with a sign-off configuration of its
own for each size. Two fresh clones of that commit, each with an empty build
folder, ran at 8 threads, one for each size, side by side. In each, ``make
signoff`` rebuilt the design from the RTL to the GDS and the views, ran the
sign-off command and the own checks on the release 1.3 layout of the size,
then made the change on it, wrote its views and ran the change's
configuration and its own checks. ``signoff run CONFIG_mute.toml --release
-j 8 --out build/signoff/CONFIG_mute_release`` followed on the same build,
started by a watcher once ``make signoff`` had ended, so that at most two
sign-off runs ran at the same time.

While the base sign-off ran, ``make POINTS=N THREADS=4 ECO=mute metal_eco
metal_eco_views`` built the change's layout, views and reference synthesis
in each clone with the same rules, ahead of the point where ``make
signoff`` needs them, which then found them up to date.

========================================================  ==================  ======
Command                                                   Time                Exit
========================================================  ==================  ======
``make THREADS=8 signoff``                                5,314 s             0
``signoff run signoff/dmttx_mute.toml --release``         2,228 s             0
``make POINTS=4 THREADS=8 signoff``                       6,987 s             0
``signoff run signoff/dmttx4_mute.toml --release``        2,944 s             0
========================================================  ==================  ======

CI (``HOME= bash .ci/run``, 27 steps) passed on commit b6f3285, whose CI
inputs are those of the release, in 1,840 s beside two sign-off runs.

2 Base layers
=============

Each rebuilt release 1.3 layout, the ``[frozen]`` start of its change, is
byte-identical to that of release 1.3, and each changed layout to that of
the recorded runs:

.. code-block:: text

   SHA-256 of 10_final.def                                            layout
   3361951ae122b49d126685b0c81eeb3897b116454e7ce781cda5dc1d713355b8   dmttx, as signoff-16 (and signoff-14)
   781167e9c602105e7d5f9bd554eebe2dd1cf7afb8956b512ab81611ea5999293   dmttx4, as signoff-17 (and signoff-15)
   d84406f34a7629ae6071931cd6860c50ead3593f3a53fe0773569186c44ec481   dmttx with the mute, as signoff-18
   38d3fbe41d2228299ec6605821336e71fad0056488611dcfbc171125d179cb54   dmttx4 with the mute, as signoff-19

3 Results
=========

Every sign-off run gave SIGNOFF PASS with nothing open, and every own check
passed. The record check found each figure equal to the rows of
``runs/signoff.csv``: those of runs signoff-14 and signoff-15 for the base
configurations, and those that runs signoff-18 and signoff-19 wrote for the
changes.

.. code-block:: text

   make signoff (two points)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dmttx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OWN CHECKS PASS
   PASS  frozen       10 of 10 items passed, 232 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dmttx_mute: 30 passed; not applicable: antenna, rebuilt, levels, faults
   MUTE CASES PASS: 17 cases written and compared
   OWN CHECKS PASS (mute)

   make POINTS=4 signoff
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dmttx4: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OWN CHECKS PASS
   PASS  frozen       10 of 10 items passed, 410 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dmttx4_mute: 30 passed; not applicable: antenna, rebuilt, levels, faults
   OWN CHECKS PASS (mute)

.. code-block:: text

   signoff run signoff/dmttx_mute.toml --release
   PASS  frozen       10 of 10 items passed, 348 s
   PASS  coverage     5 of 5 items passed, 1142 s
   PASS  mutants      2 of 2 items passed, 1741 s
   PASS  rtl          7 of 7 items passed, 2208 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dmttx_mute: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run signoff/dmttx4_mute.toml --release
   PASS  frozen       10 of 10 items passed, 337 s
   PASS  coverage     5 of 5 items passed, 1631 s
   PASS  mutants      2 of 2 items passed, 2195 s
   PASS  rtl          7 of 7 items passed, 2914 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dmttx4_mute: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks of each change were its equivalence against the patched
copy's synthesis (``EQUIVALENCE PASS``), the four-state reset check of the
patched RTL with no unknown control output after either reset or both
(``XCHECK PASS``, with its self-test caught), the scan shift check of the
changed netlist (16 chains), the clock, floorplan and shift IR checks of the
changed layout, and the case files written again from the patched model and
generator and compared byte for byte.

The release counts the design's own bench alone: 99.8% of lines and
branches, 28 of 30 mutants and 19 of 20 control mutants, with the same
survivors as release 1.3 (the two scan mutants that only ``scan_clocks``
catches, and the equivalent mapper mutant).

4 What is released
==================

Signed off: the block dmttx and the derivative dmttx4 with the output mute,
each in func, shift and capture at SS, TT and FF, with the base layers of
release 1.3 held by the ``[frozen]`` tables and the hand-off views of the
changed layouts. The release 1.3 layouts were signed off again in the same
runs. Listed open: the known limits in the README's status section, among
them the cases of the mute that the locked testbench cannot judge and the
scan coverage given up to the used spare flops.
