.. ============================================================================
.. clocking.rst    clock trees, shift stagger and their measurement
.. ============================================================================

========================
dmttx clocking datasheet
========================

1 Design
========

dmttx has two clock trees. The core tree carries ``clk_core`` (888.8 ps) to
the datapath, the pipeline registers and the macro clock pins. The register
tree carries ``clk_reg`` (10 ns) to the register block and the tone table
write ports. Each tree starts at a root multiplexer that selects
``scan_clk`` in the test modes, and fans out through four group gates, one
for each scan group. Each register-file wrapper has four functional clock
gates behind its group gate: a port gate for each macro clock pin and a
request gate for the address, data and mask registers of each port
(section 2.5).

.. code-block:: text

   clk_core pin (north edge, east end)
     |  trunk, M6 and M7, double width and spacing
     v
   core root mux --+--> shift phase counter (ungated)
     ^             +--> group gate 0 --> tree --> group 0 registers, macros
     |             +--> group gate 1 --> tree --> group 1 registers, macros
   scan_clk pin    +--> group gate 2 --> tree --> group 2 registers, macros
   (west edge)     +--> group gate 3 --> tree --> group 3 registers, macros
     |
     v  trunk
   register root mux --> group gates 0 to 3 --> trees --> register block,
     ^                                                    tone table writes
     |  trunk
   clk_reg pin (west edge)

The cells of the clock structure are listed in the following table, as
built in run signoff-20 (``POINTS`` = 2, the block dmttx) and run
signoff-21 (``POINTS`` = 4, the derivative dmttx4). The instance paths are
those of the flattened netlist.

=======================  ================================================  =======================  =======================
Cell                     Instance                                          ``POINTS`` = 2           ``POINTS`` = 4
=======================  ================================================  =======================  =======================
core root mux            ``u_clock_ctrl.u_core_mux.u_cell``                AO22x2, LVT              AO22x2, LVT
register root mux        ``u_clock_ctrl.u_reg_mux.u_cell``                 AO22x2, LVT              AO22x2, LVT
core group gate g        ``u_clock_ctrl.g_group[g].u_core_gate.u_cell``    ICGx2, LVT               ICGx2, LVT
register group gate g    ``u_clock_ctrl.g_group[g].u_reg_gate.u_cell``     ICGx2, LVT (g = 0, 3)    ICGx2, LVT (g = 0, 3)
                                                                           ICGx1, LVT (g = 1, 2)    ICGx1, SLVT (g = 1, 2)
trunk buffers            ``<pin>_trunk*``                                  BUFx16f, LVT             BUFx16f, LVT
tree buffers             ``clkbuf_*``                                      BUFx4 to BUFx16f, LVT    BUFx4 to BUFx16f, SLVT
port gates               ``*.u_bank.u_{rd,wr}_port_gate.u_cell``           ICGx4, LVT               ICGx4, LVT
request gates            ``*.u_bank.u_{rd,wr}_request_gate.u_cell``        ICGx1 to ICGx8DC, sized  ICGx2 to ICGx8DC, sized
                                                                           by the tree builder      by the tree builder
=======================  ================================================  =======================  =======================

2 Construction
==============

2.1 Roots and trunks
--------------------

The clock tree stage (``flow/cts.tcl``) finds each root multiplexer as the
first cell behind its clock pin, and the group gates as the clock gates on
the multiplexer's output. It moves the multiplexer to the centroid of all
sinks of its tree and the four group gates into a square about 3 um wide
around it, then legalizes them. Clock cells of other threshold voltages are
changed to LVT and held there, because the tree builder would otherwise size
them into SLVT. At ``POINTS`` = 4 the same step changes them to SLVT
instead (section 2.2). It moves only the cells that synthesis did not map to
LVT, so in run signoff-10 the two root multiplexers and the four core group
gates are LVT, and only the register group gates of groups 1 and 2 are SLVT.

