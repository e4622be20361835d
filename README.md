# pencader-dmttx

dmttx is the transmit DSP of one DMT optical lane: a 32-bit AXI4-Stream
input, a QAM mapper with a tone table of eight loading profiles, Hermitian
packing of two real symbols into one 256-point complex IFFT in two radix-16
passes, a 16-sample cyclic prefix and an 8-bit DAC port that carries eight
samples a beat. It is one flat block in ASAP7 with fourteen register-file
macros and full scan in four staggered shift groups, closed at 1.125 GHz
(SS, 0.63 V, 100 C). Its base layers carry spare cells, so that a late
functional fix can be made in metal alone. It is built at two sizes from
the same sources, and release 1.4 adds an output mute to both, made in
metal alone on the spares of the release 1.3 layouts:

| Build | Points a cycle | Throughput | Outline | Sign-off configuration |
|---|---|---|---|---|
| `dmttx`, the block | 2 | 68 cycles a symbol (4.5 GS/s) | 193.968 x 121.230 um | `signoff/dmttx.toml` |
| `dmttx4`, the derivative | 4 | 34 cycles a symbol (9 GS/s) | 212.112 x 132.570 um | `signoff/dmttx4.toml` |
| `dmttx` with the mute (release 1.4) | 2 | as `dmttx` | as `dmttx` | `signoff/dmttx_mute.toml` |
| `dmttx4` with the mute (release 1.4) | 4 | as `dmttx4` | as `dmttx4` | `signoff/dmttx4_mute.toml` |

![dmttx after routing, standard cells coloured by unit](runs/final.png)

The picture shows the routed block with each standard cell coloured by the
unit it belongs to and the spare clusters in black (`scripts/unit_picture.py`,
run signoff-14). The stream enters the ingress at the north edge, the mapper
runs along the north, the Hermitian builder sits beside the PAIR banks in
the north-west, pass 1 fills the centre and east, pass 2 the west and
centre-south, and the output stage sits over the DAC pins in the south. The
four-point derivative ([runs/final4.png](runs/final4.png), run signoff-15)
has the banks and tables in the same places on its larger die, with pass 1,
which takes 42% of the cell area, in the centre and east, pass 2 along the
west and south-west, and the output stage over the DAC pins.

## Targets

The following table gives each target of the specification against the
block's measured figure with the spares, from run signoff-14 (commit
e9cd868, recorded in commit a4be5b8). Release 1.3 reproduced every figure
from fresh clones (run record release-1.3). Run signoff-14 gives the
figures before the spares (release 1.2, run signoff-05) beside them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 888.8 ps, 27 ps setup uncertainty, 5% OCV | worst setup slack +35.2 ps, all modes at SS, TT, FF | signoff-14 |
| hold at SS, TT and FF, func, shift, capture | 8 ps uncertainty | worst hold slack +8.7 ps | signoff-14 |
| I/O budgets | stream 355/400 ps, DAC 445 ps, register 4 ns | met in every mode and corner | signoff-14 |
| core clock insertion | at most 350 ps | 331.7 ps SS, 200.1 ps FF | signoff-14 clock check |
| core clock skew | at most 80 ps | 32.3 ps SS, 22.9 ps FF | signoff-14 clock check |
| shift stagger | at least 1.0 ns | 4.90 ns SS, 4.94 ns FF | signoff-14 clock check |
| scan chains | 16 in 4 groups, within 2% | 642 to 643 cells (0.16%), 4 lockup latches | signoff-14 floorplan check |
| static IR, workload | 3% at 1.25 times (2.4% at 1.0) | VDD 1.82%, VSS 2.06% at 1.0 | signoff-14 |
| static IR, shift with random fill | 3% at 1.25 times | VDD 0.161%, VSS 0.172% | signoff-14 shift IR check |
| SLVT share | at most 32% of cells | 15.3% | signoff-14 clock check |
| hold buffers | under 10% of cell area | 5.5% | signoff-14 clock check |
| latency, last word to first prefix beat | at most 312 cycles | 306 cycles, every pair | signoff-14 bench |
| throughput | 68 cycles a symbol | 68 | signoff-14 bench |
| outline | 193.968 x 121.230 um (23,514 to 23,516 um2) | 23,514.7 um2 | signoff-14 |
| size | about 50,000 cells, at most 100,000 | 51,128 synthesized, 61,264 placed, 1,104 of them spares | signoff-14 |
| power, workload | none set | 141.5 mW at TT, 98.9 mW of it in the macros | signoff-14 |
| DRC, LVS, routing | no error beyond a stock block's | 0, pass, 0 | signoff-14 |
| coverage | 90% of lines and branches | 100%, 100% | signoff-14 |
| mutants | 85% of all, 70% of control | 30 of 30 and 19 of 20 with the extra runs, 28 of 30 and 19 of 20 by the design's own bench | signoff-14, release-1.3 |

