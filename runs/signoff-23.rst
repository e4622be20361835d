.. ============================================================================
.. signoff-23.rst    sign-off of the compact build dmttx4_c
.. ============================================================================

=============================================
signoff-23: the compact build dmttx4_c
=============================================

1 Run
=====

The compact build is the four-point derivative in an outline of 200 x 125 um
(floorplan document, section 7). It was laid out once, from synthesis to the
GDS, and signed off in the working copy at 8 threads with
``make POINTS=4 OUTLINE=c signoff SIGNOFF_ARGS=--record`` on the flow of
commit eac930c (layout DEF SHA-256 61473b49...0410c3f). The
run gave SIGNOFF PASS (28 checks, goals 5 of 5) and wrote the compact
build's rows of ``runs/signoff.csv``, which commit 2077ad3 holds; the own
checks followed (section 4). The release runs of commit 2077ad3 repeat it
from a fresh clone.

2 Placement and routing
=======================

The placed timing was +21.0 ps at SS in the flow's timer after detailed
placement, and the trial global route of that stage put its tightest area
at (45.6, 84.4) um, east of ``g_pair[2]``, at 119% of what detailed routing
can fill, with 0.3% of the die above 100%. Place-06 on the two-point block
read 120% and 1.6%, so the layout went on unchanged. The route stage's
global route left 3 gcell edges over the adjusted capacity by 3 tracks,
all with free tracks, at the mouth of the channel east of ``g_pair[2]``
(67.3 to 68.4 um, 78.7 um); after the hold repair (1,034 buffers) the
incremental route reported an overflow of 88, which its rerouting passes
cleared; dmttx4's route stage reports the same figure of 88 at that step. Detailed routing ended with 0 violations and 0 antenna
violations. The ECO stage ended at +14.6 ps and +7.4 ps hold in the flow's
timer.

3 Figures
=========

The following table gives dmttx4 of release 2.0 (run signoff-21) against
the compact build. Slack is in ps from the sign-off command's timing; the
test modes run on the 5 ns scan clock. The starting utilization is the
plan's (floorplan document, section 7.1), and the final one the floorplan
check's on the routed layout (for dmttx4, on the layout of signoff-21 as
rebuilt by its release 2.2 run, which equals it).

=====================================  ======================  ======================
Figure                                 dmttx4, 2.0             dmttx4_c
=====================================  ======================  ======================
die                                    212.112 x 132.570 um,   200.000 x 125.000 um,
                                       28,119.7 um2            25,000.0 um2
macro keep-outs                        7,512.5 um2 (26.7%)     7,512.5 um2 (30.0%)
starting utilization                   52.5%                   62.3%
final utilization (floorplan check)    57.5%                   68.2%
wire length (um)                       378,648                 389,907
trial global route, tightest area,     119%, 0.2%              119%, 0.3%
share of the die above 100%
global route overflow                  0                       0 (3 edges over the
                                                               adjusted capacity)
setup, func, SS / FF                   +24.8 / +254.5          +20.2 / +262.1
setup, shift and capture, SS / FF      +1562 / +1742           +1898 / +2288
hold, every mode, SS / FF              +22.9 / +7.5            +18.8 / +7.4
core insertion, SS / FF                340.0 / 208.3           336.9 / 207.0
core skew, SS / FF                     58.9 / 33.1             47.7 / 31.4
shift stagger, SS / FF (ns)            4.89 / 4.92             4.88 / 4.93
chains, cells a chain, lockups         16, 765-766, 3          16, 765-766, 4
drop, workload, VDD / VSS              1.73% / 2.03%           1.76% / 2.19%
drop, shift at 1.25x, VDD / VSS        0.168 / 0.153%          0.141 / 0.159%
power, workload at TT (mW)             151.5                   151.1
SLVT share of cells                    2.9%                    3.8%
repair buffers, share of cell area     4.0%                    4.3%
synthesized cells                      66,464                  66,464
placed cells                           76,539                  77,071
spare cells                            1,556                   1,436
cell area (um2)                        11,272.4                11,266.6
=====================================  ======================  ======================

