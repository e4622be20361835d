.. ============================================================================
.. eco-02.rst    the output mute in metal alone at both sizes
.. ============================================================================

==================================================
eco-02: the output mute on the release 1.3 layouts
==================================================

1 Run
=====

The change ``mute`` (specification section 11) was made on the routed
layouts of release 1.3, rebuilt in the working copy at commit 408a5d3 with
DEFs byte-identical to those of runs signoff-16 and signoff-17 (SHA-256
``3361951a...55b8`` at two points and ``781167e9...9293`` at four). The
following commands ran at each size, ``POINTS`` = 2 and 4.

.. code-block:: text

   make POINTS=N ECO=mute metal_eco
   make POINTS=N THREADS=4 ECO=mute metal_eco_equivalence
   signoff run signoff/CONFIG_mute.toml --only frozen,goals

The change descriptions name the nets of each routed netlist by hand, from
the fan-in of ``out_gain[0]``, ``cfg_out_gain[0]``, ``send_out_gain[0]``,
``reg_rdata[0]``, ``beat_valid[4]`` and ``beat_first[4]``. The two sizes
differ in one gate: at four points the write strobe exists only inverted,
so an INV takes it back.

2 Binding
=========

The binder took 25 spares at two points, 21 gates and 4 flops, and 26 at
four, where the write strobe's INV is the 22nd gate. Its reports count the
flops among the gates. The following lines are from its reports. Distances are
Manhattan, between cell origins, to the farthest connection.

.. code-block:: text

   gate         function       two points                      four points
                               spare              farthest um  spare              farthest um
   high_zero    nor2           spare_c30_nor2_0        74.7    spare_c58_nor2_0        43.0
   low_zero     nor2           spare_c29_nor2_1        32.7    spare_c58_nor2_1        85.6
   low_ones_n   nand2          spare_c29_nand2_0       25.3    spare_c34_nand2_1       21.0
   zero_n       nand2          spare_c30_nand2_0       25.3    spare_c58_nand2_0       43.5
   hit          nor2           spare_c30_nor2_1        25.3    spare_c34_nor2_0        43.5
   write_strobe inv            -                          -    spare_c35_inv_1          9.8
   write        and2           spare_c30_and2_0        25.9    spare_c35_and2_0        23.2
   mute         flop_register  spare_c21_flop_register_0 24.1  spare_c35_flop_register_0 13.2
   mute_keep    nor2           spare_c29_nor2_0        25.9    spare_c35_nor2_0         2.0
   mute_next_n  aoi21          spare_c29_aoi21_0       24.5    spare_c35_aoi21_0       11.1
   mute_next    nor2           spare_c21_nor2_1        38.1    spare_c35_nor2_1        23.0
   dirty        or2            spare_c30_or2_0         15.0    spare_c35_or2_0          9.4
   read_mute    nor2           spare_c21_nor2_0        41.5    spare_c54_nor2_1        36.2
   read_hit     and2           spare_c29_and2_0        24.5    spare_c34_and2_0        36.2
   read_data    or2            spare_c29_or2_0         19.3    spare_c34_or2_0         30.5
   send_mute    flop_register  spare_c21_flop_register_1 25.1  spare_c35_flop_register_1  2.1
   send_next    aoi22          spare_c21_aoi22_0       43.3    spare_c35_aoi22_0       13.0
   core_mute    flop_core      spare_c22_flop_core_1   75.8    spare_c33_flop_core_0   99.7
   take_n       inv            spare_c22_inv_0         13.9    spare_c35_inv_0         10.4
   core_next_n  ao22           spare_c22_ao22_1        25.1    spare_c35_ao22_0        48.3
   core_next    nor2           spare_c22_nor2_1        18.1    spare_c54_nor2_0        62.0
   held         flop_core      spare_c37_flop_core_0   18.4    spare_c50_flop_core_0   18.1
   mute_now_n   ao22           spare_c38_ao22_1        75.8    spare_c51_ao22_0        99.7
   mute_now     inv            spare_c37_inv_1         17.3    spare_c50_inv_0         17.9
   valid_next   and2           spare_c37_and2_0        17.6    spare_c13_and2_0        24.4
   first_next   and2           spare_c38_and2_0         6.5    spare_c51_and2_0        17.9

Both register-clock flops came from within 30 um of their connections:
24.1 and 25.1 um at two points (cluster c21) and 13.2 and 2.1 um at four
(cluster c35). Neither size had to reach a second register-flop cluster, so
the 25 register-tree registers whose second such cluster lies beyond 30 um
at two points (floorplan document, section 6.2) did not bind here. The
longest connections are those of the core's copy, which stands between the
register block and the output and reaches both: 75.8 um at two points and
99.7 um at four.

3 Route
=======

The stage routed the touched nets again from their pins. Its wire report
gives the following, and its own checks found no changed instance, no
antenna or router violation and no second driver.

==================================  ====================  ====================
Figure                              two points            four points
==================================  ====================  ====================
nets whose wire changed             62 of 65,574          63 of 83,629
wire before and after               310,767.6 um          378,066.9 um
                                    311,441.8 um          378,745.0 um
wire added                          674.2 um              678.1 um
layers whose signal wire changed    M1 (via pads) to M7   M1 (via pads) to M7
supply wiring                       unchanged             unchanged
==================================  ====================  ====================

The flow's timing before and after the change moved by at most 0.08 ps in
any scene. Its worst setup paths through the change's nets at SS are
``valid_next`` (+398.5 ps) at two points and ``first_next`` (+300.4 ps) at
four, from ``gain_take[0]`` through the AO22 and the AND2 to ``beat_valid[4]``
and ``beat_first[4]``.

4 Checks
========

- Own equivalence (``make metal_eco_equivalence``): PASS at both sizes, in
  189 s and 370 s. The used spare flops were renamed to their reference
  registers (``u_regs.out_mute``, ``u_regs.u_cfg_cross.send_out_mute``,
  ``u_regs.u_cfg_cross.cfg_out_mute``, ``u_output.mute_held``) and the unused
  spares taken out (1,076 and 1,527).
- Frozen base layers (``signoff run --only frozen,goals`` with the change's
  configuration, first with the start as the routed database): the
  command's reader stopped on the router's newer database schema (``incompatible
  database schema revision 0.139 > 0.129``). With the routed DEF as the
  start, ``frozen`` passed 6 of 6 items at two points, with cells added,
  removed, resized and moved all 0 and 62 nets rerouted. The locked goals
  of that partial run had no figures, as expected with ``--only``.
- The chain description of the changed netlist checked 10,302 links and
  lists the four used spare flops as ``used``.

5 Sign-off
==========

The change's configurations then passed in full (runs signoff-18 and
signoff-19), and the own checks of the change passed at both sizes
(``make POINTS=N ECO=mute metal_eco_checks``, with the clock, floorplan and
shift IR checks run on the changed folders): equivalence, the four-state
reset check of the patched RTL at both sizes (``XCHECK PASS``), the scan
shift check of the changed netlist (16 chains, 20,608 bits at two points),
and the case files written again from the patched copy (17 cases compared).