### dmttx4

The following table gives the derivative's figures with the spares
against the same targets, with its own goals of 34 cycles a symbol and a
latency of at most 184 cycles, from run signoff-15 (`make POINTS=4 signoff`
with `--record` on commit e9cd868, SIGNOFF PASS, OWN CHECKS PASS). Release
1.3 reproduced every figure from a fresh clone. Run signoff-15 gives the
figures of release 1.2 (run signoff-12) beside them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 888.8 ps, 27 ps setup uncertainty, 5% OCV | worst setup slack +21.3 ps, all modes at SS, TT, FF | signoff-15 |
| hold at SS, TT and FF, func, shift, capture | 8 ps uncertainty | worst hold slack +7.95 ps | signoff-15 |
| I/O budgets | stream 355/400 ps, DAC 445 ps, register 4 ns | met in every mode and corner | signoff-15 |
| core clock insertion | at most 350 ps | 314.95 ps SS, 196.6 ps FF | signoff-15 clock check |
| core clock skew | at most 80 ps | 32.3 ps SS, 25.25 ps FF | signoff-15 clock check |
| shift stagger | at least 1.0 ns | 4.90 ns SS, 4.94 ns FF | signoff-15 clock check |
| scan chains | 16 in 4 groups, within 2% | 765 to 766 cells (0.13%), 4 lockup latches | signoff-15 floorplan check |
| static IR, workload | 3% at 1.25 times (2.4% at 1.0) | VDD 2.12%, VSS 2.11% at 1.0 | signoff-15 |
| static IR, shift with random fill | 3% at 1.25 times | VDD 0.175%, VSS 0.153% | signoff-15 shift IR check |
| SLVT share | at most 32% of cells | 9.0% | signoff-15 clock check |
| hold buffers | under 10% of cell area | 4.4% | signoff-15 clock check |
| latency, last word to first prefix beat | at most 184 cycles | 174 cycles, every pair | signoff-15 bench |
| throughput | 34 cycles a symbol | 34 | signoff-15 bench |
| outline | 212.112 x 132.570 um (28,119 to 28,121 um2) | 28,119.7 um2 | signoff-15 |
| size | none set for the derivative | 66,849 synthesized, 77,588 placed, 1,556 of them spares | signoff-15 |
| power, workload | none set | 158.3 mW at TT, 98.8 mW of it in the macros | signoff-15 |
| DRC, LVS, routing | no error beyond a stock block's | 0, pass, 0 | signoff-15 |
| coverage | 90% of lines and branches | 100%, 100% with the extra runs `scan_clocks` and `meetings4`, 99.8%, 99.8% by the design's own bench | signoff-15 |
| mutants | 85% of all, 70% of control | 30 of 30 and 19 of 20 with the extra runs, 28 of 30 and 19 of 20 by the design's own bench | signoff-15 |

### Mutant counts

The sign-off command draws 30 mutants over all modules and 20 more in
control logic (state machines, counters, enables, resets and one-bit
outputs) from the RTL with its default seed. A mutant counts as caught when
any run fails or hangs on it. Outside a release the runs are the design's
twelve bench runs and the two extra runs, `scan_clocks` and the meeting case
of the size (`meetings` for the block, `meetings4` for the derivative), and a
release counts the design's bench alone. The derivative's draw gives the
same counts as the block's. For the block, all 30 of the first
draw are caught with the extra runs, and 28 without them, because the two
scan mutants of review finding F4 are caught only by `scan_clocks`. Of the
20 control mutants 19 are caught either way, and the one survivor is the
mapper mutant described under Status, which is equivalent. So "30 of 30,
19 of 20" and "28 of 30, 19 of 20" are the same draw counted with and
without the extra runs.

