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
                                                                                                    built, 638 of 858 LVT
                                                                                                    after recovery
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
The threshold-voltage recovery after the ECO route (``recover_vt`` in
``flow/backend_settings.tcl``) may move a tree buffer whose output has slack to spare back to LVT, as it does any
other cell that is not held. In run signoff-21 it left 638 of the 858 tree
buffers of dmttx4 LVT, which the clock check's insertion and skew include.
In the 1.25 GHz grade it gave back nothing, and all 848 stay SLVT
(section 6.8).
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

6 The 1.25 GHz grade
====================

The grade dmttx4_1250 is the four-point build with ``clk_core`` at 800 ps,
so that the DAC port carries 10 GS/s on the same schedule. Its outline,
pins, macro places, trees, chains and test modes are those of dmttx4. This
section is its timing plan, written from the release 2.0 layout of dmttx4
(run signoff-21, commit 1012ed1) and from a trial layout of the grade taken
to the clock tree (section 6.5). A review of the plan against the
requirements (design review findings F45 to F53) read it while the first
routed layout of the grade was being built, and the plan below carries its
corrections. Section 6.8 gives the results.

6.1 Budget
----------

A register-to-register path at SS must fit the following into the period.
The setup time less the common-path pessimism removal is that of the worst
path of run signoff-21 as the flow's timer reads it (section 6.2). The
clock term is the late arrival at the launching register less the early
arrival at the capturing one, over the worst path of each class.

===============================================  ==========  ==========
Term                                             888.8 ps    800 ps
===============================================  ==========  ==========
period                                           888.8       800.0
setup uncertainty                                -27.0       -27.0
setup time less pessimism removal                -14.4       -14.4
launch late less capture early, worst classes    -38.8 to    -38.8 to
                                                 -56.1       -56.1
**logic, launch clock pin to data pin**          **791 to    **703 to
                                                 809**       720**
===============================================  ==========  ==========

The grade has 88.8 ps less for every path. Uncertainty, derates and the
port budgets keep their values in ps, so nothing else gives room.

On the worst rotator path of run signoff-21 the clock term of 42.8 ps
splits into about 19 ps of derate on the trunk and root that both registers
share, which the pessimism removal returns inside the setup term, about
16 ps of derate on the branches that they do not share, and about 7 ps of
nominal difference between the two group branches (review finding F51).
The worst output-scale path launches and captures in one group branch, and
its clock term is the derate and about 15 ps of imbalance between leaves.
Balancing the group branches could therefore give cross-branch paths about
7 ps, and no more than the leaf imbalance to paths inside a branch.

6.2 Path classes
----------------

The following table gives the worst setup path of each class in functional
mode at SS on the release 2.0 layout, as ``scripts/setup_classes.tcl``
reads it (``make POINTS=4 setup_classes``) with the SS parasitics of run
signoff-21: its slack, its logic from the launching clock pin to the data
pin, and the late launch less the early capture arrival. The sign-off
command's own timing of the same layout, with its copies of the sequential
Liberty, gives the worst path 7 ps more (+24.8 against +17.8 ps), so the
table is on the safe side. The last column is the slack that the same
path would have at 800 ps. Register-file reads count from the macro's read
clock pin: 218 ps of the kit's typical clock-to-output with the 10% late
derate of the constraints, then the wire to the read data register.

=============================  =======  =======  =======  ============
Class                          Slack    Logic    Clocks   Same logic
                               (ps)     (ps)     (ps)     at 800 ps
=============================  =======  =======  =======  ============
rotator carry chains           +17.8    786.8    -42.8    -71.0
twiddle multipliers            +22.2    770.8    -51.2    -66.6
output scale multipliers       +24.4    778.0    -51.0    -64.4
front end (mapper, ingress)    +26.4    796.3    -38.8    -62.4
other datapath (pass 1 reads)  +33.1    770.0    -45.8    -55.7
radix-16 engines               +36.3    752.6    -56.1    -52.5
twiddle table                  +93.4    714.6    -49.2    +4.6
register port and crossings    +101.6   723.8    -43.7    +12.8
register-file writes           +480.1   311.0    -50.2    +391.3
register-file reads            +566.5   242.2    -51.4    +477.7
stream input port              +33.0    443.0    input    -55.8
stream and DAC output ports    +228.0   208.4    -43.8    +139.2
=============================  =======  =======  =======  ============

