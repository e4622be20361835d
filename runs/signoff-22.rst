.. ============================================================================
.. signoff-22.rst    sign-off of the 1.25 GHz grade dmttx4_1250
.. ============================================================================

=============================================
signoff-22: the 1.25 GHz grade dmttx4_1250
=============================================

1 Runs
======

The grade is the four-point build with ``clk_core`` at 800 ps, in the
outline and with the pins of dmttx4 (clocking document, section 6). It was
synthesized at 800 ps and laid out twice to the clock tree, then once to
the end, and signed off in the working copy at 8 threads with
``make POINTS=4 GRADE=1250 signoff SIGNOFF_ARGS=--record`` on commit
e53f9f8's flow (layout DEF SHA-256 8b43084a...adcce). The run gave SIGNOFF PASS
(28 checks, goals 5 of 5) and wrote the grade's rows of
``runs/signoff.csv``; the own checks followed (section 4).

2 Trials
========

The first trial took the dmttx4 flow with only the period changed. After the
clock tree stage and its repair the flow's worst slack was -54.0 ps and its
total -11.8 ns, all but one path from ``scan_en``:

.. code-block:: text

   -53.5 scan_en -> g_tt[0].u_bank.u_macro/wen_in
   -51.6 scan_en -> g_tt[0].u_bank.wr_data_q[19]$_DFF_P_/SE
   -25.0 u_front.u_reader.entry_group[4]$_DFFE_PP_/QN -> u_front.u_ingress.ready$_DFF_P_/D
     2.7 u_ifft.u_pass1.g_twiddle[3].u_cmul.a_sum[2]$_DFF_P_/QN -> ...u_cmul.common_low[22]$_DFF_P_/D

The flow times ``scan_en`` on ``clk_core`` with 222 ps outside the block so
that the shift paths get hold repair, but no sign-off mode times it, since
each holds it. Repair spent itself on those paths. The grade's flow
constraints give ``scan_en`` no external setup delay and keep its minimum
delay for hold (clocking document, section 6.4), and the own scan-enable
check now times it in the test constraints on ``scan_clk``. The second
trial, with that change, ended the tree stage at +6.9 ps in functional
constraints, every class included, and went on to the end: +18.2 ps after
the ECO route in the flow's timer, with the recovery step giving back no
cell.

3 Figures
=========

The following table gives dmttx4 of release 2.0 (run signoff-21) against
the grade. Slack is in ps from the sign-off command's timing; the test
modes run on the 5 ns scan clock.

=====================================  ================  ================
Figure                                 dmttx4, 2.0       dmttx4_1250
=====================================  ================  ================
core clock                             888.8 ps          800 ps
setup, func, SS / FF                   +24.8 / +254.5    +18.9 / +198.2
setup, shift and capture, SS / FF      +1562 / +1742     +1570 / +1748
hold, every mode, SS / FF              +22.9 / +7.5      +24.2 / +8.4
core insertion, SS / FF                340.0 / 208.3     334.9 / 207.6
core skew, SS / FF                     58.9 / 33.1       39.8 / 28.4
shift stagger, SS / FF (ns)            4.89 / 4.92       4.89 / 4.93
chains, cells a chain, lockups         16, 765-766, 3    16, 765-766, 5
drop, workload, VDD / VSS              1.73% / 2.03%     2.14% / 2.38%
drop, shift at 1.25x, VDD / VSS        0.168 / 0.153%    0.201 / 0.176%
power, workload at TT (mW)             151.5             167.2
SLVT share of cells                    2.9%              12.1%
repair buffers, share of cell area     4.0%              4.8%
wire length (um)                       378,648           395,107
synthesized cells                      66,464            69,348
placed cells                           76,539            80,532
cell area (um2)                        11,272.4          11,548.3
=====================================  ================  ================

