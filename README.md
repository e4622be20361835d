# pencader-dmttx

dmttx is the transmit DSP of one DMT optical lane: a 32-bit AXI4-Stream
input, a QAM mapper with a tone table of eight loading profiles, Hermitian
packing of two real symbols into one 256-point complex IFFT in two radix-16
passes, a 16-sample cyclic prefix and an 8-bit DAC port that carries eight
samples a beat. It is one flat block in ASAP7 with fourteen register-file
macros and full scan in four staggered shift groups, closed at 1.125 GHz
(SS, 0.63 V, 100 C). It is built at two sizes from the same sources:

| Build | Points a cycle | Throughput | Outline | Sign-off configuration |
|---|---|---|---|---|
| `dmttx`, the block | 2 | 68 cycles a symbol (4.5 GS/s) | 193.968 x 121.230 um | `signoff/dmttx.toml` |
| `dmttx4`, the derivative | 4 | 34 cycles a symbol (9 GS/s) | 212.112 x 132.570 um | `signoff/dmttx4.toml` |

![dmttx after routing, standard cells coloured by unit](runs/final.png)

The picture shows the routed block with each standard cell coloured by the
unit it belongs to (`scripts/unit_picture.py`, run signoff-05). The stream
enters the ingress at the north edge, the mapper runs along the north, the
Hermitian builder sits beside the PAIR banks in the north-west, pass 1 fills
the centre and east, pass 2 the west and centre-south, and the output stage
sits over the DAC pins in the south. The four-point derivative has the same
arrangement on its larger die ([runs/final4.png](runs/final4.png), run
signoff-10), where pass 1 takes 43% of the cell area.

## Targets

The following table gives each target of the specification against the
block's measured figure, from run signoff-05 on commit cd255a2. Run
signoff-08 (commit 231be31) and release 1.1 (commit 8dd8cff) reproduced
every figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 888.8 ps, 27 ps setup uncertainty, 5% OCV | worst setup slack +28.6 ps, all modes at SS, TT, FF | signoff-05 |
| hold at SS, TT and FF, func, shift, capture | 8 ps uncertainty | worst hold slack +9.9 ps | signoff-05 |
| I/O budgets | stream 355/400 ps, DAC 445 ps, register 4 ns | met in every mode and corner | signoff-05 |
| core clock insertion | at most 350 ps | 336.4 ps SS, 203.8 ps FF | signoff-05 clock check |
| core clock skew | at most 80 ps | 36.6 ps SS, 31.1 ps FF | signoff-05 clock check |
| shift stagger | at least 1.0 ns | 4.87 ns SS, 4.92 ns FF | signoff-05 clock check |
| scan chains | 16 in 4 groups, within 2% | 642 to 643 cells (0.16%), 4 lockup latches | signoff-05 floorplan check |
| static IR, workload | 3% at 1.25 times (2.4% at 1.0) | VDD 1.72%, VSS 2.05% at 1.0 | signoff-05 |
| static IR, shift with random fill | 3% at 1.25 times | VDD 0.134%, VSS 0.142% | signoff-05 shift IR check |
| SLVT share | at most 32% of cells | 10.7% | signoff-05 clock check |
| hold buffers | under 10% of cell area | 5.0% | signoff-05 clock check |
| latency, last word to first prefix beat | at most 312 cycles | 306 cycles, every pair | signoff-05 bench |
| throughput | 68 cycles a symbol | 68 | signoff-05 bench |
| outline | 193.968 x 121.230 um (23,514 to 23,516 um2) | 23,514.7 um2 | signoff-05 |
| size | about 50,000 cells, at most 100,000 | 51,128 synthesized, 59,621 placed | signoff-05 |
| power, workload | none set | 139.9 mW at TT, 98.9 mW of it in the macros | signoff-05 |
| DRC, LVS, routing | no error beyond a stock block's | 0, pass, 0 | signoff-05 |
| coverage | 90% of lines and branches | 100%, 100% | signoff-05 |
| mutants | 85% of all, 70% of control | 30 of 30 and 19 of 20 with the extra runs, 28 of 30 and 19 of 20 by the design's own bench | signoff-05, release-1.0 |

### dmttx4

