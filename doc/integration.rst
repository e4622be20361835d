.. ============================================================================
.. integration.rst    notes for placing dmttx in the module
.. ============================================================================

=========================
dmttx integration notes
=========================

1 Block
=======

dmttx is one hard block of 193.968 x 121.230 um in ASAP7, built at two
complex points a cycle. It holds 61,264 placed cells, 1,104 of them spare
cells (section 10), and fourteen register-file macros, and it is signed off
at SS (0.63 V, 100 C), TT and FF in the modes func, shift and capture. Its
ports and registers are given in the interface datasheet, and its function
in the specification. Unless a figure names another run, it comes from run
signoff-05 (commit cd255a2) or from run views-02 on the same database,
before the spares were added. Run signoff-14 gives the figures that the
spares moved, and run signoff-20 those of release 2.0 (60,785 placed
cells), and none of them crosses a limit.

The same design built at four points a cycle is the derivative dmttx4,
which section 9 describes beside the block.

2 Views
=======

``make views`` writes the hand-off views into ``build/flow/points2/views``.
The following table lists them.

=====================================  ============================================
File                                   Contents
=====================================  ============================================
``dmttx.gds``                          layout, with the register-file macros as
                                       empty cells
``dmttx.lef``                          abstract: outline, signal pins, supply pins
                                       on M9, obstructions on M1 to M9
``dmttx.v``                            netlist after routing, scan stitched
``scan_chains.txt``                    for each chain its ports, group, length and
                                       cells, lockup latches marked (scan
                                       document, section 4), then the spare
                                       scan cells, which are on no chain
``dmttx_ss.spef``, ``_tt``, ``_ff``    parasitics at each corner
``dmttx_func.sdc``, ``_shift``,        sign-off constraints of each mode, with the
``_capture``                           port budgets resolved on the layout
``dmttx_ss.lib``, ``_tt``, ``_ff``     timing model, func mode
``dmttx_shift_ss.lib``, ``_ff``        timing model, shift mode
=====================================  ============================================

Each model is written in a session of its own, from its mode's constraints
without the driving cell on the clock ports, so that its arcs do not include
a driver that the module replaces. The SDC files name register clock pins
inside the block as the reference of the port budgets. They constrain the
block's netlist, for flat timing of the module, and not its model.

Runs views-01 and views-02 compared each func model with flat timing of the
routed block at the same corner. Setup, hold and clock-to-output agreed
within 0.9 ps at every port tried, except the hold requirement of
``reg_req`` at TT, which the model gives 1.6 ps larger. The model gives the
clock insertion without the block's 5% derates, which the flat figures
include.

The fourteen register-file macros (``fakeregfile_64x64`` and
``fakeregfile_128x64``) have no layout in the kit. Their cells in the GDS
hold only the outline, and the module merges the macros' own layouts into
them. The kit's 128x64 abstract puts 52 signal pins 24 nm from its own M4
supply stripes, which a layout drawn from that abstract would carry into the
module.

3 Placement
===========

3.1 Outline and orientation
---------------------------

The block is placed unrotated (R0), with its long edges north and south.
The power grid assumes the module's bumps at fixed places relative to the
block's lower-left corner (section 4.1). A mirrored or rotated placement
moves the bumps relative to the grid and needs its own drop analysis. The
core is inset 1.08 um from each edge.

3.2 Pins
--------

Every signal pin is on the die edge, on M4 (west edge) or M5 (north and
south edges). The east edge has no pins, so a neighbouring lane can abut
it. The following table gives the pins by edge, with the span of their
centres along the edge from the lower-left corner.

=================================  =====  =====  ==================
Pins                               Edge   Layer  Centres (um)
=================================  =====  =====  ==================
``s_axis_tvalid``, ``tuser``,      north  M5     x = 111.85 to
``tready``, ``tlast``,                           116.94
``tdata[31:0]``
``clk_core``, ``rst_core_n``       north  M5     x = 178.00, 178.09
``dac_data[63:0]``,                south  M5     x = 88.62 to
``dac_first``, ``dac_valid``                     129.04
``reg_*`` (83 pins)                west   M4     y = 96.97 to 117.13
``rst_reg_n``                      west   M4     y = 109.93
``clk_reg``, ``scan_clk``,         west   M4     y = 104.17 to 104.36
``scan_mode``
``scan_en``                        west   M4     y = 79.79
``scan_out[15:0]``                 west   M4     y = 95.44 to 101.87
``scan_in[15:0]``                  west   M4     y = 4.04 to 115.50
=================================  =====  =====  ==================

