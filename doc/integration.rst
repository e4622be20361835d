.. ============================================================================
.. integration.rst    notes for placing dmttx in the module
.. ============================================================================

=========================
dmttx integration notes
=========================

1 Block
=======

dmttx is one hard block of 212.112 x 132.570 um in ASAP7, built at four
complex points a cycle. It is signed off at SS (0.63 V, 100 C), TT and FF in
the modes func, shift and capture. Its ports and registers are given in the
interface datasheet, and its function in the specification.

2 Views
=======

``make`` writes the hand-off views into ``build/flow/points4/views``. The
following table lists them.

========================  =====================================================
File                      Contents
========================  =====================================================
``dmttx.gds``             layout, with the register-file macros as empty cells
``dmttx.lef``             abstract: outline, signal pins, supply pins on M9
                          and obstructions over the die on M1 to M9
``dmttx.v``               netlist after routing, scan stitched
``scan_chains.txt``       order and group of every scan chain (scan document,
                          section 4)
``dmttx_ss.lib`` and      timing model at each corner, one corner a session,
``_tt``, ``_ff``          written without the clock port's driving cell
``dmttx_ss.spef`` and     parasitics at each corner
``_tt``, ``_ff``
``dmttx.sdc``             constraints of func mode
========================  =====================================================

The fourteen register-file macros (``fakeregfile_64x64`` and
``fakeregfile_128x64``) have no layout in the kit. Their cells in the GDS
hold only the outline, and the module merges the macros' own layouts into
them. The kit's 128x64 abstract puts 52 signal pins 24 nm from its own M4
supply stripes, which a layout drawn from that abstract would carry into the
module.

3 Placement in the module
=========================

Pins are on M4 (west edge) and M5 (north and south edges). The east edge has
no pins, so the neighbour lane can abut it. The stream enters at the centre
of the north edge, ``clk_core`` and ``rst_core_n`` at its east end, the DAC
port leaves on the south edge, and the register port and the scan pins are
on the west edge.

Signals use M1 to M7 inside the block. M8 and M9 carry only the power grid,
so the module can route over the block only on layers above M9.

4 Power
=======

VDD and VSS are fed from the bumps, which the block expects on a 50 um grid
with centres at (12.5 + 50i, 12.5 + 50j) um from its lower-left corner, VDD
where i + j is even, so that three rows of bumps fall on the die. The block
was signed off with the bumps as ideal sources over 16 um pads on M9. The
drop in the module's bumps and package adds to the block's own, so the
module's share of the 3% limit is what remains after the block's figure in
the README.

5 Clocks and test
=================

``clk_core`` comes from the module's clock divider at the north-east corner.
The block's insertion delay and skew are given in the README and the
clocking document. Budgets of the ports count from the mean clock arrival at
the block's registers, so the Liberty model carries that latency.

In shift mode the four scan groups shift on staggered test-clock edges, 5 ns
apart at a 5 ns ``scan_clk``. A tester drives ``scan_in`` and strobes
``scan_out`` with 2 ns of budget each way. Chain ``c`` is in group ``c mod 4``
and holds about 766 cells, so a load takes four times that many test-clock
edges.
