.. ============================================================================
.. changes.rst    dmttx releases and what each changed
.. ============================================================================

=====================
dmttx releases
=====================

1 Releases
==========

dmttx is released as commits. Each release commit holds the RTL, the flow,
the sign-off configurations and the cases of its release, so a fresh clone
checked out at that commit builds the release as it was: ``git checkout
3d6bbba`` and then ``make signoff`` build release 1.4, and ``make POINTS=4
signoff`` builds its derivative. A tag (``v1.0`` to ``v2.1``) may stand
beside a commit as a label in a working copy, but a fresh clone need not
carry the tags, so releases are named by their commits. Release 2.2 has
no tag. The run record of
every release comes from fresh clones of its commit with empty build
folders. The following table lists the releases.

=======  ========  ======  ======================================================  ==============
Release  Commit    Tag     Content                                                 Run record
=======  ========  ======  ======================================================  ==============
1.0      003805b   v1.0    the block dmttx at two points a cycle                   release-1.0
1.1      8dd8cff   v1.1    the block again, the derivative dmttx4 released as      release-1.1
                           built with its meeting case open
1.2      eafc6da   v1.2    both sizes signed off without spare cells               release-1.2
1.3      a4be5b8   v1.3    spare cells at both sizes and the metal-only ECO        release-1.3
                           stage, no functional change
1.4      3d6bbba   v1.4    the output mute at both sizes, made in metal alone on   release-1.4
                           the release 1.3 layouts
2.0      1012ed1   v2.0    base-layer revision B at both sizes: the mute in the    release-2.0
                           RTL, register-file ports gated by their requests
2.1      73dbcd9   v2.1    the 1.25 GHz grade dmttx4_1250 of the four-point        release-2.1
                           build beside dmttx and dmttx4 of release 2.0
2.2      2077ad3           the compact build dmttx4_c, 200 x 125 um, beside the    release-2.2
                           three builds of release 2.1
=======  ========  ======  ======================================================  ==============

Release 2.0 is built on base-layer revision B. It carries the output mute in
the RTL, where release 1.4 made it in metal, and gates the clocks of the
register-file ports for power. The change ``mute`` (``eco/mute/``) and its
configurations ``signoff/dmttx_mute.toml`` and ``signoff/dmttx4_mute.toml``
stay at commit 3d6bbba (release 1.4). The metal-only ECO stage (metal-only
changes document) and the spare plan (floorplan document, section 6) stay for revision B.
Section 9 gives what it changed.

2 Release 1.0
=============

Release 1.0 is commit 003805b (tag ``v1.0``). It signed off the block dmttx
alone, with the figures of run signoff-05, which ``make signoff`` (run
signoff-07) and the release run repeated. The same pair of runs had passed
on commit 471d573 (run signoff-06). The release moved to 003805b when the
extra run ``meetings`` was added, with the RTL, constraints and flow of
471d573.

The RTL was frozen at commit c18c647, which made two points the built size,
with the outline of 193.968 x 121.230 um. It changed at commit cd255a2,
where the run ``reset_tone`` failed (review finding F7), and was frozen
there with the same outline (specification, section 1). Run views-02
compared the block's timing models with flat timing of the routed block.

3 Release 1.1
=============

Release 1.1 is commit 8dd8cff (tag ``v1.1``). It signed off the block again,
which reproduced the figures of release 1.0, and released the derivative
dmttx4 as built, with SIGNOFF OPEN on coverage and mutants. The derivative
was closed beside the block through the following commits.

- At commit eb6de08 the package takes the built size from a define (review
  finding F8), so that both sizes share the sources. No logic changed, and
  the block reproduced its release 1.0 figures in run signoff-08.
- At commit d81f145 the scan stitch ends no chain on a register that
  launches a crossing (finding F9, runs signoff-09 and signoff-10).
- At commit d7b0b2e the four-point clock tree has SLVT buffers (finding
  F10, runs signoff-10 and signoff-11).