## Output mute (release 1.4)

Release 1.4 adds an output mute at both sizes, as revision A of the
specification (section 11) and the interface datasheet (section 10), which
hold only for builds with the change. `OUT_MUTE` (0x0006, bit 0, reset 0) is
carried to the core in the configuration set beside `OUT_GAIN` and taken
once a symbol with it, so a symbol is muted whole: its beats keep their
cycles with `dac_valid`, `dac_first` and `dac_data` low, and it raises no
`CLIP`. The pipeline, the stream's pacing, the latency and a profile switch
run on unchanged. The change is made in metal alone on the spares of the
release 1.3 layouts: 21 gates and 4 spare flops at two points and 22 and 4
at four, two of the flops on the register clock, with each domain's reset
built in gates ([doc/eco.rst](doc/eco.rst), section 7). The frozen sources
stay as they are, the RTL, model and case generator changes are patches in
`eco/mute/`, and make applies them to a copy.

The following table compares each size's release 1.3 layout (runs
signoff-16 and signoff-17) with the change (runs signoff-18 and
signoff-19, commit 8586faa, and the change's own checks).

| Figure | dmttx 1.3 | dmttx 1.4 | dmttx4 1.3 | dmttx4 1.4 |
|---|---|---|---|---|
| setup slack, func, SS and FF | +35.2, +279.1 ps | +35.2, +279.3 ps | +21.3, +257.3 ps | +21.3, +256.5 ps |
| setup slack, shift and capture, SS and FF | +1615.3, +1780.7 ps | +1615.6, +1780.2 ps | +1578.9, +1755.1 ps | +1578.8, +1755.2 ps |
| hold slack, every mode, SS and FF | +23.03, +8.66 ps | +23.03, +8.66 ps | +23.11, +7.95 ps | +23.11, +7.95 ps |
| core insertion, SS and FF | 331.7, 200.1 ps | 331.7, 200.2 ps | 314.9, 196.6 ps | 314.9, 196.6 ps |
| core skew, SS and FF | 32.3, 22.9 ps | 32.3, 22.9 ps | 32.3, 25.2 ps | 32.3, 25.2 ps |
| shift stagger, SS and FF | 4.90, 4.94 ns | 4.90, 4.94 ns | 4.90, 4.94 ns | 4.90, 4.94 ns |
| scan chains | 642 to 643 | unchanged, 4 spares listed as used | 765 to 766 | unchanged, 4 spares listed as used |
| drop, workload, VDD and VSS | 1.82%, 2.06% | 1.82%, 2.06% | 2.12%, 2.11% | 2.12%, 2.11% |
| drop, shift at 1.25 times | 0.161%, 0.172% | 0.161%, 0.172% | 0.175%, 0.153% | 0.175%, 0.153% |
| SLVT share, hold-buffer share | 15.3%, 5.5% | 15.3%, 5.5% | 9.0%, 4.4% | 9.0%, 4.4% |
| power, workload at TT | 141.5 mW | 141.5 mW | 158.3 mW | 158.3 mW |
| wire length | 310,298 um | 310,971 um | 377,485 um | 378,163 um |
| placed cells, cell area | 61,264, 9,058.0 um2 | the same | 77,588, 11,291.1 um2 | the same |
| cells added, removed, resized, moved | | 0, 0, 0, 0 | | 0, 0, 0, 0 |
| nets rerouted | | 62 | | 63 |
| worst setup through the change, SS | | +409.4 ps | | +311.5 ps |

The register-clock spares came from within 30 um of their connections
(24.1 and 25.1 um at two points, 13.2 and 2.1 um at four, run eco-02). The
used spare flops are on no chain, so the faults of the change's gates and
flops are not tested by scan, and the unknown mute masks the captures of
`beat_valid[4]`, `beat_first[4]` and `reg_rdata[0]` in the patterns that
load them (run signoff-18, section 5). Each change configuration's `[frozen]` table
also holds the layers V7, M8, V8 and M9 as they were: the change's nets
are routed on M2 to M7 with via pads on the cells' M1 pins, so only the
grid's top straps and their vias stay untouched. The hand-off views of the changed
layouts were written and compared with flat timing as before (run
views-05). In a scratch copy, the same change with `reg_wdata[1]` in place of
`reg_wdata[0]` failed the own equivalence and the sign-off command's
`equiv` and `rtl` (run eco-03).

## Spare cells and metal-only changes

Both sizes carry spare cells in clusters on a 24 um grid, with more
clusters where the register block, output unit, ingress and tone-table
control lie (floorplan document, section 6). Each cluster holds 17 gates
(inverters, buffers, NAND2, NOR2, AND2, OR2, AOI21, OAI21, AOI22, two AO22
that serve as muxes, XOR2, XNOR2) and two core-clock flops of the scan
swap's type, and register-clock flops stand in the clusters nearest the
register tree's registers. Every input is tied through a tie cell of its
cluster and every output is open. The spare flops are leaves of their
clock tree and stand on no scan chain. The following table gives the pool
at each size, from the spare stage of runs signoff-14 and signoff-15.

| Build | Clusters | Spare cells | Area | Gates, flops, ties | Nearest and second cluster from a register of ingress / output / register block / tone tables (mean) |
|---|---|---|---|---|---|
| dmttx | 45 | 1,104 | 131.4 um2, 1.60% | 765, 114, 225 | 4.9 and 12.2 / 6.7 and 13.2 / 9.1 and 16.1 / 11.1 and 18.4 um |
| dmttx4 | 64 | 1,556 | 181.8 um2, 1.74% | 1,088, 148, 320 | 4.5 and 8.2 / 6.8 and 12.0 / 7.9 and 12.4 / 11.3 and 14.8 um |

A fix is written as a change description for each size
(`eco/NAME/change_pointsN.toml`), the gates to add with their functions and
the pins to move, with the same change to the RTL, the reference model and
the case generator as patches that make applies to a copy
([doc/eco.rst](doc/eco.rst)). `make metal_eco ECO=NAME` binds each gate to
the nearest free spare of its function, moves the pins, routes the touched
nets from the routed database, times every scene and writes DEF, netlist,
SPEF and GDS beside the signed-off layout. The stage stops on any instance
that changed. Each change has its own sign-off configuration, whose
`[frozen]` table holds the base layers, clock tree, ports, pins and outline
to those of the layout before it; that check of the sign-off command stands
for the base layers, and the project's own base-layer script of release 1.3
is gone. Run eco-01 tried the stage at two points on a planted change that
is not part of any release. The first real change is the output mute of
release 1.4 (below).

## Status

Release 1.4 carries the output mute at both sizes, made in metal alone on
base layers equal to those of release 1.3. In the working copy, the
change's configurations gave SIGNOFF PASS with their `[frozen]` tables
holding the base layers (runs signoff-18 and signoff-19, which wrote their
first rows of `runs/signoff.csv`), the change's own checks passed at both
sizes, and a planted wrong connection failed both equivalences (run
eco-03). From fresh clones of the release commit 3d6bbba, `make signoff`
and `make POINTS=4 signoff` gave SIGNOFF PASS for the base and the change's
configuration at each size with every own check passing, and `signoff run
--release` gave SIGNOFF PASS on both change configurations (run record
release-1.4). `signoff/pending` is empty.

Release 1.3, the layouts without the mute, is signed off at both sizes
from fresh clones of commit a4be5b8 (runs signoff-16 and signoff-17, run
record release-1.3), and `make signoff SIGNOFF_ECOS=` still builds and signs
it off alone.

The RTL is frozen with the outlines above since release 1.0 (block, run
signoff-05). Two later changes left the logic as it was: at commit eb6de08
the package takes the built size from a define (review finding F8), and at
commit e043365 the schedule assertions hold from the first reset on
(finding F12, run seeds-01). The synthesized netlists have stayed
byte-identical since. For the derivative, the locked meeting case is timed
for the two-point latency and fails at four points (finding F11, run
meetings-01), so the case generator writes the meeting case for the built
size and the derivative runs `meetings4` as its extra run (run
meetings-02). Closing dmttx4 also needed a stitch rule (finding F9) and
SLVT clock-tree buffers at four points (finding F10). With the spares, the
starting utilization of the floorplan derivation is 53.3% at two points and
52.6% at four, against the 53% from which both outlines were derived
(floorplan document, sections 2.1 and 6.5). `make views` writes every
hand-off view, and runs views-02 and views-03 compare the timing models
with flat timing at each size; run views-04 repeats the comparison on the
layouts with spares and finds the same agreement. The integration notes give what
the module needs at either size.

The points below are known limits of what was checked.

- Timing and power through the register-file macros rest on the kit's
  typical-only views with a 10% derate, and the macros' power is the
  specification's figure, so those paths, the power and the drop are
  estimates. The DRC deck samples 52 of the block's 260 windows and 62 of
  the derivative's 308.
- The sign-off command's RTL-to-netlist comparison rests 1,203 of 33,425
  compare points (1,762 of 39,413 at four points) on random simulation
  (runs signoff-16 and signoff-17). The
  project's own equivalence check, which fails on any point it cannot
  prove, passed on the RTL, synthesized and placed netlists at both sizes
  with scan held off.
- Every one of the 29 meeting cases of the interface datasheet (section 9)
  is exercised by a bench run. Three are checked only in part (S4, R4, R5),
  and 18 rest on the extra meeting run alone. The sign-off command takes
  at most twelve bench runs, the design has twelve, and a thirteenth was
  refused (`bench/runs: 13 runs (at most 12)`, run meetings-01), so
  neither meeting run is simulated on any netlist or counted at a release.
- Review of the four-point meeting case left three weaknesses, none of
  which the locked bench lets the case remove (review findings F14 to F16,
  run meetings-02). The pair after the last `OUT_GAIN` trial at four points
  waits for the write, so it is not judged as a steady pair. The four
  trials that fix an outcome keep as little as 1.9 cycles to their bound at
  four points, and the bench does not hold them to that outcome, so the
  trace counts show that each outcome occurs. The bench's word count races
  the register director's wait on it by a cycle at both sizes.
- At four points the bench run `workload` does not reach a planted fault
  that lets a pair start 8 cycles before its output slot. The runs `sparse`
  and `errors` catch it (run seeds-01).
- In the four-state simulator the run `scan_clocks` ends with unknown DAC
  data. The first unknown is a tone-table word that the run never writes
  (profile 1, tones 4 to 127, above its last tone). The mapper multiplies
  the zero level of such a tone by the stored gain, and an unwritten gain
  makes the product unknown, which spreads through both IFFT passes to
  every sample. The hardware output does not depend on those words, and the
  same cases with a randomly filled table pass at both sizes, but a
  four-state module simulation must write all 128 entries of each active
  profile (run xtrace-01, integration notes). In shift, bank writes are held
  off, so the scan pair of that run also carries unknown or stale data. At
  four points that alone makes the run's shift check of the DAC port fail in
  the four-state simulator once the tone table is filled. Sign-off
  simulates two-state and passes.
- One control mutant survives: the mapper's `fire` inverted as the enable of
  `field_b` (`rtl/dmttx_mapper.sv`). It is equivalent. `field_b` is read only
  in the cycle after a fire, and `symbol_b` changes only at the end of a
  finish cycle. The cycle after a finish never fires, because the ingress
  clears its open symbol on finish and cannot load a new first word in the
  finish cycle, so the register always holds the fire cycle's value when it
  is read.
- The two scan mutants (an inverted clock on the register tree's group-0
  gate and a stuck shift-phase bit) are caught only by the RTL run
  `scan_clocks`, which is an extra bench because the stitched netlist shifts
  the registers that it watches.
- A status-crossing mutant that drops a second event of one kind while the
  first is still crossing survived until the `events` run was extended. The
  interface datasheet (section 6.3) allows a merge but no loss: "Events of
  one kind that follow each other within that time are merged into one
  setting of the bit, and none is lost."
- An earlier draw at four points (run signoff-02) left a survivor that holds
  the pass-1 engine's `early_valid` at 1. It only lets `twiddle_index` load
  in idle cycles as well, and the idle-cycle products are never used. The
  current draw does not contain it.
- The sign-off command's single clock-skew figure (78.1 ps for the block,
  49.8 ps for the derivative) is the spread of `scan_clk` over both trees
  in the test modes, not the core tree's skew, which the clock check
  measures (clocking document, section 5).
