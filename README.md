# pencader-dmttx

dmttx is the transmit DSP of one DMT optical lane: a 32-bit AXI4-Stream
input, a QAM mapper with a tone table of eight loading profiles, Hermitian
packing of two real symbols into one 256-point complex IFFT in two radix-16
passes, a 16-sample cyclic prefix, an output mute and an 8-bit DAC port that
carries eight samples a beat. It is one flat block in ASAP7 with fourteen
register-file macros and full scan in four staggered shift groups, closed at
1.125 GHz (SS, 0.63 V, 100 C). Its base layers carry spare cells, so that a
late functional fix can be made in metal alone. It is built at two sizes
from the same sources:

| Build | Points a cycle | Throughput | Outline | Sign-off configuration |
|---|---|---|---|---|
| `dmttx`, the block | 2 | 68 cycles a symbol (4.5 GS/s) | 193.968 x 121.230 um | `signoff/dmttx.toml` |
| `dmttx4`, the derivative | 4 | 34 cycles a symbol (9 GS/s) | 212.112 x 132.570 um | `signoff/dmttx4.toml` |

![dmttx after routing, standard cells coloured by unit](runs/final.png)

The picture shows the routed block with each standard cell coloured by its
unit and the spare clusters in black (run signoff-14): the ingress and
mapper along the north edge, the Hermitian builder beside the PAIR banks in
the north-west, pass 1 in the centre and east, pass 2 in the west and
centre-south, and the output stage over the DAC pins. The derivative
([runs/final4.png](runs/final4.png), run signoff-15) has the banks and
tables in the same places on its larger die, with pass 1, which takes 42%
of the cell area, in the centre and east and pass 2 along the west and
south-west.

## Targets

The following table gives each target of the specification against the
figures of both sizes. The figures are those of release 1.4 (commit 3d6bbba)
until the runs of release 2.0 replace them. They come from runs signoff-14
and signoff-15 (commit e9cd868, recorded in commit a4be5b8), which the
release runs of 1.3 and 1.4 repeated on the layouts that the mute was made
on, and runs signoff-18 and signoff-19 give the layouts with the mute beside
them.

| Target | Limit | dmttx, run signoff-14 | dmttx4, run signoff-15 | Check |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C | 888.8 ps, 27 ps setup uncertainty, 5% OCV | worst setup slack +35.2 ps, all modes at SS, TT, FF | +21.3 ps | sign-off command |
| hold at SS, TT and FF, func, shift, capture | 8 ps uncertainty | worst hold slack +8.7 ps | +7.95 ps | sign-off command |
| I/O budgets | stream 355/400 ps, DAC 445 ps, register 4 ns | met in every mode and corner | met | sign-off command |
| core clock insertion | at most 350 ps | 331.7 ps SS, 200.1 ps FF | 314.95 ps SS, 196.6 ps FF | clock check |
| core clock skew | at most 80 ps | 32.3 ps SS, 22.9 ps FF | 32.3 ps SS, 25.25 ps FF | clock check |
| shift stagger | at least 1.0 ns | 4.90 ns SS, 4.94 ns FF | 4.90 ns SS, 4.94 ns FF | clock check |
| scan chains | 16 in 4 groups, within 2% | 642 to 643 cells (0.16%), 4 lockup latches | 765 to 766 cells (0.13%), 4 lockup latches | floorplan check |
| static IR, workload | 3% at 1.25 times (2.4% at 1.0) | VDD 1.82%, VSS 2.06% at 1.0 | VDD 2.12%, VSS 2.11% | sign-off command |
| static IR, shift with random fill | 3% at 1.25 times | VDD 0.161%, VSS 0.172% | VDD 0.175%, VSS 0.153% | shift IR check |
| SLVT share | at most 32% of cells | 15.3% | 9.0% | clock check |
| hold buffers | under 10% of cell area | 5.5% | 4.4% | clock check |
| latency, last word to first prefix beat | at most 312 cycles (184 for dmttx4) | 306 cycles, every pair | 174 cycles, every pair | bench |
| throughput | 68 cycles a symbol (34 for dmttx4) | 68 | 34 | bench |
| outline | 193.968 x 121.230 um (23,514 to 23,516 um2), 212.112 x 132.570 um (28,119 to 28,121 um2) | 23,514.7 um2 | 28,119.7 um2 | sign-off command |
| size | about 50,000 cells, at most 100,000 (none set for dmttx4) | 51,128 synthesized, 61,264 placed, 1,104 of them spares | 66,849 synthesized, 77,588 placed, 1,556 of them spares | sign-off command |
| power, workload | none set | 141.5 mW at TT, 98.9 mW of it in the macros | 158.3 mW, 98.8 mW in the macros | sign-off command |
| DRC, LVS, routing | no error beyond a stock block's | 0, pass, 0 | 0, pass, 0 | sign-off command |
| coverage | 90% of lines and branches | 100%, 100% | 100%, 100% with the extra runs, 99.8%, 99.8% by the design's own bench | sign-off command |
| mutants | 85% of all, 70% of control | 30 of 30 and 19 of 20 with the extra runs, 28 of 30 and 19 of 20 by the design's own bench | the same | sign-off command, run record release-1.3 |