3.3 Routing over the block
--------------------------

Signals use M2 to M7 inside the block, and M8 and M9 carry its power grid.
The abstract obstructs M1 to M9 over the whole outline, so the module routes
no signal across the block. The module's bumps land on the block's M9 straps
(section 4.1).

4 Power
=======

4.1 Bumps
---------

VDD and VSS are fed from the module's bumps, which the block's grid expects
on a 50 um grid with centres at (12.5 + 50i, 12.5 + 50j) um from its
lower-left corner, VDD where i + j is even and VSS where it is odd. Three
rows of four fall on the die, six bumps on each rail. The block was signed
off with those bumps as ideal sources over 16 um pads on M9.

4.2 Power and drop
------------------

The following table gives the block's power and static drop from run
signoff-05, before the spares, and the share of the specification's drop
limit that the block uses. The limit is 3% of the supply at 1.25 times the
power, which is 2.4% at the power itself. The drop in the module's bumps,
package and grid adds to the block's own, so the module's share is what the
block leaves.

==================================  =============  =============  =============
Case                                Power          Block's drop   Left for the
                                                   (% of supply)  module
==================================  =============  =============  =============
workload, TT, VDD                   139.9 mW       1.72           0.68
workload, TT, VSS                   139.9 mW       2.05           0.35
shift with random fill, SS, VDD     6.4 mW         0.11           2.29
shift with random fill, SS, VSS     6.4 mW         0.11           2.29
==================================  =============  =============  =============

Of the workload power, 98.9 mW is the register-file macros' figure from the
specification, so the workload's power and drop are estimates that rest on
it. The shift figures come from the project's shift check
(``scripts/ir_shift.tcl``). The layout of release 2.0, with the spares, the
mute and the gated register-file ports, draws 95.5 mW in the workload with a
drop of 1.14% on VDD and 1.35% on VSS, which leaves the module 1.26% and
1.05%, and its shift drop at 1.25 times the power is 0.122% and 0.141% (run
signoff-20). Release 1.4 drew 141.5 mW with 1.82% and 2.06%.

4.3 Bumps moved by the module
-----------------------------

The block has no margin for bumps moved far from the places of section
4.1. Run ir-02 solved the workload drop with the whole bump array shifted,
on the database of signoff-04 and again on that of signoff-05, and gives
each case as a ratio to the nominal one, since its own solve reads above
sign-off's at the nominal places. The following table gives that ratio
applied to the signed-off drop of signoff-05, which is an estimate against
the limit of 2.4%.

=================================  ============  ============  ============
Bump array shifted by              Bumps a rail  VDD (%)       VSS (%)
=================================  ============  ============  ============
none (signed off)                  6             1.72          2.05
12.5 um east                       6             1.66          2.10
25 um east                         6             2.03          2.56
50 um east (rails swapped)         6             1.50          2.12
12.5 um north                      4             2.46          2.64
12.5 um north, cut pads connected  6             1.58          2.30
25 um north                        4             2.04          2.81
25 um east and north               4             3.01          3.90
=================================  ============  ============  ============

A shift of up to 12.5 um east, or of one whole pitch, keeps the drop within
the limit. Any shift north moves the north row of bumps off the die, which
leaves four bumps a rail and breaks the limit, unless the module connects
the part of each cut pad that still lies over the block. A module that
cannot place its bumps as in section 4.1 must run its own drop analysis of
the block with its bump positions.

5 Clocks
========

``clk_core`` enters at the east end of the north edge and ``clk_reg`` and
``scan_clk`` on the west edge. Each pin drives one trunk buffer at the pin.
The port budgets of the interface datasheet count from the mean clock
arrival at the block's registers, and the timing models carry that latency.
The following table gives the clock insertion for the module's balancing,
as the models of release 2.0 give it (nominal delays, run views-06), and
the latest arrival that the clock check measured with the 5% derate (run
signoff-20).

==============  ======  ==================  ==================  ===============
Clock           Corner  Model, earliest     Model, latest       Clock check,
                        (ps)                (ps)                latest (ps)
