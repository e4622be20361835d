.. ============================================================================
.. signoff-14.rst    two-point sign-off with spare cells, recorded
.. ============================================================================

==================================================
signoff-14: sign-off at POINTS = 2 with the spares
==================================================

1 Run
=====

``make THREADS=8 signoff SIGNOFF_ARGS=--record`` in the working copy of
commit e9cd868, on the layout that the flow had built there from the same
flow scripts. The run renewed the block's rows of ``runs/signoff.csv``
(commit a4be5b8), because the spares move the cell area, power, wire length
and slack. The flow placed 1,104 spare cells in 45 clusters (131.4 um2,
1.60% of the standard cells, floorplan document section 6).

2 Result
========

The verdict was SIGNOFF PASS, with the record check not applicable because
the run wrote the figures, and the own checks passed, the new spare check
among them.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 897 s
   PASS  routing      6 of 6 items passed, 1789 s
   PASS  drc          3 of 3 items passed, 2270 s
   PASS  rtl          7 of 7 items passed, 2759 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dmttx: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   SPARE CHECK PASS: every spare unmoved, unchanged, tied in its cluster and unloaded
   OWN CHECKS PASS

The sign-off command took the spares as they are: no entry was needed in
the configuration, the structure check listed nothing new, and the
equivalence and RTL checks passed with them in the final netlist. The
project's own equivalence check took 1,104 unused spares out of the placed
copy after finding each input tied or on a clock, and proved the rest
register by register.

3 Before and after
==================

The following table compares the block before the spares (release 1.2,
runs signoff-13 and, for the slack at each corner, a rebuild of commit
eafc6da timed by ``signoff run --only slack``, which repeated signoff-13's
worst setup and hold to the last digit) with this run. Slack is of mode
func. The clock, chain and shift IR figures come from the own checks.

==================================  ====================  ====================
Figure                              release 1.2           signoff-14
==================================  ====================  ====================
setup slack, SS and FF              +28.6, +261.1 ps      +35.2, +279.1 ps
hold slack, SS and FF               +24.8, +9.9 ps        +23.0, +8.7 ps
core insertion, SS and FF           336.4, 203.8 ps       331.7, 200.1 ps
core skew, SS and FF                36.6, 31.1 ps         32.3, 22.9 ps
shift stagger, SS and FF            4.87, 4.92 ns         4.90, 4.94 ns
drop, workload, VDD and VSS         1.72%, 2.05%          1.82%, 2.06%
drop, shift at 1.25 times           0.134%, 0.142%        0.161%, 0.172%
SLVT share of cells                 10.7%                 15.3%
hold buffers, share of cell area    5.0%                  5.5%
scan chains                         642 to 643 cells      642 to 643 cells
placed cells                        59,621                61,264
cell area                           8,810.6 um2           9,058.0 um2
power, workload at TT               139.9 mW              141.5 mW
wire length                         307,706 um            310,298 um
==================================  ====================  ====================

The recorded figures moved as follows.

- Cell area rose by 247 um2: 131 um2 of spares, about 56 um2 of repair
  buffers (496 um2 in all) and the rest in sizing. The spares are FIRM
  before legalization, so the cells that global placement put on the 45
  cluster sites, each about 4 by 2 um, move aside, and repair works on a
  different placement.
- Power rose by 1.6 mW, 1.2%. The 114 spare flops are clock-tree leaves
  and load the tree (clock power 7.48 mW), and the spares and the higher
  SLVT share add leakage (1.92 mW in all).
- Wire length rose by 0.8%, from the tie nets, the spare flops' clock
  leaves and the detours around the clusters.
- Setup slack rose by 6.6 ps. Its worst path, inside pass 1's second
  rotator (``u_rotate_second.ir[0]`` to ``v_im[17]``), holds no spare.
- Hold slack at FF fell by 1.3 ps to +8.7 ps. Its worst path is a scan
  shift path inside a pass-1 twiddle multiplier
  (``g_twiddle[1].u_cmul.k_re[3]`` to ``a_sum[20]/SI``), about 20 um from
  the nearest cluster, with no spare on or beside it. The loss comes from
  the changed placement, not from a spare on the path.

The SLVT share rose from 10.7% to 15.3% of cells, against a limit of 32%,
in the repair that follows the changed placement. The shift drop rose with
the spare flops, which shift with their group, and with the SLVT cells.
Both stay far inside their limits.

4 Not checked
=============

The limits of run signoff-13 apply unchanged. The clock power before the
spares was not measured, because the rebuild of release 1.2 was timed
only.