## Status

Release 1.4 (commit 3d6bbba, tag `v1.4`) is closed. From fresh clones of
that commit, both sizes were signed off with the output mute in func, shift
and capture at SS, TT and FF, with their hand-off views and every own check
passing (run record release-1.4). `signoff/pending` is empty.

Release 2.0, on base-layer revision B, is open. It carries the output mute
in the RTL and gates the clocks of the register-file ports for power, and
no run of it is recorded yet. The metal-only ECO stage and the spare cells
stay for revision B. The points below are known limits of what was checked
up to release 1.4.

- Timing and power through the register-file macros rest on the kit's
  typical-only views with a 10% derate and the specification's macro power,
  so those paths, the power and the drop are estimates. The DRC deck samples
  52 of the block's 260 windows and 62 of the derivative's 308.
- The sign-off command's RTL-to-netlist comparison rests 1,203 of 33,425
  compare points (1,762 of 39,413 for dmttx4) on random simulation (runs
  signoff-16 and signoff-17). The own equivalence check, which fails on any
  point it cannot prove, passed on the RTL, synthesized and placed netlists
  at both sizes with scan held off.
- All 29 meeting cases of the interface datasheet (section 9) are exercised,
  S4, R4 and R5 only in part, and 18 by the extra meeting run alone. The
  sign-off command takes at most twelve bench runs (run meetings-01), so no
  meeting run is simulated on a netlist or counted at a release.
- The four-point meeting case keeps three weaknesses that the locked bench
  does not let it remove: a pair not judged as steady, outcome trials with
  as little as 1.9 cycles to their bound, and a one-cycle race of the
  bench's word count (review findings F14 to F16, run meetings-02).
- At four points the run `workload` misses a planted fault that starts a
  pair 8 cycles before its output slot, which `sparse` and `errors` catch
  (run seeds-01).
- A four-state module simulation must write all 128 entries of each active
  profile, since an unwritten gain times a zero level is unknown and spreads
  to every sample. For that reason `scan_clocks` ends with unknown DAC data
  in the four-state simulator, and at four points its shift check of the DAC
  port fails there. Sign-off simulates two-state and passes (run xtrace-01,
  integration notes, section 8).
- One control mutant survives and is equivalent: the mapper's `fire`
  inverted as the enable of `field_b` ([doc/changes.rst](doc/changes.rst),
  section 7). The two scan mutants (an inverted clock on the register tree's
  group-0 gate and a stuck shift-phase bit) are caught only by the RTL run
  `scan_clocks`, an extra run because the stitched netlist shifts the
  registers that it watches.
- The sign-off command's clock-skew figure (78.1 ps, 49.8 ps for dmttx4) is
  the spread of `scan_clk` in the test modes. The clock check measures the
  core tree's skew.
- The hand-off SDC files take register clock pins inside the block as the
  reference of the port budgets, so they serve flat timing, not the models.