The locked meeting case is timed for the two-point latency and fails at four
points (finding F11, run meetings-01). It was the derivative's only open
cause in this release. Run views-03 compared the derivative's timing models
with flat timing.

4 Release 1.2
=============

Release 1.2 is commit eafc6da (tag ``v1.2``). It signed off both sizes
without spare cells (runs signoff-12 and signoff-13), each with its hand-off
views. The case generator writes the meeting case for the built size, and
the derivative runs ``meetings4`` as its extra run (run meetings-02). At
commit e043365 the schedule assertions hold from the first reset on
(finding F12, run seeds-01). That change and the one of commit eb6de08 left
the logic as it was, and the synthesized netlists stayed byte-identical
through release 1.4.

5 Release 1.3
=============

5.1 Spare cells
---------------

Release 1.3 is commit a4be5b8 (tag ``v1.3``). It adds spare cells to the
base layers at both sizes and the metal-only ECO stage, with a base-layer
check of its own that the sign-off command's frozen check has since
replaced, and no functional change.

The spares stand in clusters on a 24 um grid, with more clusters where the
register block, output unit, ingress and tone-table control lie (floorplan
document, section 6). Each cluster holds 17 gates (inverters, buffers,
NAND2, NOR2, AND2, OR2, AOI21, OAI21, AOI22, two AO22 that serve as
multiplexers, XOR2, XNOR2) and two core-clock flops of the scan swap's
type, and register-clock flops stand in the clusters nearest the register
tree's registers. Every input is tied through a tie cell of its cluster and
every output is open. The spare flops are leaves of their clock tree and
stand on no scan chain. The following table gives the pool at each size,
from the spare stage of runs signoff-14 and signoff-15, with the mean
distance from the registers of four units to their nearest and second
cluster.

======  ========  ======  ===============  ================  ============================
Build   Clusters  Spares  Area             Gates, flops,     Nearest and second cluster:
                                           ties              ingress / output / register
                                                             block / tone tables (um)
======  ========  ======  ===============  ================  ============================
dmttx   45        1,104   131.4 um2,       765, 114, 225     4.9 and 12.2 / 6.7 and 13.2
                          1.60%                              / 9.1 and 16.1 / 11.1 and
                                                             18.4
dmttx4  64        1,556   181.8 um2,       1,088, 148, 320   4.5 and 8.2 / 6.8 and 12.0 /
                          1.74%                              7.9 and 12.4 / 11.3 and 14.8
======  ========  ======  ===============  ================  ============================

5.2 Figures moved by the spares
-------------------------------

Runs signoff-14 and signoff-15 give the figures with the spares beside
those of release 1.2 (runs signoff-13 and signoff-12, with a rebuild of
commit eafc6da for the slack at each corner), and read the paths whose slack
fell. With the spares, the derivative's worst setup slack fell
from +29.3 to +21.3 ps, and the two-point SLVT share rose from 10.7% to
15.3%, as repair swapped some 2,800 more cells on the changed placement. In
the power report of run signoff-16 at TT the SLVT cells leak 0.095 mW of the
block's 1.92 mW, against 0.012 mW for LVT and 0.005 mW for RVT, the macros'
1.81 mW being the rest. The starting utilization of the floorplan derivation
is 53.3% at two points and 52.6% at four, against the 53% from which both
outlines were derived (floorplan document, sections 2.1 and 6.5). Run
views-04 repeated the comparison of the timing models with flat timing on
the layouts with spares and found the same agreement.

5.3 Release runs
----------------

Fresh clones of commit a4be5b8 ran ``make signoff`` and then ``signoff run
--release`` at each size. The following table gives their verdicts.

======  ==========================================  ==========================  ===============
Build   ``make signoff``                            ``signoff run --release``   Own checks
======  ==========================================  ==========================  ===============
dmttx   SIGNOFF PASS, record 19 of 19 (run          SIGNOFF PASS, record 19     OWN CHECKS PASS
        signoff-16)                                 of 19
