.. ============================================================================
.. views-01.rst    hand-off views and timing models against flat timing
.. ============================================================================

==============================================
views-01: hand-off views at POINTS = 2
==============================================

1 Run
=====

``make THREADS=4 views`` and ``make THREADS=4 model_compare`` ran in a clone
of commit 019a430 at ``POINTS`` = 2, on the routed database of that commit's
full sign-off build, run signoff-04. Its stage digests matched, so make
redid no stage. The views took 34 s from an empty folder (eleven sessions of the router's timer,
the chain check and the GDS copy), and the comparison took 11 s.

2 Views
=======

The following table lists what ``make views`` writes into
``build/flow/points2/views``. Each timing corner and each mode has a session
of its own.

=====================================  ============================================
File                                   Contents
=====================================  ============================================
``dmttx.gds``                          layout, register-file macros as empty cells
``dmttx.lef``                          abstract
``dmttx.v``                            netlist after routing, scan stitched
``scan_chains.txt``                    chains, checked on ``dmttx.v`` (section 4)
``dmttx_ss.spef``, ``_tt``, ``_ff``    parasitics at each corner
``dmttx_func.sdc``, ``_shift``,        sign-off constraints of each mode, read on
``_capture``                           the layout at SS with its parasitics
``dmttx_ss.lib``, ``_tt``, ``_ff``     timing model, func mode
``dmttx_shift_ss.lib``, ``_ff``        timing model, shift mode
``timing_MODE_CORNER.rpt``             worst paths of each model's session
=====================================  ============================================

The SDC files are written by the timer with every port budget resolved to
its reference pin. That pin is a register clock pin inside the block, so
these files constrain the block's netlist and not its model. They are read
after the parasitics, as sign-off reads them, because the mean clock arrival
that picks the reference pin depends on the wires. A model is read from its
mode's constraints with the driving cell kept on the data inputs alone
(``scripts/view_constraints.tcl``).

3 Constraints of the func models
================================

The func models are written from ``constraints/dmttx_func.sdc``, the file
that sign-off times func mode with, rather than from the flow constraints.
The two differ only in holding ``scan_en`` at 0. The model from the flow
constraints carries setup and hold arcs on ``scan_en`` against ``clk_core``
and ``clk_reg``, which a module that ties ``scan_en`` low in func mode would
have to meet at 1.125 GHz. Read under the func constraints, that model makes
the timer warn that ``u_block/scan_en`` is tied although the model was
built with it free. The model from the func constraints has no ``scan_en``
arcs and draws no warning. Every func figure of section 5 came out the same
from either model, within 0.1 ps.

The router's timer passes the clock through the group gates with
``scan_en`` held, so no register goes untimed in func mode. Both files gave
a worst setup slack of 25.03 ps and hold slack of 22.43 ps at SS, and the
same 17 unconstrained endpoints (``reg_wdata[31:15]``, which no register
reads). The shift models come from ``constraints/dmttx_shift.sdc`` in the
same way.

4 Chain description
===================

``scripts/chain_description.py`` reads the stitch's chain file and the
hand-off netlist. It writes the lines of the scan document, with the scan
ports on each chain line and the cell of each instance appended. It checks
on the netlist that ``scan_in[c]`` reaches cell 0's ``SI``, that each cell's
``QN`` (or each lockup latch's ``Q``) reaches the ``SI`` of the next cell (or
the ``D`` of the lockup latch) and no other scan input, and that the last
cell reaches ``scan_out[c]``. The path may pass buffers and inverters that
repair added, with an even count of inverters. Each cell must be clocked by
the group gate of its chain's group on the tree that the file gives, and
every scan cell of the netlist must be in one chain. It then exchanges the
``SI`` pins of two cells of chain 0 in its copy of the netlist and fails
unless that copy fails. Any failure leaves no hand-off file, so the target
fails.

The run gave 16 chains of 642 to 643 cells with 5 lockup latches and 10,302
links checked, and the self-check caught its exchange. Two bad inputs were
also run by hand, and both failed with exit status 1:

.. code-block:: text

   netlist with the SI nets of cells 10 and 11 of chain 5 exchanged:
   CHAIN CHECK FAIL: chain 5: u_ifft.u_pass2.g_engine.u_engine.row2_im[2][12]$_DFFE_PP_ reaches
   u_ifft.u_pass2.g_engine.u_engine.row2_im[0][8]$_DFFE_PP_/SI, expected
   u_ifft.u_pass2.g_engine.u_engine.row2_im[1][12]$_DFFE_PP_/SI

   chain file with cells 100 and 101 of chain 9 exchanged:
   CHAIN CHECK FAIL: chain 9: g_mid[0].u_bank.wr_addr_q[4]$_DFF_P_ reaches
   g_mid[0].u_bank.wr_addr_q[1]$_DFF_P_/SI, expected g_mid[0].u_bank.wr_mask_q[12]$_DFF_P_/SI

5 Models against flat timing
============================