The stream input class counts 10 endpoints in ``u_front.u_ingress`` under
88.8 ps in run signoff-21 (review finding F45). The worst runs from
``s_axis_tuser`` to ``u_ingress.ready``, whose 355 ps outside the block are
the specification's budget, so the 443 ps inside must fall to about 387 ps.
Two hold buffers that serve the short path from ``s_axis_tvalid`` sit on
that register's data pin and take about 42 ps at TT of every path into it.
The DAC outputs leave from registers through port buffers, 183 to 208 ps
after the launching clock pin, against 328 ps inside the block at 800 ps
once the uncertainty is taken. The crossings between ``clk_core`` and
``clk_reg`` are bounded to one core period, 800 ps, with clock latency
ignored.

Every class above the register port needs 53 to 71 ps more than release
2.0 gave it, and the twiddle table and the register port need their 5 to
13 ps of spare to grow to about 25 ps, since routing moved the worst slack
by up to 15 ps between the tree stage and sign-off in earlier runs and the
plan keeps 10 ps of margin (review finding F50). As the script reads the
release 2.0 layout, 1,107 endpoints have under 88.8 ps of slack and 1,704
under 120 ps; the sign-off run's own timing counts 1,076 under 88.8 ps.

6.3 Means
---------

**Threshold voltage.** The flow's repair may use SLVT cells anywhere but in
the trees, and the recovery step after the ECO route takes back those that
the slack does not need (section 2.2). The worst paths into the 1,704
endpoints under 120 ps hold 9,579 cells: 3,352 RVT,
5,046 LVT and 1,181 SLVT. Were every one SLVT, the block would hold 10,647
SLVT cells, 13.9% of its 76,539, against the specification's ceiling of
32%. That counts one path an endpoint, and a multiplier's or carry chain's
output bit has many paths of nearly the same length, so it is a scale and
not a bound (review finding F52). The second trial of section 6.5 reached
10.6% SLVT (8,361 of 78,991 cells) at the tree stage.

**Sizing.** The same repair sizes cells on failing paths. In the first
trial it changed 43,659 cells at the tree stage, 36,706 of them by
threshold voltage alone; in the second, 14,961.

**Front end and stream input.** The plan takes the same repair to these
endpoints and watches the ``ready`` register's hold buffers. Should the
routed layout leave them short, the hold delay would move from the shared
data pin onto the ``s_axis_tvalid`` branch in a step of the grade's flow.

**Placement.** The macros, the bank channels and the rotators' placement
stay as in dmttx4, and the flow places by timing. No fence or move is
planned.

**Tree.** The core tree, its group branches and their cells are built as in
dmttx4, and the grade's tree is planned to the figure of release 2.0,
340 ps at SS, 10 ps inside the limit. Lower thresholds and larger cells in
the data paths do not load the tree, but registers are its sinks, and a
flop sized up after the tree adds up to 39% to its clock pin's load, about
2 to 3 ps on a leaf (review finding F46). The latest sink of run signoff-21
is the shift phase counter on the ungated root output, balanced to the
latest branch. The recovery step moved 638 of dmttx4's 858 tree buffers
back to LVT after the tree was balanced, which gave three of the worst
paths about 5 ps of later capture. At 800 ps fewer cells clear its steps,
so the grade's tree stays closer to its built SLVT. The clock check judges
insertion and skew on the final layout at SS and FF.

**RTL.** Not changed. The schedule (174 cycles from ``t0`` to the first
prefix beat, 34 cycles a symbol, the same beats at the ports) therefore
stays the same by
construction, and the trial of section 6.5 showed that the repair reaches
the functional paths without retiming.

6.4 Scan enable in the layout flow
----------------------------------