dmttx4  SIGNOFF PASS, record 19 of 19 (run          SIGNOFF PASS, record 19     OWN CHECKS PASS
        signoff-17)                                 of 19
======  ==========================================  ==========================  ===============

Signed off: the block dmttx and the derivative dmttx4, each with its spare
cells, in func, shift and capture at SS, TT and FF, with their hand-off
views. The recorded figures of ``runs/signoff.csv`` were renewed from runs
signoff-14 and signoff-15, and the release runs repeated them. The layouts
are byte-identical to those of the recorded runs. Run eco-01 tried the
stage at two points on a planted change that is part of no release.

6 Release 1.4
=============

6.1 Output mute in metal
------------------------

Release 1.4 is commit 3d6bbba (tag ``v1.4``). It adds an output mute at both
sizes and changes no base layer of release 1.3. ``OUT_MUTE`` (0x0006, bit 0,
reset 0) is carried to the core in the configuration set beside
``OUT_GAIN`` and taken once a symbol with it, so a symbol is muted whole.
Its beats keep their cycles with ``dac_valid``, ``dac_first`` and
``dac_data`` low, and it raises no ``CLIP``. The pipeline, the stream's
pacing, the latency and a profile switch run on unchanged (specification,
section 11, interface datasheet, section 10).

The mute was made in metal alone on the spares of the release 1.3 layouts:
21 gates and 4 spare flops at two points and 22 and 4 at four, two of the
flops on the register clock, with each domain's reset built in gates
(metal-only changes document, section 7). The frozen sources stayed as they
were. The RTL, model and case generator changes were patches in
``eco/mute/``, which make applied to a copy, beside the change descriptions
of both sizes and the script that writes the change's case again. The cases
``mute`` and ``mute4`` came from the generator with the change's patch.
Each size had a sign-off configuration and a design description of its own
for the change (``signoff/dmttx_mute.toml``, ``signoff/dmttx4_mute.toml``
and ``designs/*_mute.json``), and their ``[frozen]`` tables held the base
layers, clock tree, ports, pins and outline to the rebuilt release 1.3
layouts.

The ``[frozen]`` tables also held the layers V7, M8, V8 and M9 as they were.
The change's nets are routed on M2 to M7 with via pads on the cells' M1
pins, so only the grid's top straps and their vias stay untouched. The
sign-off command's frozen check reads the router's databases only as DEF,
since its reader takes an older database schema (0.129 against 0.139), so
each change's ``[frozen]`` start is the routed DEF of release 1.3 (run
eco-02). The register-clock spares came from within 30 um of their
connections (24.1 and 25.1 um at two points, 13.2 and 2.1 um at four, run
eco-02).

6.2 Before and after
--------------------

In the working copy of commit 8586faa the change's configurations gave
SIGNOFF PASS with their ``[frozen]`` tables holding the base layers (runs
signoff-18 and signoff-19, which wrote their first rows of
``runs/signoff.csv``), and the change's own checks passed at both sizes. The
following table compares each size's release 1.3 layout (runs signoff-16 and
signoff-17) with the change (runs signoff-18 and signoff-19, and the
change's own checks).

====================================  ===============  =================  ===============  =================
Figure                                dmttx 1.3        dmttx 1.4          dmttx4 1.3       dmttx4 1.4
====================================  ===============  =================  ===============  =================
setup slack, func, SS and FF          +35.2, +279.1    +35.2, +279.3 ps   +21.3, +257.3    +21.3, +256.5 ps
                                      ps                                  ps
setup slack, shift and capture, SS    +1615.3,         +1615.6,           +1578.9,         +1578.8,
and FF                                +1780.7 ps       +1780.2 ps         +1755.1 ps       +1755.2 ps
hold slack, every mode, SS and FF     +23.03, +8.66    +23.03, +8.66 ps   +23.11, +7.95    +23.11, +7.95 ps
                                      ps                                  ps
core insertion, SS and FF             331.7, 200.1     331.7, 200.2 ps    314.9, 196.6     314.9, 196.6 ps
                                      ps                                  ps
core skew, SS and FF                  32.3, 22.9 ps    32.3, 22.9 ps      32.3, 25.2 ps    32.3, 25.2 ps
shift stagger, SS and FF              4.90, 4.94 ns    4.90, 4.94 ns      4.90, 4.94 ns    4.90, 4.94 ns
scan chains                           642 to 643       unchanged, 4       765 to 766       unchanged, 4
                                                       spares listed as                    spares listed as
                                                       used                                used
drop, workload, VDD and VSS           1.82%, 2.06%     1.82%, 2.06%       2.12%, 2.11%     2.12%, 2.11%
drop, shift at 1.25 times             0.161%, 0.172%   0.161%, 0.172%     0.175%, 0.153%   0.175%, 0.153%
SLVT share, hold-buffer share         15.3%, 5.5%      15.3%, 5.5%        9.0%, 4.4%       9.0%, 4.4%
power, workload at TT                 141.5 mW         141.5 mW           158.3 mW         158.3 mW
wire length                           310,298 um       310,971 um         377,485 um       378,163 um
placed cells, cell area               61,264,          the same           77,588,          the same
                                      9,058.0 um2                         11,291.1 um2
cells added, removed, resized, moved                   0, 0, 0, 0                          0, 0, 0, 0
nets rerouted                                          62                                  63
worst setup through the change, SS                     +409.4 ps                           +311.5 ps
====================================  ===============  =================  ===============  =================

The used spare flops are on no chain, so the faults of the change's gates
and flops are not tested by scan, and the unknown mute masks the captures of
``beat_valid[4]``, ``beat_first[4]`` and ``reg_rdata[0]`` in the patterns
that load them (run signoff-18, section 5). No pattern generator has been
run on the block, so the loss is stated by structure. In a scratch copy,
the same change with ``reg_wdata[1]`` in place of ``reg_wdata[0]`` failed
the own equivalence and the sign-off command's ``equiv`` and ``rtl`` (run
eco-03).

Outline, pins, placement, clock tree and power grid stayed those of release
1.3, so the module's placement of the block and its bumps stayed as they
were, and the netlist, parasitics, GDS, abstract and timing models were
delivered again. The hand-off views of the changed layouts were written and
compared with flat timing as before (run views-05). The chain file lists the
four spare flops that the change uses as ``used``, on no chain, and the
chains themselves are unchanged. The change moved the flat timing of the
register port by up to 13 ps, at ``reg_wdata[0]`` at two points and
``reg_req`` at four, whose nets gained loads, and the models follow the
flat figures. Timing inside the block is unchanged to within 1 ps.

6.3 Release runs
----------------

At commit 3d6bbba (release 1.4), ``make signoff`` and ``make POINTS=4 signoff`` build the
release 1.3 layout of the size, sign it off under ``signoff/dmttx.toml`` or
``signoff/dmttx4.toml`` with the own checks, then make the change on it and
sign that off under ``signoff/dmttx_mute.toml`` or
``signoff/dmttx4_mute.toml`` with the change's views and own checks. ``make
signoff SIGNOFF_ECOS=`` builds and signs off release 1.3 alone there. Fresh
clones of commit 3d6bbba with empty build folders ran ``make signoff`` and
then ``signoff run --release`` on the change's configuration at each size.
The following table gives their verdicts.

======  ==============================================  ==========================  ===================
Build   ``make signoff``                                ``signoff run --release``   Own checks
======  ==============================================  ==========================  ===================
dmttx   dmttx SIGNOFF PASS, record 19 of 19;            dmttx_mute SIGNOFF PASS     OWN CHECKS PASS,
        dmttx_mute SIGNOFF PASS, frozen 10 of 10,                                   OWN CHECKS PASS
        goals 9 of 9, record 19 of 19                                               (mute)
dmttx4  dmttx4 SIGNOFF PASS, record 19 of 19;           dmttx4_mute SIGNOFF PASS    OWN CHECKS PASS,
        dmttx4_mute SIGNOFF PASS, frozen 10 of 10,                                  OWN CHECKS PASS
        goals 9 of 9, record 19 of 19                                               (mute)
======  ==============================================  ==========================  ===================

Each rebuilt release 1.3 layout, the ``[frozen]`` start, has the DEF of runs
signoff-16 and signoff-17 byte for byte, and each changed layout that of
runs signoff-18 and signoff-19. Signed off: dmttx and dmttx4 with the output
mute, in func, shift and capture at SS, TT and FF, with their hand-off
views, and the release 1.3 layouts again beside them. ``signoff/pending``
was empty.

7 Mutant counts
===============

The sign-off command draws 30 mutants over all modules and 20 more in
control logic (state machines, counters, enables, resets and one-bit
outputs) from the RTL with its default seed. A mutant counts as caught when
any run fails or hangs on it. Outside a release the runs are the design's
twelve bench runs and the two extra runs, ``scan_clocks`` and the meeting
case of the size (``meetings`` for the block, ``meetings4`` for the
derivative), and a release counts the design's bench alone. In releases
1.3 and 1.4 the derivative's draw gave the same counts as the block's. All 30
of the first draw were caught with the extra runs, and 28 without them,
because the two scan mutants of review finding F4 are caught only by
``scan_clocks``. Of the 20 control mutants 19 were caught either way. So
"30 of 30, 19 of 20" and "28 of 30, 19 of 20" are the same draw counted with
and without the extra runs.

The one control survivor is the mapper's ``fire`` inverted as the enable of
``field_b`` (``rtl/dmttx_mapper.sv``), which is equivalent. ``field_b`` is
read only in the cycle after a fire, and ``symbol_b`` changes only at the
end of a finish cycle. The cycle after a finish never fires, because the
ingress clears its open symbol on finish and cannot load a new first word in
the finish cycle, so the register always holds the fire cycle's value when
it is read.

Two earlier survivors are gone. A status-crossing mutant that drops a second
event of one kind while the first is still crossing survived until the
``events`` run was extended. The interface datasheet (section 6.3) allows a
merge but no loss: "Events of one kind that follow each other within that
time are merged into one setting of the bit, and none is lost." An earlier
draw at four points (run signoff-02) left a survivor that holds the pass-1
engine's ``early_valid`` at 1. It only lets ``twiddle_index`` load in idle
cycles as well, and the idle-cycle products are never used. The draw of
release 1.4 does not contain it.

8 Test command
==============

The test command ``bash .ci/run`` grew with the releases. The following
table gives its runs on the release inputs, from the run records.

=======  =====  =====================================  =========================================
Release  Steps  Time                                   Note
=======  =====  =====================================  =========================================
1.1      17     7 to 13 min
1.2      18     10 min 39 s, beside the block's        the case generator's tests and the
                release run                            coverage and mutant checks of dmttx4
                                                       added, the latter taking 137 s
1.3      21     42 min 25 s, beside both release runs  the base-layer check's cases and the
                and the ECO trial's sign-off           spare check at both sizes added
1.4      27     30 min 40 s (commit b6f3285, whose CI  the change mute's design descriptions,
                inputs are the release's), beside two  patched sources and case files, its
                sign-off runs and two fresh-clone      sign-off of sources and bench, and its
                builds                                 reset check at both sizes added, the
                                                       base-layer check's cases removed
2.0      22     1,554 s alone (commit 571ee28, whose   the directed mute bench on the RTL at
                CI inputs are the release's)           both sizes added, the change mute's
                                                       steps removed
2.1      34     1,187 s alone, the three builds side   the grade's lane added, the pin
                by side at 5 threads each              comparison at four points, each step's
                                                       time printed
=======  =====  =====================================  =========================================

With ``PATH`` cut to ``/usr/bin:/bin`` the command of release 1.2 printed
``1 passed, 17 failed`` and exited with status 1 (commit eafc6da).

9 Release 2.0
=============

Release 2.0 is base-layer revision B at both sizes. Its RTL changes have
these reasons:

- The output mute moves from the metal-only change of release 1.4 into the
  RTL, with every mute register on its domain's reset and on a chain, the
  copy in the held set and the output's copy included (review findings F29
  and F33).
- Each register-file wrapper gates each macro port's clock with that port's
  request, and loads its address, data and mask registers only with a
  request. The power document (section 9) found 79.3 mW of the workload's
  141.5 mW in the macros' clock pins, which the kit's Liberty charges on
  every edge whether the port is used or not.

The flow gained the port gates' place in the clock tree (clocking document,
section 2.5), a threshold-voltage recovery step after routing and a repair
that puts back a port buffer that timing repair took out. The review of
revision B gave findings F39 to F44. A directed mute testbench judges the
cases that the locked bench cannot (run directed-01).

The following table gives the main figures of release 1.4 against those of
revision B. Run record signoff-20 gives every mode and corner, the power by
group and the worst paths.

=====================================  ==============  ==============  ==============  ==============
Figure                                 1.4, 2 points   2.0, 2 points   1.4, 4 points   2.0, 4 points
=====================================  ==============  ==============  ==============  ==============
worst setup / hold slack (ps)          +35.2 / +8.7    +20.8 / +7.7    +21.3 / +8.0    +24.8 / +7.5
core insertion at SS (ps)              331.7           338.5           315.0           340.0
workload power at TT (mW)              141.5           95.5            158.3           151.5
workload drop, VSS                     2.06%           1.35%           2.11%           2.03%
SLVT share of cells                    15.3%           5.3%            9.0%            2.9%
=====================================  ==============  ==============  ==============  ==============

10 Release 2.1
==============

Release 2.1 is commit 73dbcd9 (tag ``v2.1``). It adds the 1.25 GHz grade
``dmttx4_1250``: the four-point build with its core clock at 800 ps, so that
the DAC port carries 10 GS/s on the same schedule, in the outline and with
the pins of dmttx4 (clocking document, section 6; integration notes,
section 12). dmttx and dmttx4 are those of release 2.0: neither the RTL nor
what their flow builds from changed, and their layouts rebuilt from the
release commit equal those of runs signoff-20 and signoff-21 to the byte.

The grade reached 800 ps by lower thresholds and sizing in the flow's
repair, with the RTL, floorplan and trees unchanged. Its flow constraints
give ``scan_en`` no external setup delay, which no sign-off mode times, and
a new own check times ``scan_en`` on ``scan_clk`` at every build. The
review of the grade's plan gave findings F45 to F53.

The following table gives dmttx4 of release 2.0 against the grade. Run
record signoff-22 gives every mode and corner.

=====================================  ==============  ==============
Figure                                 2.0, dmttx4     2.1, grade
=====================================  ==============  ==============
core clock                             888.8 ps        800 ps
worst setup / hold slack (ps)          +24.8 / +7.5    +18.9 / +8.4
core insertion at SS (ps)              340.0           334.9
workload power at TT (mW)              151.5           167.2
workload drop, VSS                     2.03%           2.38%
SLVT share of cells                    2.9%            12.1%
=====================================  ==============  ==============

11 Release 2.2
==============

Release 2.2 is commit 2077ad3. It adds the compact build ``dmttx4_c``: the
four-point derivative in an outline of 200 x 125 um, four bump pitches
wide, so that every lane of a row abutted at 200 um sees the bump array as
built (floorplan document, section 7; power document, section 11;
integration notes, section 14). Its RTL, constraints and clocks are those
of dmttx4, and its pins keep dmttx4's edges, order and layers, so a module
takes its abstract with the same pin order but new pin positions. The
shared flow gained the outline key, the centred bump origin of the compact
die and the pin moves, none of which applies to the released builds, and
dmttx, dmttx4 and the grade rebuild from the release commit to the DEFs of
runs signoff-20, signoff-21 and signoff-22 (run record release-2.2). The
review of the compact plan gave findings F54 to F57, and the integration
notes gained the table of what an abutted row of the released builds does
(section 13).

The following table gives dmttx4 of release 2.0 against the compact build.
Run record signoff-23 gives every figure of the comparison.

=====================================  ==============  ==============
Figure                                 2.0, dmttx4     2.2, dmttx4_c
=====================================  ==============  ==============
die area (um2)                         28,119.7        25,000.0
worst setup / hold slack (ps)          +24.8 / +7.5    +20.2 / +7.4
core insertion at SS (ps)              340.0           336.9
workload power at TT (mW)              151.5           151.1
workload drop, VDD / VSS               1.73% / 2.03%   1.76% / 2.19%
final utilization                      57.5%           68.2%
=====================================  ==============  ==============

The compact build starts at 62.3% utilization, against the 53% of the
requirements, because the specification fixes its die area; that stands as
an open item of the floorplan check.

12 After release 2.2
====================

Commit f26a09a changes the test command alone: each build's lane runs its
function run, its RTL checks and its layout steps side by side, with
equivalence beside early sign-off, and the function runs and equivalence
at a lower priority. On this machine the test command fell from 749 s to
569 s on a fresh clone (run record ci-23). No design, flow or sign-off
input changed.

13 Revision C
=============

Revision C changes the RTL in three places (specification, sections 3.4, 7
and 8.2; interface datasheet, sections 8 and 9):

- The mapper ends each symbol at its final group, the tone group of its
  last tone, and pass 1 reads the tones after each symbol's final group as
  zero, so a pair of a lightly loaded profile starts within a few cycles
  of the mapper reading its last bit. The throughput and the schedule after
  ``t0`` are unchanged.
- The stream and register ports accept no transfer from the fall of their
  reset pin until the logic behind them has left reset.
- A core reset sets no STATUS event bit, whatever its width and whatever
  set lands after it.

Every four-point build now takes its pins from dmttx4's abstract of
release 2.0, and threshold-voltage recovery leaves the clock cells as the
tree was built. The following table gives release 2.2 against revision C.
Run record signoff-24 gives every figure of the comparison.

=====================================  ==================  ==================
Figure                                 2.2                 C
=====================================  ==================  ==================
setup / hold slack, dmttx (ps)         +20.8 / +7.7        +24.9 / +7.4
setup / hold slack, dmttx4 (ps)        +24.8 / +7.5        +25.8 / +9.2
setup / hold slack, grade (ps)         +18.9 / +8.4        +22.8 / +8.3
setup / hold slack, dmttx4_c (ps)      +20.2 / +7.4        +16.0 / +9.4
workload power at TT, dmttx (mW)       95.5                96.2
workload power at TT, dmttx4 (mW)      151.5               152.6
workload power at TT, grade (mW)       167.2               168.4
workload power at TT, dmttx4_c (mW)    151.1               152.2
workload drop on VSS, grade            2.38%               2.22%
synthesized cells, dmttx / dmttx4      51,416 / 66,464     52,036 / 67,338
=====================================  ==================  ==================

At dmttx the sign-off command's bench check is open, since its Verilator
build fails the two-point bench on this machine for revision B's RTL as for
revision C's; the bench runs in the simulator stand in for it (run record
function-01). The other three builds gave SIGNOFF PASS.