The following table gives the derivative's figures against the same
targets, with its own goals of 34 cycles a symbol and a latency of at most
184 cycles, from run signoff-10 (`make POINTS=4 signoff` on commit d7b0b2e,
SIGNOFF OPEN on the two listed rows, OWN CHECKS PASS).

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 888.8 ps, 27 ps setup uncertainty, 5% OCV | worst setup slack +29.3 ps, all modes at SS, TT, FF | signoff-10 |
| hold at SS, TT and FF, func, shift, capture | 8 ps uncertainty | worst hold slack +8.5 ps | signoff-10 |
| I/O budgets | stream 355/400 ps, DAC 445 ps, register 4 ns | met in every mode and corner | signoff-10 |
| core clock insertion | at most 350 ps | 314.0 ps SS, 199.0 ps FF | signoff-10 clock check |
| core clock skew | at most 80 ps | 36.6 ps SS, 27.8 ps FF | signoff-10 clock check |
| shift stagger | at least 1.0 ns | 4.91 ns SS, 4.94 ns FF | signoff-10 clock check |
| scan chains | 16 in 4 groups, within 2% | 765 to 766 cells (0.13%), 4 lockup latches | signoff-10 floorplan check |
| static IR, workload | 3% at 1.25 times (2.4% at 1.0) | VDD 2.11%, VSS 2.11% at 1.0 | signoff-10 |
| static IR, shift with random fill | 3% at 1.25 times | VDD 0.165%, VSS 0.153% | signoff-10 shift IR check |
| SLVT share | at most 32% of cells | 8.6% | signoff-10 clock check |
| hold buffers | under 10% of cell area | 4.4% | signoff-10 clock check |
| latency, last word to first prefix beat | at most 184 cycles | 174 cycles, every pair | signoff-10 bench |
| throughput | 34 cycles a symbol | 34 | signoff-10 bench |
| outline | 212.112 x 132.570 um (28,119 to 28,121 um2) | 28,119.7 um2 | signoff-10 |
| size | none set for the derivative | 66,849 synthesized, 75,761 placed | signoff-10 |
| power, workload | none set | 158.0 mW at TT, 98.8 mW of it in the macros | signoff-10 |
| DRC, LVS, routing | no error beyond a stock block's | 0, pass, 0 | signoff-10 |
| coverage | 90% of lines and branches | open, because the run `meetings` fails at four points (bench fault), and 100% and 100% without it | signoff-10, mutants-01 |
| mutants | 85% of all, 70% of control | open for the same run, and 30 of 30 and 19 of 20 without it | signoff-10, mutants-01 |

### Mutant counts

The sign-off command draws 30 mutants over all modules and 20 more in
control logic (state machines, counters, enables, resets and one-bit
outputs) from the RTL with its default seed. A mutant counts as caught when
any run fails or hangs on it. Outside a release the runs are the design's
twelve bench runs and the two extra runs `scan_clocks` and `meetings`, and a
release counts the design's bench alone. For the block, all 30 of the first
draw are caught with the extra runs, and 28 without them, because the two
scan mutants of review finding F4 are caught only by `scan_clocks`. Of the
20 control mutants 19 are caught either way, and the one survivor is the
mapper mutant described under Status, which is equivalent. So "30 of 30,
19 of 20" and "28 of 30, 19 of 20" are the same draw counted with and
without the extra runs.

## Status

Closed for the block: `make signoff` from a fresh clone of commit cd255a2,
with an empty build folder, gave SIGNOFF PASS in func, shift and capture at
SS, TT and FF, and every own check passed (run signoff-05). The RTL is
frozen with the outline above. Its only later change, at commit eb6de08,
makes the package take the built size from a define (review finding F8, no
logic changed), after which the block reproduced every recorded figure
(run signoff-08). `make views` writes every hand-off view, and runs views-02
and views-03 compare the timing models with flat timing at each size. The
integration notes give what the module needs at either size.

Derivative dmttx4: `make POINTS=4 signoff` from a fresh clone gives
SIGNOFF OPEN, with every check passed but coverage and mutants, and OWN
CHECKS PASS (run signoff-10). It is not signed off. The two open checks are
listed in `signoff/pending`. They fail on the extra run `meetings`, whose
locked case expects the pair after each `OUT_GAIN` trial (case S10) to take
the new gain. That holds at the two-point latency and not at four points,
where the design takes the old gain three cycles before `dac_first`, as the
interface datasheet requires (runs meetings-01 and mutants-01, review
finding F11). The bench cannot change while the derivative closes, so the
fault is listed and not worked round. Closing dmttx4 also needed a stitch
rule (finding F9) and SLVT clock-tree buffers at four points (finding F10).

The points below are known limits of what was checked.

- Timing and power through the register-file macros rest on the kit's
  typical-only views with a 10% derate, and the macros' power is the
  specification's figure, so those paths, the power and the drop are
  estimates. The DRC deck samples 52 of the block's 260 windows and 62 of
  the derivative's 308.
- The sign-off command's RTL-to-netlist comparison rests 1,204 of 33,425
  compare points (1,760 of 39,413 at four points, run signoff-10) on random simulation. The
  project's own equivalence check, which fails on any point it cannot
  prove, passed on the RTL, synthesized and placed netlists at both sizes
  with scan held off.
