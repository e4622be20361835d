.. ============================================================================
.. scan.rst    scan chains, shift groups and their checks
.. ============================================================================

=====================
dmttx scan structure
=====================

1 Design
========

dmttx has full scan. Every flop of the design is a mux-D scan flop, except
the few that section 5 lists. The kit's scan flop (``SDFHx1`` to ``SDFHx4``)
has only an inverting output, like the plain ``DFFHQN`` that synthesis maps
to, so the swap keeps the function and every chain inverts once per cell.

Synthesis writes plain flops. After the floorplan, the layout flow replaces
each one on a group clock by the scan flop of the same drive and Vt, with
``SE`` on ``scan_en``. After the first global placement it balances the shift
groups, orders the chains by location and connects them. Both steps are odb
scripts in the layout flow (``flow/scan_swap.tcl`` and
``flow/scan_stitch.tcl``) and find their objects by master name and by
tracing the clock network, never by instance lists.

2 Chains and groups
===================

There are 16 chains, four in each of the four shift groups. Chain ``c``
belongs to group ``c mod 4`` and takes ``scan_in[c]`` and ``scan_out[c]``.
The following table gives the shift edges of each group. Edges are counted
on ``scan_clk`` (5 ns) from the first rising edge with ``scan_en`` high.

=====  ==============  ===============  ==========================
Group  Chains          Shift edges      Group gates
=====  ==============  ===============  ==========================
0      0, 4, 8, 12     4m               ``g_group[0]`` core, reg
1      1, 5, 9, 13     4m + 1           ``g_group[1]`` core, reg
2      2, 6, 10, 14    4m + 2           ``g_group[2]`` core, reg
3      3, 7, 11, 15    4m + 3           ``g_group[3]`` core, reg
=====  ==============  ===============  ==========================

A chain of ``L`` cells is loaded in ``L`` group edges, which is ``4L``
test-clock edges. The chains of one group hold the same number of cells
within two, and the groups are balanced to within a few cells, so all 16
lengths lie within 2% of each other.

A cell belongs to the group of the gate that clocks it, through any
functional clock gate. The RTL assigns groups by function, which leaves them
far apart (the IFFT alone is in group 1). The stitch therefore moves whole
clock domains between the group gates of one tree: a flop, or a functional
clock gate with all its flops. The group clocks of a tree are the same clock
with different shift phases, so a move changes nothing in func or capture
mode. Each bank macro's clock pin moves with its pin registers, so the macro
and its registers stay on one leaf (design review finding R9). Synthesis
drops a group gate that clocks nothing, so the register tree has gates only
for the groups its RTL uses, and its domains move only between those.

3 Chain order
=============

Within a group, the cells are split by their y position into four strips of
equal count, one for each chain, from south to north. Each chain runs first
through its core-tree cells and then through its register-tree cells. Each
part is a serpentine through horizontal bands of about one cell pitch, with
an even number of bands, so that both ends of a chain lie towards the west
edge, beside the scan pins.

A lockup latch (``DLLx1``, transparent while its clock is low) sits where a
chain passes from the core tree to the register tree. It is clocked by the
last core-tree cell and placed beside it. The capturing register-tree cell
then takes the value launched on the previous group edge however the two
trees are skewed, with half a test-clock period of hold margin.

No chain ends on the first stage of a synchronizer, and no lockup latch is
launched from one, because the crossing rules allow a first stage to feed
only its second stage. A first stage is a cell whose ``D`` comes, through
buffers and inverters only, from a cell of the other tree. It is placed in
its chain directly before its own second stage, so its output feeds that one
cell on both ``D`` and ``SI``.

No chain ends on a register that reaches a register of the other tree
through logic. Such a register launches a crossing, and in func mode, where
``scan_out`` is timed against ``clk_core``, a chain that ended on it would
make its ``scan_out`` pin a second destination of the crossing without the
crossing's qualifier. When the serpentine would end a chain on one, the
nearest node before it that may end the chain (a flop, or a synchronizer's
first stage with its second) is moved to the end. At ``POINTS`` = 4 the stitch of
run signoff-09 had ended chain 11 on ``u_regs.u_cfg_cross.send_out_gain``
(design review finding F9). With the rule it ends on the last stage of an
event synchronizer in run signoff-10. The two-point chains are unchanged.

4 Hand-off
==========

The stitch writes the chain file next to the stitched database. It is the
order and group view of the hand-off netlist. Lines starting with ``#`` are
comments. The other lines are of the three kinds in the following table.

=========================================  ==========================================
Line                                       Meaning
=========================================  ==========================================
``chain C group G length L lockups K``     Starts chain ``C``, which has ``L`` scan
                                           cells and ``K`` lockup latches.
``P TREE INSTANCE``                        Scan cell at position ``P`` (0 to
                                           ``L - 1``) on the ``core`` or ``reg`` tree.
``- lockup INSTANCE``                      Lockup latch between the cells of the
                                           lines before and after it.