==============  ======  ==================  ==================  ===============
``clk_core``    SS      247.0               311.8               338.5
``clk_core``    FF      148.1               191.0               205.7
``clk_reg``     SS      220.7               272.4               297.3
``clk_reg``     FF      133.5               159.4               172.6
``scan_clk``    SS      217.4               310.0
``scan_clk``    FF      131.1               189.5
==============  ======  ==================  ==================  ===============

``clk_reg`` is asynchronous to ``clk_core``. Every path between the two
passes through the block's own synchronizers, so the module needs no
relation between them. ``scan_clk`` is used only in the test modes.

6 Resets
========

``rst_core_n`` and ``rst_reg_n`` are asserted asynchronously and released
through two-stage synchronizers on their own clock, so they need no timing
relation to the clocks. Either may be asserted alone, and the interface
datasheet (section 8) gives the effect of each. At power-up both are held
together until both clocks run, as in section 8.3 of that datasheet. The
testbench releases ``rst_reg_n`` first and ``rst_core_n`` later, at a step
of each run's register script, which is the order that was simulated. Software
then writes ``PENDING_PROFILE`` and waits for ``PROFILE_STATUS`` bit 9
before the encoder sends its first marked symbol.

7 Test
======

``scan_mode`` high passes ``scan_clk`` to both trees. With ``scan_en`` high
the four shift groups shift on staggered edges, group ``g`` on test-clock
edges ``4m + g``, so each group shifts at a quarter of the 200 MHz test
clock (50 MHz). With ``scan_en`` low every register captures on every
test-clock edge. A pattern is therefore applied as follows:

#. Hold ``scan_mode`` high for the whole test, and the functional inputs
   steady.
#. Raise ``scan_en`` and apply 4 x 643 = 2,572 test-clock edges, driving each
   ``scan_in`` bit for four edges. This loads the longest chain (643 cells)
   and unloads the previous pattern, 12.86 us at 5 ns.
#. Lower ``scan_en`` and apply the capture edges.
#. Raise ``scan_en`` and unload while loading the next pattern.
#. After the last pattern, lower ``scan_en`` and ``scan_mode``, assert
   both resets and write the tone table again before functional use. Scan
   leaves every register, and the spare flops of a change, in an arbitrary
   state, and a capture edge can write a register file from chain data,
   since the macros are blocked only in shift.

Chain ``c`` belongs to group ``c mod 4``. The 16 chains hold 642 or 643
cells and four lockup latches, and each chain inverts once per cell (scan
document, section 4). A tester drives ``scan_in`` and strobes ``scan_out``
with 2 ns of budget each way, which the shift models carry. Shift power is
6.4 mW (section 4.2).

8 Four-state simulation
=======================

The tone table is not reset. A four-state simulation of the module must
write all 128 entries of each profile that it makes active, tone 0 included.
The mapper multiplies the level of every tone that it maps by the gain that
it reads, and a tone above the last tone has a level of zero. In four-state
arithmetic zero times an unwritten gain is unknown, so the product is unknown, and
through both IFFT passes so is every sample of the symbol at ``dac_data``,
while ``dac_valid`` and ``dac_first`` stay known. The output of the hardware
does not depend on those entries (run xtrace-01).

9 Four-point derivative dmttx4
==============================

9.1 Block and views
-------------------

dmttx4 is the same design built at ``POINTS`` = 4. It has the ports,
registers and function of the block at twice the throughput, one symbol
every 34 cycles with a latency of at most 184 cycles from the last input bit
of a pair (specification, section 7.3). It is one hard block of
212.112 x 132.570 um with 77,588 placed cells, 1,556 of them spare cells,
and the same fourteen register-file macros. Figures in this section come from run signoff-10 (a
fresh clone of commit d7b0b2e) and from the model comparison on its
database. Run signoff-12 and release 1.2 (commit eafc6da) signed it off with
the same figures.

``make POINTS=4 views`` writes the views of section 2 into
``build/flow/points4/views``, under the same names. The model comparison
found every func setup, hold and clock-to-output figure within 0.5 ps or 1%
of flat timing (at most 0.8 ps). In shift at SS the model's setup figure at
``scan_in[7]`` and ``scan_in[15]`` is 0.7 and 1.7 ps above the flat one,
the same sense as the differences of run views-02. The models give the
clock insertion without the 5% derates, as the block's do.