The worst functional setup path at SS is the stream input, from
``s_axis_tvalid`` to ``u_front.u_ingress.ready``. The power by group, the
SLVT cells by unit and the worst path of each class are in the power
document (section 10.3) and the clocking document (section 6.8).

From the sign-off report:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 579 s
   PASS  ir           2 of 2 items passed, 1708 s
   PASS  mutants      2 of 2 items passed, 1839 s
           note: survivor 21 (all): rtl/dmttx_clock_gate.sv:12: g_mid[0].u_bank.u_rd_port_gate.test_enable inverted ...
           note: survivor 93 (control): rtl/dmttx_mapper.sv:290: u_front.u_mapper.fire inverted ...
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... power_mw=167.24 period_ns=0.8 setup_slack_ns=0.018905 hold_slack_ns=0.008423 ...
   SIGNOFF PASS dmttx4_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop items read ``drop/VDD 2.1377 % (at most 2.4) ... at
clkbuf_leaf_0__013157_ (43.2, 42.93)`` and ``drop/VSS 2.3841 % ... (43.2,
42.66)``. The grade meets the limit with 0.02 points to spare on VSS, and
the bump study (``make POINTS=4 GRADE=1250 ir_bumps``) found every shift of
12.5 um or 25 um over it (integration notes, section 12.3).

4 Own checks
============

The own checks of the same make call all passed, ending with
``OWN CHECKS PASS``:

.. code-block:: text

   EQUIVALENCE PASS: RTL = synthesized netlist = placed netlist, in 107 s
   XCHECK PASS
   netlist: exit 0, 3 s, SCAN SHIFT PASS: 16 chains, 24544 bits checked
   CLOCK CHECK PASS   (insertion 334.9 / 207.6 ps, skew 39.8 / 28.4 ps, SLVT 0.121, repair buffers 0.048)
   ok   16 chains in 4 groups, lengths 765 to 766 (0.13%)
   FLOORPLAN CHECK PASS
   SPARE CHECK PASS: every spare unmoved, unchanged, tied in its cluster and unloaded
   VDD   1.25x        6      1.27     0.201  _078482_ (196.4250, 117.4500)
   VSS   1.25x        6      1.11     0.176  _130749_ (14.0400, 2.1600)
   DIRECTED PASS: build/flow/points4_1250/10_final.v at 4 points, 66.7 s
   DIRECTED PASS: build/flow/points4_1250/10_final.v at 4 points from start random:1, 32.8 s
   SCAN ENABLE CHECK PASS   (setup +2315.0 ps at SS, hold +43.6 ps at FF)
   PIN COMPARE PASS: flow/dmttx4_pins.tsv and build/flow/points4_1250/views/dmttx.lef have the same outline ...

The shift drop at 1.25 times the power is 0.201% on VDD and 0.176% on VSS,
above dmttx4's 0.168% and 0.153%. The shift is judged at SS, where leakage
counts most, and the grade holds four times the SLVT cells; the split was
not measured. The directed mute bench ran on the final netlist at
0.8 ns.

5 Other results
===============

- Mutants: 28 of 30 and 19 of 20 by the design's own bench, 29 of 30 and 19
  of 20 with the extra runs, the same survivors as dmttx4: the port gate's
  test enable inverted, and the mapper's ``fire``.
- Every locked case passed at 0.8 ns on the RTL (bench) and on the
  synthesized and final netlists (gate simulation), and the directed mute
  bench on the RTL and on the final netlist. The grade-timed
  ``mute4_1250`` and ``meetings4_1250`` (review finding F49) joined the
  configuration's extra runs after this run had started, so it did not run
  them; both passed on the RTL at 0.8 ns alone, and the release runs
  include them.
- The model comparison of the grade's views found every functional setup,
  hold and clock-to-output figure within 0.6 ps of flat timing, and the
  shift setup at ``scan_in[15]`` within 2.4 ps.
- ``make lef_compare`` found the abstracts of dmttx4 and the grade equal in
  outline and in all 224 pins; the two files differ only in their first
  line.