Each clock pin then gets a trunk to its root multiplexers. A trunk buffer
stands at the pin and one more every 90 um along the way, so that the pin's
driver outside sees a short wire. The trunk nets carry a rule of double width
and spacing and are routed on M6 and M7.

2.2 Trees
---------

The trees are built from LVT buffers at ``POINTS`` = 2 and from SLVT
buffers at ``POINTS`` = 4, with clusters of at most 20 sinks within 30 um.
Clock wires are estimated with the resistance of M5 (19.3 ohm/um) rather
than the platform's average of 51.4 ohm/um, because the trees route on M4 to
M7. A bound of 50 ps on skew is passed to the tree builder by a hook in
tools/, because the option is the tool's own. Without it the builder trades
skew for slack on data paths.

At four points the trunk from the north-east pin is 162 um long and the core
tree has about 11,600 sinks. With LVT clock cells a small change of the scan
stitch moved its insertion at SS from 334.4 to 350.2 ps, over the limit of
350 ps (design review finding F10, run signoff-09). Of the experiments that
the record of run signoff-09 gives, a smaller cluster (14 sinks within
20 um) reached 344.8 ps and tree buffers of BUFx12f and BUFx16f alone
350.7 ps, while the SLVT settings of this section gave 314.0 ps at SS and
199.0 ps at FF, which run signoff-10 repeats. The trunk and macro leaf
buffers stay LVT at both sizes. Run signoff-11 made the root multiplexers
and every group gate SLVT as well. Insertion fell to 299.8 ps at SS, but
timing repair then left twice as many SLVT cells (17.2%), setup fell from
+29.3 to +23.9 ps and the VSS drop rose from 2.11% to 2.21%, so those cells
stay as synthesis mapped them.

The port gates' clock pins are taken off the tree while it is built. Each
port gate is then placed 2 um outside its macro clock pin and hung on the
net two tree stages above the leaf that clocks most of the macro's ungated
pin registers (the read data and the two enable registers). The gate's
delay into the 25 fF macro pin stands for the two stages, so the macro and
its pin registers see about the same arrival. A tree built over the macros
would put them on a branch of their own, whose arrival spread costs hold
buffers on every macro input (review finding R9). The stage stops if that
net does not trace back to the gate's own group gate without another gate
between, because a port gate behind a request gate would lose the last
access of every burst (review finding F40).

2.3 Scan enable
---------------

``scan_en`` reaches every scan flop and every functional clock gate. Its
loads are split in halves across their longer side until each part has at
most 24 pins, a buffer is placed at the centre of each part, and the split
is repeated on those buffers until the pin drives at most 24 of them.

2.4 Repair after the tree
-------------------------

Once the trees stand, the constraints are read again with
``::clock_tree_built`` set, so that the port budgets count from the mean
clock arrival at the registers. From then on the flow times two modes at
SS, TT and FF together: the functional constraints, and test constraints in
which both root multiplexers pass ``scan_clk``. Both leave ``scan_en`` free.
In shift and capture the core tree and the register tree run on the same
clock, so the synchronizer inputs between them need hold repair there,
although the two domains are asynchronous in functional mode. Every buffer
that a repair adds is logged in ``repair_buffers.txt`` beside the database.

2.5 Register-file gates
-----------------------

Each macro port is clocked only in a cycle that uses it. The port gate's
enable is the registered request with ``scan_en`` forced low, so in
functional and capture mode a macro sees an edge only when it reads or
writes. The request gate's enable is the request itself, one cycle
earlier, so the address, data and mask registers load exactly in the cycle
before the port's edge, and the read and write enable registers still load
on every edge. Both gates take ``scan_en`` on their test enable, as every
functional gate does. In shift they pass every shift edge of their group,
so the request registers shift with their chain and the shift-edge
stagger of section 4 is unchanged. The macros also see those edges, with
both enables low, so they neither read nor write in shift.

Hung one stage above the leaf as an ICGx4, the port gates put the macro
pins at 363.2 ps at SS after the tree stage of run cts-06, against the
limit of 350 ps (review finding F39). Two stages above, the same stage gave
343.8 ps at SS and 206.2 ps at FF, with 4.0% of the cell area in hold
buffers against 6.3% (run cts-07).