9.2 Placement
-------------

The derivative is placed like the block (section 3): unrotated (R0), with
its long edges north and south, the core inset 1.08 um from each edge and no
pins on the east edge. Its abstract obstructs M1 to M9 over the whole
outline, as the block's does, so it needs no other keep-out. The following
table gives its pins by edge, with the span of their centres along the edge
from the lower-left corner, from its abstract of release 2.0
(``flow/dmttx4_pins.tsv``), which the 1.25 GHz grade shares (section 12).

=================================  =====  =====  ==================
Pins                               Edge   Layer  Centres (um)
=================================  =====  =====  ==================
``s_axis_tvalid``, ``tuser``,      north  M5     x = 122.60 to
``tready``, ``tlast``,                           125.96
``tdata[31:0]``
``clk_core``, ``rst_core_n``       north  M5     x = 196.14, 196.24
``dac_data[63:0]``,                south  M5     x = 97.55 to
``dac_first``, ``dac_valid``                     137.96
``reg_*`` (66 pins)                west   M4     y = 107.82 to 127.60
``reg_wdata[16:15]``               west   M4     y = 128.36, 128.46
``reg_wdata[31:17]``               west   M4     y = 5.58 to 6.92
``rst_reg_n``                      west   M4     y = 121.45
``clk_reg``, ``scan_clk``,         west   M4     y = 119.15 to 119.44
``scan_mode``
``scan_en``                        west   M4     y = 86.22
``scan_out[15:0]``                 west   M4     y = 115.12 to 119.24
``scan_in[15:0]``                  west   M4     y = 4.04 to 5.48
=================================  =====  =====  ==================

The register port's pins, the clock pins of the west edge and
``scan_out`` share the span from 107.82 to 128.46 um. No register reads
``reg_wdata[31:15]``, so the pin placer set most of those pins apart from
the rest of the register port.

9.3 Power
---------

The derivative expects the module's bumps on the same grid as the block
(section 4.1), at (12.5 + 50i, 12.5 + 50j) um from its lower-left corner.
Four columns and three rows fall on its die, six bumps on each rail, and the
east 50 um of the die lie beyond the last column. The following table gives
its power and static drop in the form of section 4.2.

==================================  =============  =============  =============
Case                                Power          Block's drop   Left for the
                                                   (% of supply)  module
==================================  =============  =============  =============
workload, TT, VDD                   158.0 mW       2.11           0.29
workload, TT, VSS                   158.0 mW       2.11           0.29
shift with random fill, SS, VDD     7.9 mW         0.13           2.27
shift with random fill, SS, VSS     7.9 mW         0.12           2.28
==================================  =============  =============  =============

Of the workload power, 98.8 mW is the macros' figure from the specification,
so the workload's power and drop are estimates. The derivative leaves the
module less of the limit than the block does. Its layout of release 2.0
draws 151.5 mW with a drop of 1.73% on VDD and 2.03% on VSS, which leaves the
module 0.67% and 0.37%, and its shift drop at 1.25 times the power is 0.168%
and 0.153% (run signoff-21). Release 1.4 drew 158.3 mW with 2.12% and
2.11%.

Run ir-03 repeated the study of section 4.3 for the derivative. The
following table gives its ratio to the nominal case applied to the drop of
run signoff-10, which is an estimate against the limit of 2.4%.

=================================  ============  ============  ============
Bump array shifted by              Bumps a rail  VDD (%)       VSS (%)
=================================  ============  ============  ============
none (as built)                    6             2.12          2.11
12.5 um east                       6             1.92          2.29
25 um east                         6             2.08          2.75
50 um east (rails swapped)         6             1.60          2.27
12.5 um north                      6             1.96          2.09
25 um north                        4             2.31          2.75
12.5 um east and north             6             1.83          2.21
25 um east and north               4             3.34          3.36
=================================  ============  ============  ============

The derivative's taller die keeps all three bump rows at a shift of
12.5 um north, so a shift of up to 12.5 um in either or both directions,
or of one whole pitch east, keeps the drop within the limit. A shift of
25 um does not. A module that cannot place the bumps so must run its own
drop analysis of the derivative with its bump positions.

9.4 Clocks
----------