``scripts/model_compare.py`` runs two sessions for each model. The flat
one reads the routed database and the hand-off SPEF. The other reads the
abstract and the model under a top that only wires the ports through. Both
read the mode's constraints as the model was written from them, and the
script reads each figure from the timer's path reports. A figure that
cannot be read fails the target. With the shift model put in place of the
TT model, it stopped at ``'input s_axis_tdata[0] max': 0 paths, expected
one`` with exit status 1.

Each figure counts from the clock edge at the clock port, as a model gives
it. Setup is the time that data must reach the input before that edge, and
hold the time that it must stay after it. Clock to Q runs from the edge to
the output with the constraints' 5 fF load. Insertion is the earliest and
the latest clock arrival at the registers. The following table gives the
figures of the func models in ps.

================  ================  =======  ======  =====  =======  ======  =====  =======  ======  =====
Figure            Port              SS flat  model   diff   TT flat  model   diff   FF flat  model   diff
================  ================  =======  ======  =====  =======  ======  =====  =======  ======  =====
setup             s_axis_tdata[0]     -36.6   -36.5    0.1    -50.6   -50.6    0.0    -51.9   -51.9    0.0
hold              s_axis_tdata[0]     161.4   161.4    0.0    134.7   134.6   -0.1    119.2   119.1   -0.1
setup             s_axis_tdata[31]    -58.0   -57.9    0.1    -64.1   -63.9    0.2    -62.0   -61.9    0.1
hold              s_axis_tdata[31]    169.9   169.8   -0.1    140.6   140.6    0.0    122.1   122.1    0.0
setup             s_axis_tvalid        99.4    99.4   -0.1     57.4    57.4   -0.1     39.2    39.2    0.0
hold              s_axis_tvalid       182.9   182.9    0.0    141.5   141.5    0.0    117.1   117.1    0.0
setup             s_axis_tlast        118.3   118.8    0.5     62.5    62.7    0.1     36.1    36.1    0.0
hold              s_axis_tlast        178.6   178.5   -0.1    144.2   144.1   -0.1    123.2   123.1   -0.1
setup             reg_req             621.8   621.8    0.0    406.7   407.2    0.5    290.0   290.1    0.1
hold              reg_req              99.7    99.5   -0.2     77.6    77.6    0.0     68.3    68.2   -0.1
setup             reg_addr[15]        525.2   525.0   -0.2    338.7   338.0   -0.7    234.8   235.2    0.4
hold              reg_addr[15]         67.5    67.4   -0.1     52.9    52.9   -0.1     46.2    46.1    0.0
setup             reg_wdata[0]        251.8   251.4   -0.4    141.9   141.6   -0.3     84.4    84.6    0.2
hold              reg_wdata[0]        -18.0   -18.3   -0.3     10.7    10.5   -0.2     26.9    26.7   -0.2
clock to Q, max   s_axis_tready       488.1   488.9    0.8    345.1   345.4    0.3    265.1   265.6    0.5
clock to Q, min   s_axis_tready       406.6   406.6    0.0    291.3   291.1   -0.2    225.8   225.6   -0.2
clock to Q, max   dac_data[0]         459.4   459.9    0.5    328.2   328.4    0.2    254.9   255.2    0.3
clock to Q, min   dac_data[0]         385.9   385.9    0.0    278.6   278.6    0.0    217.9   217.9    0.0
clock to Q, max   dac_data[63]        456.0   456.5    0.5    325.3   325.5    0.2    252.0   252.3    0.3
clock to Q, min   dac_data[63]        382.8   382.7   -0.1    276.1   276.1    0.0    215.6   215.6    0.0
clock to Q, max   dac_valid           455.5   455.9    0.4    326.1   326.3    0.2    253.9   254.1    0.2
clock to Q, min   dac_valid           382.5   382.5    0.0    276.9   276.9    0.0    216.9   216.9    0.0
clock to Q, max   reg_rdata[0]        496.7   497.3    0.6    346.7   347.0    0.3    262.9   263.2    0.3
clock to Q, min   reg_rdata[0]        423.9   423.9    0.0    300.3   300.1   -0.2    230.0   229.8   -0.2
clock to Q, max   reg_rdata[31]       486.9   487.7    0.8    342.7   342.8    0.1    261.6   261.9    0.3
clock to Q, min   reg_rdata[31]       421.9   421.7   -0.2    298.1   298.1    0.0    228.1   228.0   -0.1
clock to Q, max   reg_ack             584.0   584.4    0.4    402.7   402.7    0.0    300.2   300.4    0.2
clock to Q, min   reg_ack             498.1   498.1    0.0    347.5   347.5    0.0    261.1   261.1    0.0
insertion, min    clk_core            239.8   252.4   12.6    179.8   189.3    9.5    144.3   151.9    7.6
insertion, max    clk_core            321.3   306.0  -15.3    238.5   227.1  -11.4    192.6   183.5   -9.2
insertion, min    clk_reg             199.5   210.0   10.5    148.3   156.1    7.8    119.6   125.9    6.3
insertion, max    clk_reg             242.1   230.6  -11.5    181.2   172.6   -8.6    147.1   140.1   -7.0
================  ================  =======  ======  =====  =======  ======  =====  =======  ======  =====