The worst functional setup path at SS is inside the pass-1 engine, from
``g_engine.u_engine.hold_im[1][0][2]``, where dmttx4's was the stream input;
the stream input reads +184.9 ps at TT. The worst hold at FF is in the
pass-1 rotator (``g_rotate[2].base[0]``). The worst drop nodes are a core
tree buffer at (22.7, 55.9) um on VDD (``clkbuf_3_0__f__013155_``, 12.3 mV)
and another at (43.2, 32.4) um on VSS (``clkbuf_3_0_0__013174_``, 15.3 mV),
both in the bank block's west half, where the compact bumps stand 12.5 um
further east than dmttx4's. The power by group is in the power document
(section 11.5).

From the sign-off report:

.. code-block:: text

   PASS  slack        60 of 60 items passed, 645 s
   PASS  ir           2 of 2 items passed, 1806 s
   PASS  mutants      2 of 2 items passed, 1730 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... die_area_um2=25000 core_area_um2=24247 cell_area_um2=11267 wire_length_um=3.8991e+05
            power_mw=151.15 period_ns=0.8888 setup_slack_ns=0.020175 hold_slack_ns=0.007427 ...
   SIGNOFF PASS dmttx4_c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop items read ``drop/VDD 1.7616 % (at most 2.4)`` and
``drop/VSS 2.1909 % (at most 2.4)``.

4 Own checks
============

The own checks of the same make call all passed, ending with
``OWN CHECKS PASS``:

.. code-block:: text

   EQUIVALENCE PASS: RTL = synthesized netlist = placed netlist, in 115 s
   XCHECK PASS
   netlist: exit 0, 5 s, SCAN SHIFT PASS: 16 chains, 24544 bits checked
   CLOCK CHECK PASS   (insertion 336.9 / 207.0 ps, skew 47.7 / 31.4 ps, SLVT 0.038, repair buffers 0.043)
   ok   utilization 68.2% (cells 11419 um2, free 16734 um2)
   ok   16 chains in 4 groups, lengths 765 to 766 (0.13%)
   FLOORPLAN CHECK PASS
   SPARE CHECK PASS: every spare unmoved, unchanged, tied in its cluster and unloaded
   VDD   1.25x        6      0.89     0.141  _122089_ (134.0550, 58.0500)
   VSS   1.25x        6      1.00     0.159  _126886_ (4.9140, 15.6600)
   DIRECTED PASS: build/flow/points4_c/10_final.v at 4 points, 62.3 s
   DIRECTED PASS: build/flow/points4_c/10_final.v at 4 points from start random:1, 15.0 s
   SCAN ENABLE CHECK PASS
   PIN ORDER PASS: flow/dmttx4_pins.tsv (212.112 x 132.57 um) and build/flow/points4_c/views/dmttx.lef
     (200.0 x 125.0 um) have the same 224 pins on the same edges, in the same order and on the same
     layers (38 north, 66 south, 120 west)

The floorplan check held the compact build to its band of 58 to 70%, which
departs from the specification's 53% start; that departure is an open item
(``floorplan_check_dmttx4_c`` in ``signoff/pending``). The script printed
its note on the departure only from the record commit of release 2.2 on,
since the shell wrapper filtered it out before.

5 Pin-order check
=================

The pin-order check was seen to fail on two bad tables made from dmttx4's:
with ``s_axis_tdata[0]`` and ``s_axis_tdata[1]`` exchanged it printed
``PIN ORDER FAIL: north edge order differs from place 30`` and exited 1, and
with ``reg_addr[4]`` moved to M6 it failed on the layer and exited 1. On
dmttx4's table against itself it passed.

6 Other results
===============

- The model comparison of the compact views (``make POINTS=4 OUTLINE=c
  model_compare``) found every functional setup, hold and clock-to-output
  figure within 0.8 ps of flat timing, and the shift setup at
  ``scan_in[15]`` 1.3 ps (SS) and 1.0 ps (FF) from it, as in earlier views.
  The models give the clock insertion without the 5% derates, so it lies
  inside the flat spread by 7 to 16 ps at each end.
- The layout took about 10 minutes from synthesis to the views at 8 threads; the
  sign-off run took 36 minutes and the own checks 30, beside two release
  runs for part of that time.