The clock pins stand where they do on the block, ``clk_core`` at the east
end of the north edge. The following table gives the clock insertion for the
module's balancing, as the derivative's models of release 2.0 give it
(nominal delays, run views-06), and the latest arrival that the clock check
measured with the 5% derate (run signoff-21).

==============  ======  ==================  ==================  ===============
Clock           Corner  Model, earliest     Model, latest       Clock check,
                        (ps)                (ps)                latest (ps)
==============  ======  ==================  ==================  ===============
``clk_core``    SS      243.6               313.1               340.0
``clk_core``    FF      155.1               193.4               208.3
``clk_reg``     SS      221.3               254.3               278.1
``clk_reg``     FF      132.9               152.1               164.8
``scan_clk``    SS      218.5               310.7
``scan_clk``    FF      130.7               191.2
==============  ======  ==================  ==================  ===============

9.5 Test
--------

Test is applied as in section 7. The 16 chains hold 765 or 766 cells and
four lockup latches, so a load takes 4 x 766 = 3,064 test-clock edges,
15.32 us at 5 ns. Shift power is 7.9 mW (section 9.3).

10 Spare cells
==============

Both sizes carry spare cells in their base layers for late fixes in metal
alone (floorplan document, section 6). Their instance names begin with
``spare_c``. Every spare input is tied through a tie cell of its cluster,
every output is open, and the spare flops are leaves of their clock tree
with scan enable, scan input and data input tied low. The netlist, the
abstract, the parasitics and the timing models include them. A netlist
check in the module sees their outputs unconnected, which is intended, and
a scan tool must leave the spare flops out of the chains, as the chain file
does.

A fix made on the spares (doc/eco.rst) changes only V1 and the metals and
vias above it, and no instance, so the module's placement of the block
stays. The block's GDS, netlist, parasitics and timing models are
delivered again with such a fix.


11 Output mute
==============

Software mutes the lane by writing 1 to ``OUT_MUTE`` (0x0006) and unmutes it
by writing 0 (specification section 11, interface datasheet section 10). The
configuration, the active profile, the stream's pacing and the latency are
kept, and the encoder can go on sending. A muted symbol's beats keep their
cycles with ``dac_valid``, ``dac_first`` and ``dac_data`` low, so a module
that counts beats or symbols at the DAC port must take the slots of a muted
symbol as empty, and a muted symbol raises no ``CLIP``. The first muted and
the first unmuted symbol after a write lie within the window of interface
datasheet section 10.1, and every symbol takes one value whole.

The following rules hold for the module.

- To unmute with a new gain, write ``OUT_GAIN`` first and ``OUT_MUTE``
  after it. A gain written after the unmute follows in a later set, and the
  symbols in between go out with the old gain.
- ``MUTE`` is kept across a core reset: the register block resends it
  before any symbol can reach the output.
- A register reset returns ``MUTE`` to 0, and the lane sends samples again
  once the defaults set has landed. A module that must keep the lane
  silent across a register reset holds ``rst_core_n`` low or writes
  ``OUT_MUTE`` again at once, and accepts the symbols that the window lets
  through.
- After a test, functional use starts with both resets and a new tone
  table (section 7).

12 The 1.25 GHz grade dmttx4_1250
=================================

12.1 Block and views
--------------------

dmttx4_1250 is the four-point derivative with ``clk_core`` at 800 ps
(1.25 GHz), so that the DAC port carries 10 GS/s on the same schedule in
``clk_core`` cycles, with one symbol every 34 cycles and at most 184 cycles
of latency (specification, section 7.3). Counts that pass a ``clk_reg``
synchronizer grow by up to a ninth in ``clk_core`` cycles, because a
``clk_reg`` cycle is 12.5 of them (interface datasheet, section 1). Its RTL,
registers and function are those of dmttx4. It is one hard block of
212.112 x 132.570 um with 80,532 placed cells, 1,532 of them spare
cells, and the same fourteen macros in the same places. Figures in this
section come from run signoff-22.

``make POINTS=4 GRADE=1250 views`` writes the views of section 2 into
``build/flow/points4_1250/views``, under the same names. The model
comparison found every func setup, hold and clock-to-output figure within
0.6 ps or 1% of flat timing; in shift the models' setup at ``scan_in[7]``
and ``scan_in[15]`` lies 0.9 to 2.4 ps from the flat figures, as in earlier
views. The models give the clock insertion without the 5% derates.

