.. ============================================================================
.. signoff-24.rst    sign-off of revision C at the four builds
.. ============================================================================

=========================================================
signoff-24 to signoff-27: revision C at the four builds
=========================================================

1 Runs
======

Each build was laid out again from synthesis in the working copy, at 8
threads, with the RTL of commit 8dc8a4b (revision C):

=============  ===========  ==========================================================
Run            Build        How
=============  ===========  ==========================================================
signoff-24     dmttx        ``make signoff``, then ``signoff run signoff/dmttx.toml
                            --record`` on that layout with the configuration of commit
                            a0351ea
signoff-25     dmttx4       ``make POINTS=4 signoff SIGNOFF_ARGS=--record``
signoff-26     dmttx4_1250  ``make POINTS=4 GRADE=1250 signoff SIGNOFF_ARGS=--record``
signoff-27     dmttx4_c     ``make POINTS=4 OUTLINE=c signoff SIGNOFF_ARGS=--record``
=============  ===========  ==========================================================

The four-point runs used the flow of commit d571c21. The dmttx layout was
made with the flow before it, whose changes (section 2) do nothing at two
points. dmttx4, the grade and the compact build gave SIGNOFF PASS (28
checks). dmttx gave SIGNOFF OPEN: 26 checks passed, and the bench check and
the goals that read its figures are open (run record function-01). The own
checks passed at every build. The rows of ``runs/signoff.csv`` are those of
these runs.

2 Findings of the first runs
============================

The first layouts of the four-point builds, made with the flow of revision
B, gave three faults, each mended before the runs above:

- dmttx4's pins are placed by the placer from the netlist, and with the new
  netlist 184 pin shapes stood elsewhere than in dmttx4's abstract of
  release 2.0 (``PIN COMPARE FAIL: 184 differences``). Every four-point
  build now places its pins from that abstract's table.
- Threshold-voltage recovery after routing swapped clock-tree buffers,
  which are SLVT by design at four points, to LVT where their data-path
  slack looked large. dmttx4's core insertion came to 354.2 ps at SS,
  against 350, and on the compact build the first recovery step moved clock
  arrivals so far that it went back whole and recovery stopped
  (``vt recovery at 120 ps: step given back, worst slack 15.3 ps``), for an
  SLVT share of 9.6% against the goal of 9.0%. The recovery now leaves
  every cell that drives a clock net. With the placer's pins and the clock
  cells both in, dmttx4 read 354.2 ps; with both changes it reads 335.9 ps,
  and the share of each change was not measured apart.
- A rebuild of the grade's layout in one make call kept its GDS from the
  layout before, since make did not read the final DEF's date again after
  the finishing stage; the sign-off command's LVS found 5,344 cells that
  differ between the GDS and the database. The final DEF, netlist and
  parasitics now have an empty recipe, and the GDS was made again.

The new synchronizer of ``rst_core_n`` on the register tree also needed an
entry in the crossing list. A run with three sign-off runs at once ran out
of memory and was stopped; it was made again with two at once.

3 Figures
=========

The following table gives the figures of revision C, with release 2.2's
(runs signoff-20 to signoff-23) in brackets. Slack is in ps from the
sign-off command's timing; insertion, skew, SLVT share and hold buffers
come from the clock check, utilization from the floorplan check.

=============================  ==================  ==================  ==================  ==================
Figure                         dmttx               dmttx4              dmttx4_1250         dmttx4_c
=============================  ==================  ==================  ==================  ==================
setup, all modes and corners   +24.9 (+20.8)       +25.8 (+24.8)       +22.8 (+18.9)       +16.0 (+20.2)
hold, all modes and corners    +7.4 (+7.7)         +9.2 (+7.5)         +8.3 (+8.4)         +9.4 (+7.4)
core insertion, SS / FF        346.9 / 205.5       335.9 / 208.6       321.6 / 202.9       319.5 / 201.9
                               (338.5 / 205.7)     (340.0 / 208.3)     (334.9 / 207.6)     (336.9 / 207.0)
core skew, SS / FF             49.3 / 31.8         38.4 / 29.9         36.4 / 27.8         34.4 / 25.1
drop, workload, VDD / VSS      1.17 / 1.45%        1.82 / 2.13%        2.04 / 2.22%        1.80 / 2.18%
                               (1.14 / 1.35%)      (1.73 / 2.03%)      (2.14 / 2.38%)      (1.76 / 2.19%)
power, workload at TT (mW)     96.2 (95.5)         152.6 (151.5)       168.4 (167.2)       152.2 (151.1)
SLVT share of cells            3.0% (5.3%)         3.7% (2.9%)         5.5% (12.1%)        4.3% (3.8%)
hold buffers, of cell area     5.5% (4.8%)         3.9% (4.0%)         4.6% (4.8%)         3.6% (4.3%)
chains, cells, lockups         651-652, 4          775-776, 4          775-776, 4          775-776, 5
synthesized / placed cells     52,036 / 62,342     67,338 / 77,408     70,058 / 80,861     67,338 / 76,854
final utilization              60.9%               58.1%               59.4%               68.4%
wire length (um)               318,103             389,684             390,679             378,354
=============================  ==================  ==================  ==================  ==================

The worst functional setup path at SS is in the pass-1 twiddle multiplier
at dmttx and dmttx4, in the pass-2 rotator of the grade, and at the compact
build runs from the stream input ``s_axis_tlast`` to the ingress state.
The worst drop node on VDD at dmttx4 and the grade is the core tree leaf
buffer ``clkbuf_leaf_0__013317_`` at (43.2, 32.1 to 37.5) um (12.7 and
14.3 mV), and on VSS at the grade a MID macro (15.6 mV). Mutants: 29 of 30 and 19 of 20
caught with the extra runs at every build, 28 of 30 by the design's own
bench alone; the two survivors are those of release 2.2 (README, known
limits). Coverage is 100% of lines and branches (99.8% by the design's own
bench alone).

From the sign-off reports:

.. code-block:: text

   SIGNOFF OPEN dmttx (not signed off): 26 passed; open: bench, goals; not applicable: frozen,
       antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmttx4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmttx4_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dmttx4_c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

4 Own checks
============

Every build's own checks ended with ``OWN CHECKS PASS``. From dmttx4's:

.. code-block:: text

   EQUIVALENCE PASS: RTL = synthesized netlist = placed netlist, in 71 s
   BENCH PASS (two states): 12 runs of designs/dmttx4.json at 0.8888 ns
   BENCH PASS (four states): 12 runs of designs/dmttx4.json at 0.8888 ns
   last bit, idle: 33 pairs, the worst 175 cycles at pair 1 (at most 184)
   last bit, sustained: 72 pairs, the worst 175 cycles at pair 27 (at most 184)
   CLOCK CHECK PASS
   ok   16 chains in 4 groups, lengths 775 to 776 (0.13%)
   FLOORPLAN CHECK PASS

At dmttx the latency bench's worst pair is 308 cycles from its last bit,
against 312, and at the grade and the compact build 175 against 184.

5 Not checked
=============

The rebuild from fresh clones is run record rebuild-02. The bump studies
and the row table of the integration notes were not run again, and the
integration notes' figures still name the runs of releases 2.1 and 2.2.