Only the insertion differs by more than 1%. The model gives it without the
5% OCV derates of the constraints, and the timer does not derate it at the
module. Each flat figure is the model's times 0.95 (earliest) or 1.05
(latest) to 0.1 ps, and with the derates set to 1 in both sessions the two
agreed to 0.0 ps at SS. A module that balances its tree to the model
balances to nominal figures, as a tree builder does, and its reports of
insertion leave out the block's derates.

The same test showed how the derates reach the other figures. The setup and
hold arcs carry the block's derates, so they did not move in the model
session when the derates were set to 1, while the flat figures at
``s_axis_tdata[0]`` and ``reg_wdata[0]`` moved by 22 to 32 ps. The clock-to-output arcs are nominal and take the module's own
derates, so both sides moved alike, by 21 to 23 ps. A module that times with
derates other than 5% therefore still gets the block's 5% on setup and hold.

Nine other func figures differ by 0.5 to 0.8 ps, each under 0.2%. The latest
clock to Q at SS reads 0.4 to 0.8 ps high in the model. At
``s_axis_tready`` and ``reg_rdata[31]`` the offset stayed between 0.5 and
0.8 ps at loads of 2.88, 5 and 23.04 fF and with the derates set to 1, so
it comes neither from the table's load points nor from the derates, and it
errs on the safe side for setup. Setup at ``reg_addr[15]`` at TT reads 0.7
ps low in the model. The port slews of the two sides agree within 0.3 ps
(9.55 and 9.59 ps there), so a different input transition is not the cause.
The source of these offsets was not isolated further.

The shift models were compared at the scan ports of chains 0, 7 and 15.
The following table gives the figures in ps.

================  ================  =======  ======  =====  =======  ======  =====
Figure            Port              SS flat  model   diff   FF flat  model   diff
================  ================  =======  ======  =====  =======  ======  =====
setup             scan_in[0]          -81.1   -81.1    0.0    -69.5   -69.4    0.1
hold              scan_in[0]          188.8   188.4   -0.4    122.0   121.8   -0.2
setup             scan_in[7]          -65.3   -64.2    1.1    -64.8   -64.3    0.5
hold              scan_in[7]          160.6   160.2   -0.4    118.6   118.4   -0.2
setup             scan_in[15]         -83.4   -82.4    1.1    -70.6   -69.7    0.8
hold              scan_in[15]         174.7   174.1   -0.6    123.5   123.0   -0.5
clock to Q, max   scan_out[0]         459.9   460.7    0.8    250.5   250.7    0.2
clock to Q, min   scan_out[0]         389.8   389.5   -0.3    215.6   215.4   -0.2
clock to Q, max   scan_out[7]         461.3   462.1    0.8    256.2   256.6    0.4
clock to Q, min   scan_out[7]         389.6   389.2   -0.4    218.9   218.8   -0.1
clock to Q, max   scan_out[15]        495.9   496.6    0.7    269.4   269.7    0.3
clock to Q, min   scan_out[15]        430.8   430.7   -0.1    235.0   235.0    0.0
insertion, min    scan_clk            198.3   208.8   10.4    118.7   125.0    6.2
insertion, max    scan_clk            320.7   305.4  -15.3    192.1   183.0   -9.1
================  ================  =======  ======  =====  =======  ======  =====

The insertion of ``scan_clk`` differs by the derates, as that of the func
clocks does. Setup at ``scan_in[7]`` and ``scan_in[15]`` at SS, and at
``scan_in[15]`` at FF, differ by 0.8 to 1.1 ps, which is more than 1% of
these small figures. The scan inputs enter at the ends of the west edge
(``scan_in[0]`` at y = 115.5 um, ``scan_in[7]`` and ``scan_in[15]`` at 4.2
and 4.9 um) and carry long wires (4.96 to 8.72 fF at the model pin, against
about 1 fF at the stream inputs). The driving cell of the constraints sees
that wire as a lumped capacitance at the model pin and as an RC network in
flat timing, so the slew at the pin differs (25.88 against 27.76 ps at
``scan_in[7]``). With the driving cell replaced by an ideal ramp of 20, 27
or 40 ps at the pins in both sessions, hold agreed within 0.2 ps and setup
differed by up to 1.0 ps, with the model now on the optimistic side at
``scan_in[15]``. Part of the offset therefore comes from the driver and part
from the model itself, whose source was not isolated further. Against the
tester's 2 ns each way these offsets are negligible, but the model reads
hold at ``scan_in`` up to 0.6 ps better than flat timing does.

6 Not checked
=============

Capture mode has no model. The SDC files carry the reference pins that the
SS arrivals pick, while sign-off picks them again at each corner. The models
leave out the exceptions that name ``-to`` or ``-through``, as the timer
warns, which here are the bounds between ``clk_core`` and ``clk_reg``, paths
that do not reach a port. In shift mode the functional inputs keep setup and
hold arcs against ``scan_clk``, because the timer checks the ``D`` pins of
the scan flops whatever ``scan_en`` holds. Paths through the register-file
macros rest on their typical-only views with a 10% derate, so their figures
are estimates, although none of the compared ports runs through a macro. The
GDS was copied unchanged and not checked again.