12.2 Choosing a grade
---------------------

The grade has the outline, the pins (names, directions, layers and shapes)
and the obstruction of dmttx4, so the module places either abstract in the
same place with the same routing. The own pin check compares the grade's
abstract with dmttx4's of release 2.0 and fails on any difference. The
module chooses the grade by its sample rate, and takes with it the grade's
timing models, netlist, SPEF and GDS, which differ from dmttx4's. The
following table gives what changes.

=========================  ==================  ==================
Figure                     dmttx4              dmttx4_1250
=========================  ==================  ==================
``clk_core``               888.8 ps            800 ps
DAC port                   9 GS/s              10 GS/s
port budgets               those of section 2  the same, in ps
workload power, TT         151.5 mW            167.2 mW
workload drop, VDD / VSS   1.73% / 2.03%       2.14% / 2.38%
left for the module        0.67% / 0.37%       0.26% / 0.02%
bump shift allowed         12.5 um either      none but one whole
                           way, or one pitch   pitch east
                           east
=========================  ==================  ==================

12.3 Power
----------

The grade expects the module's bumps where dmttx4 does (section 9.3). It
draws 167.2 mW in the workload at TT, 99.4 mW of it in the macros, with a
drop of 2.14% on VDD and 2.38% on VSS. It therefore leaves the module 0.26
and 0.02 points of the limit. The shift workload runs on ``scan_clk`` and
does not change.

The bump study of section 4.3 was repeated on the grade (``make POINTS=4
GRADE=1250 ir_bumps``), with the ratio to the nominal case applied to the
sign-off figures. The following table gives the result, an estimate against
the limit of 2.4%.

=================================  ============  ============  ============
Bump array shifted by              Bumps a rail  VDD (%)       VSS (%)
=================================  ============  ============  ============
none (as built)                    6             2.14          2.38
12.5 um east                       6             2.32          2.54
25 um east                         6             2.76          3.08
50 um east (rails swapped)         6             2.27          2.35
12.5 um north                      6             2.23          2.41
25 um north                        4             3.00          2.96
12.5 um east and north             6             2.44          2.59
25 um east and north               4             4.35          3.90
=================================  ============  ============  ============

Only the bumps as built, or shifted one whole pitch east, keep the grade
within the limit. A module that places dmttx4 with a shifted bump array
cannot take the grade without its own drop analysis, and must leave the
grade nearly the whole budget of 3% at 1.25 times the power.

12.4 Clocks and test
--------------------

The clock pins and trees are those of dmttx4. The following table gives the
clock insertion as the grade's models give it (nominal delays) and the
latest arrival that the clock check measured with the 5% derate.

==============  ======  ==================  ==================  ===============
Clock           Corner  Model, earliest     Model, latest       Clock check,
                        (ps)                (ps)                latest (ps)
==============  ======  ==================  ==================  ===============
``clk_core``    SS      254.5               308.3               334.9
``clk_core``    FF      157.9               192.8               207.6
``clk_reg``     SS      210.3               233.5               266.3
``clk_reg``     FF      129.8               142.3               155.2
``scan_clk``    SS      209.7               304.3
``scan_clk``    FF      129.3               189.6
==============  ======  ==================  ==================  ===============

Test is applied as in section 9.5, at the same 5 ns, with 16 chains and
the same stagger.

13 Abutted rows of the released builds
======================================

The module places its eight lanes in a row, each lane's east edge against
the next one's west edge, under one bump array of 50 um pitch. The rails
alternate along each bump row, so the array repeats every 100 um east. A
build whose width is not a multiple of 50 um sees the array at another
offset in each lane of such a row. With one lane placed on the bumps as
built, lane k sees the array shifted east by (r - k) times the width,
modulo 100 um, where r is the lane placed as built.

The following tables give each lane's shift and its workload drop as
estimated from the bump studies already run (sections 4.3, 9.3 and 12.3):
the ratio to nominal at the shift studied, interpolated linearly between
the shifts of 0, 12.5, 25 and 50 um, applied to the build's signed-off
drop. No new layout or drop run was made for them. They are written by
``scripts/row_offsets.py``, which takes as built the lane that leaves the
fewest lanes without an estimate. Between 50 and 100 um east no shift was
studied, so a lane there has no estimate.

