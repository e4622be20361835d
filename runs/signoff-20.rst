.. ============================================================================
.. signoff-20.rst    sign-off of revision B at both sizes
.. ============================================================================

=============================================
signoff-20 and signoff-21: revision B
=============================================

1 Runs
======

Revision B carries the output mute in the RTL and gates each register-file
port's clock with its request (specification section 11, clocking document
section 2.5). Both sizes were laid out again from synthesis in their fixed
outlines, with the chain balance, stagger, lockup latches and spare plan of
release 1.3, and signed off in the working copy at 8 threads:

- signoff-20: ``make signoff SIGNOFF_ARGS=--record`` at two points, commit
  3088fae, layout DEF SHA-256 de7256a4...e260.
- signoff-21: ``make POINTS=4 signoff SIGNOFF_ARGS=--record`` at four
  points, commit 438e5a1, layout DEF 173e326e...5adf. The later commits
  ab78ea5 and 3088fae changed the flow's settings, and the own checks of
  the run rebuilt the layout from them to the same DEF.

Both gave SIGNOFF PASS (28 checks, goals 5 of 5) and OWN CHECKS PASS. The
figures of ``runs/signoff.csv`` moved with the new layouts, so both runs
wrote their rows (``--record``). An earlier two-point run on commit
438e5a1 failed the electrical check: timing repair had taken out the port
buffer of ``reg_wdata[14]``, and commit ab78ea5 puts such a buffer back.

2 Figures
=========

The following table gives release 1.4 (runs signoff-14 and signoff-15, the
base layouts that the mute was made on) against revision B. Slack is in ps
at SS and FF; the test modes run on the 5 ns scan clock.

=====================================  ==============  ==============  ==============  ==============
Figure                                 1.4, 2 points   2.0, 2 points   1.4, 4 points   2.0, 4 points
=====================================  ==============  ==============  ==============  ==============
setup, func, SS / FF                   +35.2 / +279.1  +20.8 / +267.4  +21.3 / +257.3  +24.8 / +254.5
setup, shift and capture, SS / FF      +1615 / +1781   +1621 / +1782   +1579 / +1755   +1562 / +1742
hold, every mode, SS / FF              +23.0 / +8.7    +24.9 / +7.7    +23.1 / +8.0    +22.9 / +7.5
core insertion, SS / FF                331.7 / 200.1   338.5 / 205.7   315.0 / 196.6   340.0 / 208.3
core skew, SS / FF                     32.3 / 22.9     47.1 / 34.9     32.3 / 25.3     58.9 / 33.1
shift stagger, SS (ns)                 4.90            4.88            4.90            4.89
chains, cells a chain, lockups         16, 642-643, 4  16, 642-643, 4  16, 765-766, 4  16, 765-766, 3
drop, workload, VDD / VSS              1.82% / 2.06%   1.14% / 1.35%   2.12% / 2.11%   1.73% / 2.03%
drop, shift at 1.25x, VDD / VSS        0.161 / 0.172%  0.122 / 0.141%  0.175 / 0.153%  0.168 / 0.153%
power, workload at TT (mW)             141.5           95.5            158.3           151.5
SLVT share of cells                    15.3%           5.3%            9.0%            2.9%
hold buffers, share of cell area       5.5%            4.8%            4.4%            4.0%
wire length (um)                       310,298         313,211         377,485         378,648
placed cells                           61,264          60,785          77,588          76,539
cell area (um2)                        9,058.0         8,981.0         11,291.1        11,272.4
=====================================  ==============  ==============  ==============  ==============

The power by group, from the command's instance table and activity, is
given in the following table in mW (power document, section 9.5).

=================================  ==========  ==========  ==========  ==========
Group                              1.4, 2 pts  2.0, 2 pts  1.4, 4 pts  2.0, 4 pts
=================================  ==========  ==========  ==========  ==========
macro clock pins                   79.31       36.05       79.31       72.05
macro data pins and nets           0.43        0.46        0.25        0.28
macro leakage and fixed figure     19.21       19.21       19.21       19.21
clock tree and gates               7.48        7.00        8.52        9.63
bank request registers             2.74        1.56        3.09        2.94
bank read data registers           1.51        1.50        1.83        1.81
other registers                    14.31       13.95       21.35       21.32
combinational logic                15.81       15.20       23.59       23.18
hold buffers                       0.72        0.60        1.19        1.06
total                              141.51      95.53       158.33      151.47
=================================  ==========  ==========  ==========  ==========

The goals of revision B are met: 95.5 mW against 113.2 mW at two points,
151.5 mW against 155.4 mW at four, and SLVT shares of 5.3% and 2.9%
against 10.7% and 9.0%. The derivation of the power document expected
97.1 and 150.9 mW. At four points the aim was release 1.4 less 10%,
142.5 mW, but the banks there are busy in 94 to 100% of the workload's
cycles, so the derivation expected more than that aim and the goal is the
derived figure plus 3% (review finding F41).

3 Worst paths
=============

At two points setup fell by 14.4 ps. The worst path runs through the
carry chain of pass 1's first rotator, from ``u_rotate_first.ri[0]`` to
``u_rotate_first.v_im[16]``: 772 ps of logic, launched by group 2 at
307.6 ps and captured by group 3 at 248.6 ps after the clock edge, 59 ps
early. The launching flop hangs four buffer stages below its group gate and
the capturing flop three, so the loss is the skew between two group
branches on this path. The flow's repair left under 20 ps, so the
threshold-voltage recovery kept the routed slack within 1 ps of what
repair left (16.5 ps in the flow) and did not cause the loss.

At four points setup rose by 3.5 ps. The worst path runs through pass 2's
rotator, from ``g_rotate[1].base[0]`` to ``g_rotate[1].u_rotate.ii[18]``:
779 ps of logic in full adders and majority gates, launched by group 2 at
300.9 ps and captured by group 0 at 258.1 ps.

Hold at FF fell by 1.0 ps at two points and 0.5 ps at four, on scan shift
paths. Both sizes are limited by the rotators' carry chains and the skew
between group branches, not by the register files: the macro pins arrive
with their pin registers (run cts-07).

4 Other results
===============

- Mutants: 29 of 30 and 19 of 20 at both sizes. The new survivor is the
  test enable of a port gate inverted. It clocks that macro port on every
  edge in functional mode, with its enable still gating the access, so
  the ports see no difference and only the power changes. No test at the
  ports can catch it. The mapper's ``fire`` survivor of earlier releases
  stays.
- The sign-off command's clock-skew figure, the spread of ``scan_clk`` over
  both trees in the test modes, rose from 55.2 to 71.3 ps at two points and
  from 49.9 to 80.6 ps at four, because the core tree is later while the
  register tree is not. The core clock's own skew is the clock check's
  (47.1 and 58.9 ps), within 80 ps.
- Gate simulation of the directed mute bench on each final netlist passed
  from unknown values and from a random start (own checks).
- The thinnest margin is the four-point core insertion, 340.0 ps of
  350 ps.