Every sign-off mode holds ``scan_en`` by case analysis (0 in func and
capture, 1 in shift), so no sign-off session times a path from it (review
finding F47). The flow times it on ``clk_core`` in functional mode so that
the shift paths get hold repair (section 2.4), and at 888.8 ps it also holds
it to the functional budget of the test ports, a quarter of the period
(222 ps) outside the block. What ``scan_en`` must meet in the tester is the
test-mode budget on ``scan_clk``: 2 ns of the 5 ns period outside the
block, so about 3 ns inside.

At 800 ps the trial's scan-enable tree missed the far register-file banks
by up to 54 ps against 222 ps on ``clk_core``, and repair spent its effort
on those paths. The grade's flow constraints (``dmttx_flow_1250.sdc``)
therefore give ``scan_en`` no external delay for setup, and keep its
minimum delay of 0 for hold. The grade does not meet the 222 ps functional
budget on ``scan_en``, which binds no sign-off path (section 6.8 gives the
figure). The own scan-enable check times ``scan_en`` in the test
constraints at every build, with the test-mode budget on ``scan_clk``,
setup at SS and hold at FF.

6.5 Trial to the clock tree
---------------------------

The grade was synthesized at 800 ps and laid out to the clock tree with the
dmttx4 flow unchanged but for the period. Synthesis estimated the clock
missed by 56 ps with ideal clocks and 3 ps with the trees. After the tree
stage and its repair, the flow's worst slack was -54 ps, all of it on
``scan_en`` paths (section 6.4). In functional constraints the worst paths
at SS, with wires estimated from the placement, were the front end
(-25.0 ps, ``u_front.u_reader.entry_group[4]`` to
``u_front.u_ingress.ready``), the twiddle multipliers (+2.7 ps), the
rotators (+3.6 ps), the output scale (+11.9 ps) and the radix-16 engines
(+28.9 ps), with 46 to 57 ps between launch and capture arrivals as in
release 2.0. With the flow constraints of section 6.4, a second trial to
the tree stage left every class at +6.9 ps or more: stream input +6.9,
output scale +19.7, front end +20.2, twiddle multipliers +20.8, rotators
+21.3 ps.

6.6 Other budgets
-----------------

**Hold.** The hold uncertainty stays 8 ps and the trees are built as in
dmttx4, so the hold budget is that of dmttx4. Faster data cells shorten the
minimum paths, and the buffers that repair adds count against 10% of the
cell area in the clock check (4.0% in run signoff-21), setup repair's
buffers included.

**Test modes.** Shift and capture run on ``scan_clk`` at 5 ns with the
block's constraints, so the grade changes neither their budgets nor the
stagger of section 4, which comes from the group gates' enables.

**Ports.** The stream, DAC and register budgets are those of the
specification in ps. The register port's 4 ns stand against the 10 ns
register clock, which the grade does not change.

6.7 Shared files
----------------

The RTL does not change. The flow's files change in form only: the block's
functional constraints take the core period from a grade's file when one
has set it, the layout settings take the flow constraints from make, the
floorplan places a grade's pins from the table of dmttx4's abstract
(``flow/dmttx4_pins.tsv``) instead of drawing them, and the view, hold-path
and model scripts take the functional constraints of the build. None of
this changes what dmttx and dmttx4 are built from. Both were laid out again
from synthesis with these files, and their DEFs equal those of runs
signoff-20 and signoff-21 to the byte (de7256a4... and 173e326e...).

6.8 Results
-----------

The grade was laid out once from synthesis at 800 ps with the flow
constraints of section 6.4 and signed off in run signoff-22. The following
table gives its worst slack in each mode at SS and FF against dmttx4 of
release 2.0 (run signoff-21), from the sign-off command's timing, in ps.
The test modes run on the 5 ns scan clock.

==============================  ==============  ==============
Figure                          dmttx4, 2.0     dmttx4_1250
==============================  ==============  ==============
setup, func, SS / FF            +24.8 / +254.5  +18.9 / +198.2
setup, shift, SS / FF           +1562 / +1742   +1570 / +1748
setup, capture, SS / FF         +1562 / +1742   +1570 / +1748
hold, func, SS / FF             +22.9 / +7.5    +24.2 / +8.4
hold, shift, SS / FF            +22.9 / +7.5    +24.2 / +8.4
hold, capture, SS / FF          +22.9 / +7.5    +24.2 / +8.4
==============================  ==============  ==============