dmttx is 193.968 um wide, with 1.14% on VDD and 1.35% on VSS (run
signoff-20) and the ratios of run ir-02. Lane 1 is placed as built.

=====  ==========  ==========  ==========  ========
Lane   Shift east  VDD (%)     VSS (%)     Limit
=====  ==========  ==========  ==========  ========
1         0.0 um   1.14        1.35        within
2         6.0 um   1.12        1.37        within
3        12.1 um   1.10        1.38        within
4        18.1 um   1.21        1.52        within
5        24.1 um   1.33        1.66        within
6        30.2 um   1.27        1.63        within
7        36.2 um   1.19        1.56        within
8        42.2 um   1.10        1.49        within
=====  ==========  ==========  ==========  ========

dmttx4 is 212.112 um wide, with 1.73% and 2.03% (run signoff-21) and the
ratios of run ir-03. Lane 5 is placed as built.

=====  ==========  ===========  ===========  ========
Lane   Shift east  VDD (%)      VSS (%)      Limit
=====  ==========  ===========  ===========  ========
1        48.4 um   1.33         2.21         within
2        36.3 um   1.52         2.44         over
3        24.2 um   1.69         2.62         over
4        12.1 um   1.57         2.20         within
5         0.0 um   1.73         2.03         within
6        87.9 um   not studied  not studied  unknown
7        75.8 um   not studied  not studied  unknown
8        63.7 um   not studied  not studied  unknown
=====  ==========  ===========  ===========  ========

dmttx4_1250 is as wide as dmttx4, with 2.14% and 2.38% (run signoff-22)
and the ratios of its own bump study (section 12.3). Lane 5 is placed as
built.

=====  ==========  ===========  ===========  ========
Lane   Shift east  VDD (%)      VSS (%)      Limit
=====  ==========  ===========  ===========  ========
1        48.4 um   2.30         2.40         within
2        36.3 um   2.54         2.75         over
3        24.2 um   2.73         3.05         over
4        12.1 um   2.31         2.54         over
5         0.0 um   2.14         2.38         within
6        87.9 um   not studied  not studied  unknown
7        75.8 um   not studied  not studied  unknown
8        63.7 um   not studied  not studied  unknown
=====  ==========  ===========  ===========  ========

A row of eight dmttx lanes stays within the limit by these estimates, since
the eight shifts fall within 42.2 um and the worst, lane 5 at 24.1 um, reads
1.66% on VSS. An abutted row of dmttx4 puts lanes 2 and 3 over the limit on
VSS, and one of the grade puts lanes 2, 3 and 4 over it; lanes 6 to 8 of
either sit at shifts that were not studied. Neither four-point build can
therefore be abutted in a row of eight without the module's own drop
analysis of each lane. The module takes the compact build of section 14 for
an abutted row of four-point lanes, or spaces dmttx4 lanes at 250 um so that
each sees the bumps as built.

14 Compact build dmttx4_c
=========================

14.1 Block and views
--------------------

dmttx4_c is the four-point derivative in an outline of 200 x 125 um, four
bump pitches wide, so that every lane of an abutted row sees the bumps at
the same place. Its RTL, registers, function, clocks and port budgets are
those of dmttx4 (one symbol every 34 cycles at 888.8 ps, at most 184 cycles
of latency). It is one hard block with 77,071 placed cells, 1,436 of them
spare cells, and the same fourteen macros. Figures in this section come from
run signoff-23.

``make POINTS=4 OUTLINE=c views`` writes the views of section 2 into
``build/flow/points4_c/views``, under the same names: GDS, abstract,
netlist, chain file with each chain's group, SPEF of each corner, the SDC
of each mode and the timing models. The model comparison found every func
setup, hold and clock-to-output figure within 0.8 ps of flat timing, and
the shift setup at ``scan_in[15]`` within 1.3 ps. The models give the
clock insertion without the 5% derates.

14.2 Placement and pins
-----------------------