- The hand-off SDC files name register clock pins inside the block as the
  reference of the port budgets, so they serve flat timing of the module and
  not the timing models.
- The spare pool does not reach every row equally. Rows in the bank
  block's pin channels, which hold no spares, lie up to 45.0 um (45.3 um at
  four points) from the nearest cluster, against 23.8 um (23.9 um) for rows
  outside the keep-outs. At two points 25 register-tree registers have
  their second cluster with register flops 30 to 35.1 um away (floorplan
  document, section 6.2).
- The metal-only ECO stage has made two changes: the planted trial of run
  eco-01 and the mute at both sizes, with two register-clock flops (run
  eco-02). It has not run on a change that needs timing repair, which the
  stage leaves to the change itself. Changes do not stack, and a used
  spare flop stays off the scan chains. Each change description names the
  nets of that size's routed netlist by hand, so a rebuild that renames
  them (another synthesis or router version) needs the descriptions bound
  again.
- The mute's case runs on the locked testbench, which counts a pair from
  its stream words and judges a pair with one symbol muted as a gap. The
  case therefore mutes whole pairs and ends every muted stretch with a core
  reset. A mute or unmute inside a pair, an unmute with muted pairs in
  flight and the mapping after a muted profile switch are exercised by no
  bench run, and neither are the test modes (interface datasheet, section
  10.3; review finding F29). A mutant that leaves the core's copy of the mute
  unreset survived a trial of the case's author; by the specification it
  cannot reach the ports, since the resent set always lands first, and the
  sign-off command's draw does not contain it.
