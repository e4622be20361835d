.. ============================================================================
.. signoff-18.rst    first sign-off of the mute at both sizes, recorded
.. ============================================================================

=========================================================
signoff-18 and signoff-19: the mute signed off, recorded
=========================================================

1 Runs
======

The change's configurations ran for the first time in full in the working
copy of commit 8586faa, on the changed layouts of run eco-02, with
``--record`` to write their first rows of ``runs/signoff.csv``:

.. code-block:: text

   signoff run signoff/dmttx_mute.toml -j 8 --record --out build/signoff/dmttx_mute     (signoff-18)
   signoff run signoff/dmttx4_mute.toml -j 8 --record --out build/signoff/dmttx4_mute   (signoff-19)

Both ran side by side and took 46 and 55 minutes. While they ran, the
own checks of the change remade the patched copy and its synthesis in place
(the copy's rule gained the model and generator patches), byte for byte the
same RTL, so both runs read the same sources before and after. Neither run
stopped on it.

2 Result
========

Both gave SIGNOFF PASS with 29 checks passed, among them ``frozen`` with the
base layers, clock tree, ports, pins, pin order, outline and the layers V7,
M8, V8 and M9 held to the release 1.3 layouts, and ``goals`` with the
change's goals.

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 397 s
   PASS  equiv        6 of 6 items passed, 787 s
   PASS  bench        17 of 17 items passed, 1085 s
   PASS  gatesim      24 of 24 items passed, 2164 s
   PASS  mutants      2 of 2 items passed, 2336 s
   PASS  rtl          7 of 7 items passed, 2748 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dmttx_mute: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   SIGNOFF PASS dmttx4_mute: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals were met as follows at both sizes: cells added, removed, resized
and moved 0, nets rerouted 62 at two points and 63 at four, latency 306 and
174 cycles, 68 and 34 cycles a symbol, and the die areas of the locked
outlines.

The bench ran the base design's runs with ``mixed_2`` moved to the extra
runs and the new case ``mute`` (``mute4``) in its place, on the patched RTL
and, in ``gatesim``, on the synthesized and the final netlists from three
random starts and from all ones. In those netlist runs the four used spare
flops start at random, as every flop does, and the case passed from every
start: the reset values that the gates build from each domain's reset
reached them before any output was judged. The own four-state reset check
of the patched RTL found no unknown control output after either reset (run
eco-02). ``mixed_2`` passed as an extra run on the patched RTL at both
sizes, in the coverage runs of the command (``coverage/line3/test=mixed_2.log``
ends with ``BENCH PASS``), and the mutant check requires every run to pass
with no mutant on.

Coverage was 100% of lines and branches with the extra runs and 99.8% by
the design's own bench. Mutants were 30 of 30 and 19 of 20 with the extra
runs, and 28 of 30 and 19 of 20 by the design's own bench; the survivor is
the mapper's ``fire`` inverted as the enable of ``field_b``, the equivalent
mutant that the base design carries (README, known limits). The RTL
comparison rested 1,205 of 33,437 compare points on random cycles at two
points and 1,767 of 39,425 at four, as the base design does.

3 Worst paths through the change
================================

The worst paths through the change's nets were read with the command's
final database, SS parasitics and func constraints, in a session of
OpenROAD of their own.

==============================================  ====================  ====================
Path                                            two points            four points
==============================================  ====================  ====================
core clock, setup at SS                         +409.4 ps             +311.5 ps
                                                to ``beat_valid[4]``  to ``beat_first[4]``
core clock, hold at SS                          +92.1 ps              +109.0 ps
register clock, setup at SS                     +5,027 ps             +5,139 ps
set crossing, held mute to core copy            +670.8 ps             +574.2 ps
(the configuration's 888.8 ps maximum delay)
==============================================  ====================  ====================

The core-clock paths start at the core reset tree and run through the old
reset gate of ``beat_valid[4]`` and ``beat_first[4]`` and the spare AND2 that
the change put before their data inputs, which adds about 45 ps. They leave
409.4 and 311.5 ps of margin, far above the blocks' worst setup slack of
+35.2 and +21.3 ps, which the change did not move.

4 Before and after
==================

The following tables compare each size's release 1.3 layout (runs
signoff-16 and signoff-17, their own checks) with the change (this run and
the change's own checks). Slack is the sign-off command's. Insertion, skew,
stagger and the shares come from the clock check, and the shift drop from
the shift IR check.

Two points:

================================  ====================  ====================
Figure                            release 1.3           release 1.4
================================  ====================  ====================
setup slack, func, SS and FF      +35.2, +279.1 ps      +35.2, +279.3 ps
setup slack, shift, SS and FF     +1615.3, +1780.7 ps   +1615.6, +1780.2 ps
setup slack, capture, SS and FF   +1615.3, +1780.7 ps   +1615.6, +1780.2 ps
hold slack, each mode, SS and FF  +23.03, +8.66 ps      +23.03, +8.66 ps
core insertion, SS and FF         331.7, 200.1 ps       331.7, 200.2 ps
core skew, SS and FF              32.3, 22.9 ps         32.3, 22.9 ps
shift stagger, SS and FF          4.90, 4.94 ns         4.90, 4.94 ns
scan chains                       642 to 643 cells      642 to 643 cells
drop, workload, VDD and VSS       1.82%, 2.06%          1.82%, 2.06%
drop, shift at 1.25 times         0.161%, 0.172%        0.161%, 0.172%
SLVT share of cells               15.3%                 15.3%
hold buffers, share of cell area  5.5%                  5.5%
power, workload at TT             141.5 mW              141.5 mW
wire length                       310,298 um            310,971 um
placed cells                      61,264                61,264
cell area                         9,058.0 um2           9,058.0 um2
================================  ====================  ====================

Four points:

================================  ====================  ====================
Figure                            release 1.3           release 1.4
================================  ====================  ====================
setup slack, func, SS and FF      +21.3, +257.3 ps      +21.3, +256.5 ps
setup slack, shift, SS and FF     +1578.9, +1755.1 ps   +1578.8, +1755.2 ps
setup slack, capture, SS and FF   +1578.9, +1755.1 ps   +1578.8, +1755.2 ps
hold slack, each mode, SS and FF  +23.11, +7.95 ps      +23.11, +7.95 ps
core insertion, SS and FF         314.9, 196.6 ps       314.9, 196.6 ps
core skew, SS and FF              32.3, 25.2 ps         32.3, 25.2 ps
shift stagger, SS and FF          4.90, 4.94 ns         4.90, 4.94 ns
scan chains                       765 to 766 cells      765 to 766 cells
drop, workload, VDD and VSS       2.12%, 2.11%          2.12%, 2.11%
drop, shift at 1.25 times         0.175%, 0.153%        0.175%, 0.153%
SLVT share of cells               9.0%                  9.0%
hold buffers, share of cell area  4.4%                  4.4%
power, workload at TT             158.3 mW              158.3 mW
wire length                       377,485 um            378,163 um
placed cells                      77,588                77,588
cell area                         11,291.1 um2          11,291.1 um2
================================  ====================  ====================

The chains and their lengths are unchanged, and the chain description of
each changed netlist lists the four used spare flops as ``used`` beside the
unused ones. The change used 25 of the 1,104 spare cells at two points
and 26 of the 1,556 at four. The sign-off command's wire length rose by
673 and 678 um, which agrees with the stage's own report (eco-02). Power
rose by under 0.01 mW, and leakage at TT is 1.92 and 1.91 mW at both
releases.

5 Scan coverage given up
========================

The four used spare flops are on no chain, so no test pattern can set or
observe them, and their values are unknown to a pattern. At each size the
following is untested by scan: the stuck-at faults of the change's 21 (22)
gates and the four flops' data inputs, and the captures that the unknown
mute reaches, the data inputs of ``beat_valid[4]`` and ``beat_first[4]``
in patterns with a beat in flight and of ``reg_rdata[0]`` in patterns that
load a read of 0x0006. No automatic test pattern generator has been run on
the block, so the loss is stated by structure, not counted in faults.
