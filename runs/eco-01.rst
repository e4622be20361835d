.. ============================================================================
.. eco-01.rst    trial of the metal-only ECO stage at two points
.. ============================================================================

============================================================
eco-01: a planted change in the output unit, in metal alone
============================================================

1 Run
=====

The trial ran in a scratch copy of commit a4be5b8 with the routed two-point
layout that a fresh clone of that commit had built (its DEF identical to
those of runs signoff-14 and signoff-16), to which the planted change was
added as ``eco/clip_run/change.toml`` and ``eco/clip_run/rtl.patch``. Nothing of the change is committed. The
following commands ran in that copy.

.. code-block:: text

   make POINTS=2 THREADS=8 ECO=clip_run metal_eco
   make POINTS=2 THREADS=4 ECO=clip_run metal_eco_equivalence
   make POINTS=2 THREADS=8 ECO=clip_run metal_eco_signoff

The planted change makes ``ev_clip`` rise only from the fourth clipped
beat in a row of a symbol on. The RTL gains a two-bit run counter
``clip_run`` in the core clock domain, and the data input of ``ev_clip``
becomes the old one gated by the counter. In gates that is 11 gates and
2 flops, of the size of a real fix. The old data input of ``ev_clip``, the
clipped beat with the reset folded in, feeds three single AND stages, and
the first-beat flag comes from the QN pin of ``beat_first[5]``.

2 Binding
=========

The binder took 13 spares, 11 of them from cluster c35, 9 to 11 um from
``ev_clip``, and two from c38, 15 um further north. The following lines
are from its report. Distances are Manhattan, between cell origins.

.. code-block:: text

   gate        function   spare                  connections  farthest (um)
   run0        flop_core  spare_c35_flop_core_0  1            10.6
   run1        flop_core  spare_c35_flop_core_1  1            10.9
   raise       and2       spare_c35_and2_0       1             9.3
   next0       ao22       spare_c35_ao22_0       1             9.2
   next1       ao22       spare_c35_ao22_1       1             9.2
   count0      inv        spare_c35_inv_0        2             0.8
   first       inv        spare_c35_inv_1        2            17.7
   at_one_n    nand2      spare_c35_nand2_0      3             1.3
   keep0       or2        spare_c35_or2_0        3             1.4
   counting    nand2      spare_c35_nand2_1      3            14.3
   step1       ao22       spare_c38_ao22_0       3            15.4
   full        nor2       spare_c35_nor2_0       3            16.3
   raise_when  and2       spare_c38_and2_0       3            16.3
   13 gates on spares, 1 pins moved, 866 free spares left

The gates that take the late input (``raise``, ``next0``, ``next1``) and
the two flops carry a ``near`` key on ``ev_clip``.

3 Result
========

The stage edited 21 nets and routed them again, 13 of them new. 21 of
65,562 nets changed their wire, and the wire grew from 310,767.6 to
310,871.5 um (+103.9 um). No instance changed, and the router's check and
the antenna check found nothing.

The worst slack of every scene was the same before and after the change.
The new nets' worst paths keep at least 86.8 ps of setup at SS and 62.6 ps
of hold at FF, by the flow's own timing.

.. code-block:: text

   before     func_ss        setup    28.72 ps   hold    23.16 ps
   before     func_ff        setup   280.15 ps   hold     8.61 ps
   after      func_ss        setup    28.72 ps   hold    23.16 ps
   after      func_ff        setup   280.15 ps   hold     8.61 ps
   eco_clip_run_next1             func_ss    setup 86.78 ps
   eco_clip_run_next0             func_ss    setup 87.46 ps
   eco_clip_run_raise             func_ss    setup 94.59 ps

The base-layer check passed. Only V1 and the layers above it changed. M1
gained 13 shapes in the flattened layout, the landing pads of the new V1
vias, and its XOR with the layout before is empty, since every pad lies on
a cell pin.

.. code-block:: text

   M1.drawing  19/0  kit map  fixed       2011    2011    1123056  1123069  0.000000  0.000000  ok
   M2.drawing  20/0  kit map  may differ  238842  238864  785980   786042   -         -         ok
   V1.drawing  21/0  kit map  may differ  0       0       2240371  2240384  -         -         ok
   Top-cell instances: 129022 before, 129022 after
   DEF components: 129022 before, 129022 after
   BASE LAYERS PASS

The own equivalence check proved the patched RTL equal to its synthesized
netlist, and that netlist equal register by register to the netlist after
the change, with the two used spare flops named as ``clip_run[0]`` and
``clip_run[1]``, 1,088 unused spares taken out and 3 tie cells kept for the
used spares' tied inputs (10,298 registers paired). Against the unchanged
RTL the same check fails: the layout job ends without a proof (exit 2),
because the two used spare flops have no partner.

.. code-block:: text

   unused spares taken out:      1088
   spare ties kept for use:      3
   used spares renamed:          2
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...
   EQUIVALENCE PASS: RTL = synthesized netlist = placed netlist, in 152 s

``make metal_eco_signoff`` ran the sign-off command's timing, DRC and LVS
groups on the changed layout, with its own output folder. Every check
passed. The worst setup and hold slack (+35.2 and +8.7 ps) equal those of
the layout before the change (run signoff-16), DRC found no violation in
the 52 sampled windows, and LVS found no short and no open among the
65,562 nets.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 372 s
   PASS  electrical   19 of 19 items passed, 1325 s
   PASS  slack        63 of 63 items passed, 1336 s
   PASS  drc          3 of 3 items passed, 2567 s
   PASS  clocks       18 of 18 items passed, 2747 s
   SIGNOFF PARTIAL dmttx (not signed off): 10 passed; not run: lock, design,
   bench, coverage, mutants, gatesim, size, equiv, rtl, structure, ...

4 Development trials
====================

Before this run the stage was tried on the layout of the first spare plan
(review findings F18 and F20). With the gates bound by their connections
alone, the change missed setup at SS by 10.9 ps and then, with one AND stage
on the late input, by 17.0 ps in the flow's timing, because the gates that
take the late input stood 27 to 54 um away (finding F22). With the
``near`` key and such gates bound first, the same layout kept +8.98 ps.
The equivalence check and the base-layer check passed there too.

5 Not checked
=============

The trial ran at two points only, on one change. The bench does not run on
the changed RTL, whose clip event no longer follows the interface
datasheet, so the change is judged by equivalence and timing alone. The
stage was not run on a change that needs a register-clock flop or a net
that must cross the bank block.