3 Insertion delay
=================

The insertion budget of the core tree at SS is set out in the following
table. It follows the clock path to ``g_pair[0].u_bank.wr_data_q[0]``, a pin
register of the PAIR bank in the north-west corner, in run cts-03 (placed
wires, estimated parasitics, late arrivals with the 5% derate).

=====================================  ============  ================
Stage                                  Delay (ps)    Arrival (ps)
=====================================  ============  ================
pin and first trunk buffer             32.2          32.2
second trunk buffer, about 80 um       33.5          65.7
root mux, 5 loads                      58.6          124.3
group gate                             44.2          168.4
three tree levels                      125.9         294.3
leaf buffer and wire                   43.7          338.0
=====================================  ============  ================

The latest core-tree sink in the same run arrived at 347.4 ps, against the
limit of 350 ps. The tree after the group gate is balanced to its latest
branch, so every sink arrives between 327 and 347 ps. The root mux drives
its five loads with a 68 ps edge, which slows the group gates as well.
Routing changes the figure in both directions: the trunks move to M6 and
M7, which have about two thirds of M5's resistance, and the leaf wires move
to M4 and M5.

At four points, with the SLVT tree of section 2.2, the latest core-tree sink
of run signoff-10 is the write clock pin of ``g_mid[2]`` at 314.0 ps at SS,
on the routed database.

4 Shift stagger
===============

In shift mode both root multiplexers pass ``scan_clk`` (period T = 5 ns),
and a two-bit phase counter opens one group gate at each edge, so group g
shifts on edges 4m + g. A flop of group g whose clock arrives a after the
edge at the pin therefore shifts at (4m + g) T + a. Between groups i and j
the shift edges lie

   d(i, j) = min over m of | (i - j + 4m) T + a_i - a_j |

apart, on a circle of 4T = 20 ns. Neighbouring groups are nominally T apart,
so the separation is at least 1.0 ns as long as the arrivals of any two
groups differ by less than T - 1.0 ns = 4.0 ns. The measured arrivals of all
groups lie within about 100 ps of each other (section 5), so the margin is
about 3.9 ns at both corners.

A flop whose clock passes no group gate shifts on every edge. Its
separation from every group is 0 ns, and the measurement fails on it. This
is the case of review finding R1, in which the register tree had no group
gates.

5 Measurement
=============

``scripts/clock_check.py`` measures the clock targets on a layout database
(``make clock_check`` runs it on the final database with its extracted
parasitics). It runs one timing session for each mode and corner, in which
``scripts/clock_arrivals.tcl`` walks each clock from its pin to every
register and macro clock pin, noting the first clock gate on the way as the
sink's group gate, and lists each sink's late and early arrival of the
rising edge. ``scan_en`` is left free in these sessions, because the timer
passes no edge through a clock gate whose enable is held at 1. The script
then judges the figures in the following table and writes them to
``clock_check/clock_check.txt`` under the flow's build folder. It fails when
a session does not run, a line cannot be read, a group has no scan flops or
the list of repair buffers is missing.

==================  ======================================================  ============  ==========
Figure              Definition                                              Corners       Limit
==================  ======================================================  ============  ==========
insertion           latest arrival at any core-tree register or macro       SS, FF        350 ps
                    clock pin, from the ``clk_core`` pin
skew                latest minus earliest of those arrivals                 SS, FF        80 ps
stagger             smallest d(i, j) over the scan flops of all group       SS, FF        1.0 ns
                    pairs, in shift mode
SLVT share          SLVT cells over all logic cells (fill, decap and tap    SS            32%
                    cells excluded)
hold buffers        area of the buffers that timing repair added after      SS            10% of
                    placement, over the logic cell area                                   cell area
==================  ======================================================  ============  ==========