The worst functional setup path at SS is the stream input, from
``s_axis_tvalid`` through 11 cells of the ingress state logic to
``u_front.u_ingress.ready``: 355 ps outside the block and 313 ps inside,
with the hold buffer that the short path needs on the ``s_axis_tvalid``
branch (review finding F45). The worst hold path at FF runs between two
registers of pass 1's twiddle multiplier (``u_cmul.k_re[10]`` to
``u_cmul.k_diff[14]``), and the test modes share it. The test modes' setup
is limited by the register reset's release bound from ``rst_reg_n``.

The following table gives the worst setup path of each class at SS, as in
section 6.2 (``make POINTS=4 GRADE=1250 setup_classes``, the flow's
parasitics), against the release 2.0 figures, in ps. Every class gained
its 88.8 ps by lower thresholds and sizing, with the clock term unchanged.

=============================  ==============  ==============  ==============
Class                          2.0: slack,     grade: slack,   grade: clocks
                               logic           logic
=============================  ==============  ==============  ==============
rotator carry chains           +17.8, 786.8    +18.2, 704.4    -49.9
twiddle multipliers            +22.2, 770.8    +21.5, 703.7    -47.4
output scale multipliers       +24.4, 778.0    +29.5, 699.8    -35.7
front end (mapper, ingress)    +26.4, 796.3    +23.0, 719.8    -47.8
other datapath (pass 1 reads)  +33.1, 770.0    +47.5, 669.4    -55.6
radix-16 engines               +36.3, 752.6    +34.1, 671.0    -56.1
twiddle table                  +93.4, 714.6    +72.3, 654.4    -47.8
register port and crossings    +101.6, 723.8   +119.1, 618.4   -50.2
stream input port              +33.0           +19.8           input
=============================  ==============  ==============  ==============

The clock check on the final layout gives the following, against dmttx4 of
release 2.0.

==================================  ==============  ==============  ==========
Figure                              dmttx4, 2.0     dmttx4_1250     Limit
==================================  ==============  ==============  ==========
core insertion, SS / FF (ps)        340.0 / 208.3   334.9 / 207.6   350
core skew, SS / FF (ps)             58.9 / 33.1     39.8 / 28.4     80
shift stagger, SS / FF (ns)         4.89 / 4.92     4.89 / 4.93     1.0
SLVT share of cells                 2.9%            12.1%           32%
repair buffers, share of area       4.0%            4.8%            10%
tree buffers SLVT                   220 of 858      848 of 848
==================================  ==============  ==============  ==========

The recovery step gave back nothing at 800 ps, so the tree kept its built
SLVT buffers and came 5 ps under release 2.0's insertion. The following
table gives the SLVT cells by unit, from the unit table of the layout
picture.

=================  ==============  ==============
Unit               dmttx4, 2.0     dmttx4_1250
=================  ==============  ==============
ingress            15 (1.9%)       61 (7.1%)
mapper             99 (1.7%)       417 (7.0%)
Hermitian builder  3 (0.1%)        105 (1.9%)
IFFT pass 1        1,024 (3.1%)    4,195 (11.9%)
IFFT pass 2        459 (2.4%)      2,060 (10.3%)
output             395 (6.6%)      1,791 (29.6%)
register block     9 (0.3%)        20 (0.6%)
test control       25 (2.0%)       253 (17.3%)
clock tree         220 (25.4%)     848 (99.1%)
total              2,249 (2.9%)    9,750 (12.1%)
=================  ==============  ==============

``scan_en`` reaches its registers 108.8 ps later than the functional budget
of 222 ps on ``clk_core`` would allow (4,086 of 12,373 endpoints, worst at
``u_regs.reg_rdata[9]``), which binds no sign-off path (section 6.4). The
own scan-enable check times it with 2 ns outside the block on ``scan_clk``
and finds +2,315 ps of setup at SS and +43.6 ps of hold at FF (+2,389 and
+19.6 ps on dmttx, +2,375 and +27.4 ps on dmttx4).