- Every one of the 29 meeting cases of the interface datasheet (section 9)
  is exercised by a bench run. Three are checked only in part (S4, R4, R5),
  and 18 rest on the extra run `meetings` alone. The sign-off command takes
  at most twelve bench runs, the design has twelve, and a thirteenth was
  refused (`bench/runs: 13 runs (at most 12)`, run meetings-01), so
  `meetings` is not simulated on any netlist or counted at a release. At
  four points it stops at its `OUT_GAIN` sweep, so its later sections did
  not run there.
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
- With random initial register values (seeds 6 and 7 of the simulator's
  random reset), the mapper's pair-spacing assertion fires at time 0,
  before the first reset reaches it, because the assertion is disabled only
  while reset is high. Sign-off starts from zero values and does not see it.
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
- Pass 1 and pass 2, and the two radix-16 engines of the two sizes, share
  sequencing and datapath code that the library's duplicates tool reports.
  The RTL is frozen, so the code stays as it was signed off.

## Release 1.1

Release 1.1 is commit 8dd8cff (tag `v1.1`), recorded in
`runs/release-1.1.rst`. Two fresh clones of it with empty build folders ran
`make signoff` and then `signoff run --release` at each size.

| Build | `make signoff` | `signoff run --release` | Own checks |
|---|---|---|---|
| dmttx | SIGNOFF PASS, record 19 of 19 | SIGNOFF PASS | OWN CHECKS PASS |
| dmttx4 | SIGNOFF OPEN (coverage, mutants, listed), record 19 of 19 | SIGNOFF FAIL (the two listed rows cover nothing at a release) | OWN CHECKS PASS |

Signed off: the block dmttx in func, shift and capture at SS, TT and FF,
with its hand-off views, and every figure equal to those of release 1.0
and run signoff-05. Released as built and not signed off: the derivative
dmttx4, whose figures equal those of run signoff-10 and whose views
`make POINTS=4 views` writes. Its only open cause is the locked case of the
extra run `meetings`, which is timed for two points. A release does not run
that extra bench, so the two pending rows that list its failure cover
nothing there and the sign-off command fails them. Every other item of the
derivative's release run passed, with 99.8% of lines and branches and 28 of
30 and 19 of 20 mutants by the design's own bench. Listed open as well: the
known limits in the status section above. CI (`bash .ci/run`) passed its
17 steps on the release commit.

Release 1.0 (commit 003805b, tag `v1.0`, `runs/release-1.0.rst`) signed off
the block alone, with the same figures.

## Build and test

The project needs the sign-off command `signoff`, OpenROAD, Verilator,
KLayout, Python with NumPy and the ASAP7 platform of the installed flow
scripts (`$FLOW_HOME/platforms/asap7`), besides the synthesis, layout,
simulation and equivalence tools that [tools/README.rst](tools/README.rst)
names, with the step that each one runs.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model tests, sign-off of sources, bench, coverage and mutants, flow through placement, equivalence, early sign-off, floorplan and reset checks, then for dmttx4 its design description, sign-off of sources and bench, flow through placement, equivalence, early sign-off, floorplan and reset checks; it counts the steps that pass and fail and exits non-zero on any failure |
| `make` | synthesis to GDS, the hand-off views, the clock check and the layout pictures |
| `make views` | GDS, abstract, netlist, chain file, SPEF, SDC of each mode and timing models |
| `make model_compare` | the timing models against flat timing of the routed block |
| `make signoff` | the whole flow, `signoff run signoff/dmttx.toml` and the own checks |
| `make POINTS=4 signoff` | the same for dmttx4, with `signoff/dmttx4.toml` |
| `make own_checks` | equivalence, four-state reset check, scan shift simulation, clock, floorplan and shift IR checks |
| `make hold_paths` | the ten worst hold paths of each mode at FF, by class |
| `make POINTS=4 ...` | any target at four points a cycle, in `build/flow/points4` |

The folder `build/` may be a link to a cache; every result is rebuilt from
committed files. With a `PATH` that lacked the Python and flow set-up, the
test command printed `1 passed, 16 failed` and exited with status 1. A full run passed its 17 steps in 7 to 13 minutes on this machine.

## Documents

The specification is [doc/specification.rst](doc/specification.rst), the
port and register datasheet [doc/interface.rst](doc/interface.rst), the
integration notes [doc/integration.rst](doc/integration.rst) and the review
of the plan [doc/design_review.rst](doc/design_review.rst). The floorplan,
clocking, scan and power documents are in `doc/`, and the run records in
`runs/`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, with `rtl/macros/` holding the register-file models |
| `model/` | bit-exact reference model in Python |
| `tb/`, `tests/` | testbench, generated cases with their generator, model tests |
| `constraints/` | SDC of the modes func, shift and capture, and of the flow |
| `flow/`, `tools/` | layout flow by stage, and the tool layer |
| `scripts/` | the project's own checks, views and pictures |
| `signoff/` | sign-off configurations of dmttx and dmttx4, their shared settings, the locked limits and the open items (`signoff/pending`) |
| `designs/` | design description of dmttx4, written from `design.json` by `scripts/design_variant.py` |
| `doc/` | specification, interface, floorplan, clocking, scan, power, integration, review |
| `runs/` | run table, run records, recorded sign-off figures, pictures |