- Rows in the bank block's pin channels lie up to 45.0 um (45.3 um for
  dmttx4) from the nearest spare cluster, against 23.8 um (23.9 um)
  elsewhere, and at two points 25 register-tree registers have their second
  register-flop cluster 30 to 35.1 um away (floorplan document, section 6.2).
- The metal-only ECO stage has made two changes, the planted trial of run
  eco-01 and the mute of release 1.4 (run eco-02), and none that needs
  timing repair, which it leaves to the change. Changes do not stack, a used
  spare flop stays off the chains, and a rebuild that renames the nets of the
  routed netlist needs the change descriptions bound again. The frozen check
  reads the router's databases only as DEF, since its reader takes an older
  schema (0.129 against 0.139).
- The mute's case runs on the locked testbench, which counts a pair from its
  stream words and judges a half-muted pair a gap, so the case mutes whole
  pairs and ends every muted stretch with a core reset. A mute or unmute
  inside a pair, an unmute with muted pairs in flight, the mapping after a
  muted profile switch and the test modes are exercised by no bench run
  (interface datasheet, section 10.3, review finding F29). A mutant that
  leaves the core's copy of the mute unreset survived a trial. By the
  specification it cannot reach the ports, and the draw of release 1.4 did
  not contain it.
- With the spares the two-point SLVT share rose from 10.7% to 15.3% (run
  signoff-14), and the SLVT cells leak 0.095 mW at TT of the block's 1.92 mW
  (run signoff-16). No metal-only change can take it back, so it is left to
  the next base-layer revision (review finding F38).
- Pass 1 and pass 2, the radix-16 engines of the two sizes and the reset
  flag of the schedule assertions in five modules repeat code that the
  library's duplicates tool reports.

## Releases

A release is a tag (`v1.0` to `v1.4`) whose commit holds its own flow,
configurations and cases, so it builds as it was from a fresh clone:
`git checkout v1.4` and then `make signoff` build release 1.4, which is the
release 1.3 layout with the mute made on it in metal, and `make POINTS=4
signoff` does the same for dmttx4. The change `mute` (`eco/mute/`) and its
configurations stay at that tag. [doc/changes.rst](doc/changes.rst) gives
what each release changed, its figures beside those of the release before
and its run record.

## Build and test

The project needs the sign-off command `signoff`, OpenROAD, Verilator,
KLayout, Python with NumPy and the ASAP7 platform of the installed flow
scripts (`$FLOW_HOME/platforms/asap7`), besides the synthesis, layout,
simulation and equivalence tools that [tools/README.rst](tools/README.rst)
names, with the step that each one runs.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model and case generator tests, then at each size the sign-off command on sources, bench, coverage and mutants, the flow through placement, equivalence, early sign-off, floorplan, spare and reset checks, and it exits non-zero if any step fails |
| `python3 tests/gen_cases.py [--points 4]` | writes the bench's cases from the reference model, timed for the size |
| `make` | synthesis to GDS, the hand-off views, the clock check and the layout pictures |
| `make views` | GDS, abstract, netlist, chain file, SPEF, SDC of each mode and timing models |
| `make model_compare` | the timing models against flat timing of the routed block |
| `make signoff` | the whole flow, `signoff run signoff/dmttx.toml` and the own checks, then each metal-only change named in `SIGNOFF_ECOS` on that layout |
| `make own_checks` | equivalence, four-state reset check, scan shift simulation, clock, floorplan, spare and shift IR checks |
| `make metal_eco_all ECO=NAME` | the metal-only change in `eco/NAME/` on the routed layout, its views, sign-off and own checks ([doc/eco.rst](doc/eco.rst)) |
| `make hold_paths` | the ten worst hold paths of each mode at FF, by class |
| `make POINTS=4 ...` | any target at four points a cycle, in `build/flow/points4`, with `signoff/dmttx4.toml` |

The folder `build/` may be a link to a cache, and every result is rebuilt
from committed files. With a `PATH` that lacked the Python and flow set-up,
the test command printed `1 passed, 17 failed` and exited with status 1
(commit eafc6da).

## Documents

The specification, the port and register datasheet, the integration notes,
the review of the plan and the floorplan, clocking, scan, power, metal-only
change and release documents are in `doc/`, and the run records in `runs/`.
