.. ============================================================================
.. signoff-15.rst    four-point sign-off with spare cells, recorded
.. ============================================================================

==================================================
signoff-15: sign-off at POINTS = 4 with the spares
==================================================

1 Run
=====

``make POINTS=4 THREADS=8 signoff SIGNOFF_ARGS=--record`` in a work tree of
commit e9cd868, on the layout that the flow had built from the same flow
scripts. The run renewed the derivative's rows of ``runs/signoff.csv``
(commit a4be5b8). The flow placed 1,556 spare cells in 64 clusters
(181.8 um2, 1.74% of the standard cells, floorplan document section 6).
The work tree lay outside the folder that holds the lock, so the lock check
was not applicable in this run. The release runs compared it.

2 Result
========

The verdict was SIGNOFF PASS, with the record check not applicable because
the run wrote the figures, and the own checks passed.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 3352 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dmttx4: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
   levels, faults, record
   OWN CHECKS PASS

3 Before and after
==================

The following table compares the derivative before the spares (release
1.2, run signoff-12, and for the slack at each corner a rebuild of commit
eafc6da timed by ``signoff run --only slack``) with this run. Slack is of
mode func.

==================================  ====================  ====================
Figure                              release 1.2           signoff-15
==================================  ====================  ====================
setup slack, SS and FF              +29.3, +273.5 ps      +21.3, +257.3 ps
hold slack, SS and FF               +23.2, +8.5 ps        +23.1, +7.95 ps
core insertion, SS and FF           314.0, 199.0 ps       314.95, 196.6 ps
core skew, SS and FF                36.6, 27.8 ps         32.3, 25.25 ps
shift stagger, SS and FF            4.91, 4.94 ns         4.90, 4.94 ns
drop, workload, VDD and VSS         2.11%, 2.11%          2.12%, 2.11%
drop, shift at 1.25 times           0.165%, 0.153%        0.175%, 0.153%
SLVT share of cells                 8.6%                  9.0%
hold buffers, share of cell area    4.4%                  4.4%
scan chains                         765 to 766 cells      765 to 766 cells
placed cells                        75,761                77,588
cell area                           11,097.8 um2          11,291.1 um2
power, workload at TT               158.0 mW              158.3 mW
wire length                         376,990 um            377,485 um
==================================  ====================  ====================

The recorded figures moved as follows.

- Cell area rose by 193 um2, almost all of it the 182 um2 of spares.
- Power rose by 0.3 mW. The 148 spare flops load the clock tree (clock
  power 8.52 mW) and the spares add leakage.
- Wire length rose by 0.1%.
- Hold slack at FF fell by 0.6 ps to +7.95 ps, on a scan shift path inside
  a pass-1 twiddle multiplier (``g_twiddle[2].u_cmul.k_diff[2]`` to
  ``imag_high[3]/SI``), with no spare on it.
- Setup slack fell by 8.0 ps to +21.3 ps. The worst path is now a pass-1
  twiddle multiplier path (``g_twiddle[2].u_cmul.k_diff[3]`` to
  ``imag_low[24]``), whose end flop stands 2.4 um from a cluster. No spare
  is on it. The same endpoint had 45.6 ps before (worst path then inside a
  pass-1 rotator, ``g_rotate[2]``). Timed alone at SS in both layouts, the
  worst path to it starts at ``k_diff[2]`` before and ``k_diff[3]`` now and
  then runs through the same 18 cells, whose delays match within 2 ps
  except where the threshold voltage differs. It lost 16 ps in the data
  path because timing repair left its last full adder
  (``_105421_``) in RVT, where before it was LVT, and made one AND2 LVT
  instead of SLVT, and 7 ps because its launch flop's clock leaf arrives
  later. Repair stops at its 5 ps margin and chose other cells to swap on
  the changed placement. The loss is a repair choice, not a spare on or
  beside the path, so nothing was moved and the repair settings stay.

The SLVT share rose from 8.6% to 9.0% and the shift drop on VDD from
0.165% to 0.175%, both far inside their limits.

4 Not checked
=============

The limits of run signoff-12 apply unchanged. The clock power before the
spares was not measured, because the rebuild of release 1.2 was timed
only.
