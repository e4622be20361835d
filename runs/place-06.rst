.. ============================================================================
.. place-06.rst    first placement at POINTS 2
.. ============================================================================

=======================================
place-06: placement at POINTS = 2
=======================================

1 Run
=====

``make detail_place picture`` was run at ``POINTS`` = 2 on commit 5e2320d,
with 8 threads, in the outline of 193.968 x 121.230 um that dmttx floorplan
and power (section 2.1) derives for that size. The stages took about 20 s. The macro
arrangement of ``POINTS`` = 4 fits unchanged, and the floorplan stage placed
all fourteen macros on the grid without overlap. The picture
``place-06.png`` beside this record shows the placed layout.

Timing is in func mode at SS with ideal clocks, placement-estimated wires,
scan flops and group gates in place, 5% OCV and 27 ps of setup uncertainty.
The following table compares the run with place-05, the last placement at
``POINTS`` = 4.

================================  ================  ================
Figure                            place-05 (4)      place-06 (2)
================================  ================  ================
die (um)                          212.112 x 132.57  193.968 x 121.23
WNS after global placement        not recorded      +28.4 ps
WNS                               +23.1 ps          +16.2 ps
TNS                               0                 0
worst hold slack                  -6.1 ps           +4.3 ps
global route overflow             0                 0
cells without taps and macros     70,036            53,593
cell area                         10,501.8 um2      8,237.0 um2
SLVT cells                        not recorded      3,785 (7.1%)
================================  ================  ================

2 Worst paths
=============

No endpoint fails. The worst 44 registers of ``clk_core`` have 16 to 40 ps
of slack, and their delay is mostly logic. They are the radix-16 rotators
and output registers of both passes, the pass-1 W256 multipliers and the
output scaling.

.. code-block:: text

   u_ifft.u_pass1.g_engine.u_engine.u_rotate_second.ir   16.2 ps  logic 682, wire 48
   u_ifft.u_pass2.g_engine.u_engine.out_re               16.3 ps  logic 700, wire 54
   u_ifft.u_pass1.g_engine.u_engine.u_rotate_first.ir    16.4 ps  logic 720, wire 37
   u_ifft.u_pass1.g_twiddle[0].u_cmul.imag_high          19.7 ps  logic 703, wire 33
   u_output.g_scale[7].u_scale.low_product               21.7 ps  logic 629, wire 106

The output scaling paths are the only ones with much wire. They start at
the read data registers of ``g_out[0]`` and ``g_out[1]`` in the west and
pass the lane selection and the multiplier in the same cycle, so up to
97 um of distance costs up to 106 ps of wire. These paths will be the first to
suffer from clock skew after the tree is built. A register stage between the
OUT read data and the lane selection would remove the distance from them.

3 Congestion
============

The trial global route after detailed placement ended without overflow.
The first routes overflowed 3,806 tracks on 2,900 gcell edges, which six
extra iterations removed.

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 3806 tracks on 2900 gcell edges ...
   [INFO GRT-9038] Overflow: 16 tracks on 16 gcell edges ...
   M6   544962   109757   20.14%   0 / 0 / 0
   [INFO GRT-9011] Tightest area (63.8, 90.1) (66.1, 92.3) um: 120% of what
   detailed routing can fill; 1.6% of the die is above 100%.

The tightest places lie over the eastern banks (``g_pair[3]``, and
``g_mid[2]`` in a second trial). Nets from the pin channels of the western
columns reach the engines over these macros on M5 to M7: 183 nets stay
within the PAIR row and cross ``g_pair[3]``, 113 cross ``g_mid[3]`` and 93
cross ``g_out[3]``. place-04 peaked at 119%, at the mouth of the channel
east of ``g_mid[3]``. No change was
made, because the target is met and the hot spots are small.

4 Checks
========

The floorplan and scan rule check passed on the placed DEF.

.. code-block:: text

   ok   die 193.97 x 121.23 um, aspect 1.600, long edges north and south
   ok   utilization 54.7% (cells 8382 um2, free 15326 um2)
   ok   16 chains in 4 groups, lengths 640 to 641 (0.16%)
   FLOORPLAN CHECK PASS

The early sign-off run stopped in the work tree with ``SIGNOFF ERROR: there
are two lists of open items, tb/pending and signoff/pending; keep one``. It
was then run on an export of commit 5e2320d without ``tb/pending``, on the
same DEF, and passed what it checks.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          31 of 31 items passed
   SIGNOFF PARTIAL dmttx (not signed off): 5 passed

The new stop for a ``POINTS`` value without an outline was seen to fail
once, with ``FLOW-FAIL: no outline for POINTS = 3``.

5 Not checked
=============

Hold was not repaired at placement and no hold buffer was added. The worst
hold slack of +4.3 ps is with ideal clocks. The repair steps moved SLVT
cells back to RVT, from 7,110 after synthesis to 3,785. The die now holds
eight bumps, four on each rail, and the IR drop with them was not computed.
No clock tree, detailed routing, extraction or DRC was run. The SRAM timing
rests on a typical-only model with a 10% derate, so every figure here is an
estimate.