The compact build is placed like the block (section 3): unrotated (R0),
long edges north and south, the core inset 1.08 um from each edge, no pins
on the east edge, and an abstract that obstructs M1 to M9 over the whole
outline. Its pins stand on dmttx4's edges, in dmttx4's order along each
edge and on the same layers; the own pin-order check compares them with
dmttx4's abstract of release 2.0 and fails on any difference. The module
cannot put it in dmttx4's place without changing its routing to the pins.
The following table gives its pins by edge, with the span of their centres
along the edge from the lower-left corner, from its abstract.

=================================  =====  =====  ==================
Pins                               Edge   Layer  Centres (um)
=================================  =====  =====  ==================
``s_axis_tvalid``, ``tuser``,      north  M5     x = 115.50 to
``tready``, ``tlast``,                           118.86
``tdata[31:0]``
``clk_core``, ``rst_core_n``       north  M5     x = 184.96, 185.05
``dac_data[63:0]``,                south  M5     x = 90.83 to
``dac_first``, ``dac_valid``                     131.24
``reg_*`` (66 pins)                west   M4     y = 101.05 to 120.83
``reg_wdata[16:15]``               west   M4     y = 121.60, 121.69
``reg_wdata[31:17]``               west   M4     y = 5.24 to 6.59
``rst_reg_n``                      west   M4     y = 114.68
``clk_reg``, ``scan_clk``,         west   M4     y = 112.38 to 112.67
``scan_mode``
``scan_en``                        west   M4     y = 81.28
``scan_out[15:0]``                 west   M4     y = 108.35 to 112.48
``scan_in[15:0]``                  west   M4     y = 3.71 to 5.15
=================================  =====  =====  ==================

14.3 Power, bumps and the row rule
----------------------------------

The compact build expects the module's bumps at (25 + 50i, 12.5 + 50j) um
from its lower-left corner, VDD where i + j is even, four columns and three
rows, six bumps on each rail, every pad on the die. The following table
gives its power and static drop in the form of section 4.2.

==================================  =============  =============  =============
Case                                Power          Block's drop   Left for the
                                                   (% of supply)  module
==================================  =============  =============  =============
workload, TT, VDD                   151.1 mW       1.76           0.64
workload, TT, VSS                   151.1 mW       2.19           0.21
==================================  =============  =============  =============

Of the workload power, 91.6 mW is in the macros, whose figures rest on the
specification, so the power and drop are estimates. The shift drop at 1.25
times the power is 0.141% on VDD and 0.159% on VSS.

The bump study of section 4.3 was repeated on the compact build
(``make POINTS=4 OUTLINE=c ir_bumps``, power document section 11.5). As
built, one pitch east with the rails swapped, and 37.5 um east, the drop
stays within 2.4% (at most 2.29% on VSS). A shift of 12.5 um east reads
2.70% on VSS, and any shift north breaks the limit.

The rule for a row of compact lanes is therefore: abut the lanes at their
200 um pitch and place the bump array so that its column centres stand
25 um east of the row's west edge and its row centres 12.5 um north of the
lanes' south edge, with VDD at the south-west bump of each lane. Since
200 um is four pitches, every lane then sees the bumps exactly as built,
and every lane of the row meets the drop limit with the figures above. A
row whose array is offset by one pitch east (rails swapped) or by 37.5 um
east also stays within the limit by the study; any other offset needs the
module's own drop analysis. The module takes dmttx4_c, not dmttx4 or its
grade, for an abutted row of four-point lanes (section 13).

14.4 Clocks and test
--------------------

The clock pins stand as on dmttx4, ``clk_core`` at the east end of the
north edge. The following table gives the clock insertion as the compact
build's models give it (nominal delays) and the latest arrival that the
clock check measured with the 5% derate.

==============  ======  ==================  ==================  ===============
Clock           Corner  Model, earliest     Model, latest       Clock check,
                        (ps)                (ps)                latest (ps)
==============  ======  ==================  ==================  ===============
``clk_core``    SS      246.1               310.3               336.9
``clk_core``    FF      153.1               192.3               207.0
``clk_reg``     SS      225.5               267.6               292.1
``clk_reg``     FF      137.5               158.5               171.6
``scan_clk``    SS      223.9               312.2
``scan_clk``    FF      136.3               193.8
==============  ======  ==================  ==================  ===============

Test is applied as in section 9.5: 16 chains of 765 or 766 cells with four
lockup latches, a load of 3,064 test-clock edges at 5 ns, and a stagger of
4.88 ns between the shift groups at SS.