- The four spare flops that the mute uses are on no scan chain, so its
  gates and flops are not tested by scan, and it masks three captures (run
  signoff-18, section 5). No pattern generator has been run on the block,
  so the loss is stated by structure.
- With the spares the two-point SLVT share rose from 10.7% to 15.3% (run
  signoff-14), as repair swapped some 2,800 more cells on the changed
  placement. In signoff-16's power report at TT the SLVT cells leak
  0.095 mW of the block's 1.92 mW, against 0.012 mW for LVT and 0.005 mW
  for RVT, the macros' 1.81 mW being the rest. Threshold voltage lies in
  the base layers, so no metal-only change can take it back; it is left to
  the next base-layer revision (review finding F38).
- The sign-off command's frozen check reads the router's databases only as
  DEF, since its reader takes an older database schema (0.129 against
  0.139), so each change's `[frozen]` start is the routed DEF of release
  1.3 (run eco-02).
- With the spares, the derivative's worst setup slack fell from +29.3 to
  +21.3 ps (run signoff-15, which reads the worst paths).
- Pass 1 and pass 2, and the two radix-16 engines of the two sizes, share
  sequencing and datapath code that the library's duplicates tool reports,
  as it reports the reset flag of the schedule assertions, which five
  modules repeat. The RTL is frozen, so the code stays as it was signed off.