The check counts every register and macro clock pin that ``clk_core``
reaches in func mode. Its list of sinks, less the 26 macro clock pins, is
the timer's list of ``clk_core`` register clock pins in the sign-off session,
pin for pin, at both sizes (9,655 pins in run signoff-08 at two points and
11,620 in run signoff-10 at four). The hold-buffer figure counts setup
repair's buffers as well, because the repair can mend hold while it works on
setup. It is therefore an upper bound.

The results on the final database with its extracted parasitics are given
in the following table, for the block in run signoff-05 and for the
derivative dmttx4 in run signoff-10.

==================  ==========  ==========  ==========  ==========  ==========
Figure              SS at 2     FF at 2     SS at 4     FF at 4     Limit
==================  ==========  ==========  ==========  ==========  ==========
insertion           336.4 ps    203.8 ps    314.0 ps    199.0 ps    350 ps
skew                36.6 ps     31.1 ps     36.6 ps     27.8 ps     80 ps
stagger             4.87 ns     4.92 ns     4.91 ns     4.94 ns     1.0 ns
SLVT share          10.7%                   8.6%                    32%
hold buffers        5.0%                    4.4%                    10%
==================  ==========  ==========  ==========  ==========  ==========

In func mode the register tree's sinks arrive between 146.6 and 153.1 ps at
FF at two points, and between 156.8 and 162.6 ps at four. In shift and
capture both trees run on ``scan_clk``, and a hold check from one tree to
the other sets the earliest arrival of the launching flop against the latest
of the capturing one. At two points and FF the register tree's scan flops
arrive from 126.9 ps (early, ``g_tt[0].u_bank.wr_data_q[41]``) and the core
tree's up to 206.2 ps (late,
``u_ifft.u_pass2.g_engine.u_engine.queue_re[1][8]``). The 79.3 ps between
them is why the paths between the two trees need hold buffers in the test
modes (section 2.4). At four points and FF the same ends are 134.8 ps
(``g_tt[0].u_bank.wr_addr_q[1]``) and 196.8 ps
(``u_ifft.u_pass2.g_engine.u_engine.g_rotate[3].u_rotate.ri[2]``), 62.0 ps
apart.

The sign-off run reports a single clock skew figure, which is the largest
spread of register clock arrivals for one clock in one mode and corner, with
each arrival taken midway between its early and late value and the macro
pins left out. The largest spread is that of ``scan_clk`` in shift and
capture at SS, because it covers both trees. At two points it runs from
``u_regs.reg_rdata[19]`` on the register tree (234.1 ps) to
``g_out[0].u_bank.wr_data_q[48]`` on the core tree (312.2 ps), which is
78.1 ps. At four points it runs from ``u_regs.tt_wr_data[12]`` on the
register tree (235.9 ps) to the shift phase counter
``u_clock_ctrl.shift_phase[0]`` (285.8 ps), which the core root clocks
ungated, a spread of 49.8 ps. Because the two trees are asynchronous in
functional mode, that figure is not the core clock skew, and the
specification sets it no limit. The figures of both sizes are compared in
the following table. The late skew and the figures between the trees come
from the clock check's arrivals, and the mid spreads from the sign-off's
timing sessions.

=========================================  ==============  ======  ==========  ==========
Figure                                     Mode            Corner  2 points    4 points
=========================================  ==============  ======  ==========  ==========
core tree skew, late, with macro pins      func            SS      36.6 ps     36.6 ps
core tree skew, late, with macro pins      func            FF      31.1 ps     27.8 ps
core tree spread, mid, registers           func            SS      32.2 ps     21.5 ps
core tree spread, mid, registers           func            FF      28.8 ps     20.5 ps
``scan_clk`` spread, mid, both trees       shift, capture  SS      78.1 ps     49.8 ps
register tree early to core tree late      shift           SS      127.9 ps    96.0 ps
register tree early to core tree late      shift           FF      79.3 ps     62.0 ps
=========================================  ==============  ======  ==========  ==========

The two-point figures come from run signoff-05 and are the same in run
signoff-08, and the four-point figures from run signoff-10.