=========================================  ==========================================

The hand-off copy in the views (``make views``) is written by
``scripts/chain_description.py`` from this file and the routed netlist. Its
chain lines also name the ports (``chain C scan_in PORT scan_out PORT group
G length L lockups K``), and each cell and latch line ends with the cell's
master. Before it writes the copy, the script follows every link in the
netlist (scan port to the first ``SI``, each ``QN`` or latch ``Q`` to the next
scan input, the last cell to ``scan_out``, through buffers and an even count
of inverters), checks that each cell is clocked by its group's gate on the
named tree and that every scan cell is in a chain, and fails on any
mismatch.

Cell 0 is nearest ``scan_in``. After a load of ``L`` group edges, cell ``i``
holds the bit applied ``i`` edges before the last, inverted ``i + 1`` times
at its ``QN``. The bit leaves at ``scan_out`` inverted ``L`` times.

5 Exclusions
============

The following cells stay out of the chains.

==============================  ==================================================
Cells                           Reason
==============================  ==================================================
shift phase counter             Clocked from the ungated core root, and sets the
                                shift edges themselves.
group gate enable logic         Any flop in the fan-in of a group gate's enable.
                                The RTL has none beyond the counter.
reset synchronizer first two    Asynchronous clear, and no ASAP7 scan flop has
stages (both trees)             one. The reset tree behind them is in the chains.
==============================  ==================================================

Functional clock gates take ``scan_en`` on their test enable, so every flop
below them shifts. The swap connects any gate that arrives otherwise. The
group gates keep their test enable tied off, because it would open every
group during shift.

6 Shift simulation
==================

``scripts/scan_shift_check.py`` simulates the stitched netlist with
``tb/scan_shift_tb.sv``, the kit's cell models, the project's macro models
and a clock gate model of its own (the generated cell models leave the
clock gate out). The simulator command comes from the tool settings in
``tools/``. The bench drives ``scan_mode`` and ``scan_en`` high and a random
stream into every ``scan_in``, holding each bit for four test-clock edges so
that each group shifts exactly once per bit. It then checks:

- every ``scan_out`` bit from the moment the first loaded bit arrives, over
  one full unload of the chain (``L`` bits, inverted ``L`` times),
- the ``QN`` of every chain cell against the chain file once the longest
  chain is loaded,
- that each chain's output moves only on the edges of its group, in the
  order 4m + g.

The script also checks the chain file (16 chains, four per group, no cell
twice, lengths within 2%). It then runs the same bench on a copy of the
netlist with the ``SI`` pins of two cells of one group exchanged, and fails
unless that copy fails. A missing input, a cell without a model, an
unreadable chain line or a missing result line is a failure.

7 Results
=========

The following table gives the figures of the block, ``POINTS`` = 2, from run
signoff-05 (a fresh clone of commit cd255a2), which synthesis took to 51,128
cells with 10,288 registers, and of the derivative dmttx4, ``POINTS`` = 4,
from run signoff-10 (a fresh clone of commit d7b0b2e), which synthesis took
to 66,849 cells with 12,253 registers. The shift simulation ran on the
routed netlist at both sizes.

==================================  ===========================  ===========================
Figure                              ``POINTS`` = 2               ``POINTS`` = 4
==================================  ===========================  ===========================
flops swapped                       10,282                       12,247
flops excluded                      6 (2 counter, 4 reset        6 (2 counter, 4 reset
                                    synchronizer stages)         synchronizer stages)
group gates                         4 core, 4 register           4 core, 4 register
group cells before balance          1,679, 6,660, 1,468, 475     1,678, 8,627, 1,467, 475
group cells after balance           2,571, 2,571, 2,570, 2,570   3,062, 3,062, 3,062, 3,061
domains moved                       4,089 (4,089 clock pins)     5,565 (5,565 clock pins)
chain lengths                       642 to 643 (0.16%)           765 to 766 (0.13%)
register-tree cells                 635, in chains 4, 8, 12      635, in chains 8, 11, 12
                                    and 15                       and 15
lockup latches                      4                            4, one in each of chains
                                                                 8, 11, 12 and 15
synchronizer first stages           15, each followed by its     15, each followed by its
                                    second stage                 second stage
flop-to-flop links                  31,807 um                    37,826 um
shift simulation, routed netlist    pass, 20,608 bits checked    pass, 24,544 bits checked
same, SI pins of two cells swapped  fail, 988 bit errors         fail, 1,103 bit errors
==================================  ===========================  ===========================

The check was also run once with the register tree unstaggered, on the
netlist after the clock tree of an earlier four-point build (a clean
checkout of commit a5ed12d, chains of 789 to 790). It ties the register-tree
group gates' enable high, which is the fault of design review finding R1.
The five chains that held register-tree cells failed (2,255 bit errors), and
no other. That case is not part of the check and did not run in signoff-10.
Shift timing, the stagger at both corners and capture are not simulated
here. They are timed by the sign-off in the shift and capture modes.
