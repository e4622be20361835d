.. ============================================================================
.. cts-06.rst    clock trees with the register-file gates
.. ============================================================================

==============================================
cts-06 and cts-07: trees with port gates
==============================================

1 Runs
======

Revision B puts a port gate in front of each macro clock pin and a request
gate in front of each bank's address, data and mask registers (clocking
document, section 2.5). Both runs built the trees of both sizes from the
placement of commit 987d6a4's RTL, with 8 threads, and were measured with
``scripts/clock_check.py`` on the clock-tree database (placed wires,
estimated parasitics, one corner at a time). In both runs the port gates
were ICGx4 and were placed 2 um outside their macro clock pins.

- cts-06 hung each port gate on the parent net of the leaf that clocks most
  of its macro's ungated pin registers, where release 1.4 had a leaf
  buffer of its own for each macro.
- cts-07 hung it two tree stages above that leaf.

2 Results
=========

The following table gives the clock check of both runs at SS.

==========================  ======================  ======================  ======================  ======================
Figure                      cts-06, two points      cts-06, four points     cts-07, two points      cts-07, four points
==========================  ======================  ======================  ======================  ======================
core insertion, SS          363.2 ps                340.2 ps                343.8 ps                318.9 ps
latest sink                 ``g_mid[1]`` rclk       ``g_mid[0]`` wclk       ``g_out[1]`` read data  pass 2 register
core skew, SS               64.3 ps                 55.9 ps                 44.7 ps                 34.5 ps
core insertion, FF          212.8 ps                208.6 ps                206.2 ps                203.0 ps
hold buffers, cell area     6.3%                    5.2%                    4.0%                    2.9%
==========================  ======================  ======================  ======================  ======================

One stage above the leaf, the gate's delay into the 25 fF macro pin (about
59 ps at SS for an ICGx4) came on top of a tree already balanced to its
pin registers, so the macro pins were the latest sinks and the two-point
tree missed the limit of 350 ps (review finding F39). Two stages above,
the gate stands for the leaf buffer and the stage above it, so the macro
pins arrive with their pin registers. Insertion fell by 19.4 ps, skew by
20 ps, and hold repair at the macro inputs needed 40% fewer buffers. The
flow keeps two stages (``port_gate_levels``).

3 After routing
===============

On the routed layouts of the same settings the two-point tree came to
348.3 ps at SS, at the read data registers of the OUT banks. Their leaf is
a BUFx4 with 19 loads, 47.5 ps of the path, under a BUFx8 stage whose net
also carries the two port gates of the bank. The margin of 1.7 ps is the
thinnest of the block's clock targets. The four-point tree came to
340.0 ps.