## Release 1.4

Release 1.4 is the layout with the output mute at both sizes, tagged `v1.4`.
It changes no base layer of release 1.3: the change's configurations hold
the base layers, clock tree, ports, pins and outline to the rebuilt release
1.3 layouts with their `[frozen]` tables. `make signoff` and `make POINTS=4
signoff` build the release 1.3 layout of the size, sign it off under
`signoff/dmttx.toml` or `signoff/dmttx4.toml` with the own checks, then make
the change on it and sign that off under `signoff/dmttx_mute.toml` or
`signoff/dmttx4_mute.toml` with the change's views and own checks. `make
signoff SIGNOFF_ECOS=` builds and signs off release 1.3 alone, and the
commit a4be5b8 (tag `v1.3`) builds as it was. Release 1.4 is commit
3d6bbba, recorded in `runs/release-1.4.rst`. Fresh clones of it with empty
build folders ran `make signoff` and then `signoff run --release` on the
change's configuration at each size.

| Build | `make signoff` | `signoff run --release` | Own checks |
|---|---|---|---|
| dmttx | dmttx SIGNOFF PASS, record 19 of 19; dmttx_mute SIGNOFF PASS, frozen 10 of 10, goals 9 of 9, record 19 of 19 | dmttx_mute SIGNOFF PASS | OWN CHECKS PASS, OWN CHECKS PASS (mute) |
| dmttx4 | dmttx4 SIGNOFF PASS, record 19 of 19; dmttx4_mute SIGNOFF PASS, frozen 10 of 10, goals 9 of 9, record 19 of 19 | dmttx4_mute SIGNOFF PASS | OWN CHECKS PASS, OWN CHECKS PASS (mute) |

Each rebuilt release 1.3 layout, the `[frozen]` start, has the DEF of runs
signoff-16 and signoff-17 byte for byte, and each changed layout that of
runs signoff-18 and signoff-19. Signed off: dmttx and dmttx4 with the
output mute, in func, shift and capture at SS, TT and FF, with their
hand-off views, and the release 1.3 layouts again beside them. Listed open:
the known limits in the status section above. CI passed 27 steps on the
release's CI inputs (commit b6f3285).

## Release 1.3

Release 1.3 is commit a4be5b8 (tag `v1.3`), recorded in
`runs/release-1.3.rst`. It adds the spare cells at both sizes, the
metal-only ECO stage with a base-layer check of its own (since replaced by
the sign-off command's frozen check), and no functional change.
Fresh clones of it with empty build folders ran `make signoff` and then
`signoff run --release` at each size.

| Build | `make signoff` | `signoff run --release` | Own checks |
|---|---|---|---|
| dmttx | SIGNOFF PASS, record 19 of 19 (run signoff-16) | SIGNOFF PASS, record 19 of 19 | OWN CHECKS PASS |
| dmttx4 | SIGNOFF PASS, record 19 of 19 (run signoff-17) | SIGNOFF PASS, record 19 of 19 | OWN CHECKS PASS |

Signed off: the block dmttx and the derivative dmttx4, each with its spare
cells, in func, shift and capture at SS, TT and FF, with their hand-off
views. The recorded figures of `runs/signoff.csv` were renewed from runs
signoff-14 and signoff-15, which give them before and after the spares, and
the release runs repeated them. The layouts are byte-identical to those of
the recorded runs. Run eco-01 changed the planted logic in metal alone.
Listed open: the known limits in the status section above. CI (`bash
.ci/run`, now 21 steps) passed on the release commit.

Release 1.2 (commit eafc6da, tag `v1.2`, `runs/release-1.2.rst`) signed
off both sizes without spares. Release 1.1 (commit 8dd8cff, tag `v1.1`,
`runs/release-1.1.rst`) signed off the block and released dmttx4 with
SIGNOFF OPEN on its meeting case. Release 1.0 (commit 003805b, tag `v1.0`,
`runs/release-1.0.rst`) signed off the block alone.

## Build and test

The project needs the sign-off command `signoff`, OpenROAD, Verilator,
KLayout, Python with NumPy and the ASAP7 platform of the installed flow
scripts (`$FLOW_HOME/platforms/asap7`), besides the synthesis, layout,
simulation and equivalence tools that [tools/README.rst](tools/README.rst)
names, with the step that each one runs.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model tests, the case generator against the committed cases, sign-off of sources, bench, coverage and mutants, flow through placement, equivalence, early sign-off, floorplan, spare and reset checks, then for dmttx4 its design description, sign-off of sources, bench, coverage and mutants, flow through placement, equivalence, early sign-off, floorplan, spare and reset checks, then for the change mute its design descriptions, patched sources, case files written again and compared, sign-off of sources and bench, and reset check at both sizes; it counts the steps that pass and fail and exits non-zero on any failure |
| `python3 tests/gen_cases.py [--points 4]` | writes the bench's cases from the reference model, with the meeting case timed for the size (`meetings4` at four points) |
| `make` | synthesis to GDS, the hand-off views, the clock check and the layout pictures |
| `make views` | GDS, abstract, netlist, chain file, SPEF, SDC of each mode and timing models |
| `make model_compare` | the timing models against flat timing of the routed block |
| `make signoff` | the whole flow, `signoff run signoff/dmttx.toml` and the own checks, then the change mute on that layout with its views, `signoff run signoff/dmttx_mute.toml` and its own checks (release 1.4) |
| `make POINTS=4 signoff` | the same for dmttx4, with `signoff/dmttx4.toml` and `signoff/dmttx4_mute.toml` |
| `make signoff SIGNOFF_ECOS=` | release 1.3 alone: the layout and its sign-off, without the change |
| `make own_checks` | equivalence, four-state reset check, scan shift simulation, clock, floorplan, spare and shift IR checks |
| `make metal_eco ECO=NAME` | the metal-only change in `eco/NAME/` on the routed layout of the built size ([doc/eco.rst](doc/eco.rst)) |
| `make metal_eco_views ECO=NAME` | the hand-off views of the changed layout and their comparison with flat timing |
| `make metal_eco_signoff ECO=NAME` | the sign-off command on the change's own configuration, with its `[frozen]` table, in its own output folder |
| `make metal_eco_checks ECO=NAME` | the changed netlist against the patched RTL, the reset check of the patched RTL, scan shift, clock, floorplan and shift IR checks of the changed layout, and the change's case files written again |
| `make metal_eco_equivalence ECO=NAME` | the changed netlist against the RTL with `eco/NAME/rtl.patch` applied |
| `make hold_paths` | the ten worst hold paths of each mode at FF, by class |
| `make POINTS=4 ...` | any target at four points a cycle, in `build/flow/points4` |

The folder `build/` may be a link to a cache; every result is rebuilt from
committed files. With a `PATH` that lacked the Python and flow set-up, the
test command printed `1 passed, 17 failed` and exited with status 1 (commit
eafc6da). A full run passed its 27 steps on commit b6f3285, whose CI
inputs are those of release 1.4, in 30 min 40 s beside two sign-off runs
and two fresh-clone builds (`HOME= bash .ci/run`, `CI PASS`). The 21 steps
of release 1.3 took 42 min 25 s beside two sign-off runs; alone, the 18
steps of release 1.2 took 10 min 39 s. Release 1.1 took 7 to 13 minutes for 17 steps, and the
coverage and mutant checks added to the dmttx4 step took 137 s.

## Documents

The specification is [doc/specification.rst](doc/specification.rst), the
port and register datasheet [doc/interface.rst](doc/interface.rst), the
integration notes [doc/integration.rst](doc/integration.rst) and the review
of the plan [doc/design_review.rst](doc/design_review.rst). The output mute
of release 1.4 is revision A of the specification (section 11) and of the
interface datasheet (section 10), which hold only for builds with the
change. Metal-only changes on the spare cells, the mute's among them, are
described in [doc/eco.rst](doc/eco.rst), and
the spare-cell plan in section 6 of the floorplan document. The floorplan,
clocking, scan and power documents are in `doc/`, and the run records in
`runs/`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, with `rtl/macros/` holding the register-file models |
| `model/` | bit-exact reference model in Python |
| `tb/`, `tests/` | testbench, generated cases with their generator (the cases `mute` and `mute4` from the generator with the change's patch), model tests |
| `eco/` | metal-only changes: for `mute`, the change descriptions of both sizes, the patches of RTL, model and case generator, and the script that writes its case again |
| `constraints/` | SDC of the modes func, shift and capture, and of the flow |
| `flow/`, `tools/` | layout flow by stage, and the tool layer |
| `scripts/` | the project's own checks, views and pictures |
| `signoff/` | sign-off configurations of dmttx and dmttx4 and of the change mute at each size, their shared settings, the locked limits and the open items (`signoff/pending`) |
| `designs/` | design descriptions of dmttx4 and of the change mute at both sizes, written from `design.json` by `scripts/design_variant.py` |
| `doc/` | specification, interface, floorplan, clocking, scan, power, integration, review |
| `runs/` | run table, run records, recorded sign-off figures, pictures |
